# =============================================================================
# eco.mk : a metal-only change on a released layout
# =============================================================================

.PHONY: eco-base eco-base-source eco-base-layout eco-src eco-synth eco eco-gds eco-signoff eco-own-checks \
        eco-checksum-bad eco-case-bad

# BASE names the release whose wafers the change revises, one of those in
# eco/bases.tcl (make eco-base BASE=1.4). It has no default, because metal
# drawn on one release's base layers does not fit another's wafers.
BASE            ?=
ECO_TARGETS     := eco-base eco-base-source eco-base-layout eco-src eco-synth eco eco-gds eco-signoff \
                   eco-own-checks eco-checksum-bad eco-case-bad

# Each base has a folder of its own, so that changes on two bases can be made
# and judged side by side
ECO_HOME        := $(ECO_DIR)/$(BASE)
ECO_SRC         := $(ECO_HOME)/src
ECO_SYN_DIR     := $(ECO_HOME)/syn
ECO_FLOW_DIR    := $(ECO_HOME)/flow
ECO_SIGNOFF_OUT ?= $(ECO_HOME)/signoff

# A change brings its RTL, model and bench patches to eco/ and names its edit
# script, which writes 1_edit.def, changed_nets.txt, dont_touch.txt and
# spares_used.txt into the change's folder
ECO_PATCHES     := $(wildcard eco/*.patch)
ECO_EDIT        ?=

ECO_RELEASES     = $(shell echo 'source eco/bases.tcl; puts [dict keys $$eco_bases]' | tclsh)

ifeq ($(BASE),)

$(ECO_TARGETS):
	@echo "$@: no base release given; name the release of the wafers in BASE, one of: $(ECO_RELEASES)"; exit 1

else

# -----------------------------------------------------------------------------
# Base release
# -----------------------------------------------------------------------------

# The release's entry in eco/bases.tcl as KEY=VALUE words, a list's items
# joined by commas
ECO_BASE_ENTRY  := $(shell echo 'source eco/bases.tcl; \
    if {[dict exists $$eco_bases {$(BASE)}]} { \
        dict for {key value} [dict get $$eco_bases {$(BASE)}] { puts "$$key=[join $$value ,]" } \
    }' | tclsh)
eco_base_field   = $(patsubst $(1)=%,%,$(filter $(1)=%,$(ECO_BASE_ENTRY)))

ifeq ($(call eco_base_field,flow),)
$(error no release $(BASE) with a flow folder in eco/bases.tcl, which lists: $(ECO_RELEASES))
endif

ECO_BASE_COMMIT := $(call eco_base_field,commit)
ECO_BASE_SHA256 := $(call eco_base_field,sha256)
ECO_BASE_FLOW   := $(BUILD)/$(call eco_base_field,flow)
ECO_ENV          = FLOW_DIR=$(ECO_BASE_FLOW) ECO_DIR=$(ECO_FLOW_DIR) ECO_BASE=$(BASE)

# The release's level, scd where it names none. The change is made and
# judged with that level's settings, so make must be run at that level.
ECO_BASE_LEVEL  := $(or $(call eco_base_field,level),scd)

ifneq ($(ECO_BASE_LEVEL),$(LEVEL))
$(error release $(BASE) is a layout of level $(ECO_BASE_LEVEL); run make LEVEL=$(ECO_BASE_LEVEL) with BASE=$(BASE), not LEVEL=$(LEVEL))
endif

# The grades at which the release's wafers are sold: the change is judged at
# each, by the level's metal-only configuration of the grade, LEVEL_eco.toml
# at 115 MHz and LEVEL_eco_GRADE.toml at any other (signoff/scd_w16_eco.toml,
# signoff/scd_compact_eco_130.toml), each with its own output folder, and by
# the own checks that depend on the grade
ECO_GRADES      := $(subst $(comma), ,$(call eco_base_field,grades))
ECO_CONFIG_STEM := signoff/$(subst -,_,$(LEVEL))_eco
eco_config       = $(ECO_CONFIG_STEM)$(if $(filter 115,$(1)),,_$(1)).toml
eco_signoff_out  = $(ECO_SIGNOFF_OUT)$(if $(filter 115,$(1)),,-$(1))

ifeq ($(ECO_GRADES),)
$(error release $(BASE) names no grades in eco/bases.tcl, so no change on it can be judged)
endif

ECO_CONFIGS     := $(foreach grade,$(ECO_GRADES),$(call eco_config,$(grade)))

ifneq ($(filter-out $(wildcard $(ECO_CONFIGS)),$(ECO_CONFIGS)),)
$(error release $(BASE) is sold at grades $(ECO_GRADES), and $(filter-out $(wildcard $(ECO_CONFIGS)),$(ECO_CONFIGS)) is missing, so a change on it cannot be judged at each)
endif

ifeq ($(ECO_BASE_COMMIT),)

# A release without a commit is the head's own build
ECO_BASE_SRC    := .

eco-base-source:

eco-base-layout: $(ECO_BASE_FLOW)/final.odb

else

# Any other release is built from its commit in a folder of its own, src for
# the tree and build for that tree's build folder, whose flow folder is
# build/flow, or build/LEVEL_FOLDER/flow for a level that builds in a folder
# of its own (base_2_3_compact/build/compact/flow)
ECO_BASE_PARTS  := $(subst /build/, ,$(call eco_base_field,flow))
ECO_BASE_HOME   := $(BUILD)/$(firstword $(ECO_BASE_PARTS))
ECO_BASE_SRC    := $(ECO_BASE_HOME)/src
ECO_BASE_INNER  := $(if $(filter 2,$(words $(ECO_BASE_PARTS))),$(word 2,$(ECO_BASE_PARTS)))

ifeq ($(and $(filter flow %/flow,$(ECO_BASE_INNER)),$(filter 1 2,$(words $(subst /, ,$(ECO_BASE_INNER))))),)
$(error release $(BASE) has a commit, so its flow folder in eco/bases.tcl must be FOLDER/build/flow or FOLDER/build/LEVEL_FOLDER/flow, not $(call eco_base_field,flow))
endif

eco-base-source:
	@commit=$$(git rev-parse --verify --quiet '$(ECO_BASE_COMMIT)^{commit}') \
	    || { echo "eco-base: commit $(ECO_BASE_COMMIT) of release $(BASE) is not in this repository"; exit 1; }; \
	if [ "$$(cat $(ECO_BASE_HOME)/src.commit 2>/dev/null)" != "$$commit" ]; then \
	    echo "eco-base: release $(BASE) from commit $$commit into $(ECO_BASE_SRC)"; \
	    rm -rf $(ECO_BASE_SRC) $(ECO_BASE_HOME)/src.commit; \
	    mkdir -p $(ECO_BASE_SRC); \
	    git archive $$commit | tar -x -C $(ECO_BASE_SRC); \
	    echo $$commit > $(ECO_BASE_HOME)/src.commit; \
	fi

# The release's own make builds it, at the release's level where it names
# one. The head's make flags and command-line variables are withheld from it,
# and so is a GRADE in the environment, which that commit's layout stages
# would read, so that the commit alone sets the build, and only a dry run is
# passed on.
ECO_BASE_UNSET  := $(foreach override,$(MAKEOVERRIDES),-u $(firstword $(subst =, ,$(override))))
ECO_BASE_DRY     = $(if $(findstring n,$(firstword -$(MAKEFLAGS))),-n)
ECO_BASE_MAKE_LEVEL := $(addprefix LEVEL=,$(call eco_base_field,level))

eco-base-layout: eco-base-source
	@echo "eco-base: release $(BASE) built by the make of commit $(ECO_BASE_COMMIT) in $(ECO_BASE_HOME)"
	env -u MAKEFLAGS -u MFLAGS -u GRADE $(ECO_BASE_UNSET) \
	    $(MAKE) $(ECO_BASE_DRY) --no-print-directory -C $(ECO_BASE_SRC) $(ECO_BASE_MAKE_LEVEL) final \
	    BUILD=$(abspath $(ECO_BASE_HOME))/build

endif

# -----------------------------------------------------------------------------
# Base layers
# -----------------------------------------------------------------------------

# The base's final DEF must have the SHA-256 recorded at its release, and its
# final database must write that DEF again. A release not yet recorded stops
# ahead of its build.
eco-base: $(TECH_DIR)/libraries.tcl
	@[ -n "$(ECO_BASE_SHA256)" ] || { echo "eco-base: no SHA-256 recorded for release $(BASE)"; exit 1; }
	@$(MAKE) --no-print-directory eco-base-layout
	@mkdir -p $(ECO_FLOW_DIR)
	$(ECO_ENV) $(PNR_RUN) eco/base.tcl > $(ECO_FLOW_DIR)/base.log 2>&1 \
	    || { grep -E "^(eco:|Error)" $(ECO_FLOW_DIR)/base.log; exit 1; }
	@grep -E "^eco:" $(ECO_FLOW_DIR)/base.log

# The check must stop on a base DEF with one cell a site away. A release
# without a recorded SHA-256 is checked against its unmoved DEF's own.
eco-checksum-bad: eco-base-layout $(TECH_DIR)/libraries.tcl
	@mkdir -p $(ECO_HOME)/bad
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	    start = text.index("\nCOMPONENTS "); \
	    shifted = lambda match: "%s( %d " % (match.group(1), int(match.group(2)) + 480); \
	    text = text[:start] + re.sub(r"(\+ (?:PLACED|FIXED) )\( (\d+) ", shifted, text[start:], count=1); \
	    open(sys.argv[2], "w").write(text)' $(ECO_BASE_FLOW)/final.def $(ECO_HOME)/bad/moved_cell.def
	@cmp -s $(ECO_BASE_FLOW)/final.def $(ECO_HOME)/bad/moved_cell.def && { echo "eco-checksum-bad: no cell moved"; exit 1; } || true
	@reference=; \
	if [ -z "$(ECO_BASE_SHA256)" ]; then \
	    reference=$$(sha256sum $(ECO_BASE_FLOW)/final.def | cut -d' ' -f1); \
	    echo "eco-checksum-bad: no SHA-256 recorded for release $(BASE), so the moved cell is checked against $$reference"; \
	fi; \
	if env BASE_DEF=$(ECO_HOME)/bad/moved_cell.def $${reference:+REFERENCE_SHA256=$$reference} \
	        FLOW_DIR=$(ECO_BASE_FLOW) ECO_DIR=$(ECO_HOME)/bad ECO_BASE=$(BASE) \
	        $(PNR_RUN) eco/base.tcl > $(ECO_HOME)/bad/base.log 2>&1; then \
	    echo "eco-checksum-bad: the check passed a moved cell"; exit 1; \
	fi
	@grep -E "eco: FAIL .* has SHA-256" $(ECO_HOME)/bad/base.log \
	    || { echo "eco-checksum-bad: the check stopped for another reason"; exit 1; }
	@echo "eco-checksum-bad: a base DEF of release $(BASE) with one cell moved stops the change, as it must"

# -----------------------------------------------------------------------------
# Stops of the test change
# -----------------------------------------------------------------------------

# The test change on copies of the base, each damaged by
# tests/cases/eco_case_bad.tcl as a wrong base would differ, must stop with
# the given line; an edit that moves a cell must stop at the placement check
# that every edit script ends with
ECO_CASE        := tests/cases/eco_spare_buffer.tcl
ECO_CASE_DIR     = $(ECO_HOME)/case-bad

eco-case-bad: eco-base-layout $(TECH_DIR)/libraries.tcl
	@rm -rf $(ECO_CASE_DIR)
	@stops() { \
	    damage=$$1; line=$$2; work=$(ECO_CASE_DIR)/$$damage; flow=$$work; script=$(ECO_CASE); \
	    mkdir -p $$work; \
	    if [ $$damage = moved_cell ]; then \
	        flow=$(ECO_BASE_FLOW); script=tests/cases/eco_moved_cell.tcl; \
	    elif ! DAMAGE=$$damage OUT_DIR=$$work FLOW_DIR=$(ECO_BASE_FLOW) $(PNR_RUN) tests/cases/eco_case_bad.tcl \
	            > $$work/damage.log 2>&1; then \
	        tail -5 $$work/damage.log; echo "eco-case-bad: no base with $$damage"; return 1; \
	    fi; \
	    if FLOW_DIR=$$flow ECO_DIR=$$work/eco ECO_BASE=$(BASE) $(PNR_RUN) $$script > $$work/case.log 2>&1; then \
	        echo "eco-case-bad: the change passed a base with $$damage"; return 1; \
	    fi; \
	    rm -f $$work/final.odb; \
	    grep -m1 -E "$$line" $$work/case.log | sed "s/^/$$damage: /" \
	        || { tail -5 $$work/case.log; echo "eco-case-bad: a base with $$damage stopped the change for another reason"; return 1; }; \
	}; \
	status=0; \
	stops renamed_macro  "eco: no instance " || status=1; \
	stops other_master   "eco: .* is a sg13g2_inv_2, not the level's macro $(MACRO_NAMES)" || status=1; \
	stops no_net         "eco: .*/A_DOUT\[0\] is missing or has no net" || status=1; \
	stops open_leg       "eco: spare_c[0-9]+_buf_4 drives 0 nets, one expected" || status=1; \
	stops two_loads      "eco: net .* of the read leg has [0-9]+ loads and no register" || status=1; \
	stops deep_leg       "eco: no register within [0-9]+ cells of " || status=1; \
	stops no_cluster     "eco: no complete spare cluster left" || status=1; \
	stops renamed_spares "eco: spare_c[0-9]+_buf_4 is missing or in use" || status=1; \
	stops net_taken      "eco: net eco_read_buffer exists already" || status=1; \
	stops moved_cell     "eco: FAIL the placement differs from release $(BASE) at 1 instances" || status=1; \
	[ $$status -eq 0 ] || exit 1; \
	echo "eco-case-bad: every damaged base and the edit that moves a cell stop the change on release $(BASE) for their own reasons, as they must"

# -----------------------------------------------------------------------------
# Patched copy of the base's RTL, model, bench and design description
# -----------------------------------------------------------------------------

# The level's description in the base's tree (designs/scd_w16.json for
# scd-w16), with the RTL, the bench and every other file that it names, such
# as the derivative's bench wrapper; the copy's description is always
# design.json in the copy
eco-src: $(ECO_SRC)/design.json

ECO_SOURCE      := python3 eco/source.py

$(ECO_SRC)/inputs.sha: eco-base-source FORCE
	@mkdir -p $(ECO_SRC)
	@inputs=$$($(ECO_SOURCE) --inputs $(ECO_BASE_SRC) $(DESIGN_JSON)); \
	$(HASH) $@ eco/source.py $(ECO_PATCHES) $$inputs -- $(BASE) $(DESIGN_JSON)

$(ECO_SRC)/design.json: $(ECO_SRC)/inputs.sha
	$(ECO_SOURCE) $(ECO_BASE_SRC) $(DESIGN_JSON) $(ECO_SRC) $(ECO_PATCHES)

# -----------------------------------------------------------------------------
# Synthesis of the patched RTL, for the equivalence of the change
# -----------------------------------------------------------------------------

eco-synth: $(ECO_SYN_DIR)/$(TOP).v

ECO_RTL_FILES    = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                   $(ECO_SRC)/design.json)

$(ECO_SYN_DIR)/inputs.sha: $(ECO_SRC)/design.json $(TECH_DIR)/libraries.tcl FORCE
	@mkdir -p $(ECO_SYN_DIR)
	@printf '%s\n' $(ECO_RTL_FILES) > $(ECO_SYN_DIR)/rtl.f
	@$(HASH) $@ tools/synth.tcl $(ECO_SYN_DIR)/rtl.f $(ECO_RTL_FILES) $(SDC_FILES) $(TECH_DIR)/libraries.tcl \
	    -- STAT_COUNT=$(STAT_COUNT)

$(ECO_SYN_DIR)/$(TOP).v: $(ECO_SYN_DIR)/inputs.sha
	$(call synthesize,$(ECO_SYN_DIR))

# -----------------------------------------------------------------------------
# The change on the base's routed database
# -----------------------------------------------------------------------------

ECO_SCRIPTS := eco/bases.tcl eco/common.tcl eco/base.tcl eco/route.tcl eco/splice.py eco/final.tcl \
               scripts/spare_use.tcl

# The edit script and each file that it sources
ECO_EDIT_FILES   = $(if $(ECO_EDIT),$(ECO_EDIT) $(shell sed -nE 's/^source +([^ ]+).*/\1/p' $(ECO_EDIT)))

eco: $(ECO_FLOW_DIR)/final.odb

$(ECO_FLOW_DIR)/inputs.sha: FORCE
	@[ -n "$(ECO_EDIT)" ] || { echo "eco: no change given; name its edit script in ECO_EDIT"; exit 1; }
	@$(MAKE) --no-print-directory eco-base-layout
	@mkdir -p $(ECO_FLOW_DIR)
	@$(HASH) $@ $(ECO_EDIT_FILES) $(ECO_SCRIPTS) $(FLOW_COMMON) $(ECO_BASE_FLOW)/final.odb $(ECO_BASE_FLOW)/final.def \
	    -- $(BASE)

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
	DESIGN=$@ SPARES_USED=$(ECO_FLOW_DIR)/spares_used.txt FLOW_DIR=$(ECO_BASE_FLOW) $(PNR_RUN) scripts/check_spares.tcl 2>&1 \
	    | tee $(ECO_FLOW_DIR)/spares.log | grep -E "^(spares used|ok|FAIL|note|check_|Error)"
	DESIGN=$@ FLOW_DIR=$(ECO_BASE_FLOW) $(PNR_RUN) scripts/check_ports.tcl 2>&1 | grep -E "^(ok|FAIL|check_|Error)"

eco-gds: $(ECO_FLOW_DIR)/final.gds

$(ECO_FLOW_DIR)/final.gds: $(ECO_FLOW_DIR)/final.odb flow/gds.py flow/fill.py
	$(call merge_gds,$(ECO_FLOW_DIR))

# -----------------------------------------------------------------------------
# Sign-off and the own checks of the change
# -----------------------------------------------------------------------------

# The configuration of each grade of the base in turn, one run at a time;
# every grade is run, and any that does not pass fails the target.
# ECO_SIGNOFF_JOBS, when given, caps the sign-off command's parallel jobs on a
# shared machine, and ECO_SIGNOFF_FLAGS passes further options, such as
# --record on a change's first run.
ECO_SIGNOFF_JOBS  ?=
ECO_SIGNOFF_FLAGS ?=
eco_signoff_run  = signoff run $(call eco_config,$(1)) -D build=$(BUILD) -D base_flow=$(ECO_BASE_FLOW) \
                   -D eco=$(ECO_HOME) --out $(call eco_signoff_out,$(1))$(if $(ECO_SIGNOFF_JOBS), -j $(ECO_SIGNOFF_JOBS)) \
                   $(ECO_SIGNOFF_FLAGS)

eco-signoff: $(ECO_FLOW_DIR)/final.odb $(ECO_FLOW_DIR)/final.gds $(ECO_SYN_DIR)/$(TOP).v $(ECO_SRC)/design.json
	@status=0; \
	$(foreach grade,$(ECO_GRADES), \
	    echo "eco-signoff: release $(BASE) at $(grade) MHz"; \
	    echo "$(call eco_signoff_run,$(grade))"; \
	    $(call eco_signoff_run,$(grade)) || status=1;) \
	exit $$status

# The scan and reset checks do not depend on the grade and run once, with the
# idle ratio at each grade of the base and the bench's run list at its first;
# the run list then runs again at each further grade. They read the change's
# netlist and the copy's description, so both are made first.
ECO_OWN_ARGS     = OWN_FLOW_DIR=$(ECO_FLOW_DIR) OWN_DIR=$(ECO_HOME)/own \
                   SCAN_CHAINS=$(ECO_BASE_FLOW)/scan_chains.txt DESIGN_JSON=$(ECO_SRC)/design.json

eco-own-checks: $(ECO_FLOW_DIR)/final.odb $(ECO_SRC)/design.json
	status=0; \
	GRADE=$(firstword $(ECO_GRADES)) $(MAKE) --no-print-directory own-checks IDLE_GRADES="$(ECO_GRADES)" \
	    BENCH_GRADE=$(firstword $(ECO_GRADES)) $(ECO_OWN_ARGS) || status=1; \
	for grade in $(wordlist 2,$(words $(ECO_GRADES)),$(ECO_GRADES)); do \
	    GRADE=$$grade $(MAKE) --no-print-directory check-bench-netlist BENCH_GRADE=$$grade $(ECO_OWN_ARGS) || status=1; \
	done; \
	exit $$status

endif
