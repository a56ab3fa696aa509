#!/usr/bin/env bash
# Top-level testbench at LANES = 4 and 7, with the lane count given to the simulator as the PSA_LANES macro
set -u
cd "$(dirname "$0")/.."

status=0
for lanes in 4 7; do
  build=build/tb/lanes$lanes
  make --no-print-directory -f tools/sim.mk sim-run SIM_BUILD="$build" SIM_DEFINES="PSA_LANES=$lanes" \
    SIM_RUNS="test=lanes$lanes,lanes=$lanes" || status=1
done
exit $status
