#!/bin/sh
# Out-of-context synthesis, place and route of the SRAM controller, SEEDS="1 2 3" runs the seeds side by side
set -e
cd "$(dirname "$0")/../.."
out=build/sram/ooc
mkdir -p $out
TMPDIR=/tmp yosys -q -l $out/synth.log tb/sram/ooc_sram.ys

pids=""
for seed in ${SEEDS:-1}; do
    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static \
        --json $out/sram_ooc.json --pre-pack tb/sram/ooc_clocks.py --pre-place tb/sram/ooc_floorplan.py \
        --threads 1 --seed "$seed" --report $out/report_$seed.json -l $out/pnr_$seed.log > /dev/null &
    pids="$pids $!"
done

# nextpnr fails a seed that misses a clock
status=0
for pid in $pids; do
    wait "$pid" || status=1
done
exit $status
