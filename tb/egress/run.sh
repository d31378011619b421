#!/bin/sh
# Build and run the egress smoke testbench in Verilator. "run.sh bad" runs it on a corrupted packet,
# which must fail.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${EGRESS_OUT:-$root/build/egress/tb}
mkdir -p "$out"
cd "$out"
verilator --binary --timing -j 2 -Wno-fatal -Wno-WIDTH -Wno-UNUSED \
  "$root/rtl/rphy_pkg.sv" "$root/rtl/egress/egress_fifo.sv" "$root/rtl/egress/egress_skid.sv" \
  "$root/rtl/egress/profile_buffer.sv" \
  "$root/rtl/egress/read_dma.sv" "$root/rtl/egress/egress.sv" "$root/tb/egress/tb_egress.sv" \
  --top-module tb_egress -o tb_egress > build.log 2>&1 || { cat build.log; exit 1; }
if [ "$1" = bad ]; then plus=+bad; else plus=; fi
./obj_dir/tb_egress $plus > sim.log 2>&1 || true
grep -E "^(PASS|FAIL)|passed" sim.log
grep -Eq "^[0-9]+ passed, 0 failed$" sim.log
