#!/bin/sh
# Build and run the egress smoke testbench in Verilator. Each planted case must fail:
#   run.sh bad       a corrupted packet
#   run.sh stale     the SRAM model returns a word requested before an SRAM flush after it
#   run.sh unpaced   a copy of the read DMA that sends its abort beats at once after a flush
#   run.sh lowquota  a copy of the profile buffer that keeps a quota below a reservation
#   run.sh early_header   a copy of the profile buffer that reads a header while its commit lands
#   run.sh late_entry     a copy of the profile buffer whose segment entry runs on while set-up waits
#   run.sh late_limit     a copy of the profile buffer whose read-in limit is 30 cycles above each command's
#   run.sh no_refund      a copy of the profile buffer that keeps the bytes of a cut command off q_bytes
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${EGRESS_OUT:-$root/build/egress/tb}
read_dma=$root/rtl/egress/read_dma.sv
profile_buffer=$root/rtl/egress/profile_buffer.sv
plus=
case "$1" in
  "") ;;
  bad) plus=+bad ;;
  stale)
    out=$out-stale
    plus=+stale_read
    ;;
  unpaced)
    # Let the read DMA's credit check report and go on, so that the cases show what the fault
    # does to the traffic.
    out=$out-unpaced
    plus=+verilator+error+limit+1000
    mkdir -p "$out"
    read_dma=$out/read_dma_unpaced.sv
    # The abort beats of a cut run wait for their charges only through owed_any.
    sed 's/fake_run && owed_any;/fake_run;/' "$root/rtl/egress/read_dma.sv" > "$read_dma"
    if cmp -s "$read_dma" "$root/rtl/egress/read_dma.sv"; then
      echo "FAIL the abort pacing term was not found in read_dma.sv"
      exit 1
    fi
    ;;
  lowquota)
    # The low quota holds the channel until its packet ages out after 4 ms.
    out=$out-lowquota
    mkdir -p "$out"
    profile_buffer=$out/profile_buffer_lowquota.sv
    sed 's/(bus_wdata\[24:16\] < MIN_QUOTA) ? MIN_QUOTA : bus_wdata\[24:16\];/bus_wdata[24:16];/' \
      "$root/rtl/egress/profile_buffer.sv" > "$profile_buffer"
    if cmp -s "$profile_buffer" "$root/rtl/egress/profile_buffer.sv"; then
      echo "FAIL the quota floor was not found in profile_buffer.sv"
      exit 1
    fi
    ;;
  early_header)
    # Let the pool and parser checks report and go on, so that the cases show the corrupted frames.
    out=$out-early-header
    plus=+verilator+error+limit+1000
    mkdir -p "$out"
    profile_buffer=$out/profile_buffer_early_header.sv
    sed "s/r_rem4 == 4'd0 \&\& !com_q;/r_rem4 == 4'd0;/" "$root/rtl/egress/profile_buffer.sv" > "$profile_buffer"
    if cmp -s "$profile_buffer" "$root/rtl/egress/profile_buffer.sv"; then
      echo "FAIL the header read's commit term was not found in profile_buffer.sv"
      exit 1
    fi
    ;;
  late_entry)
    out=$out-late-entry
    plus=+verilator+error+limit+1000
    mkdir -p "$out"
    profile_buffer=$out/profile_buffer_late_entry.sv
    sed 's/if (pstate != P_SETUP || pstep) entry_q2 <= entry_q;/entry_q2 <= entry_q;/' \
      "$root/rtl/egress/profile_buffer.sv" > "$profile_buffer"
    if cmp -s "$profile_buffer" "$root/rtl/egress/profile_buffer.sv"; then
      echo "FAIL the segment entry's hold was not found in profile_buffer.sv"
      exit 1
    fi
    ;;
  late_limit)
    out=$out-late-limit
    mkdir -p "$out"
    profile_buffer=$out/profile_buffer_late_limit.sv
    sed "s/if (r_accept)            r_cycles <= cmd_limit;/if (r_accept)            r_cycles <= cmd_limit + 8'd30;/" \
      "$root/rtl/egress/profile_buffer.sv" > "$profile_buffer"
    if cmp -s "$profile_buffer" "$root/rtl/egress/profile_buffer.sv"; then
      echo "FAIL the read-in limit was not found in profile_buffer.sv"
      exit 1
    fi
    ;;
  no_refund)
    out=$out-no-refund
    mkdir -p "$out"
    profile_buffer=$out/profile_buffer_no_refund.sv
    sed 's/acc_q    <= r_sized || rstate == R_REFUND;/acc_q    <= r_sized;/' \
      "$root/rtl/egress/profile_buffer.sv" > "$profile_buffer"
    if cmp -s "$profile_buffer" "$root/rtl/egress/profile_buffer.sv"; then
      echo "FAIL the refund of a cut command was not found in profile_buffer.sv"
      exit 1
    fi
    ;;
  *) echo "FAIL unknown case $1"; exit 1 ;;
esac
mkdir -p "$out"
cd "$out"
verilator --binary --timing -j 2 -Wno-fatal -Wno-WIDTH -Wno-UNUSED \
  "$root/rtl/rphy_pkg.sv" "$root/rtl/egress/egress_fifo.sv" "$root/rtl/egress/egress_skid.sv" \
  "$profile_buffer" \
  "$read_dma" "$root/rtl/egress/egress.sv" "$root/tb/egress/tb_egress.sv" \
  --top-module tb_egress -o tb_egress > build.log 2>&1 || { cat build.log; exit 1; }
./obj_dir/tb_egress $plus > sim.log 2>&1 || true
grep -E "^(PASS|FAIL|ERROR)|passed|read_dma" sim.log
grep -Eq "^[0-9]+ passed, 0 failed$" sim.log
