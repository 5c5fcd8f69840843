# =============================================================================
# handoff.mk : port antenna figures and read-back of the hand-off views
# =============================================================================

.PHONY: handoff-antenna handoff-check handoff-check-bad
.PHONY: handoff-check-lef handoff-check-liberty handoff-check-sdc handoff-check-netlist
.PHONY: handoff-check-grid

# Reports beside the views; both folders can point elsewhere, for a saved layout
READBACK_DIR     ?= $(HANDOFF_DIR)/readback
READBACK_RUN      = scripts/readback_run.sh
READBACK_MAKE     = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
READBACK_ENV      = $(HANDOFF_ENV)
LIB_TOLERANCE_PS ?= 20

# -----------------------------------------------------------------------------
# Antenna figures on the abstract's pins
# -----------------------------------------------------------------------------

# Runs after the abstract is written, inside the handoff rule; the LEF is
# replaced only once every port has its figure
handoff-antenna:
	ANTENNA_TABLE=$(HANDOFF_DIR)/port_antenna.txt FLOW_DIR=$(HANDOFF_FLOW_DIR) $(PNR_RUN) scripts/port_antenna.tcl \
	    > $(HANDOFF_DIR)/antenna.log 2>&1 || { tail -20 $(HANDOFF_DIR)/antenna.log; exit 1; }
	tail -1 $(HANDOFF_DIR)/antenna.log
	python3 scripts/lef_antenna.py $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/port_antenna.txt \
	    $(HANDOFF_DIR)/$(TOP).lef.new
	mv $(HANDOFF_DIR)/$(TOP).lef.new $(HANDOFF_DIR)/$(TOP).lef

# -----------------------------------------------------------------------------
# Read-back checks
# -----------------------------------------------------------------------------

# Each check writes READBACK_DIR/NAME.txt, closing on its verdict; all run,
# and the closing line counts passes and failures
READBACK_CHECKS := handoff-check-lef handoff-check-grid handoff-check-liberty handoff-check-sdc \
                   handoff-check-netlist

handoff-check:
	@passed=0; failed=0; failures=""; \
	for check in $(READBACK_CHECKS); do \
	    if $(READBACK_MAKE) $$check; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); failures="$$failures $$check"; fi; \
	done; \
	[ -z "$$failures" ] || echo "failed:$$failures"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Abstract with the kit's tech LEF, against the layout's DEF
handoff-check-lef:
	@$(READBACK_RUN) $(READBACK_DIR)/lef.txt $(READBACK_DIR)/lef.log \
	    env $(READBACK_ENV) DEF=$(HANDOFF_FLOW_DIR)/final.def REPORT=$(READBACK_DIR)/lef.txt \
	    $(PNR_RUN) scripts/readback_lef.tcl

# The abstract under a chip's TopMetal2 straps, its vias against the feed points
# of the level's drop analysis (FEED_FILE)
handoff-check-grid:
	@$(READBACK_RUN) $(READBACK_DIR)/grid.txt $(READBACK_DIR)/grid.log \
	    env $(READBACK_ENV) WORK_DIR=$(READBACK_DIR)/grid FEED=$(FEED_FILE) REPORT=$(READBACK_DIR)/grid.txt \
	    $(PNR_RUN) scripts/grid_trial.tcl

# Each corner's model of each mode in a wrapper against the flat block on the
# same SPEF
handoff-check-liberty:
	@status=0; \
	for corner in slow fast; do for mode in $(HANDOFF_MODES); do \
	    lib=$$( [ $$mode = func ] && echo $(TOP)_$$corner.lib || echo $(TOP)_$${corner}_$$mode.lib ); \
	    $(READBACK_RUN) $(READBACK_DIR)/liberty_$${corner}_$$mode.txt $(READBACK_DIR)/liberty_$${corner}_$$mode.log bash -c " \
	        $(READBACK_ENV) WORK_DIR=$(READBACK_DIR)/timing CORNER=$$corner MODE=$$mode VIEW=flat \
	            $(PNR_RUN) scripts/readback_timing.tcl && \
	        $(READBACK_ENV) WORK_DIR=$(READBACK_DIR)/timing CORNER=$$corner MODE=$$mode VIEW=model \
	            $(PNR_RUN) scripts/readback_timing.tcl && \
	        python3 scripts/readback_liberty.py --top $(TOP) --corner $$corner --mode $$mode --lib $$lib \
	            --tolerance-ps $(LIB_TOLERANCE_PS) \
	            --flat $(READBACK_DIR)/timing/slack_flat_$${corner}_$$mode.txt \
	            --model $(READBACK_DIR)/timing/slack_model_$${corner}_$$mode.txt \
	            --sdc $(HANDOFF_DIR)/$(TOP)_$$mode.sdc --out $(READBACK_DIR)/liberty_$${corner}_$$mode.txt" \
	        || status=1; \
	done; done; \
	exit $$status

# Each mode's constraints at every grade of the level on the routed netlist
handoff-check-sdc:
	@[ $(words $(HANDOFF_SDC)) -eq $(HANDOFF_SDC_COUNT) ] || { echo "handoff-check-sdc: $(words $(HANDOFF_SDC)) SDC views named, $(HANDOFF_SDC_COUNT) expected"; exit 1; }
	@status=0; \
	for mode in $(HANDOFF_SDC); do \
	    $(READBACK_RUN) $(READBACK_DIR)/sdc_$$mode.txt $(READBACK_DIR)/sdc_$$mode.log \
	        env $(READBACK_ENV) MODE=$$mode REPORT=$(READBACK_DIR)/sdc_$$mode.txt \
	        $(PNR_RUN) scripts/readback_sdc.tcl \
	        || status=1; \
	done; \
	exit $$status

# The routed netlist against the RTL of its release, as ci-equiv proves a
# stage: the patched RTL for the layout of the change
HANDOFF_SYN_DIR ?= $(if $(filter $(ECO_DIR)/flow,$(HANDOFF_FLOW_DIR)),$(ECO_DIR)/syn,$(SYN_DIR))

handoff-check-netlist: $(HANDOFF_SYN_DIR)/$(TOP).v
	@$(READBACK_RUN) $(READBACK_DIR)/netlist.txt $(READBACK_DIR)/netlist.log \
	    env TOP=$(TOP) EQUIV_RUN='$(EQUIV_RUN)' scripts/readback_netlist.sh $(READBACK_DIR)/netlist.txt \
	    $(READBACK_DIR)/equiv $(HANDOFF_SYN_DIR)/rtl.f $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_SYN_DIR)/stages \
	    STAT_COUNT=$(STAT_COUNT) \
	    $$(tclsh scripts/liberty_list.tcl $(TECH_DIR)/libraries.tcl slow)

# -----------------------------------------------------------------------------
# Bad inputs: each check must fail on a broken copy, and for the reason given
# -----------------------------------------------------------------------------

BAD_DIR := $(READBACK_DIR)/bad

# case, check target, report, line the report must hold (~ for a space)
BAD_CASES := lef:handoff-check-lef:lef.txt:^FAIL~obstruction~on~TopMetal2 \
             grid:handoff-check-grid:grid.txt:^FAIL~VSS~has~no~full-height~pin~strap~on~TopMetal1 \
             liberty:handoff-check-liberty:liberty_slow_func.txt:^FAIL~vid_in_valid:~setup~slack~differs~by~-(9[5-9]|10[0-5])[.] \
             sdc:handoff-check-sdc:sdc_func.txt:^FAIL~matches~nothing:~get_ports~vid_in_vaild \
             netlist:handoff-check-netlist:netlist.txt:^equivalence~exit~+[1-9]

handoff-check-bad:
	@for item in $(foreach case,$(BAD_CASES),'$(case)'); do \
	    IFS=: read -r case check report pattern <<< "$$item"; \
	    pattern=$${pattern//\~/ }; \
	    python3 scripts/handoff_bad.py --top $(TOP) --sdc '$(HANDOFF_SDC)' $$case $(HANDOFF_DIR) $(BAD_DIR)/$$case/views; \
	    if $(READBACK_MAKE) $$check HANDOFF_DIR=$(BAD_DIR)/$$case/views \
	            READBACK_DIR=$(BAD_DIR)/$$case > $(BAD_DIR)/$$case.log 2>&1; then \
	        echo "handoff-check-bad: $$check passed the broken $$case view"; exit 1; \
	    fi; \
	    grep -E "$$pattern" $(BAD_DIR)/$$case/$$report \
	        || { echo "handoff-check-bad: $$check failed on the $$case view for another reason"; exit 1; }; \
	done
	@echo "handoff-check-bad: every check fails on its broken view, as it must"
