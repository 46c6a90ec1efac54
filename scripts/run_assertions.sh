#!/usr/bin/env bash
# Every testbench run on the RTL, the directed runs too, with the bound assertions enabled.
# The sign-off bench build leaves concurrent assertions off, so this build adds --assert.
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/assertions
mkdir -p "$out"

# The kit's SRAM model prints every access; a run-time copy keeps it quiet
sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' \
  "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v" > "$out/sram_model.v"

read -r -a rtl <<< "$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')"
read -r -a bench <<< "$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')"
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
# The directed runs of the extra bench in the sign-off configuration
mapfile -t -O "${#runs[@]}" runs < <(python3 -c 'import tomllib; print("\n".join(r for b in tomllib.load(open("signoff/blanes_lcs.toml", "rb"))["extra_bench"] for r in b["plusargs"]))')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SYNCASYNCNET -DFUNCTIONAL -DUNIT_DELAY= -j "${JOBS:-4}" \
  --top-module blanes_lcs_tb -Mdir "$out/obj" -Irtl -Itb \
  "$out/sram_model.v" tb/models/sky130_fd_sc_hd__sdlclkp_4.v "${rtl[@]}" "${bench[@]}" -o bench > "$out/build.log" 2>&1

passed=0
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+test=\([^ ]*\).*/\1/')
  # shellcheck disable=SC2086
  if "$out/obj/bench" $run "+period_ns=$period" > "$out/$name.log" 2>&1 \
     && grep -q "^BENCH PASS" "$out/$name.log" \
     && ! grep -q "BENCH FAIL\|Assertion failed\|%Error" "$out/$name.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "assertions: run $name failed, see $out/$name.log"
    grep -m 3 "Assertion failed\|%Error\|BENCH FAIL" "$out/$name.log" || true
  fi
done

# Must fail
# The short-frame case breaks the interface's minimum frame time, so the take-gap assertion of the layer
# state must stop it.
"$out/obj/bench" +test=short_frame +case=short_frame +seed=53 "+period_ns=$period" > "$out/short_frame.log" 2>&1 || true
if grep -q "take gap: frame edge arrived" "$out/short_frame.log"; then
  passed=$((passed + 1))
  echo "assertions: run short_frame stopped by the take-gap assertion, as it must"
else
  failed=$((failed + 1))
  echo "assertions: run short_frame was not stopped by the take-gap assertion, see $out/short_frame.log"
fi

echo "assertions: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
