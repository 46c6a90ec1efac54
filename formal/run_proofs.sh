#!/usr/bin/env bash
# Mutant proofs: every proof must pass, every run without its rule must fail
# Usage: formal/run_proofs.sh [OUTPUT_DIR]   (default build/formal)
set -uo pipefail
cd "$(dirname "$0")"

out=$(realpath -m "${1:-../build/formal}")
mkdir -p "$out"

missing=0
for tool in sby yosys yosys-smtbmc yices-smt2 yosys-abc python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "formal: $tool not found"
    missing=1
  fi
done
if [ "$missing" -ne 0 ]; then
  echo "0 passed, 1 failed"
  exit 1
fi

# Each line: configuration, task, status that counts as a pass, role
checks=(
  "mutant_98.sby proof PASS proof"
  "mutant_98.sby no_handshake_rule FAIL must-fail"
  "mutant_98.sby response PASS proof"
  "mutant_98.sby reach PASS cover"
)

passed=0
failed=0
for check in "${checks[@]}"; do
  read -r config task wanted role <<< "$check"
  work="$out/${config%.sby}_$task"
  start=$(date +%s)
  sby -f -d "$work" "$config" "$task" > "$work.log" 2>&1
  seconds=$(( $(date +%s) - start ))

  # sby exits 0 when the status matches the task's expect line, so the status file is read as well.
  status=$(awk '{print $1}' "$work/status" 2>/dev/null || true)
  status=${status:-ERROR}
  if [ "$status" = "$wanted" ]; then
    passed=$((passed + 1))
    result=ok
  else
    failed=$((failed + 1))
    result=WRONG
  fi
  printf 'formal: %-18s %-18s %-9s %-8s %4d s  %s\n' "${config%.sby}" "$task" "$role" "$status" "$seconds" "$result"
  if [ "$status" = FAIL ]; then
    grep -m 1 "failed assertion" "$work.log" | sed 's/^.*summary: */formal:   /'
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
