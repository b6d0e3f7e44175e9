#!/bin/bash
# Builds the encoder unit testbench with Verilator and runs it once for each seed.
# ENC_RTL points at another copy of the two encoders, ENC_BUILD at another build folder.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${ENC_RTL:-$root/rtl}
build=${ENC_BUILD:-$root/build/enc-unit}
seeds=${ENC_SEEDS:-1 2 3 4 5 6}
tiles=${ENC_TILES:-20000}

mkdir -p "$build"
verilator --binary --timing -j 2 --threads 1 -Wno-fatal \
  --top-module enc_tb -Mdir "$build/obj" -o enc_tb \
  "$root/tests/unit/cce_clock_gate_model.sv" \
  "$rtl/cce_pred_enc.sv" \
  "$rtl/cce_delta_enc.sv" \
  "$root/tests/unit/enc_tb.sv" > "$build/verilator.log" 2>&1 || {
  cat "$build/verilator.log"
  echo "encoder unit test: build failed"
  exit 1
}

passed=0
failed=0
for seed in $seeds; do
  log=$build/seed_$seed.log
  if "$build/obj/enc_tb" +seed="$seed" +tiles="$tiles" > "$log" 2>&1 && grep -q "^ENC TB PASS" "$log"; then
    passed=$((passed + 1))
    echo "seed $seed: pass"
  else
    failed=$((failed + 1))
    echo "seed $seed: FAIL, see $log"
  fi
done

echo "encoder unit test: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
