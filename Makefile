# =============================================================================
# Makefile : scd synthesis, layout and CI targets
# =============================================================================

include tools/tools.mk

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

# The checks' Python modules leave no byte code in the checkout
export PYTHONDONTWRITEBYTECODE := 1

STAT_COUNT  ?= 17
BUILD       ?= build

# The level: scd, the derivative scd-w16 on 1024x16 macros, or scd in the
# compact outline, scd-compact; the other levels build in folders of their
# own and read scd's layout settings under their own
LEVEL       ?= scd
ifeq ($(LEVEL),scd)
TOP           := scd_top
DESIGN_JSON   := design.json
LEVEL_DIR     := $(BUILD)
FLOW_SETTINGS := flow/config.tcl
FLOORPLAN_PLAN := flow/floorplan_columns.tcl
SYNTH_GRADE   := 130
GRADES        := 115 130
CONFIGS       := signoff/scd.toml signoff/scd_130.toml
CI_FLOW_SDC   := 130:scd_flow 115:scd_func 115:scd_shift 115:scd_capture 130:scd_func 130:scd_shift 130:scd_capture
LOWER_MACRO   := u_map_c0_b0
LISTED_CASE   := listed_macro
DOC_PICTURE   := doc/layout.png
OTHER_UTILIZATION := 0.60
HANDOFF_GRADES := 115 130
HANDOFF_SDC_COUNT := 6
HANDOFF_SIGNOFF = $(SIGNOFF_OUT)
FEED_FILE     ?= signoff/scd.feed.toml
else ifeq ($(LEVEL),scd-w16)
TOP           := scd_w16_top
DESIGN_JSON   := designs/scd_w16.json
LEVEL_DIR     := $(BUILD)/w16
FLOW_SETTINGS := flow/config.tcl flow/scd_w16_config.tcl
FLOORPLAN_PLAN := flow/floorplan_rows.tcl
SYNTH_GRADE   := 130
GRADES        := 115 130
CONFIGS       := signoff/scd_w16.toml signoff/scd_w16_130.toml
CI_FLOW_SDC   := 130:scd_flow 115:scd_func 115:scd_shift 115:scd_capture 130:scd_func 130:scd_shift 130:scd_capture
LOWER_MACRO   := u_map_c0_mean
LISTED_CASE   := listed_w16_macro
OTHER_UTILIZATION := 0.60
DOC_PICTURE   := doc/layout_w16.png
HANDOFF_GRADES := 115 130
HANDOFF_SDC_COUNT := 6
HANDOFF_SIGNOFF = $(SIGNOFF_W16_OUT)
FEED_FILE     ?= signoff/scd_w16.feed.toml
export FLOW_CONFIG := flow/scd_w16_config.tcl
else ifeq ($(LEVEL),scd-compact)
TOP           := scd_top
DESIGN_JSON   := designs/scd_compact.json
LEVEL_DIR     := $(BUILD)/compact
FLOW_SETTINGS := flow/config.tcl flow/scd_compact_config.tcl
FLOORPLAN_PLAN := flow/floorplan_compact.tcl
SYNTH_GRADE   := 130
GRADES        := 115 130
CONFIGS       := signoff/scd_compact.toml signoff/scd_compact_130.toml
CI_FLOW_SDC   := 130:scd_flow 115:scd_func 115:scd_shift 115:scd_capture 130:scd_func 130:scd_shift 130:scd_capture
LOWER_MACRO   := u_map_c0_b0
LISTED_CASE   := listed_macro
DOC_PICTURE   := doc/layout_compact.png
# The floorplan check must fail on each level at the other levels' target
OTHER_UTILIZATION := 0.53
HANDOFF_GRADES := 115 130
HANDOFF_SDC_COUNT := 6
HANDOFF_SIGNOFF = $(SIGNOFF_COMPACT_OUT)
FEED_FILE     ?= signoff/scd_compact.feed.toml
# Chain 3 ends on a counter bit that stays 0 in every run
SCAN_OUT_GATE := 4
export FLOW_CONFIG := flow/scd_compact_config.tcl
else
$(error LEVEL is scd, scd-w16 or scd-compact, not $(LEVEL))
endif

# The grade that the level's layout is built for. Every layout stage runs at
# this grade alone, whatever GRADE a report or sign-off run was given, so a
# report on a stale build cannot rebuild a stage at another grade.
LAYOUT_GRADE  := $(SYNTH_GRADE)

TECH_DIR    := $(LEVEL_DIR)/tech
SYN_DIR     := $(LEVEL_DIR)/syn
FLOW_DIR    := $(LEVEL_DIR)/flow
ECO_DIR     := $(BUILD)/eco
RTL_FILES   ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
HASH        := scripts/content_hash.sh

export TECH_DIR FLOW_DIR PDK_ROOT

.PHONY: all tech synth flow report picture FORCE

all: flow

# -----------------------------------------------------------------------------
# Technology set-up
# -----------------------------------------------------------------------------

tech: $(TECH_DIR)/libraries.tcl

$(TECH_DIR)/inputs.sha: FORCE
	@$(HASH) $@ flow/tech_setup.tcl $(DESIGN_JSON) -- $(PDK_ROOT)

$(TECH_DIR)/libraries.tcl: $(TECH_DIR)/inputs.sha
	tclsh flow/tech_setup.tcl $(DESIGN_JSON) $(TECH_DIR)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

SDC_FILES   := $(wildcard constraints/*.sdc)
# Every level's layout is built for the 130 MHz grade
SYNTH_SDC   := constraints/scd_grade_$(SYNTH_GRADE).sdc constraints/scd_flow.sdc

synth: $(SYN_DIR)/$(TOP).v

$(SYN_DIR)/rtl.f: FORCE
	@mkdir -p $(SYN_DIR)
	@printf '%s\n' $(RTL_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYN_DIR)/inputs.sha: $(TECH_DIR)/libraries.tcl $(SYN_DIR)/rtl.f FORCE
	@$(HASH) $@ tools/synth.tcl $(SYN_DIR)/rtl.f $(RTL_FILES) $(SDC_FILES) $(TECH_DIR)/libraries.tcl \
	    -- STAT_COUNT=$(STAT_COUNT) SYNTH_SDC="$(SYNTH_SDC)"

# Synthesis of the RTL listed in a folder's rtl.f: $(call synthesize,FOLDER)
define synthesize
	@echo "synthesis: STAT_COUNT=$(STAT_COUNT), log in $(1)/synth.log"
	$(SYNTH_RUN) libraries $(TECH_DIR)/libraries.tcl files $(1)/rtl.f top $(TOP) \
	    stat $(STAT_COUNT) sdc "$(SYNTH_SDC)" out $(1) > $(1)/synth.log 2>&1 \
	    || { tail -30 $(1)/synth.log; exit 1; }
	tclsh scripts/cell_count.tcl $(1)/$(TOP).v $(TOP) | tee $(1)/cell_count.txt
endef

$(SYN_DIR)/$(TOP).v: $(SYN_DIR)/inputs.sha
	$(call synthesize,$(SYN_DIR))

# -----------------------------------------------------------------------------
# Layout stages: each reruns when the content of its inputs changes
# -----------------------------------------------------------------------------

# Every stage reads the tool hooks through flow/common.tcl
FLOW_COMMON := flow/common.tcl $(FLOW_SETTINGS) $(TECH_DIR)/libraries.tcl $(SDC_FILES) $(wildcard tools/hooks/*.tcl)

INPUTS_1_floorplan := flow/floorplan.tcl $(FLOORPLAN_PLAN) flow/regions.tcl $(FLOW_COMMON) $(SYN_DIR)/$(TOP).v
INPUTS_2_scan      := flow/scan.tcl $(FLOW_COMMON) $(FLOW_DIR)/1_floorplan.odb
INPUTS_3_pdn       := flow/pdn.tcl $(FLOW_COMMON) $(FLOW_DIR)/2_scan.odb
INPUTS_4_place     := flow/place.tcl flow/stitch.tcl flow/reset_tree.tcl flow/spares.tcl flow/regions.tcl $(FLOW_COMMON) \
                      $(FLOW_DIR)/3_pdn.odb
INPUTS_5_repair    := flow/repair.tcl $(FLOW_COMMON) $(FLOW_DIR)/4_place.odb
INPUTS_6_detail    := flow/detail.tcl $(FLOW_COMMON) $(FLOW_DIR)/5_repair.odb
INPUTS_7_cts       := flow/cts.tcl $(FLOW_COMMON) $(FLOW_DIR)/6_detail.odb
INPUTS_8_timing    := flow/timing.tcl $(FLOW_COMMON) $(FLOW_DIR)/7_cts.odb
INPUTS_9_groute    := flow/groute.tcl $(FLOW_COMMON) $(FLOW_DIR)/8_timing.odb
INPUTS_10_route    := flow/route.tcl $(FLOW_COMMON) $(FLOW_DIR)/9_groute.odb
INPUTS_11_eco      := flow/eco.tcl $(FLOW_COMMON) $(FLOW_DIR)/10_route.odb

$(FLOW_DIR)/1_floorplan.sha: $(SYN_DIR)/$(TOP).v
$(FLOW_DIR)/2_scan.sha: $(FLOW_DIR)/1_floorplan.odb
$(FLOW_DIR)/3_pdn.sha: $(FLOW_DIR)/2_scan.odb
$(FLOW_DIR)/4_place.sha: $(FLOW_DIR)/3_pdn.odb
$(FLOW_DIR)/5_repair.sha: $(FLOW_DIR)/4_place.odb
$(FLOW_DIR)/6_detail.sha: $(FLOW_DIR)/5_repair.odb
$(FLOW_DIR)/7_cts.sha: $(FLOW_DIR)/6_detail.odb
$(FLOW_DIR)/8_timing.sha: $(FLOW_DIR)/7_cts.odb
$(FLOW_DIR)/9_groute.sha: $(FLOW_DIR)/8_timing.odb
$(FLOW_DIR)/10_route.sha: $(FLOW_DIR)/9_groute.odb
$(FLOW_DIR)/11_eco.sha: $(FLOW_DIR)/10_route.odb

$(FLOW_DIR)/%.sha: $(TECH_DIR)/libraries.tcl FORCE
	@$(HASH) $@ $(INPUTS_$*)

$(FLOW_DIR)/%.odb: $(FLOW_DIR)/%.sha
	@echo "layout: $*, log in $(FLOW_DIR)/$*.log"
	@start=$$(date +%s); \
	GRADE=$(LAYOUT_GRADE) NETLIST=$(SYN_DIR)/$(TOP).v $(PNR_RUN) flow/$(word 2,$(subst _, ,$*)).tcl > $(FLOW_DIR)/$*.log 2>&1 \
	    || { tail -30 $(FLOW_DIR)/$*.log; exit 1; }; \
	echo "layout: $* took $$(( $$(date +%s) - start )) s"

FINAL_STAGE := 11_eco

flow: final gds report picture

# -----------------------------------------------------------------------------
# Final database, GDS and pictures
# -----------------------------------------------------------------------------

.PHONY: final gds doc-picture skew handoff

# Written with libraries.tcl; make reads it again once it is there
-include $(TECH_DIR)/libraries.mk

$(TECH_DIR)/libraries.mk: $(TECH_DIR)/libraries.tcl
	@test -f $@

empty :=
space := $(empty) $(empty)
comma := ,

final: $(FLOW_DIR)/final.odb

$(FLOW_DIR)/final.odb: $(FLOW_DIR)/$(FINAL_STAGE).odb
	DESIGN=$< $(PNR_RUN) scripts/check_spares.tcl 2>&1 | grep -E "^(spares|ok|FAIL|check_|Error)"
	DESIGN=$< $(PNR_RUN) scripts/check_ports.tcl 2>&1 | grep -E "^(ok|FAIL|check_|Error)"
	sed -E '/^ *- clk_entry sg13g2_buf_/s/\( [0-9]+ ([0-9]+) \)/( 200000 \1 )/' \
	    $(FLOW_DIR)/$(FINAL_STAGE).def > $(FLOW_DIR)/far_entry.def
	$(call must_fail,check_ports.tcl,far_entry,^FAIL 1 ports with the port buffer farther than .* um from the pin: clk,a layout with the clk entry buffer 200 um from its pin)
	cp $(FLOW_DIR)/$(FINAL_STAGE).def $(FLOW_DIR)/final.def
	cp $(FLOW_DIR)/$(FINAL_STAGE).v $(FLOW_DIR)/final.v
	cp $< $@

gds: $(FLOW_DIR)/final.gds

# The merged layout of a folder's final.def, then metal and active fill in its
# top cell: $(call merge_gds,FOLDER)
define merge_gds
	klayout -zz -r flow/gds.py -rd def=$(1)/final.def -rd out=$(1)/final_unfilled.gds \
	    -rd lefs=$(subst $(space),$(comma),$(strip $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS))) \
	    -rd gds=$(subst $(space),$(comma),$(strip $(CELL_GDS) $(MACRO_GDS))) \
	    -rd map=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map \
	    > $(1)/gds.log 2>&1 || { tail -20 $(1)/gds.log; exit 1; }
	tail -1 $(1)/gds.log
	klayout -zz -r flow/fill.py -rd gds=$(1)/final_unfilled.gds -rd out=$(1)/final.gds -rd threads=$(THREADS) \
	    > $(1)/fill.log 2>&1 || { tail -20 $(1)/fill.log; exit 1; }
	tail -1 $(1)/fill.log
endef

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb flow/gds.py flow/fill.py
	$(call merge_gds,$(FLOW_DIR))

# Skew and insertion delay of each clock and of the clk staging registers, by
# mode and corner on the final layout; SKEW_SPEF_DIR takes the sign-off
# command's parasitics in place of extraction
SKEW_SPEF_DIR ?=

skew: $(FLOW_DIR)/final.odb scripts/clock_skew.tcl tools/hooks/extraction.tcl
	@mkdir -p $(FLOW_DIR)/reports
	@rows=$(FLOW_DIR)/reports/clock_skew.rows; rm -f $$rows; \
	for mode in func shift; do for pair in slow:slow_1p08V_125C typical:typ_1p20V_25C fast:fast_1p32V_m40C; do \
	    corner=$${pair%%:*}; spef=; [ -n "$(SKEW_SPEF_DIR)" ] && spef=$(SKEW_SPEF_DIR)/$${pair#*:}.spef; \
	    MODE=$$mode CORNER=$$corner SPEF=$$spef OUT=$$rows $(PNR_RUN) scripts/clock_skew.tcl \
	        > $(FLOW_DIR)/skew_$${mode}_$$corner.log 2>&1 \
	        || { tail -5 $(FLOW_DIR)/skew_$${mode}_$$corner.log; exit 1; }; \
	done; done; \
	{ printf '%-7s %-6s %-8s %-10s %6s %8s %8s %8s %8s %8s\n' group mode corner wires sinks first mean last skew macros; \
	  cat $$rows; } > $(FLOW_DIR)/reports/clock_skew.txt; \
	[ $$(wc -l < $$rows) -eq 18 ] || { echo "skew: $$(wc -l < $$rows) rows, 18 expected"; exit 1; }
	cat $(FLOW_DIR)/reports/clock_skew.txt

# Views for the chip top, each corner's model in a session of its own, from
# the released layout of the level
HANDOFF_DIR      := $(LEVEL_DIR)/handoff
HANDOFF_FLOW_DIR ?= $(FLOW_DIR)
HANDOFF_ENV       = FLOW_DIR=$(HANDOFF_FLOW_DIR) HANDOFF_DIR=$(HANDOFF_DIR)

# The models are written and read back at the 115 MHz grade: the arcs of a
# model do not depend on the period, and the chip times them with the SDC of
# its own grade, both of which the hand-off carries
HANDOFF_GRADE    := 115

# The models and SPEF come from the sign-off command's parasitics of the same
# layout, so the level's full sign-off run comes first
HANDOFF_SPEF_DIR ?= $(HANDOFF_SIGNOFF)/parasitics
HANDOFF_MODES    := func shift capture

# SDC views by mode and grade; the 115 MHz grade keeps the names of earlier
# releases, without a suffix
HANDOFF_SDC      := $(foreach mode,$(HANDOFF_MODES),$(foreach grade,$(HANDOFF_GRADES),$(mode)$(if $(filter 115,$(grade)),,_$(grade))))

handoff: $(HANDOFF_FLOW_DIR)/final.odb $(HANDOFF_FLOW_DIR)/final.gds flow/handoff.tcl
	@mkdir -p $(HANDOFF_DIR)
	for pair in slow:slow_1p08V_125C fast:fast_1p32V_m40C; do \
	    corner=$${pair%%:*}; spef=$(HANDOFF_SPEF_DIR)/$${pair#*:}.spef; \
	    [ $$spef -nt $(HANDOFF_FLOW_DIR)/final.def ] \
	        || { echo "handoff: $$spef is missing or older than the layout"; exit 1; }; \
	    cp $$spef $(HANDOFF_DIR)/$(TOP)_$$corner.spef; \
	    for mode in $(HANDOFF_MODES); do \
	        GRADE=$(HANDOFF_GRADE) VIEW=model CORNER=$$corner MODE=$$mode SPEF=$$spef $(HANDOFF_ENV) \
	            $(PNR_RUN) flow/handoff.tcl \
	            > $(HANDOFF_DIR)/model_$${corner}_$$mode.log 2>&1 \
	            || { tail -20 $(HANDOFF_DIR)/model_$${corner}_$$mode.log; exit 1; }; \
	    done; \
	done
	for grade in $(HANDOFF_GRADES); do for mode in $(HANDOFF_MODES); do \
	    GRADE=$$grade VIEW=sdc MODE=$$mode $(HANDOFF_ENV) $(PNR_RUN) flow/handoff.tcl \
	        > $(HANDOFF_DIR)/sdc_$${mode}_$$grade.log 2>&1 || { tail -20 $(HANDOFF_DIR)/sdc_$${mode}_$$grade.log; exit 1; }; \
	done; done
	VIEW=abstract $(HANDOFF_ENV) $(PNR_RUN) flow/handoff.tcl \
	    > $(HANDOFF_DIR)/abstract.log 2>&1 || { tail -20 $(HANDOFF_DIR)/abstract.log; exit 1; }
	$(MAKE) --no-print-directory handoff-antenna
	cp $(HANDOFF_FLOW_DIR)/final.gds $(HANDOFF_DIR)/$(TOP).gds
	@for view in $(TOP).gds $(TOP).lef $(TOP).v $(TOP)_slow.lib $(TOP)_fast.lib \
	        $(TOP)_slow_shift.lib $(TOP)_fast_shift.lib $(TOP)_slow_capture.lib $(TOP)_fast_capture.lib \
	        $(TOP)_slow.spef $(TOP)_fast.spef $(foreach name,$(HANDOFF_SDC),$(TOP)_$(name).sdc); do \
	    [ -s $(HANDOFF_DIR)/$$view ] || { echo "handoff: $$view is missing or empty"; exit 1; }; \
	done
	ls -l $(HANDOFF_DIR)

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

.PHONY: signoff

SIGNOFF_OUT     ?= $(BUILD)/signoff-full
SIGNOFF_130_OUT ?= $(BUILD)/signoff-130
SIGNOFF_W16_OUT ?= $(BUILD)/w16/signoff-full
SIGNOFF_W16_130_OUT ?= $(BUILD)/w16/signoff-130
SIGNOFF_COMPACT_OUT ?= $(BUILD)/compact/signoff-full
SIGNOFF_COMPACT_130_OUT ?= $(BUILD)/compact/signoff-130

# Any target on the derivative: make w16-TARGET is make LEVEL=scd-w16 TARGET
W16 := $(MAKE) --no-print-directory LEVEL=scd-w16

w16-%:
	@$(W16) $*

# And make compact-TARGET is make LEVEL=scd-compact TARGET
COMPACT := $(MAKE) --no-print-directory LEVEL=scd-compact

compact-%:
	@$(COMPACT) $*

# The three layouts to GDS, then the sign-off command on each level at both
# grades, the project's own checks, which run even when sign-off fails, and
# the checksums that the next metal-only changes start from
signoff: final gds
	@$(W16) final gds
	@$(COMPACT) final gds
	@status=0; \
	signoff run signoff/scd.toml -D build=$(BUILD) --out $(SIGNOFF_OUT) || status=$$?; \
	signoff run signoff/scd_130.toml -D build=$(BUILD) --out $(SIGNOFF_130_OUT) || status=1; \
	signoff run signoff/scd_w16.toml -D build=$(BUILD) --out $(SIGNOFF_W16_OUT) || status=1; \
	signoff run signoff/scd_w16_130.toml -D build=$(BUILD) --out $(SIGNOFF_W16_130_OUT) || status=1; \
	signoff run signoff/scd_compact.toml -D build=$(BUILD) --out $(SIGNOFF_COMPACT_OUT) || status=1; \
	signoff run signoff/scd_compact_130.toml -D build=$(BUILD) --out $(SIGNOFF_COMPACT_130_OUT) || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) bench-130 bench-130-bad check-bench-netlist-bad scan-out-bad || status=1; \
	$(MAKE) pin-cap pin-cap-bad domain-hold domain-hold-bad || status=1; \
	$(MAKE) eco-base BASE=2.6 || status=1; \
	$(MAKE) eco-checksum-bad BASE=2.6 || status=1; \
	$(MAKE) eco-base BASE=2.0 || status=1; \
	$(MAKE) eco-checksum-bad BASE=2.0 || status=1; \
	$(MAKE) eco-base BASE=1.4 || status=1; \
	$(MAKE) eco-checksum-bad BASE=1.4 || status=1; \
	$(W16) own-checks check-bench-netlist-bad scan-out-bad pin-cap pin-cap-bad domain-hold domain-hold-bad || status=1; \
	$(W16) gap-density gap-density-bad REPORT_STAGE=9_groute || status=1; \
	$(W16) reset-tree reset-tree-bad read-clock read-clock-bad init-window init-window-bad || status=1; \
	$(MAKE) side-by-side side-by-side-bad || status=1; \
	$(W16) eco-base BASE=2.6-w16 || status=1; \
	$(W16) eco-checksum-bad BASE=2.6-w16 || status=1; \
	$(W16) eco-base BASE=2.2-w16 || status=1; \
	$(W16) eco-checksum-bad BASE=2.2-w16 || status=1; \
	$(W16) eco-base BASE=2.5-w16 || status=1; \
	$(W16) eco-checksum-bad BASE=2.5-w16 || status=1; \
	$(COMPACT) own-checks check-bench-netlist-bad scan-out-bad pin-cap pin-cap-bad domain-hold domain-hold-bad || status=1; \
	$(COMPACT) region-report region-report-bad REPORT_STAGE=9_groute || status=1; \
	$(COMPACT) unit-places unit-places-bad || status=1; \
	$(COMPACT) eco-base BASE=2.6-compact || status=1; \
	$(COMPACT) eco-checksum-bad BASE=2.6-compact || status=1; \
	$(COMPACT) eco-base BASE=2.3-compact || status=1; \
	$(COMPACT) eco-checksum-bad BASE=2.3-compact || status=1; \
	$(COMPACT) eco-base BASE=2.4-compact || status=1; \
	$(COMPACT) eco-checksum-bad BASE=2.4-compact || status=1; \
	$(W16) build-grade build-grade-bad || status=1; \
	$(COMPACT) build-grade build-grade-bad || status=1; \
	$(COMPACT) base-build-grade BASE=2.3-compact || status=1; \
	exit $$status

# doc/layout.png, doc/layout_w16.png and doc/layout_compact.png are the
# released blocks, drawn by this target without the grid, at 3.5 um a pixel
doc-picture: $(FLOW_DIR)/final.odb flow/picture.tcl
	DEF=$(FLOW_DIR)/final.def IMAGE=$(DOC_PICTURE) RESOLUTION=3.5 $(VIEW_RUN) flow/picture.tcl \
	    > $(FLOW_DIR)/doc_picture.log 2>&1 || { tail -20 $(FLOW_DIR)/doc_picture.log; exit 1; }

report: $(FLOW_DIR)/reports/6_detail_summary.txt $(FLOW_DIR)/reports/9_groute_map.txt

$(FLOW_DIR)/reports/9_groute_map.txt: $(FLOW_DIR)/9_groute.odb scripts/congestion_map.py
	python3 scripts/congestion_map.py $(FLOW_DIR)/9_groute.guide $(FLOW_DIR)/9_groute.def 50 > $@
	tail -1 $@

$(FLOW_DIR)/reports/6_detail_summary.txt: $(FLOW_DIR)/6_detail.odb flow/report.tcl $(SDC_FILES)
	STAGE=6_detail $(PNR_RUN) flow/report.tcl > $(FLOW_DIR)/report.log 2>&1 \
	    || { tail -30 $(FLOW_DIR)/report.log; exit 1; }
	cat $@

picture: $(FLOW_DIR)/6_detail.png $(FLOW_DIR)/final.png

$(FLOW_DIR)/%.png: $(FLOW_DIR)/%.odb flow/picture.tcl
	DEF=$(FLOW_DIR)/$*.def IMAGE=$@ RESOLUTION=2.5 $(VIEW_RUN) flow/picture.tcl > $(FLOW_DIR)/$*.png.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/$*.png.log; exit 1; }

# -----------------------------------------------------------------------------
# CI
# -----------------------------------------------------------------------------

.PHONY: bench-130 bench-130-bad ci ci-all ci-bench ci-flow ci-equiv ci-early ci-floorplan check-withdrawn

CI_STAGE    := 4_place

ci: ci-all

# Synthesis through global placement, then the flow's own checks in each
# constraints file, the modes at each grade of the level
ci-flow: $(FLOW_DIR)/$(CI_STAGE).odb
	@for pair in $(CI_FLOW_SDC); do \
	    grade=$${pair%%:*}; name=$${pair#*:}; log=$(FLOW_DIR)/check_flow_$${name}_$$grade.log; \
	    GRADE=$$grade STAGE=$(CI_STAGE) SDC=constraints/$$name.sdc $(PNR_RUN) scripts/check_flow.tcl > $$log 2>&1 \
	        || { grep -E "^FAIL|Error" $$log; exit 1; }; \
	    echo "$$name at $$grade MHz: $$(grep -E "^check_flow" $$log)"; \
	done

# The placed netlist against the RTL; EQ_STAGE=6_detail proves a later stage
EQ_STAGE    ?= $(CI_STAGE)

ci-equiv: $(FLOW_DIR)/$(EQ_STAGE).odb
	TOP=$(TOP) $(EQUIV_RUN) $(LEVEL_DIR)/equiv $(SYN_DIR)/rtl.f $(FLOW_DIR)/$(EQ_STAGE).v $(SYN_DIR)/stages STAT_COUNT=$(STAT_COUNT) \
	    $$(tclsh scripts/liberty_list.tcl $(TECH_DIR)/libraries.tcl slow)

# Constraints of the placed layout, judged by the sign-off command at each
# grade of the level
ci-early: $(FLOW_DIR)/$(CI_STAGE).odb
	@for config in $(CONFIGS); do \
	    signoff run $$config --early $(FLOW_DIR)/$(CI_STAGE).def \
	        --out $(LEVEL_DIR)/signoff-early-$$(basename $$config .toml) || exit 1; \
	done

# A layout check run on a broken copy, which must fail with the given line:
# $(call must_fail,SCRIPT,COPY,LINE,WHAT)
define must_fail
	@if DESIGN=$(FLOW_DIR)/$(2).def $(PNR_RUN) scripts/$(1) > $(FLOW_DIR)/$(2).log 2>&1; then \
	    echo "$(1): the check passed $(4)"; exit 1; \
	fi
	@grep -q "$(3)" $(FLOW_DIR)/$(2).log \
	    || { echo "$(1): $(4) failed for another reason"; exit 1; }
	@echo "$(1): $(4) fails the check, as it must"
endef

# The buffer on vid_in_valid, by its name in the DEF: the cell on the port's
# net that is not the diode
VALID_BUFFER = $$(awk '/^NETS/ { nets = 1 } nets && /^ *- vid_in_valid( |$$)/ { found = 1 } \
    found { print; if (/;/) exit }' $(FLOW_DIR)/$(CI_STAGE).def | grep -oE '\( [^ ]+ A \)' | grep -v port_diode \
    | awk '{ print $$2; exit }')

# Floorplan, scan, port and spare-cell targets of the placed layout; each
# check must also fail on a copy broken for its own reason
ci-floorplan: $(FLOW_DIR)/$(CI_STAGE).odb
	DESIGN=$(FLOW_DIR)/1_floorplan.odb $(PNR_RUN) scripts/check_utilization.tcl \
	    2>&1 | grep -E "^(ok|FAIL|check_|Error)"
	awk '/^DIEAREA/ { $$8 = $$8 + 30000 } { print }' $(FLOW_DIR)/1_floorplan.def > $(FLOW_DIR)/tall_die.def
	$(call must_fail,check_utilization.tcl,tall_die,^FAIL die,a die 30 um too tall)
	@if UTILIZATION=$(OTHER_UTILIZATION) DESIGN=$(FLOW_DIR)/1_floorplan.odb $(PNR_RUN) scripts/check_utilization.tcl \
	        > $(FLOW_DIR)/other_utilization.log 2>&1; then \
	    echo "check_utilization.tcl: the floorplan passed at $(OTHER_UTILIZATION) utilization"; exit 1; \
	fi
	@grep -q "^FAIL utilization .* target $(subst 0.,,$(OTHER_UTILIZATION))%" $(FLOW_DIR)/other_utilization.log \
	    || { echo "check_utilization.tcl: the floorplan at $(OTHER_UTILIZATION) failed for another reason"; exit 1; }
	@echo "check_utilization.tcl: the floorplan judged at $(OTHER_UTILIZATION) utilization fails the check, as it must"
	DESIGN=$(FLOW_DIR)/$(CI_STAGE).odb $(PNR_RUN) scripts/check_floorplan.tcl \
	    2>&1 | grep -E "^(ok|FAIL|check_|Error)"
	sed -E '/$(LOWER_MACRO)\.u_macro/s/\) FS ;/) W ;/' $(FLOW_DIR)/$(CI_STAGE).def > $(FLOW_DIR)/turned_macro.def
	$(call must_fail,check_floorplan.tcl,turned_macro,^FAIL macro $(LOWER_MACRO).u_macro is R90,a layout with a turned macro)
	DESIGN=$(FLOW_DIR)/$(CI_STAGE).odb $(PNR_RUN) scripts/check_ports.tcl \
	    2>&1 | grep -E "^(ok|FAIL|check_|Error)"
	sed -E '/^ *- port_diode_vid_in_valid sg13g2_antennanp/s/sg13g2_antennanp/sg13g2_buf_1/' \
	    $(FLOW_DIR)/$(CI_STAGE).def > $(FLOW_DIR)/bare_input.def
	$(call must_fail,check_ports.tcl,bare_input,^FAIL 1 of .* ports without the input diode: vid_in_valid,a layout with an input without its diode)
	sed -E '/^ *- port_diode_vid_in_valid sg13g2_antennanp/s/\( [0-9]+ ([0-9]+) \)/( 200000 \1 )/' \
	    $(FLOW_DIR)/$(CI_STAGE).def > $(FLOW_DIR)/far_diode.def
	$(call must_fail,check_ports.tcl,far_diode,^FAIL 1 ports with the input diode farther than .* um from the pin: vid_in_valid,a layout with a diode 200 um from its pin)
	buffer=$(VALID_BUFFER); [ -n "$$buffer" ] || { echo "ci-floorplan: no buffer on vid_in_valid"; exit 1; }; \
	sed -E "/^ *- $$buffer sg13g2_buf_/s/\( [0-9]+ ([0-9]+) \)/( 200000 \1 )/" \
	    $(FLOW_DIR)/$(CI_STAGE).def > $(FLOW_DIR)/far_buffer.def
	$(call must_fail,check_ports.tcl,far_buffer,^FAIL 1 ports with the port buffer farther than .* um from the pin: vid_in_valid,a layout with a port buffer 200 um from its pin)
	DESIGN=$(FLOW_DIR)/$(CI_STAGE).odb $(PNR_RUN) scripts/check_spares.tcl \
	    2>&1 | grep -E "^(spares|ok|FAIL|check_|Error)"
	awk '/^ *- spare_c001_/ { skip = 1 } !skip { print } skip && / ;$$/ { skip = 0 }' \
	    $(FLOW_DIR)/$(CI_STAGE).def > $(FLOW_DIR)/short_spares.def
	$(call must_fail,check_spares.tcl,short_spares,^FAIL [0-9]* complete clusters of [0-9]* cells$(comma) [0-9]* inserted,a layout without spare cluster c001)

# A netlist that names the withdrawn macro must fail to link
check-withdrawn: $(TECH_DIR)/libraries.tcl
	PNR_RUN='$(PNR_RUN)' scripts/check_withdrawn.sh $(TECH_DIR) $(LEVEL_DIR)/withdrawn $(LISTED_CASE)

# =============================================================================
# Testbench targets
# =============================================================================

include tools/sim.mk

# The bench of release 2.0, whose commits run fails at 130 MHz, from git
OLD_BENCH_COMMIT := 56a1d8d
OLD_BENCH_DIR    := $(BUILD)/bench_$(OLD_BENCH_COMMIT)
OLD_BENCH        := $(OLD_BENCH_DIR)/scd_model.sv $(OLD_BENCH_DIR)/scd_tb.sv

$(OLD_BENCH_DIR)/%.sv:
	@mkdir -p $(OLD_BENCH_DIR)
	git show $(OLD_BENCH_COMMIT):tb/$*.sv > $@.new && mv $@.new $@

# The bench's run list with clk at the 130 MHz grade's period; the sign-off
# command runs it at the default period of 8.695 ns
bench-130:
	$(MAKE) --no-print-directory bench-verilator BENCH_PERIOD=7.692 BENCH_DIR=$(BUILD)/bench130

# The bench of release 2.0, whose commits run fails at 130 MHz, must fail
# here too
bench-130-bad: $(OLD_BENCH)
	@if $(MAKE) --no-print-directory bench-verilator BENCH_PERIOD=7.692 BENCH_DIR=$(BUILD)/bench130-bad \
	    BENCH_SOURCES="$(OLD_BENCH)" BENCH_RUNS=+test=commits > $(BUILD)/bench130-bad.log 2>&1; then \
	    echo "bench-130-bad: the release 2.0 commits run passed"; exit 1; \
	fi
	@grep -E "^(pass|FAIL) " $(BUILD)/bench130-bad.log
	@grep -q "^FAIL  test-commits" $(BUILD)/bench130-bad.log \
	    && grep -q "MISMATCH commits: COMMAND 1 answered pslverr" $(BUILD)/bench130-bad/verilator/test-commits.log \
	    || { echo "bench-130-bad: failed for another reason"; exit 1; }
	@echo "bench-130-bad: the release 2.0 commits run fails, as it must"

# The sign-off command's lock, design, bench, coverage and mutant checks
ci-bench:
	signoff run $(firstword $(CONFIGS)) --only lock,design,bench,coverage,mutants --out $(LEVEL_DIR)/signoff-ci

# Every CI piece runs; the closing line counts passes and failures
CI_TARGETS := ci-bench bench-130 check-withdrawn ci-flow ci-floorplan ci-early ci-equiv \
              w16-ci-bench w16-check-withdrawn w16-ci-flow w16-ci-floorplan w16-ci-early w16-ci-equiv \
              side-by-side side-by-side-bad \
              compact-check-withdrawn compact-ci-flow compact-ci-floorplan compact-ci-early compact-ci-equiv

ci-all:
	@passed=0; failed=0; failures=""; \
	for target in $(CI_TARGETS); do \
	    echo "=== $$target"; \
	    if $(MAKE) --no-print-directory $$target; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); failures="$$failures $$target"; fi; \
	done; \
	[ -z "$$failures" ] || echo "failed:$$failures"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# =============================================================================
# Own sign-off checks: scan shift, reset from X and idle power
# =============================================================================

include tools/own_checks.mk

.PHONY: own-checks

own-checks: check-scan check-xreset check-idle-power check-bench-netlist

# =============================================================================
# Reports and hand-off read-back
# =============================================================================

include mk/reports.mk
include mk/handoff.mk
include mk/antenna.mk
include mk/eco.mk
include mk/attribution.mk
include mk/grade.mk
include mk/idle.mk
