# =============================================================================
# grade.mk : the layout stays at its build grade under a report's GRADE
# =============================================================================

.PHONY: build-grade build-grade-bad

# The grade that a report asks for in the check, other than the build grade
REPORT_OTHER_GRADE := $(firstword $(filter-out $(LAYOUT_GRADE),115 130))

# The stage made stale, with every later one: the first that times the layout
GRADE_STALE_STAGE  := 8_timing
GRADE_BAD_DIR      := $(LEVEL_DIR)/grade_bad

# Makes the stage stale in a flow folder and runs make final there with the
# given variables, then compares the final DEF with the one before:
# $(call grade_rebuild,FLOW_FOLDER,MAKE_VARIABLES)
define grade_rebuild
	@before=$$(sha256sum $(1)/final.def | cut -d' ' -f1); \
	rm -f $(1)/$(GRADE_STALE_STAGE).sha; \
	echo "build-grade: $(GRADE_STALE_STAGE) and later stages of $(1) rebuilt with $(2)"; \
	$(MAKE) --no-print-directory FLOW_DIR=$(1) $(2) final > $(1)/grade_rebuild.log 2>&1 \
	    || { tail -20 $(1)/grade_rebuild.log; exit 1; }; \
	grep -c "^layout: .* took" $(1)/grade_rebuild.log | sed 's/^/build-grade: stages run: /'; \
	after=$$(sha256sum $(1)/final.def | cut -d' ' -f1); \
	if [ "$$before" != "$$after" ]; then \
	    echo "build-grade: FAIL final DEF $$before became $$after"; exit 1; \
	fi; \
	echo "build-grade: ok final DEF $$after unchanged"
endef

# A report's GRADE on make's command line, on a build whose stages are stale
build-grade: $(FLOW_DIR)/final.odb
	$(call grade_rebuild,$(FLOW_DIR),GRADE=$(REPORT_OTHER_GRADE))

# The same rebuild in a copy, with the other grade let into the stages, must
# change the DEF and fail the comparison
build-grade-bad: $(FLOW_DIR)/final.odb
	rm -rf $(GRADE_BAD_DIR)
	mkdir -p $(GRADE_BAD_DIR)
	cp -a $(FLOW_DIR) $(GRADE_BAD_DIR)/flow
	@if $(MAKE) --no-print-directory grade-bad-rebuild > $(GRADE_BAD_DIR)/check.log 2>&1; then \
	    cat $(GRADE_BAD_DIR)/check.log; echo "build-grade-bad: the stages at $(REPORT_OTHER_GRADE) MHz left the DEF unchanged"; exit 1; \
	fi
	@grep -q "^build-grade: FAIL final DEF" $(GRADE_BAD_DIR)/check.log \
	    || { cat $(GRADE_BAD_DIR)/check.log; echo "build-grade-bad: failed for another reason"; exit 1; }
	@grep "^build-grade: FAIL" $(GRADE_BAD_DIR)/check.log
	@echo "build-grade-bad: stages rebuilt at $(REPORT_OTHER_GRADE) MHz fail the check, as they must"
	rm -rf $(GRADE_BAD_DIR)

.PHONY: grade-bad-rebuild

grade-bad-rebuild:
	$(call grade_rebuild,$(GRADE_BAD_DIR)/flow,LAYOUT_GRADE=$(REPORT_OTHER_GRADE))

.PHONY: base-build-grade

# A base built from its own commit, with a stage made stale and the other
# grade in the environment: its base check must still find the SHA-256
# recorded at its release, since that commit's make is given no GRADE
base-build-grade: $(TECH_DIR)/libraries.tcl
	@[ -n "$(ECO_BASE_COMMIT)" ] || { echo "base-build-grade: release $(BASE) is the head's own build"; exit 1; }
	@$(MAKE) --no-print-directory eco-base-layout > /dev/null
	rm -f $(ECO_BASE_FLOW)/$(GRADE_STALE_STAGE).sha
	GRADE=$(REPORT_OTHER_GRADE) $(MAKE) --no-print-directory eco-base BASE=$(BASE)
	@echo "base-build-grade: release $(BASE) rebuilt from $(GRADE_STALE_STAGE) with GRADE=$(REPORT_OTHER_GRADE) in the environment keeps its SHA-256"
