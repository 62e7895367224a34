#!/usr/bin/env bash
# Reads the SDF and timing check summaries that poppy prints in a run's log.
# Prints the counts and fails when anything in the SDF went unannotated, a
# line is missing, or a timing check was violated.
set -euo pipefail
log=$1

sdf=$(grep -m1 '^\[sdf\]' "$log" || true)
checks=$(grep -m1 '^\[tchk\]' "$log" || true)
if [ -z "$sdf" ] || [ -z "$checks" ]; then
  echo "FAULT: no SDF or timing check summary in $log"
  exit 1
fi

# count WORDS: the number right after the first match of WORDS
count() { grep -oP "$1\K[0-9]+" <<< "$2" | head -1; }
cells=$(count 'cells ' "$sdf"); cells_all=$(count 'cells [0-9]+/' "$sdf")
paths=$(count 'IOPATH [0-9]+ \(' "$sdf"); paths_all=$(count 'IOPATH ' "$sdf")
wires=$(count 'INTERCONNECT/PORT [0-9]+ \(' "$sdf"); wires_all=$(count 'INTERCONNECT/PORT ' "$sdf")
unresolved=$(count 'applied, ' "$sdf")
limits=$(count 'TIMINGCHECK [0-9]+ \(' "$sdf"); limits_all=$(count 'TIMINGCHECK ' "$sdf")
macros=$(count 'macro shells: ' "$sdf"); macros_all=$(count 'macro shells: [0-9]+/' "$sdf")
errors=$(count 'parse errors ' "$sdf")
loosened=$(count 'check offsets \(' "$sdf")
violations=$(count '\): ' "$checks")

echo "TIMED annotation: cells $cells of $cells_all, paths $paths of $paths_all, wires $wires of $wires_all," \
  "checks $limits of $limits_all, macros $macros of $macros_all; $loosened check offsets loosened"
echo "TIMED checks: $violations violations"

status=0
if [ "$cells" != "$cells_all" ] || [ "$paths" != "$paths_all" ] || [ "$limits" != "$limits_all" ] \
   || [ "$macros" != "$macros_all" ] || [ "${unresolved:-1}" != 0 ] || [ "${errors:-1}" != 0 ]; then
  echo "FAULT: the SDF is not wholly annotated"
  status=1
fi
if [ "${violations:-1}" != 0 ]; then
  echo "FAULT: $violations timing check violations"
  status=1
fi
exit $status
