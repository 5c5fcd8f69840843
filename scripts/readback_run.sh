#!/usr/bin/env bash
# =============================================================================
# readback_run.sh : one read-back check, its report ending in a verdict
# =============================================================================
#
# Usage: scripts/readback_run.sh REPORT LOG COMMAND..

set -uo pipefail

report=$1
log=$2
shift 2
name=$(basename "$report" .txt)

mkdir -p "$(dirname "$report")" "$(dirname "$log")"
rm -f "$report"
start=$(date +%s)
"$@" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

# A check that stops before its verdict fails, whatever its exit code
last=$(tail -n 1 "$report" 2>/dev/null)
if [ $status -eq 0 ] && [[ $last == *": PASS"* ]]; then
    echo "$last ($seconds s)"
    exit 0
fi
if [[ $last != *": FAIL"* ]]; then
    echo "readback $name: FAIL, the check stopped with exit $status before its verdict, see $log" >> "$report"
    tail -n 5 "$log" >&2
fi
echo "$(tail -n 1 "$report") ($seconds s)"
exit 1
