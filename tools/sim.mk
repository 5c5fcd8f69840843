# =============================================================================
# sim.mk : testbench runs in Verilator and in poppy
# =============================================================================

VERILATOR     ?= verilator
BENCH_DIR     ?= build/bench
BENCH_THREADS ?= 4

# The design description that names the RTL, bench, clk period and macros;
# designs/scd_w16.json runs the bench on the derivative
DESIGN_JSON   ?= design.json

DESIGN_FIELD   = python3 -c 'import json, sys; d = json.load(open("$(DESIGN_JSON)")); print(eval(sys.argv[1]))'
BENCH_RTL     := $(shell $(DESIGN_FIELD) '" ".join(d["files"])')
BENCH_SOURCES := $(shell $(DESIGN_FIELD) '" ".join(d["bench"]["files"])')
BENCH_TOP     := $(shell $(DESIGN_FIELD) 'd["bench"]["top"]')
BENCH_PERIOD  := $(shell $(DESIGN_FIELD) 'd["clocks"][0]["period_ns"]')
BENCH_RUNS    ?= $(shell $(DESIGN_FIELD) '" ".join(a.replace(" ", ",") for a in d["bench"]["plusargs"])')

BENCH_MACROS  := $(shell $(DESIGN_FIELD) '" ".join(d["macros"])')

SRAM_VERILOG  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_MODELS  := $(SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                 $(foreach macro,$(BENCH_MACROS),$(SRAM_VERILOG)/$(macro).v) \
                 tb/models/sg13g2_slgcp_1.v

# A run passes on exit code 0, BENCH PASS as the last line of its own
# output (Verilator's closing report aside), and no failure anywhere.
BENCH_VERDICT  = grep -v '^- ' $$log | tail -n 1 | grep -qx 'BENCH PASS' \
                 && ! grep -qE 'BENCH FAIL|MISMATCH|%Error|Assertion failed|[Ee]rror:' $$log

.PHONY: bench-verilator bench-sim

$(BENCH_DIR)/files.f: FORCE
	@mkdir -p $(BENCH_DIR)
	@printf '%s\n' $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# -----------------------------------------------------------------------------
# Verilator
# -----------------------------------------------------------------------------

$(BENCH_DIR)/verilator/V$(BENCH_TOP): $(BENCH_DIR)/files.f $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)/verilator
	@echo "bench: building in Verilator, log in $(BENCH_DIR)/verilator/build.log"
	$(VERILATOR) --binary --timing --assert -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
	    --top-module $(BENCH_TOP) -f $(BENCH_DIR)/files.f -Mdir $(BENCH_DIR)/verilator \
	    -j $(BENCH_THREADS) > $(BENCH_DIR)/verilator/build.log 2>&1 \
	    || { grep -E '%Error' $(BENCH_DIR)/verilator/build.log | head -20; exit 1; }

bench-verilator: $(BENCH_DIR)/verilator/V$(BENCH_TOP)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	    name=$$(echo "$$run" | tr -d '+' | tr '=' '-' | tr ',' '_'); \
	    log=$(BENCH_DIR)/verilator/$$name.log; \
	    start=$$(date +%s%N); rc=0; \
	    $(BENCH_DIR)/verilator/V$(BENCH_TOP) +verilator+seed+1 $$(echo "$$run" | tr ',' ' ') \
	        +period_ns=$(BENCH_PERIOD) > $$log 2>&1 || rc=$$?; \
	    ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	    if [ $$rc -eq 0 ] && $(BENCH_VERDICT); then \
	        echo "pass  $$name  $$ms ms"; \
	    else \
	        echo "FAIL  $$name  $$ms ms, log in $$log"; grep -E 'MISMATCH|%Error' $$log | head -5; \
	        failed=$$((failed + 1)); \
	    fi; \
	done; \
	[ $$failed -eq 0 ] || { echo "bench-verilator: $$failed runs failed"; exit 1; }

# -----------------------------------------------------------------------------
# poppy
# -----------------------------------------------------------------------------

bench-sim: $(BENCH_DIR)/files.f
	@mkdir -p $(BENCH_DIR)/sim
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	    name=$$(echo "$$run" | tr -d '+' | tr '=' '-' | tr ',' '_'); \
	    log=$(BENCH_DIR)/sim/$$name.log; \
	    start=$$(date +%s%N); rc=0; \
	    $(SIM) sim -f $(BENCH_DIR)/files.f -DFUNCTIONAL --top $(BENCH_TOP) --seed 1 \
	        --threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS) --cache $(BENCH_DIR)/sim/cache \
	        $$(echo "$$run" | tr ',' ' ') +period_ns=$(BENCH_PERIOD) > $$log 2>&1 || rc=$$?; \
	    ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	    if [ $$rc -eq 0 ] && $(BENCH_VERDICT); then \
	        echo "pass  $$name  $$ms ms"; \
	    else \
	        echo "FAIL  $$name  $$ms ms, log in $$log"; grep -E 'MISMATCH|rror' $$log | head -5; \
	        failed=$$((failed + 1)); \
	    fi; \
	done; \
	[ $$failed -eq 0 ] || { echo "bench-sim: $$failed runs failed"; exit 1; }

# -----------------------------------------------------------------------------
# Trace of the commits run: COMMIT answers against the pending set's release
# -----------------------------------------------------------------------------

TRACE_DIR     ?= $(BENCH_DIR)/trace
TRACE_PERIODS ?= 8.695 7.692

.PHONY: commit-trace commit-trace-bad

# The bench's own verdict is printed and not judged here; the table's rule
# check is the target's result
commit-trace: $(BENCH_DIR)/files.f
	@mkdir -p $(TRACE_DIR)
	@for period in $(TRACE_PERIODS); do \
	    vcd=$(TRACE_DIR)/commits_$$period.vcd; rm -f $$vcd; \
	    $(SIM) sim -f $(BENCH_DIR)/files.f scripts/commit_trace_top.sv -DFUNCTIONAL --top commit_trace_top \
	        --seed 1 --threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS) --cache $(TRACE_DIR)/cache \
	        +test=commits +vcd=$$vcd +period_ns=$$period > $(TRACE_DIR)/commits_$$period.log 2>&1 || true; \
	    echo "commits run at $$period ns: $$(grep -E '^BENCH (PASS|FAIL)' $(TRACE_DIR)/commits_$$period.log)"; \
	    status=0; python3 scripts/commit_trace.py $$vcd --period $$period > $(TRACE_DIR)/commits_$$period.txt || status=$$?; \
	    cat $(TRACE_DIR)/commits_$$period.txt; [ $$status -eq 0 ] || exit 1; \
	done

# The 7.692 ns trace with apb_pslverr read from apb_pready, so that every
# COMMIT looks rejected: the rule check must fail on it
commit-trace-bad:
	@vcd=$(TRACE_DIR)/commits_7.692.vcd; [ -s $$vcd ] || { echo "commit-trace-bad: no trace, run make commit-trace"; exit 1; }; \
	ready=$$(awk '$$1 == "$$var" && $$5 == "apb_pready" { print $$4; exit }' $$vcd); \
	[ -n "$$ready" ] || { echo "commit-trace-bad: no apb_pready in the trace"; exit 1; }; \
	awk -v id="$$ready" '$$1 == "$$var" && $$5 == "apb_pslverr" { $$4 = id } { print }' $$vcd > $(TRACE_DIR)/bad.vcd; \
	if python3 scripts/commit_trace.py $(TRACE_DIR)/bad.vcd --period 7.692 > $(TRACE_DIR)/bad.txt; then \
	    echo "commit-trace-bad: a trace with every COMMIT rejected passed"; exit 1; \
	fi; \
	tail -1 $(TRACE_DIR)/bad.txt; \
	grep -qE "^commit_trace: [1-9][0-9]* answers differ from the rule" $(TRACE_DIR)/bad.txt \
	    || { echo "commit-trace-bad: failed for another reason"; exit 1; }; \
	echo "commit-trace-bad: the altered trace fails, as it must"

# -----------------------------------------------------------------------------
# scd_top and scd_w16_top side by side: every output compared at every edge
# -----------------------------------------------------------------------------

SIDE_BASE_JSON ?= design.json
SIDE_JSON      ?= designs/scd_w16.json
SIDE_DIR       ?= build/side-by-side
SIDE_SEEDS     ?= 1 2 3 4
SIDE_PERIOD    ?= $(BENCH_PERIOD)
SIDE_TB        := tests/w16/side_by_side_tb.sv

# A field's entries over both descriptions, scd's first, each once
SIDE_UNION      = python3 -c 'import json, sys; items = [x for name in sys.argv[2:] for x in json.load(open(name))[sys.argv[1]]]; print(" ".join(dict.fromkeys(items)))'
SIDE_RTL       := $(shell $(SIDE_UNION) files $(SIDE_BASE_JSON) $(SIDE_JSON))
SIDE_MACROS    := $(shell $(SIDE_UNION) macros $(SIDE_BASE_JSON) $(SIDE_JSON))
SIDE_MODELS    := $(SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                  $(foreach macro,$(SIDE_MACROS),$(SRAM_VERILOG)/$(macro).v) \
                  tb/models/sg13g2_slgcp_1.v

SIDE_SIM        = $(SIM) sim -f $(SIDE_DIR)/files.f -DFUNCTIONAL --top side_by_side_tb --seed 1 \
                  --threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS) --cache $(SIDE_DIR)/cache \
                  +period_ns=$(SIDE_PERIOD)

# A run passes on exit code 0, the PASS line last, and no mismatch or
# failed assertion anywhere
SIDE_VERDICT    = tail -n 1 $$log | grep -q '^SIDE-BY-SIDE PASS' \
                  && ! grep -qE 'MISMATCH|SIDE-BY-SIDE FAIL|ERROR|[Ee]rror:' $$log

.PHONY: side-by-side side-by-side-bad

$(SIDE_DIR)/files.f: FORCE
	@mkdir -p $(SIDE_DIR)
	@printf '%s\n' $(SIDE_MODELS) $(SIDE_RTL) $(SIDE_TB) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

side-by-side: $(SIDE_DIR)/files.f
	@failed=0; \
	for seed in $(SIDE_SEEDS); do \
	    log=$(SIDE_DIR)/seed_$$seed.log; \
	    start=$$(date +%s%N); rc=0; \
	    $(SIDE_SIM) +seed=$$seed > $$log 2>&1 || rc=$$?; \
	    ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	    if [ $$rc -eq 0 ] && $(SIDE_VERDICT); then \
	        echo "pass  seed-$$seed  $$ms ms  $$(tail -n 1 $$log)"; \
	    else \
	        echo "FAIL  seed-$$seed  $$ms ms, log in $$log"; grep -E 'MISMATCH|FAIL|rror' $$log | head -5 || true; \
	        failed=$$((failed + 1)); \
	    fi; \
	done; \
	[ $$failed -eq 0 ] || { echo "side-by-side: $$failed runs failed"; exit 1; }

# Seed 1 with bit 0 of one header's vid_in_data inverted on scd_w16_top's input
# only, after the initialization: the run must stop on vid_out_data
side-by-side-bad: $(SIDE_DIR)/files.f
	@log=$(SIDE_DIR)/bad.log; \
	if $(SIDE_SIM) +seed=1 +flip_vid_in > $$log 2>&1; then \
	    echo "side-by-side-bad: the run with a flipped input bit passed"; exit 1; \
	fi; \
	grep -E '^(flip|MISMATCH)' $$log; \
	grep -m 1 '^MISMATCH' $$log | grep -q '^MISMATCH vid_out_data at clk cycle' \
	    && ! grep -q 'ERROR' $$log \
	    || { echo "side-by-side-bad: failed for another reason, log in $$log"; exit 1; }; \
	echo "side-by-side-bad: the run with a flipped input bit fails, as it must"

FORCE:

# -----------------------------------------------------------------------------
# Initialization window of the drop runs
# -----------------------------------------------------------------------------

# The workload run at each grade's period with a trace of the ports, and the
# drop configuration whose window must lie inside that run's initialization
INIT_DIR     ?= $(LEVEL_DIR)/init
INIT_CONFIGS ?= 8.695:signoff/scd_w16_init.toml 7.692:signoff/scd_w16_init_130.toml

# One trace a period, the period in the shell's $$period
define init_trace
$(SIM) sim -f $(INIT_DIR)/files.f scripts/init_window_top.sv -DFUNCTIONAL --top init_window_top \
    --seed 1 --threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS) --cache $(INIT_DIR)/cache \
    +test=workload +vcd=$(INIT_DIR)/workload_$$period.vcd +period_ns=$$period > $(INIT_DIR)/workload_$$period.log 2>&1 \
    || { tail -5 $(INIT_DIR)/workload_$$period.log; exit 1; }
endef

.PHONY: init-window init-window-bad

$(INIT_DIR)/files.f: FORCE
	@mkdir -p $(INIT_DIR)
	@printf '%s\n' $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

init-window: $(INIT_DIR)/files.f
	@status=0; for pair in $(INIT_CONFIGS); do \
	    period=$${pair%%:*}; config=$${pair#*:}; \
	    $(init_trace); \
	    echo "workload at $$period ns: $$(grep -E '^BENCH (PASS|FAIL)' $(INIT_DIR)/workload_$$period.log)"; \
	    python3 scripts/init_window.py $(INIT_DIR)/workload_$$period.vcd --config $$config --period $$period || status=1; \
	done; exit $$status

# The first configuration's window judged on the last period's trace must
# fail, since that initialization ends sooner
init-window-bad:
	@first=$(firstword $(INIT_CONFIGS)); last=$(lastword $(INIT_CONFIGS)); \
	vcd=$(INIT_DIR)/workload_$${last%%:*}.vcd; [ -s $$vcd ] || { echo "init-window-bad: no trace, run make init-window"; exit 1; }; \
	if python3 scripts/init_window.py $$vcd --config $${first#*:} --period $${last%%:*} > $(INIT_DIR)/bad.txt; then \
	    cat $(INIT_DIR)/bad.txt; echo "init-window-bad: the window of $${first#*:} passed at $${last%%:*} ns"; exit 1; \
	fi; \
	grep "FAIL" $(INIT_DIR)/bad.txt; \
	grep -q "^init_window: FAIL the window leaves the initialization" $(INIT_DIR)/bad.txt \
	    || { echo "init-window-bad: failed for another reason"; exit 1; }; \
	echo "init-window-bad: the window of $${first#*:} judged at $${last%%:*} ns fails, as it must"
