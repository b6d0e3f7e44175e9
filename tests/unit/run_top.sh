#!/bin/sh
# Smoke test of vyatka_cce: stand-in slices, and the real slice once it exists
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/top-dev/smoke}
mkdir -p "$out"
cd "$root"

shared="rtl/cce_pkg.sv rtl/cce_sync.sv rtl/cce_reset_sync.sv rtl/cce_clock_gate.sv
  rtl/cce_bus_stage.sv rtl/cce_handshake_req.sv rtl/cce_handshake_ack.sv
  rtl/cce_meta_coalescer.sv rtl/cce_regs.sv rtl/cce_tap.sv rtl/cce_mbist_ctrl.sv
  rtl/vyatka_cce.sv tests/unit/asap7_cells.sv tests/unit/top_tb.sv"

build() {
  name=$1
  shift
  verilator --binary --timing -j 3 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps --top-module top_tb -Mdir "$out/$name" -o top_tb "$@" $shared \
    > "$out/$name.build.log" 2>&1 || { echo "$name: build failed, see $out/$name.build.log"; return 1; }
  "$out/$name/top_tb" > "$out/$name.log" 2>&1 || true
  cat "$out/$name.log"
  grep -q "^TOP SMOKE PASS" "$out/$name.log" && ! grep -q "^FAIL" "$out/$name.log"
}

status=0
build stub -DSLICE_STUB tests/unit/top_slice_stub.sv || status=1
if [ -f rtl/cce_slice.sv ]; then
  slice_files=$(ls rtl/*.sv | grep -v -e cce_pkg.sv -e cce_sync.sv -e cce_reset_sync.sv \
    -e cce_clock_gate.sv -e cce_bus_stage.sv -e cce_handshake -e cce_meta_coalescer.sv \
    -e cce_regs.sv -e cce_tap.sv -e cce_mbist_ctrl.sv -e vyatka_cce.sv)
  build slice tb/models/cce_sram_fault_pkg.sv $(ls tb/models/*.sv | grep -v cce_sram_fault_pkg) $slice_files || status=1
else
  echo "rtl/cce_slice.sv is missing: the real slice was not run"
  status=1
fi
exit $status
