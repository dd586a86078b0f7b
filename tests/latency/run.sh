#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/../.."

work=build/tb/latency
mkdir -p "$work"
files="$(echo rtl/*.sv tb/macros/*.v tb/cells/*.v) tb/shr_tb.sv tests/latency/shr_latency_tb.sv"

# The simulator comes from the project's make include, through the sim target.
make -s sim BUILD="$work" SEED=1 SIM_TOP=shr_latency_tb SIM_FILES="$files" \
  SIM_ARGS="+test=latency +period_ns=1 $*" > "$work/run.out" 2>&1
status=$?
log="$work/sim/seed1.log"

if [ ! -s "$log" ]; then
  cat "$work/run.out"
  echo "latency: no simulation log, make exited with $status" >&2
  exit 1
fi
sed -n '/^crossbar latency/,$p' "$log" | grep -v '^- '
if [ $status -ne 0 ] || ! grep -q '^BENCH PASS' "$log"; then
  grep -m 5 'BENCH FAIL\|Error\|ERROR' "$log"
  echo "latency: the traffic run did not pass" >&2
  exit 1
fi
if grep -q '^LATENCY FAIL' "$log" || ! grep -q '^LATENCY PASS' "$log"; then
  exit 1
fi
