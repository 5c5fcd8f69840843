# =============================================================================
# own_checks.mk : gate-level own checks of each level
# =============================================================================

.PHONY: check-scan check-xreset check-idle-power check-bench-netlist
.PHONY: own-checks-bad check-scan-bad check-xreset-bad check-idle-power-bad check-bench-netlist-bad
.PHONY: scan-out-bad

OWN_DIR        := $(LEVEL_DIR)/own
OWN_FLOW_DIR   ?= $(FLOW_DIR)

# The final layout if there is one, else the latest numbered stage
OWN_STAGE      ?= $(or $(if $(wildcard $(OWN_FLOW_DIR)/final.odb),final), \
                  $(shell ls $(OWN_FLOW_DIR) 2>/dev/null | sed -n 's/^\([0-9][0-9]*_[a-z_]*\)\.odb$$/\1/p' | sort -n | tail -1))
OWN_NETLIST    ?= $(OWN_FLOW_DIR)/$(OWN_STAGE).v
OWN_SPEF       ?= $(wildcard $(OWN_FLOW_DIR)/$(OWN_STAGE).spef)
SCAN_CHAINS    ?= $(FLOW_DIR)/scan_chains.txt
IDLE_LIMIT_PCT ?= 15
# The power run takes each grade's clk period in turn, and the bench and the
# bad cases the fastest grade of the level
IDLE_GRADES    ?= $(GRADES)
IDLE_GRADE     ?= $(lastword $(GRADES))
BENCH_GRADE    ?= $(lastword $(GRADES))
BENCH_JOBS     ?= 3
DESIGN_JSON    ?= design.json
# The scan and reset checks name the description for a level other than scd
# only; the value brings its own leading space, so scd's commands stay as
# they were
LEVEL_DESIGN   := $(if $(filter-out design.json,$(DESIGN_JSON)), --design $(DESIGN_JSON))

# Gate-level runs go through the hook with THREADS threads
OWN_ENV        := SIM_HOOK=tools/gate_sim.sh THREADS=$(THREADS) PNR_RUN='$(PNR_RUN)'

SCAN_CHECK     := $(OWN_ENV) python3 scripts/check_scan.py --netlist $(OWN_NETLIST) --chains $(SCAN_CHAINS)$(LEVEL_DESIGN)
XRESET_CHECK   := $(OWN_ENV) python3 scripts/check_xreset.py --netlist $(OWN_NETLIST)$(LEVEL_DESIGN)
POWER_CHECK     = $(OWN_ENV) python3 scripts/check_idle_power.py --stage $(OWN_STAGE) --flow-dir $(OWN_FLOW_DIR) \
                  --design $(DESIGN_JSON) --grade $(IDLE_GRADE) \
                  $(if $(OWN_SPEF),--spef $(OWN_SPEF))
BENCH_CHECK     = $(OWN_ENV) python3 scripts/check_bench_netlist.py --netlist $(OWN_NETLIST) \
                  --design $(DESIGN_JSON) --grade $(BENCH_GRADE) --jobs $(BENCH_JOBS)

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

check-scan:
	$(SCAN_CHECK) --work $(OWN_DIR)/scan

check-xreset:
	$(XRESET_CHECK) --work $(OWN_DIR)/xreset

check-idle-power:
	@for grade in $(IDLE_GRADES); do \
	    $(MAKE) --no-print-directory check-idle-power-grade IDLE_GRADE=$$grade || exit 1; \
	done

.PHONY: check-idle-power-grade
check-idle-power-grade:
	$(POWER_CHECK) --limit-pct $(IDLE_LIMIT_PCT) --work $(OWN_DIR)/power_$(IDLE_GRADE)

check-bench-netlist:
	$(BENCH_CHECK) --work $(OWN_DIR)/bench_$(BENCH_GRADE)

# -----------------------------------------------------------------------------
# Bad inputs: each must fail, and for the reason given
# -----------------------------------------------------------------------------

own-checks-bad: check-scan-bad check-xreset-bad check-idle-power-bad check-bench-netlist-bad

# One flop of chain 5 fed from two flops back, and one scan input of chain 3
# tied low
check-scan-bad:
	@mkdir -p $(OWN_DIR)
	@for case in "skip-chain 5" "cut-chain 3"; do \
	    set -- $$case; \
	    log=$(OWN_DIR)/scan_$$1.log; \
	    if $(SCAN_CHECK) --work $(OWN_DIR)/scan_$$1 --$$1 $$2 > $$log 2>&1; then \
	        echo "check-scan-bad: a netlist with $$case passed"; exit 1; \
	    fi; \
	    grep -E "^(SCAN chain $$2 |check_scan: FAIL)" $$log; \
	    grep -qE "^SCAN chain $$2 .* wrong [1-9]" $$log \
	        || { echo "check-scan-bad: $$case failed for another reason"; exit 1; }; \
	done
	@echo "check-scan-bad: both broken chains fail, as they must"

# The intake's re-initialization flag without its reset
check-xreset-bad:
	@mkdir -p $(OWN_DIR)
	@if $(XRESET_CHECK) --work $(OWN_DIR)/xreset_tied --tie-reset 'u_intake.reinit_wait$$_DFFE_PP0P_' \
	    > $(OWN_DIR)/xreset_tied.log 2>&1; then \
	    echo "check-xreset-bad: a register without reset passed"; exit 1; \
	fi
	@grep -E "^(check_xreset: (RESET_B|FAIL)|XRESET (ready|samples))" $(OWN_DIR)/xreset_tied.log
	@grep -qE "^check_xreset: FAIL, [1-9][0-9]* unknown control outputs" $(OWN_DIR)/xreset_tied.log \
	    || { echo "check-xreset-bad: failed for another reason"; exit 1; }
	@echo "check-xreset-bad: the register without reset fails, as it must"

# A limit of 1%, an idle window of zero length, and a grade that has no
# constraints file
check-idle-power-bad:
	@mkdir -p $(OWN_DIR)
	@if $(POWER_CHECK) --limit-pct 1 --work $(OWN_DIR)/power_limit > $(OWN_DIR)/power_limit.log 2>&1; then \
	    echo "check-idle-power-bad: a limit of 1% passed"; exit 1; \
	fi
	@grep -E "^(FIGURE|check_idle_power: FAIL)" $(OWN_DIR)/power_limit.log
	@grep -qE "^check_idle_power: FAIL, idle power is .* over 1%" $(OWN_DIR)/power_limit.log \
	    || { echo "check-idle-power-bad: the 1% limit failed for another reason"; exit 1; }
	@if $(POWER_CHECK) --limit-pct $(IDLE_LIMIT_PCT) --idle 80000 80000 --work $(OWN_DIR)/power_zero \
	    > $(OWN_DIR)/power_zero.log 2>&1; then \
	    echo "check-idle-power-bad: an idle window of zero length passed"; exit 1; \
	fi
	@grep -E "^check_idle_power: (idle window|FAIL)" $(OWN_DIR)/power_zero.log
	@grep -q "^check_idle_power: FAIL, the idle window has zero length" $(OWN_DIR)/power_zero.log \
	    || { echo "check-idle-power-bad: the empty window failed for another reason"; exit 1; }
	@if $(POWER_CHECK) --limit-pct $(IDLE_LIMIT_PCT) --grade 999 --work $(OWN_DIR)/power_grade \
	    > $(OWN_DIR)/power_grade.log 2>&1; then \
	    echo "check-idle-power-bad: a grade without constraints passed"; exit 1; \
	fi
	@grep -q "scd_grade_999.sdc" $(OWN_DIR)/power_grade.log \
	    || { echo "check-idle-power-bad: the unknown grade failed for another reason"; exit 1; }
	@echo "check-idle-power-bad: all three fail, as they must"

# The release 2.0 bench's commits run on the netlist. It fails at the 130 MHz
# grade's period only, so every level runs it there; without timing the
# period only paces the bench.
check-bench-netlist-bad: BENCH_GRADE := 130
check-bench-netlist-bad: $(OLD_BENCH)
	@mkdir -p $(OWN_DIR)
	@if $(BENCH_CHECK) --bench $(OLD_BENCH) --runs +test=commits --work $(OWN_DIR)/bench_old \
	    > $(OWN_DIR)/bench_old.log 2>&1; then \
	    echo "check-bench-netlist-bad: the release 2.0 commits run passed"; exit 1; \
	fi
	@grep -E "^(BENCH_NETLIST|check_bench_netlist: FAIL)" $(OWN_DIR)/bench_old.log
	@grep -q "^BENCH_NETLIST test-commits  *FAIL" $(OWN_DIR)/bench_old.log \
	    || { echo "check-bench-netlist-bad: failed for another reason"; exit 1; }
	@grep -q "MISMATCH commits: COMMAND 1 answered pslverr" $(OWN_DIR)/bench_old/test-commits.log \
	    || { echo "check-bench-netlist-bad: the commits run failed without a wrong COMMIT answer"; exit 1; }
	@echo "check-bench-netlist-bad: the release 2.0 commits run fails, as it must"

# The final netlist with the scan_en input of one scan-out gate tied high, so
# that the end of its chain reaches the port in mode func: the bench's check
# that scan_out is 0 must fail the run. The simulation starts from X, so the
# chain's last flop shows at the port from the first cycle.
SCAN_OUT_GATE   ?= 3
SCAN_OUT_DIR     = $(OWN_DIR)/scan_out_bad

scan-out-bad:
	@mkdir -p $(SCAN_OUT_DIR)
	python3 scripts/scan_out_bad.py $(OWN_NETLIST) $(SCAN_OUT_DIR)/netlist.v --gate $(SCAN_OUT_GATE)
	@if $(OWN_ENV) python3 scripts/check_bench_netlist.py --netlist $(SCAN_OUT_DIR)/netlist.v \
	    --design $(DESIGN_JSON) --grade $(BENCH_GRADE) --runs +test=short --work $(SCAN_OUT_DIR)/bench \
	    > $(SCAN_OUT_DIR)/bench.log 2>&1; then \
	    echo "scan-out-bad: the bench passed a netlist whose scan_out[$(SCAN_OUT_GATE)] follows its chain"; exit 1; \
	fi
	@grep -E "^(BENCH_NETLIST|check_bench_netlist: FAIL)" $(SCAN_OUT_DIR)/bench.log
	@grep -m1 "scan_out [0-9a-fxzXZ]* in functional mode" $(SCAN_OUT_DIR)/bench/test-short.log \
	    || { echo "scan-out-bad: the run failed for another reason"; exit 1; }
	@echo "scan-out-bad: the open scan-out gate fails the bench, as it must"
