#!/bin/sh
# Slice smoke test on Verilator, run from the repository root
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${SLICE_BUILD:-$root/build/slice-unit}

mkdir -p "$out"
cd "$root"
verilator --binary --timing -j 3 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
  --top-module slice_tb -Mdir "$out/obj" -o slice_tb \
  rtl/cce_pkg.sv rtl/cce_clock_gate.sv \
  rtl/cce_input.sv rtl/cce_staging.sv rtl/cce_sram_staging.sv rtl/cce_endpoint.sv \
  rtl/cce_history_match.sv rtl/cce_history_store.sv rtl/cce_sram_history.sv \
  rtl/cce_pred_enc.sv rtl/cce_delta_enc.sv \
  rtl/cce_out_pack.sv rtl/cce_bist_port.sv rtl/cce_slice.sv \
  tb/models/cce_sram_fault_pkg.sv tb/models/fakeram7_64x256.sv tb/models/fakeregfile_128x64.sv \
  tests/unit/slice_icg.sv tests/unit/slice_tb.sv > "$out/build.log" 2>&1 || {
    tail -40 "$out/build.log"
    exit 1
  }
"$out/obj/slice_tb" "$@" | tee "$out/run.log"

# Pass only when the last line of the bench itself says so
grep -v "^- " "$out/run.log" | tail -1 | grep -q "^BENCH PASS$"
