#!/usr/bin/env bash
# =============================================================================
# readback_netlist.sh : hand-off netlist proven equal to the RTL
# =============================================================================
#
# Usage: EQUIV_RUN=.. scripts/readback_netlist.sh REPORT WORK_DIR RTL_LIST NETLIST
#        STAGES_DIR PARAMETERS LIBERTY..

set -uo pipefail

report=$1
work=$2
rtl_list=$3
netlist=$4
stages=$5
parameters=$6
shift 6

{
    echo "Netlist read-back: $netlist against the RTL of $rtl_list at $parameters,"
    echo "scan_en held at 0 and scan_out taken off both sides"
    echo
    echo "netlist sha256     $(sha256sum "$netlist" | cut -d' ' -f1)"
    echo "instances          $(grep -cE '^\s*sg13g2_|^\s*RM_IHPSG13' "$netlist")"
    echo "liberty            $*"
} > "$report"

# The equivalence run's own exit code is the verdict: only 0 passes
mkdir -p "$work"
$EQUIV_RUN "$work" "$rtl_list" "$netlist" "$stages" "$parameters" "$@" > "$work.log" 2>&1
status=$?
{
    echo "equivalence exit   $status (log $work.log)"
    echo
    if [ $status -eq 0 ]; then
        echo "readback_netlist: PASS, the netlist equals the RTL with scan held off"
    else
        echo "readback_netlist: FAIL, the equivalence run ended with exit $status"
    fi
} >> "$report"
tail -n 1 "$report"
[ $status -eq 0 ]
