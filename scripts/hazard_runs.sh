#!/bin/bash
# Hazard testbench in Verilator: scripts/hazard_runs.sh FILES.f PERIOD_NS OUT_DIR
set -u

if [ $# -ne 3 ]; then
  echo "usage: $0 FILES.f PERIOD_NS OUT_DIR" >&2
  exit 2
fi
files=$1
period=$2
out=$3

mkdir -p "$out"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
     -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -j 4 \
     --top hazard_tb --Mdir "$out/obj" -f "$files" > "$out/build.log" 2>&1; then
  echo "build: BENCH FAIL, see $out/build.log"
  exit 1
fi

runs=("+test=drain_pipeline +seed=1"
      "+test=silent_part0 +seed=2"
      "+test=power_bist_command +seed=3"
      "+test=port_reset +seed=4 +verilator+rand+reset+2 +verilator+seed+4"
      "+test=port_reset_held +seed=5 +verilator+rand+reset+2 +verilator+seed+5")
status=0
for run in "${runs[@]}"; do
  test=${run%% *}
  test=${test#+test=}
  "$out/obj/Vhazard_tb" $run +period_ns=$period > "$out/$test.log" 2>&1
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$out/$test.log" | tail -n 1)
  if [ -z "$verdict" ]; then
    verdict="BENCH FAIL no verdict, see $out/$test.log"
  fi
  echo "$test: $verdict"
  if [ "$verdict" != "BENCH PASS" ]; then
    status=1
  fi
done
exit $status
