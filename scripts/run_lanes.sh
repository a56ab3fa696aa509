#!/usr/bin/env bash
# Top-level testbench at LANES = 4 and 7, on a copy of the RTL with the top's default changed
set -u
cd "$(dirname "$0")/.."

status=0
for lanes in 4 7; do
  build=build/tb/lanes$lanes
  rm -rf "$build/rtl"
  mkdir -p "$build/rtl"
  cp rtl/*.sv "$build/rtl/"

  sed -i -E "s/(parameter[^;]*\bLANES[[:space:]]*=[[:space:]]*)6\b/\1$lanes/" "$build/rtl/psa.sv"
  if ! grep -q -E "\bLANES[[:space:]]*=[[:space:]]*$lanes\b" "$build/rtl/psa.sv"; then
    echo "FAIL  lanes$lanes: no default LANES = 6 found in rtl/psa.sv"
    status=1
    continue
  fi

  make --no-print-directory -f tools/sim.mk sim-run SIM_RTL="$build/rtl" SIM_BUILD="$build" \
    SIM_RUNS="test=lanes$lanes,lanes=$lanes" || status=1
done
exit $status
