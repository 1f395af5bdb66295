#!/bin/bash
# Ring crossing hold check
set -euo pipefail
cd "$(dirname "$0")/.."

build=build/crossing_check
jobs=${CROSSING_JOBS:-2}
rm -rf "$build"
mkdir -p "$build/runs"

# Build the top's bench with the hold checks bound into the crossing
# The kit's clock gate and the SRAMs take the project's simulation models.
files=$(python3 flow/scripts/rtl_files.py jablonec_thp rtl)
echo "crossing check: building the top's bench with $(verilator --version)"
verilator --cc --exe --main --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --top-module jablonec_thp_tb \
  --prefix Vbench -o bench --Mdir "$build/obj" \
  models/fakeram7_128x64.v models/fakeram_256x64.v tests/four_state/icg_model.v $files \
  tb/lane_model_pkg.sv tb/jablonec_thp_tb.sv tb/crossing_checks.sv > "$build/verilate.log" 2>&1 \
  || { tail -20 "$build/verilate.log"; echo "CROSSING CHECK FAIL: the bench does not build"; exit 1; }
make -s -C "$build/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 > "$build/make.log" 2>&1 \
  || { tail -20 "$build/make.log"; echo "CROSSING CHECK FAIL: the bench does not compile"; exit 1; }

# Run every line of the run list, two at a time
# A run passes when its last BENCH line is BENCH PASS and it printed no failure and no failed assertion.
run_one() {
  local number=$1
  shift
  local log="build/crossing_check/runs/$number.log"
  build/crossing_check/obj/bench +verilator+seed+1 "$@" +period_ns=0.903 > "$log" 2>&1 || true
  if [ "$(grep '^BENCH \(PASS\|FAIL\)' "$log" | tail -1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
    echo "PASS $number: $*"
  else
    echo "FAIL $number: $* ($(grep -m1 'BENCH FAIL\|%Error' "$log" || echo 'no verdict'))"
  fi
}
export -f run_one
echo "crossing check: $(grep -c . tests/cases/crossing_runs.txt) runs, $jobs at a time"
grep -n . tests/cases/crossing_runs.txt | tr ':' ' ' | xargs -P "$jobs" -L 1 bash -c 'run_one "$@"' _ \
  | tee "$build/summary.txt"

# Judge the whole list
runs=$(grep -c . tests/cases/crossing_runs.txt)
passed=$(grep -c '^PASS' "$build/summary.txt" || true)
if [ "$passed" -ne "$runs" ]; then
  echo "CROSSING CHECK FAIL: $passed of $runs runs passed"
  exit 1
fi
echo "CROSSING CHECK PASS: $runs runs"
