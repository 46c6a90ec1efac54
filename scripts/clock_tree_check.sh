#!/usr/bin/env bash
# Clock-tree check of the final layout, one OpenROAD session per corner and mode
#
#   scripts/clock_tree_check.sh
#   ODB=... SPEF_SLOW=... SPEF_TYPICAL=... SPEF_FAST=... OUT_DIR=... THREADS=4 scripts/clock_tree_check.sh
set -uo pipefail

export OUT_DIR=${OUT_DIR:-build/clockcheck}
threads=${THREADS:-4}
corners="slow typical fast"
mkdir -p "$OUT_DIR"

# One chain per corner, run side by side. Without a SPEF for its corner the
# func session extracts one and the shift session reads it.
session_threads=$(( threads >= 3 ? threads / 3 : 1 ))
for corner in $corners; do
  (
    variable=SPEF_${corner^^}
    if [ -z "${!variable:-}" ]; then
      rm -f "$OUT_DIR/parasitics/$corner.spef"
    fi
    for mode in func shift; do
      CORNER=$corner MODE=$mode openroad -exit -no_init -threads "$session_threads" \
        scripts/clock_tree_check.tcl > "$OUT_DIR/${corner}_$mode.log" 2>&1
      echo $? > "$OUT_DIR/${corner}_$mode.status"
      if [ -z "${!variable:-}" ]; then
        export "$variable=$OUT_DIR/parasitics/$corner.spef"
      fi
    done
  ) &
done
wait

# Verdicts, where a failing domain has its sinks, and the table
status=0
rows=""
for corner in $corners; do
  for mode in func shift; do
    log=$OUT_DIR/${corner}_$mode.log
    grep -E '^(PASS|FAIL|NONE) |^note:|^slew over:| sinks ahead of ' "$log"
    grep -E '^FAIL (skew|insertion) ' "$log" | while read -r _ _ c m clock _; do
      grep -m1 "^$c $m $clock: earliest" "$log"
    done | sort -u
    if ! grep -q '^clock tree check: ' "$log" || [ "$(cat "$OUT_DIR/${corner}_$mode.status")" != 0 ]; then
      echo "FAIL session $corner $mode, see $log"
      status=1
    fi
    rows+=$(grep -E "^$corner +$mode +[a-z_]+ +[0-9]+ " "$log")$'\n'
  done
done
echo
printf '%-8s %-6s %-8s %6s %5s  %-4s %6s %8s %6s %6s %8s %9s %6s  %s\n' \
  corner mode clock sinks gates ref "ref at" earliest latest skew "gate spread" insertion slew "at pin"
printf '%s' "$rows"
echo "(ns from the rising edge at the port; insertion from the reference; clock gates are no sinks, their spread is listed apart)"
if [ $status != 0 ]; then
  echo "clock tree check: FAIL"
  exit 1
fi
echo "clock tree check: PASS"
