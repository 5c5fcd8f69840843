# =============================================================================
# reports.mk : timing reports on the final layout or a stage of the flow
# =============================================================================

# The grade whose file the constraints read first (flow/config.tcl): the one
# that the level's layout is built for, 130 at every level
GRADE ?= $(LAYOUT_GRADE)

# The reports time the final layout on the sign-off command's parasitics, or
# with REPORT_STAGE the database of a stage, such as 9_groute, on parasitics
# estimated from its global routes, else from its placement
REPORT_STAGE ?= final

.PHONY: worst-paths

# Worst setup paths by clock, worst hold paths and clock slew, one session a
# corner; REPORT_FLOW_DIR and WORST_SPEF_DIR take another layout, such as the
# change's, and WORST_DIR another folder for the reports, so that a layout
# kept read-only is not written
WORST_SPEF_DIR ?= $(LEVEL_DIR)/signoff-full/parasitics
REPORT_FLOW_DIR ?= $(FLOW_DIR)
WORST_DIR       = $(REPORT_FLOW_DIR)/reports
WORST_PATHS     = $(WORST_DIR)/worst_paths.txt
WORST_CORNERS  := slow:slow_1p08V_125C fast:fast_1p32V_m40C typical:typ_1p20V_25C

# The SPEF of a corner's file name, for the final layout only: $(call report_spef,NAME)
report_spef = $(if $(filter final,$(REPORT_STAGE)),$(WORST_SPEF_DIR)/$(1).spef)

worst-paths: $(REPORT_FLOW_DIR)/$(REPORT_STAGE).odb scripts/worst_paths.tcl
	@mkdir -p $(WORST_DIR)
	@rm -f $(WORST_PATHS) $(WORST_PATHS).new
	@echo "worst paths of $(REPORT_FLOW_DIR)/$(REPORT_STAGE).odb at grade $(GRADE)" > $(WORST_PATHS).new
	@for pair in $(WORST_CORNERS); do \
	    corner=$${pair%%:*}; log=$(WORST_DIR)/worst_paths_$$corner.log; start=$$(date +%s); \
	    FLOW_DIR=$(REPORT_FLOW_DIR) GRADE=$(GRADE) STAGE=$(REPORT_STAGE) CORNER=$$corner WORST_TABLES= \
	        SPEF=$(call report_spef,$${pair#*:}) OUT=$(WORST_PATHS).new \
	        $(PNR_RUN) scripts/worst_paths.tcl > $$log 2>&1 || { tail -5 $$log; rm -f $(WORST_PATHS).new; exit 1; }; \
	    echo "worst-paths: $$corner took $$(( $$(date +%s) - start )) s"; \
	done
	@mv $(WORST_PATHS).new $(WORST_PATHS)
	cat $(WORST_PATHS)

.PHONY: endpoint-classes endpoint-classes-bad

# clk's setup endpoints at the slow corner by class of the pipeline, with the
# worst read of each SRAM, its clock lead and the worst setup at its port-A
# and port-B inputs, the ready and valid port paths, and the ten worst
# endpoints; then hold at the SRAM inputs at the fast corner. An endpoint that
# no rule classes stops it.
CLASS_NAME     = endpoint_classes_$(REPORT_STAGE)_$(GRADE)
CLASS_REPORT   = $(WORST_DIR)/$(CLASS_NAME).txt
CLASS_BAD_RULE ?= intake

# One session at the slow corner: $(call class_session,OUT,LOG,RULE LEFT OUT)
define class_session
FLOW_DIR=$(REPORT_FLOW_DIR) GRADE=$(GRADE) STAGE=$(REPORT_STAGE) CORNER=slow WORST_TABLES=classes \
    SPEF=$(call report_spef,slow_1p08V_125C) CLASS_DROP=$(3) OUT=$(1) \
    $(PNR_RUN) scripts/worst_paths.tcl > $(2) 2>&1
endef

# One session at the fast corner: $(call sram_hold_session,OUT,LOG,SRAM INPUTS)
define sram_hold_session
FLOW_DIR=$(REPORT_FLOW_DIR) GRADE=$(GRADE) STAGE=$(REPORT_STAGE) CORNER=fast WORST_TABLES=sram_hold \
    SPEF=$(call report_spef,fast_1p32V_m40C) SRAM_INPUTS="$(3)" OUT=$(1) \
    $(PNR_RUN) scripts/worst_paths.tcl > $(2) 2>&1
endef

endpoint-classes: $(REPORT_FLOW_DIR)/$(REPORT_STAGE).odb scripts/worst_paths.tcl
	@mkdir -p $(WORST_DIR)
	@rm -f $(CLASS_REPORT) $(CLASS_REPORT).new
	@echo "endpoint classes of $(REPORT_FLOW_DIR)/$(REPORT_STAGE).odb at grade $(GRADE)" > $(CLASS_REPORT).new
	@start=$$(date +%s); \
	$(call class_session,$(CLASS_REPORT).new,$(WORST_DIR)/$(CLASS_NAME).log,) \
	    || { grep -E "^(Error|worst_paths)" $(WORST_DIR)/$(CLASS_NAME).log; rm -f $(CLASS_REPORT).new; exit 1; }; \
	echo "endpoint-classes: slow took $$(( $$(date +%s) - start )) s"
	@start=$$(date +%s); \
	$(call sram_hold_session,$(CLASS_REPORT).new,$(WORST_DIR)/$(CLASS_NAME)_fast.log,) \
	    || { grep -E "^(Error|worst_paths)" $(WORST_DIR)/$(CLASS_NAME)_fast.log; rm -f $(CLASS_REPORT).new; exit 1; }; \
	echo "endpoint-classes: fast took $$(( $$(date +%s) - start )) s"
	@mv $(CLASS_REPORT).new $(CLASS_REPORT)
	cat $(CLASS_REPORT)

# The same session without one rule must stop on the endpoints left unclassed
endpoint-classes-bad: $(REPORT_FLOW_DIR)/$(REPORT_STAGE).odb scripts/worst_paths.tcl
	@mkdir -p $(WORST_DIR)
	@rm -f $(WORST_DIR)/$(CLASS_NAME)_bad.txt
	@if $(call class_session,$(WORST_DIR)/$(CLASS_NAME)_bad.txt,$(WORST_DIR)/$(CLASS_NAME)_bad.log,$(CLASS_BAD_RULE)); \
	then \
	    echo "endpoint-classes-bad: the report passed without rule $(CLASS_BAD_RULE)"; exit 1; \
	fi
	@grep -E "^Error: .*fit no class rule" $(WORST_DIR)/$(CLASS_NAME)_bad.log \
	    || { echo "endpoint-classes-bad: failed for another reason"; tail -3 $(WORST_DIR)/$(CLASS_NAME)_bad.log; exit 1; }
	@grep -m 3 "unclassed endpoint" $(WORST_DIR)/$(CLASS_NAME)_bad.log
	@echo "endpoint-classes-bad: without rule $(CLASS_BAD_RULE) the report stops on unclassed endpoints, as it must"

.PHONY: sram-inputs-bad

# The SRAM tables must stop on inputs that no path reaches, at the slow
# corner, and on a name that is no input pin, at the fast corner
SRAM_UNTIMED_INPUT ?= DLY
SRAM_NOT_INPUT     ?= DOUT

sram-inputs-bad: $(REPORT_FLOW_DIR)/$(REPORT_STAGE).odb scripts/worst_paths.tcl
	@mkdir -p $(WORST_DIR)
	@rm -f $(WORST_DIR)/sram_inputs_bad.txt
	@if FLOW_DIR=$(REPORT_FLOW_DIR) GRADE=$(GRADE) STAGE=$(REPORT_STAGE) CORNER=slow WORST_TABLES=classes \
	        SPEF=$(call report_spef,slow_1p08V_125C) SRAM_INPUTS="$(SRAM_UNTIMED_INPUT)" OUT=$(WORST_DIR)/sram_inputs_bad.txt \
	        $(PNR_RUN) scripts/worst_paths.tcl > $(WORST_DIR)/sram_inputs_bad_slow.log 2>&1; then \
	    echo "sram-inputs-bad: port inputs $(SRAM_UNTIMED_INPUT) passed"; exit 1; \
	fi
	@grep -E "^Error: .*no max path to the port-A inputs" $(WORST_DIR)/sram_inputs_bad_slow.log \
	    || { echo "sram-inputs-bad: slow failed for another reason"; tail -3 $(WORST_DIR)/sram_inputs_bad_slow.log; exit 1; }
	@if $(call sram_hold_session,$(WORST_DIR)/sram_inputs_bad.txt,$(WORST_DIR)/sram_inputs_bad_fast.log,$(SRAM_NOT_INPUT)); then \
	    echo "sram-inputs-bad: port inputs $(SRAM_NOT_INPUT) passed"; exit 1; \
	fi
	@grep -E "^Error: .*A_$(SRAM_NOT_INPUT) is no input pin" $(WORST_DIR)/sram_inputs_bad_fast.log \
	    || { echo "sram-inputs-bad: fast failed for another reason"; tail -3 $(WORST_DIR)/sram_inputs_bad_fast.log; exit 1; }
	@echo "sram-inputs-bad: inputs that no path reaches and a name that is no input stop the SRAM tables, as they must"

.PHONY: macro-hold

# Hold at every SRAM input on the sign-off command's parasitics, beside the
# flow's own tables of the same pins after the tree and after the ECO
macro-hold: $(FLOW_DIR)/final.odb scripts/macro_hold.tcl
	@mkdir -p $(WORST_DIR)
	SPEF_DIR=$(WORST_SPEF_DIR) OUT=$(WORST_DIR)/signoff_macro_hold.txt $(PNR_RUN) scripts/macro_hold.tcl \
	    > $(WORST_DIR)/signoff_macro_hold.log 2>&1 || { tail -5 $(WORST_DIR)/signoff_macro_hold.log; exit 1; }
	@grep -h "^macro hold" $(FLOW_DIR)/8_timing.log $(FLOW_DIR)/11_eco.log $(WORST_DIR)/signoff_macro_hold.log

.PHONY: domain-hold domain-hold-bad

# Same-edge hold between the clk and pclk registers in capture, on the
# sign-off command's parasitics, one session a corner; the smallest margin is
# the clock-pin skew that a pattern pulsing both domains can take. The slow
# and the fast corner are judged against the specification's least margin,
# and the typical corner is reported beside them.
DOMAIN_HOLD     = $(WORST_DIR)/domain_hold.txt
DOMAIN_HOLD_MIN ?= 0.128

domain-hold: $(REPORT_FLOW_DIR)/final.odb scripts/domain_hold.tcl
	@mkdir -p $(WORST_DIR)
	@rm -f $(DOMAIN_HOLD).new
	@status=0; for pair in $(WORST_CORNERS); do \
	    corner=$${pair%%:*}; log=$(WORST_DIR)/domain_hold_$$corner.log; minimum=; \
	    [ $$corner = typical ] || minimum=$(DOMAIN_HOLD_MIN); \
	    FLOW_DIR=$(REPORT_FLOW_DIR) CORNER=$$corner SPEF=$(WORST_SPEF_DIR)/$${pair#*:}.spef OUT=$(DOMAIN_HOLD).new \
	        MIN_NS=$$minimum $(PNR_RUN) scripts/domain_hold.tcl > $$log 2>&1 \
	        || { grep -E "^Error|domain_hold" $$log | tail -2; status=1; }; \
	done; \
	cat $(DOMAIN_HOLD).new; mv $(DOMAIN_HOLD).new $(DOMAIN_HOLD); exit $$status

# A least margin of 1 ns must fail on the same layout, at the slow corner
domain-hold-bad: $(REPORT_FLOW_DIR)/final.odb scripts/domain_hold.tcl
	@mkdir -p $(WORST_DIR)
	@rm -f $(WORST_DIR)/domain_hold_bad.txt
	@if FLOW_DIR=$(REPORT_FLOW_DIR) CORNER=slow SPEF=$(WORST_SPEF_DIR)/slow_1p08V_125C.spef MIN_NS=1.0 \
	        OUT=$(WORST_DIR)/domain_hold_bad.txt $(PNR_RUN) scripts/domain_hold.tcl > $(WORST_DIR)/domain_hold_bad.log 2>&1; then \
	    echo "domain-hold-bad: a least margin of 1 ns passed"; exit 1; \
	fi
	@grep -E "domain_hold: FAIL at slow, .* below 1.000 ns" $(WORST_DIR)/domain_hold_bad.log \
	    || { echo "domain-hold-bad: failed for another reason"; tail -3 $(WORST_DIR)/domain_hold_bad.log; exit 1; }
	@echo "domain-hold-bad: a least margin of 1 ns fails, as it must"

.PHONY: pin-cap pin-cap-bad

# Load of each clock pin on the sign-off command's parasitics at the slow and
# the fast corner, against the specification's limit; one session a corner
PIN_CAP       = $(WORST_DIR)/pin_cap.txt
PIN_CAP_LIMIT ?= 20
PIN_CORNERS  := slow:slow_1p08V_125C fast:fast_1p32V_m40C

pin-cap: $(REPORT_FLOW_DIR)/final.odb scripts/pin_cap.tcl
	@mkdir -p $(WORST_DIR)
	@rm -f $(PIN_CAP).new
	@for pair in $(PIN_CORNERS); do \
	    corner=$${pair%%:*}; log=$(WORST_DIR)/pin_cap_$$corner.log; \
	    FLOW_DIR=$(REPORT_FLOW_DIR) CORNER=$$corner SPEF=$(WORST_SPEF_DIR)/$${pair#*:}.spef \
	        LIMIT_FF=$(PIN_CAP_LIMIT) OUT=$(PIN_CAP).new $(PNR_RUN) scripts/pin_cap.tcl > $$log 2>&1 \
	        || { cat $(PIN_CAP).new 2>/dev/null; grep -E "^(Error|pin_cap)" $$log; rm -f $(PIN_CAP).new; exit 1; }; \
	done
	@mv $(PIN_CAP).new $(PIN_CAP)
	cat $(PIN_CAP)

# A limit of 5 fF must fail on the same layout
pin-cap-bad: $(REPORT_FLOW_DIR)/final.odb scripts/pin_cap.tcl
	@mkdir -p $(WORST_DIR)
	@rm -f $(WORST_DIR)/pin_cap_bad.txt
	@if FLOW_DIR=$(REPORT_FLOW_DIR) CORNER=slow SPEF=$(WORST_SPEF_DIR)/slow_1p08V_125C.spef LIMIT_FF=5 \
	        OUT=$(WORST_DIR)/pin_cap_bad.txt $(PNR_RUN) scripts/pin_cap.tcl > $(WORST_DIR)/pin_cap_bad.log 2>&1; then \
	    echo "pin-cap-bad: a limit of 5 fF passed"; exit 1; \
	fi
	@grep -E "pin_cap: FAIL at slow, over 5 fF" $(WORST_DIR)/pin_cap_bad.log \
	    || { echo "pin-cap-bad: failed for another reason"; exit 1; }
	@echo "pin-cap-bad: a limit of 5 fF fails, as it must"

.PHONY: region-report region-report-bad

# Cell area by unit in each region of the compact level's floorplan, with
# its density limit, at a stage such as 4_place or 9_groute
region-report: $(FLOW_DIR)/$(REPORT_STAGE).odb scripts/region_report.tcl flow/regions.tcl
	@mkdir -p $(FLOW_DIR)/reports
	STAGE=$(REPORT_STAGE) $(PNR_RUN) scripts/region_report.tcl > $(FLOW_DIR)/reports/regions_$(REPORT_STAGE).log 2>&1 \
	    || { grep -E "^Error" $(FLOW_DIR)/reports/regions_$(REPORT_STAGE).log; exit 1; }
	@sed -n '/^regions of/,$$p' $(FLOW_DIR)/reports/regions_$(REPORT_STAGE).log | grep -v "^\[" \
	    | tee $(FLOW_DIR)/reports/regions_$(REPORT_STAGE).txt

# The same report with every limit at 10% must stop
region-report-bad: $(FLOW_DIR)/$(REPORT_STAGE).odb scripts/region_report.tcl flow/regions.tcl
	@mkdir -p $(FLOW_DIR)/reports
	awk '/^#/ { print; next } { $$6 = 10; print }' $(FLOW_DIR)/regions.txt > $(FLOW_DIR)/reports/regions_bad.txt
	@if STAGE=$(REPORT_STAGE) REGIONS=$(FLOW_DIR)/reports/regions_bad.txt $(PNR_RUN) scripts/region_report.tcl \
	        > $(FLOW_DIR)/reports/regions_bad.log 2>&1; then \
	    echo "region-report-bad: limits of 10% passed"; exit 1; \
	fi
	@grep -E "region_report: .* over the density limit" $(FLOW_DIR)/reports/regions_bad.log \
	    || { echo "region-report-bad: failed for another reason"; exit 1; }
	@echo "region-report-bad: limits of 10% stop the report, as it must"

.PHONY: unit-places unit-places-bad

# Cell count, area, mean place and middle 80% of each unit group, the units
# as flow/regions.tcl labels them, at REPORT_STAGE; a group without cells
# stops it
UNIT_PLACES   = $(WORST_DIR)/unit_places_$(REPORT_STAGE).txt
UNIT_BAD_RULE ?= nothing map {^u_map\.e9_} {}

unit-places: $(REPORT_FLOW_DIR)/$(REPORT_STAGE).odb scripts/unit_places.tcl flow/regions.tcl
	@mkdir -p $(WORST_DIR)
	@rm -f $(UNIT_PLACES) $(UNIT_PLACES).new
	@start=$$(date +%s); \
	FLOW_DIR=$(REPORT_FLOW_DIR) STAGE=$(REPORT_STAGE) OUT=$(UNIT_PLACES).new $(PNR_RUN) scripts/unit_places.tcl \
	    > $(WORST_DIR)/unit_places_$(REPORT_STAGE).log 2>&1 \
	    || { grep -E "^Error" $(WORST_DIR)/unit_places_$(REPORT_STAGE).log; rm -f $(UNIT_PLACES).new; exit 1; }; \
	echo "unit-places: took $$(( $$(date +%s) - start )) s"
	@mv $(UNIT_PLACES).new $(UNIT_PLACES)
	cat $(UNIT_PLACES)

# A rule ahead of the others that no cell fits must stop the report
unit-places-bad: $(REPORT_FLOW_DIR)/$(REPORT_STAGE).odb scripts/unit_places.tcl flow/regions.tcl
	@mkdir -p $(WORST_DIR)
	@rm -f $(WORST_DIR)/unit_places_bad.txt
	@if FLOW_DIR=$(REPORT_FLOW_DIR) STAGE=$(REPORT_STAGE) OUT=$(WORST_DIR)/unit_places_bad.txt \
	        EXTRA_GROUP='$(UNIT_BAD_RULE)' $(PNR_RUN) scripts/unit_places.tcl > $(WORST_DIR)/unit_places_bad.log 2>&1; then \
	    echo "unit-places-bad: a group that no cell fits passed"; exit 1; \
	fi
	@grep -E "^Error: .*unit_places: no cells in group $(firstword $(UNIT_BAD_RULE))" $(WORST_DIR)/unit_places_bad.log \
	    || { echo "unit-places-bad: failed for another reason"; tail -3 $(WORST_DIR)/unit_places_bad.log; exit 1; }
	@echo "unit-places-bad: a group that no cell fits stops the report, as it must"

.PHONY: read-clock read-clock-bad

# Each read clock gate's branch, its macros' arrival and leads and the worst
# setup from its registers, at the slow corner, on the final layout with
# sign-off's parasitics or at REPORT_STAGE on estimates
READ_CLOCK = $(WORST_DIR)/read_clock_$(REPORT_STAGE).txt

read-clock: $(REPORT_FLOW_DIR)/$(REPORT_STAGE).odb scripts/read_clock.tcl
	@mkdir -p $(WORST_DIR)
	FLOW_DIR=$(REPORT_FLOW_DIR) GRADE=$(GRADE) STAGE=$(REPORT_STAGE) SPEF=$(call report_spef,slow_1p08V_125C) OUT=$(READ_CLOCK) \
	    $(PNR_RUN) scripts/read_clock.tcl > $(WORST_DIR)/read_clock_$(REPORT_STAGE).log 2>&1 \
	    || { grep -E "^Error" $(WORST_DIR)/read_clock_$(REPORT_STAGE).log; exit 1; }
	cat $(READ_CLOCK)

# A least lead of 3 ns must stop the same report
read-clock-bad: $(REPORT_FLOW_DIR)/$(REPORT_STAGE).odb scripts/read_clock.tcl
	@mkdir -p $(WORST_DIR)
	@if FLOW_DIR=$(REPORT_FLOW_DIR) GRADE=$(GRADE) STAGE=$(REPORT_STAGE) SPEF=$(call report_spef,slow_1p08V_125C) LEAD_MIN=3.0 \
	        OUT=$(WORST_DIR)/read_clock_bad.txt $(PNR_RUN) scripts/read_clock.tcl > $(WORST_DIR)/read_clock_bad.log 2>&1; then \
	    echo "read-clock-bad: a least lead of 3 ns passed"; exit 1; \
	fi
	@grep -E "read_clock: FAIL, .* lead below 3.000 ns" $(WORST_DIR)/read_clock_bad.log \
	    || { echo "read-clock-bad: failed for another reason"; tail -3 $(WORST_DIR)/read_clock_bad.log; exit 1; }
	@echo "read-clock-bad: a least lead of 3 ns stops the report, as it must"

.PHONY: reset-tree reset-tree-bad

# The clk-domain reset from its synchronizer: tree cells, fan-out per cell,
# depth to each reset pin, and the worst recovery and removal at the slow and
# the fast corner
RESET_TREE := $(WORST_DIR)/reset_tree_$(REPORT_STAGE)_$(GRADE).txt

# One corner's session, CORNER:SPEF_NAME in the shell's $$pair:
# $(call reset_session,OUT,LOG,SOURCE)
define reset_session
FLOW_DIR=$(REPORT_FLOW_DIR) GRADE=$(GRADE) STAGE=$(REPORT_STAGE) CORNER=$${pair%%:*} \
    SPEF=$(if $(filter final,$(REPORT_STAGE)),$(WORST_SPEF_DIR)/$${pair#*:}.spef) OUT=$(1) $(if $(3),RESET_SOURCE=$(3)) \
    $(PNR_RUN) scripts/reset_tree.tcl > $(2) 2>&1
endef

reset-tree: $(REPORT_FLOW_DIR)/$(REPORT_STAGE).odb scripts/reset_tree.tcl
	@mkdir -p $(WORST_DIR)
	@echo "clk reset tree of $(REPORT_FLOW_DIR)/$(REPORT_STAGE).odb at grade $(GRADE)" > $(RESET_TREE).new
	@for pair in slow:slow_1p08V_125C fast:fast_1p32V_m40C; do \
	    $(call reset_session,$(RESET_TREE).new,$(WORST_DIR)/reset_tree_$${pair%%:*}.log,) \
	        || { grep -E "^(Error|reset_tree)" $(WORST_DIR)/reset_tree_$${pair%%:*}.log; rm -f $(RESET_TREE).new; exit 1; }; \
	done
	@mv $(RESET_TREE).new $(RESET_TREE)
	cat $(RESET_TREE)

# A source that names no register must stop the report
reset-tree-bad: $(REPORT_FLOW_DIR)/$(REPORT_STAGE).odb scripts/reset_tree.tcl
	@mkdir -p $(WORST_DIR)
	@pair=slow:slow_1p08V_125C; \
	if $(call reset_session,$(WORST_DIR)/reset_tree_bad.txt,$(WORST_DIR)/reset_tree_bad.log,u_clk_reset.no_stage); then \
	    echo "reset-tree-bad: the report passed without its source"; exit 1; \
	fi
	@grep -E "^Error: .*0 registers named u_clk_reset.no_stage" $(WORST_DIR)/reset_tree_bad.log \
	    || { echo "reset-tree-bad: failed for another reason"; tail -3 $(WORST_DIR)/reset_tree_bad.log; exit 1; }
	@echo "reset-tree-bad: a source that names no register stops the report, as it must"

.PHONY: gap-density gap-density-bad

# Cell density in each gap of the macro rows against its limit, at a stage
# such as 9_groute or on the final layout
GAP_DENSITY := $(WORST_DIR)/gap_density_$(REPORT_STAGE).txt

gap-density: $(REPORT_FLOW_DIR)/$(REPORT_STAGE).odb scripts/gap_density.tcl
	@mkdir -p $(WORST_DIR)
	DESIGN=$(REPORT_FLOW_DIR)/$(REPORT_STAGE).odb OUT=$(GAP_DENSITY) $(PNR_RUN) scripts/gap_density.tcl \
	    > $(WORST_DIR)/gap_density.log 2>&1 || { grep -E "^(Error|gap_density)" $(WORST_DIR)/gap_density.log; cat $(GAP_DENSITY); exit 1; }
	@grep "^gap_density" $(WORST_DIR)/gap_density.log
	cat $(GAP_DENSITY)

# A copy of the layout with 1,000 cells other than fill moved to a corner of
# the first gap must fail
gap-density-bad: $(REPORT_FLOW_DIR)/$(REPORT_STAGE).odb scripts/gap_density.tcl
	@mkdir -p $(WORST_DIR)
	awk 'NR == FNR { if (/PARTIAL/ && !corner) corner = $$8 " " $$9; next } \
	    /^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	    inside && moved < 1000 && /\+ PLACED \( [0-9]+ [0-9]+ \)/ && !/u_macro|sg13g2_fill_/ { \
	        sub(/\+ PLACED \( [0-9]+ [0-9]+ \)/, "+ PLACED ( " corner " )"); moved++ } { print }' \
	    $(REPORT_FLOW_DIR)/$(REPORT_STAGE).def $(REPORT_FLOW_DIR)/$(REPORT_STAGE).def > $(WORST_DIR)/gap_crowded.def
	@if DESIGN=$(WORST_DIR)/gap_crowded.def OUT=$(WORST_DIR)/gap_density_bad.txt \
	        $(PNR_RUN) scripts/gap_density.tcl > $(WORST_DIR)/gap_density_bad.log 2>&1; then \
	    echo "gap-density-bad: a gap with 1,000 cells moved into it passed"; exit 1; \
	fi
	@grep -E "^Error: .*FAIL [0-9]+ of [0-9]+ gaps over their density limit" $(WORST_DIR)/gap_density_bad.log \
	    || { echo "gap-density-bad: failed for another reason"; tail -3 $(WORST_DIR)/gap_density_bad.log; exit 1; }
	@echo "gap-density-bad: a layout with 1,000 cells moved into a gap fails the check, as it must"
