# =============================================================================
# eco.mk : a metal-only change on the released layout
# =============================================================================

.PHONY: eco-base eco-src eco-synth eco eco-gds eco-signoff eco-own-checks eco-checksum-bad

ECO_SRC         := $(ECO_DIR)/src
ECO_SYN_DIR     := $(ECO_DIR)/syn
ECO_FLOW_DIR    := $(ECO_DIR)/flow
ECO_SIGNOFF_OUT ?= $(BUILD)/signoff-eco
ECO_RTL_FILES    = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))
BENCH_FILES     := $(wildcard tb/*.sv tb/models/*.v)
ECO_ENV          = FLOW_DIR=$(FLOW_DIR) ECO_DIR=$(ECO_FLOW_DIR)

# A change brings its RTL, model and bench patches to eco/ and names its edit
# script, which writes 1_edit.def, changed_nets.txt, dont_touch.txt and
# spares_used.txt into the change's folder
ECO_PATCHES     := $(wildcard eco/*.patch)
ECO_EDIT        ?=

# -----------------------------------------------------------------------------
# Base layers
# -----------------------------------------------------------------------------

# The rebuilt final DEF must have the checksum recorded at the release, and
# the final database must write it again
eco-base: $(FLOW_DIR)/final.odb
	@mkdir -p $(ECO_FLOW_DIR)
	$(ECO_ENV) $(PNR_RUN) eco/base.tcl > $(ECO_FLOW_DIR)/base.log 2>&1 \
	    || { grep -E "^(eco:|Error)" $(ECO_FLOW_DIR)/base.log; exit 1; }
	@grep -E "^eco:" $(ECO_FLOW_DIR)/base.log

# The check must stop on a base DEF with one cell a site away
eco-checksum-bad: $(FLOW_DIR)/final.def
	@mkdir -p $(ECO_DIR)/bad
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	    start = text.index("\nCOMPONENTS "); \
	    shifted = lambda match: "%s( %d " % (match.group(1), int(match.group(2)) + 480); \
	    text = text[:start] + re.sub(r"(\+ (?:PLACED|FIXED) )\( (\d+) ", shifted, text[start:], count=1); \
	    open(sys.argv[2], "w").write(text)' $(FLOW_DIR)/final.def $(ECO_DIR)/bad/moved_cell.def
	@cmp -s $(FLOW_DIR)/final.def $(ECO_DIR)/bad/moved_cell.def && { echo "eco-checksum-bad: no cell moved"; exit 1; } || true
	@if BASE_DEF=$(ECO_DIR)/bad/moved_cell.def FLOW_DIR=$(FLOW_DIR) ECO_DIR=$(ECO_DIR)/bad \
	        $(PNR_RUN) eco/base.tcl > $(ECO_DIR)/bad/base.log 2>&1; then \
	    echo "eco-checksum-bad: the check passed a moved cell"; exit 1; \
	fi
	@grep -E "eco: FAIL .* has SHA-256" $(ECO_DIR)/bad/base.log \
	    || { echo "eco-checksum-bad: the check stopped for another reason"; exit 1; }
	@echo "eco-checksum-bad: a base DEF that differs from the release stops the change, as it must"

# -----------------------------------------------------------------------------
# Patched copy of the RTL, model, bench and design description
# -----------------------------------------------------------------------------

eco-src: $(ECO_SRC)/design.json

$(ECO_SRC)/inputs.sha: FORCE
	@mkdir -p $(ECO_SRC)
	@$(HASH) $@ $(ECO_PATCHES) design.json $(RTL_FILES) $(BENCH_FILES)

# The copy's description names the copy's files, from the project's root
$(ECO_SRC)/design.json: $(ECO_SRC)/inputs.sha
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/design.json $(ECO_SRC)/patched.json
	cp -r rtl tb design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 -s --batch --no-backup-if-mismatch < $$patch || exit 1; \
	done
	mv $(ECO_SRC)/design.json $(ECO_SRC)/patched.json
	python3 -c 'import json, sys; \
	    source, folder, out = sys.argv[1:]; design = json.load(open(source)); \
	    move = lambda path: folder + "/" + path if path.split("/")[0] in ("rtl", "tb") else path; \
	    design["files"] = [move(path) for path in design["files"]]; \
	    design["bench"]["files"] = [move(path) for path in design["bench"]["files"]]; \
	    design["model"] = move(design["model"]); \
	    json.dump(design, open(out, "w"), indent=2)' $(ECO_SRC)/patched.json $(ECO_SRC) $@

# -----------------------------------------------------------------------------
# Synthesis of the patched RTL, for the equivalence of the change
# -----------------------------------------------------------------------------

eco-synth: $(ECO_SYN_DIR)/$(TOP).v

$(ECO_SYN_DIR)/inputs.sha: $(ECO_SRC)/design.json $(TECH_DIR)/libraries.tcl FORCE
	@mkdir -p $(ECO_SYN_DIR)
	@printf '%s\n' $(ECO_RTL_FILES) > $(ECO_SYN_DIR)/rtl.f
	@$(HASH) $@ tools/synth.tcl $(ECO_SYN_DIR)/rtl.f $(ECO_RTL_FILES) $(SDC_FILES) $(TECH_DIR)/libraries.tcl \
	    -- STAT_COUNT=$(STAT_COUNT)

$(ECO_SYN_DIR)/$(TOP).v: $(ECO_SYN_DIR)/inputs.sha
	$(call synthesize,$(ECO_SYN_DIR))

# -----------------------------------------------------------------------------
# The change on the routed database
# -----------------------------------------------------------------------------

ECO_SCRIPTS := eco/common.tcl eco/base.tcl eco/route.tcl eco/splice.py eco/final.tcl scripts/spare_use.tcl

eco: $(ECO_FLOW_DIR)/final.odb

$(ECO_FLOW_DIR)/inputs.sha: $(FLOW_DIR)/final.odb FORCE
	@[ -n "$(ECO_EDIT)" ] || { echo "eco: no change given; name its edit script in ECO_EDIT"; exit 1; }
	@mkdir -p $(ECO_FLOW_DIR)
	@$(HASH) $@ $(ECO_EDIT) $(ECO_SCRIPTS) $(FLOW_COMMON) $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def

# Base check, edit, route of the changed nets alone, splice and the final
# database, each in a session of its own
$(ECO_FLOW_DIR)/final.odb: $(ECO_FLOW_DIR)/inputs.sha
	$(MAKE) --no-print-directory eco-base
	@for step in edit:$(ECO_EDIT) route:eco/route.tcl; do \
	    name=$${step%%:*}; script=$${step#*:}; \
	    echo "change: $$name, log in $(ECO_FLOW_DIR)/$$name.log"; \
	    $(ECO_ENV) $(PNR_RUN) $$script > $(ECO_FLOW_DIR)/$$name.log 2>&1 \
	        || { tail -20 $(ECO_FLOW_DIR)/$$name.log; exit 1; }; \
	    grep -E "^eco:" $(ECO_FLOW_DIR)/$$name.log; \
	done
	python3 eco/splice.py $(ECO_FLOW_DIR)/1_edit.def $(ECO_FLOW_DIR)/2_route.def \
	    $(ECO_FLOW_DIR)/changed_nets.txt $(ECO_FLOW_DIR)/final.def
	$(ECO_ENV) $(PNR_RUN) eco/final.tcl > $(ECO_FLOW_DIR)/final.log 2>&1 \
	    || { tail -20 $(ECO_FLOW_DIR)/final.log; exit 1; }
	grep -E "^eco:" $(ECO_FLOW_DIR)/final.log
	DESIGN=$@ SPARES_USED=$(ECO_FLOW_DIR)/spares_used.txt $(PNR_RUN) scripts/check_spares.tcl 2>&1 \
	    | tee $(ECO_FLOW_DIR)/spares.log | grep -E "^(spares used|ok|FAIL|note|check_|Error)"
	DESIGN=$@ $(PNR_RUN) scripts/check_ports.tcl 2>&1 | grep -E "^(ok|FAIL|check_|Error)"

eco-gds: $(ECO_FLOW_DIR)/final.gds

$(ECO_FLOW_DIR)/final.gds: $(ECO_FLOW_DIR)/final.odb flow/gds.py flow/fill.py
	$(call merge_gds,$(ECO_FLOW_DIR))

# -----------------------------------------------------------------------------
# Sign-off and the own checks of the change
# -----------------------------------------------------------------------------

eco-signoff: $(ECO_FLOW_DIR)/final.odb $(ECO_FLOW_DIR)/final.gds $(ECO_SYN_DIR)/$(TOP).v $(ECO_SRC)/design.json
	signoff run signoff/scd_eco.toml -D build=$(BUILD) --out $(ECO_SIGNOFF_OUT)

eco-own-checks:
	$(MAKE) --no-print-directory own-checks OWN_FLOW_DIR=$(ECO_FLOW_DIR) OWN_DIR=$(ECO_DIR)/own \
	    SCAN_CHAINS=$(FLOW_DIR)/scan_chains.txt DESIGN_JSON=$(ECO_SRC)/design.json
