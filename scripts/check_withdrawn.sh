#!/usr/bin/env bash
# =============================================================================
# check_withdrawn.sh : a netlist with the withdrawn macro must fail to link
# =============================================================================
#
# Usage: PNR_RUN='..' scripts/check_withdrawn.sh TECH_DIR OUT_DIR [LISTED_CASE]

set -uo pipefail

tech_dir=$1
out=$2
listed=${3:-listed_macro}
withdrawn=RM_IHPSG13_2P_1024x32_c2_bm_bist
mkdir -p "$out"

if [ -z "${PNR_RUN:-}" ]; then
    echo "check_withdrawn: PNR_RUN is not set" >&2
    exit 1
fi
if grep -q "$withdrawn" "$tech_dir/libraries.tcl"; then
    echo "check_withdrawn: FAIL, the library list names $withdrawn"
    exit 1
fi

link() {
    TECH_DIR=$tech_dir NETLIST=tests/cases/$1.v TOP=$1 $PNR_RUN flow/link.tcl > "$out/$1.log" 2>&1
}

# The listed macro must link, so a failure below is the withdrawn cell's
link "$listed"
status=$?
if [ $status -ne 0 ]; then
    echo "check_withdrawn: FAIL, the listed macro does not link (exit $status)"
    tail -5 "$out/$listed.log"
    exit 1
fi

link withdrawn_macro
status=$?
if [ $status -eq 0 ]; then
    echo "check_withdrawn: FAIL, the netlist with $withdrawn linked"
    exit 1
fi
if ! grep -E "$withdrawn.*(not found|has been read)|(not found|no module).*$withdrawn" "$out/withdrawn_macro.log"; then
    echo "check_withdrawn: FAIL, the link failed for another reason (exit $status)"
    tail -5 "$out/withdrawn_macro.log"
    exit 1
fi
echo "check_withdrawn: passed, $withdrawn is not in the library list and fails to link"
