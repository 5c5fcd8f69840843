# =============================================================================
# idle.mk : idle ratio by power group and cell class
# =============================================================================

.PHONY: idle-groups idle-groups-grade idle-groups-bad idle-groups-compare idle-groups-compare-bad

# The layout is the level's final one, or the flow folder in IDLE_FLOW_DIR,
# such as a base's or another clone's. Its activity and reports go in the
# level folder around that flow folder, own/power_GRADE and reports.
IDLE_FLOW_DIR     ?= $(FLOW_DIR)
IDLE_FLOW         := $(patsubst %/,%,$(IDLE_FLOW_DIR))
IDLE_LEVEL_DIR    ?= $(patsubst %/,%,$(dir $(IDLE_FLOW)))
IDLE_OWN_DIR      ?= $(IDLE_LEVEL_DIR)/own
IDLE_REPORT_DIR   ?= $(IDLE_LEVEL_DIR)/reports
IDLE_GROUP_GRADES ?= 115 130
IDLE_BAD_GRADE    := $(firstword $(IDLE_GROUP_GRADES))

idle_activity = $(IDLE_OWN_DIR)/power_$(1)
idle_report   = $(IDLE_REPORT_DIR)/idle_groups_$(1).txt

# One layout session a report: $(call idle_split,FLOW,ACTIVITY,GRADE,OUT) and
# any further options
IDLE_SPLIT = PNR_RUN='$(PNR_RUN)' python3 scripts/idle_groups.py report --level $(LEVEL) --design $(DESIGN_JSON)
idle_split = $(IDLE_SPLIT) --flow-dir $(1) --activity $(2) --grade $(3) --out $(4)

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

idle-groups:
	@for grade in $(IDLE_GROUP_GRADES); do \
	    $(MAKE) --no-print-directory idle-groups-grade GROUP_GRADE=$$grade || exit 1; \
	done

# The own check's busy and idle activity serves when it was simulated on this
# very database; otherwise the check runs first. A ratio over the check's
# limit fails the check, but its activity is complete and is split all the
# same.
idle-groups-grade: $(IDLE_FLOW)/final.odb scripts/idle_groups.py scripts/idle_groups.tcl
	@[ -n "$(GROUP_GRADE)" ] || { echo "idle-groups-grade: no GROUP_GRADE"; exit 1; }
	@mkdir -p $(IDLE_OWN_DIR) $(IDLE_REPORT_DIR)
	@activity=$(call idle_activity,$(GROUP_GRADE)); log=$(IDLE_OWN_DIR)/power_$(GROUP_GRADE).log; \
	if cmp -s $$activity/final.odb $(IDLE_FLOW)/final.odb && [ -s $$activity/busy.saif ] && [ -s $$activity/idle.saif ] \
	        && grep -q "^POWER idle " $$activity/idle_power.log 2>/dev/null; then \
	    echo "idle-groups: activity of $(IDLE_FLOW)/final.odb at $(GROUP_GRADE) MHz from $$activity"; \
	else \
	    echo "idle-groups: no activity of $(IDLE_FLOW)/final.odb at $(GROUP_GRADE) MHz, the own check runs, log in $$log"; \
	    if ! $(MAKE) --no-print-directory check-idle-power-grade IDLE_GRADE=$(GROUP_GRADE) \
	            OWN_FLOW_DIR=$(IDLE_FLOW) OWN_DIR=$(IDLE_OWN_DIR) > $$log 2>&1; then \
	        grep -q "^check_idle_power: FAIL, idle power is .* of full load, over" $$log \
	            || { tail -5 $$log; echo "idle-groups: the own check ended without its activity"; exit 1; }; \
	    fi; \
	    grep -E "^(FIGURE|check_idle_power: (PASS|FAIL))" $$log; \
	fi; \
	$(call idle_split,$(IDLE_FLOW),$$activity,$(GROUP_GRADE),$(call idle_report,$(GROUP_GRADE)))

# -----------------------------------------------------------------------------
# Bad inputs: each must fail, and for the reason given
# -----------------------------------------------------------------------------

# On the activity of the first grade: the repair buffers' rule left out, the
# activity judged at another grade, a SAIF scope one level short, and a
# database that differs from the one simulated by one byte
IDLE_BAD_DIR   = $(IDLE_REPORT_DIR)/idle_groups_bad
IDLE_BAD_OTHER = $(firstword $(filter-out $(IDLE_BAD_GRADE),115 130))

# One bad case: $(call idle_bad,NAME,FLOW,GRADE,OPTIONS,LINE,WHAT)
define idle_bad
	@if $(call idle_split,$(2),$(call idle_activity,$(IDLE_BAD_GRADE)),$(3),$(IDLE_BAD_DIR)/$(1).txt) $(4) \
	        > $(IDLE_BAD_DIR)/$(1).log 2>&1; then \
	    echo "idle-groups-bad: $(6) passed"; exit 1; \
	fi
	@grep -E "$(5)" $(IDLE_BAD_DIR)/$(1).log \
	    || { tail -3 $(IDLE_BAD_DIR)/$(1).log; echo "idle-groups-bad: $(6) failed for another reason"; exit 1; }
endef

BAD_NO_CLASS    := idle_groups: [0-9]+ cells fit no class rule
BAD_GRADE_LINE   = FAIL.* ran clk at .* ns$(comma) not the $(IDLE_BAD_OTHER) MHz grade's
BAD_SCOPE_LINE  := FAIL.* activity of the busy window reached [0-9]+ of [0-9]+ pins
BAD_LAYOUT_LINE := FAIL.* was run on another layout

idle-groups-bad: $(IDLE_FLOW)/final.odb scripts/idle_groups.py scripts/idle_groups.tcl
	@cmp -s $(call idle_activity,$(IDLE_BAD_GRADE))/final.odb $(IDLE_FLOW)/final.odb \
	    || { echo "idle-groups-bad: no activity of $(IDLE_FLOW)/final.odb at $(IDLE_BAD_GRADE) MHz; make idle-groups runs it"; exit 1; }
	@rm -rf $(IDLE_BAD_DIR)
	@mkdir -p $(IDLE_BAD_DIR)/other_layout
	$(call idle_bad,drop_class,$(IDLE_FLOW),$(IDLE_BAD_GRADE),--drop-class repair_buffers,$(BAD_NO_CLASS),the layout without the repair buffers' rule)
	$(call idle_bad,other_grade,$(IDLE_FLOW),$(IDLE_BAD_OTHER),,$(BAD_GRADE_LINE),the activity at $(IDLE_BAD_GRADE) MHz judged at $(IDLE_BAD_OTHER) MHz)
	$(call idle_bad,short_scope,$(IDLE_FLOW),$(IDLE_BAD_GRADE),--scope activity_top/bench,$(BAD_SCOPE_LINE),the SAIF scope one level short)
	@cp $(IDLE_FLOW)/final.odb $(IDLE_BAD_DIR)/other_layout/final.odb
	@printf '\n' >> $(IDLE_BAD_DIR)/other_layout/final.odb
	$(call idle_bad,other_layout,$(IDLE_BAD_DIR)/other_layout,$(IDLE_BAD_GRADE),,$(BAD_LAYOUT_LINE),a database one byte longer than the one simulated)
	@rm -rf $(IDLE_BAD_DIR)/other_layout
	@echo "idle-groups-bad: all four fail, as they must"

# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------

# Each grade's report of the layout in IDLE_BEFORE_FLOW_DIR against the one of
# IDLE_FLOW_DIR, both written by make idle-groups
IDLE_BEFORE_FLOW_DIR ?=
IDLE_BEFORE_REPORTS   = $(patsubst %/,%,$(dir $(patsubst %/,%,$(IDLE_BEFORE_FLOW_DIR))))/reports
idle_compare          = $(IDLE_REPORT_DIR)/idle_groups_compare_$(1).txt
IDLE_COMPARE          = python3 scripts/idle_groups.py compare

idle-groups-compare: scripts/idle_groups.py
	@[ -n "$(IDLE_BEFORE_FLOW_DIR)" ] || { echo "idle-groups-compare: no IDLE_BEFORE_FLOW_DIR"; exit 1; }
	@for grade in $(IDLE_GROUP_GRADES); do \
	    $(IDLE_COMPARE) --before $(IDLE_BEFORE_REPORTS)/idle_groups_$$grade.txt \
	        --after $(call idle_report,$$grade) --out $(call idle_compare,$$grade) || exit 1; \
	done

# The first grade's report without its class section, and with a line that
# no table holds
idle-groups-compare-bad: scripts/idle_groups.py
	@rm -rf $(IDLE_BAD_DIR)
	@mkdir -p $(IDLE_BAD_DIR)
	@report=$(call idle_report,$(IDLE_BAD_GRADE)); [ -s $$report ] || { echo "idle-groups-compare-bad: no $$report"; exit 1; }; \
	awk '/^2\. Power by cell class$$/ { skip = 1 } /^3\. / { skip = 0 } !skip' $$report > $(IDLE_BAD_DIR)/no_classes.txt; \
	awk '{ print } /^registers / { print "latches                      12     0.0100" }' $$report > $(IDLE_BAD_DIR)/extra_line.txt; \
	for pair in "no_classes:lacks section 2. Power by cell class" "extra_line:unparsed line in .*, 2 values where 6 belong"; do \
	    case=$${pair%%:*}; line=$${pair#*:}; \
	    if $(IDLE_COMPARE) --before $$report --after $(IDLE_BAD_DIR)/$$case.txt --out $(IDLE_BAD_DIR)/$$case.compare \
	            > $(IDLE_BAD_DIR)/$$case.log 2>&1; then \
	        echo "idle-groups-compare-bad: the report $$case passed"; exit 1; \
	    fi; \
	    grep -E "$$line" $(IDLE_BAD_DIR)/$$case.log \
	        || { cat $(IDLE_BAD_DIR)/$$case.log; echo "idle-groups-compare-bad: $$case failed for another reason"; exit 1; }; \
	done
	@echo "idle-groups-compare-bad: both fail, as they must"
