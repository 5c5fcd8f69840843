#!/usr/bin/env bash
# =============================================================================
# gate_sim.sh : poppy run of a gate-level netlist under a bench
# =============================================================================
#
# Usage: tools/gate_sim.sh FILE_LIST TOP [--activity SAIF SCOPE FROM_NS] [+ARG ..]

set -euo pipefail

file_list=$1
top=$2
shift 2

# Activity is written as SAIF from FROM_NS to the end of the run. The start
# is given in ticks, which are picoseconds, the finest precision of the
# bench and the kit's models.
activity=()
if [ "${1:-}" = "--activity" ]; then
    activity=(--activity "$2" --activity-scope "$3" --activity-from "$(( $4 * 1000 ))")
    shift 4
fi

# poppy runs the kit's UDP flops in four states and still shifts exactly
# behind clock gates and the clock tree, where Icarus loses bits unless Q has
# a delay. Its SAIF holds pin activity for the Liberty models only, which the
# power check therefore uses. -nospecify leaves out the kit's timing and the
# macro model's zero-delay hold checks.
exec poppy sim -f "$file_list" --top "$top" --threads "${THREADS:-4}" -nospecify "${activity[@]}" "$@"
