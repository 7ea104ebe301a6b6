#!/bin/sh
# Usage: tb/run.sh [--rtl DIR] [--design FILE] [RUN ...]
# RUN is a run name such as test=review or test=backpressure,seed=2; without
# one every run of the bench is built and run in Verilator. --rtl takes the
# design from another folder, such as an export of a commit, and --design
# replaces the top by another, such as a bad input from tests/cases. BENCH_BUILD
# names the build folder (build/tb by default).
set -eu
cd "$(dirname "$0")/.."

runs_all="test=workload test=random test=forward test=review test=issues test=reset test=backpressure test=backpressure,seed=2 test=errors test=config test=entries test=age"
build=${BENCH_BUILD:-build/tb}
design=""
rtl=rtl
if [ "${1:-}" = "--rtl" ]; then
  rtl=$2
  shift 2
fi
if [ "${1:-}" = "--design" ]; then
  design=$2
  shift 2
fi
runs=${*:-$runs_all}

mkdir -p $build
list=$build/files.f
ls macros/*.sv > $list
if [ -n "$design" ]; then
  ls $rtl/*.sv | grep -v "^$rtl/kvsched.sv\$" >> $list
  echo "$design" >> $list
else
  ls $rtl/*.sv >> $list
fi
cat tb/bench.f >> $list

model=$build/verilator
if ! verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 3 --top-module kvsched_tb -Mdir $model -f $list > $build/verilator.log 2>&1; then
  grep -A4 Error $build/verilator.log | head -40
  echo "bench build failed"
  exit 1
fi

failed=0
for run in $runs; do
  arguments=$(echo "+$run" | sed 's/,/ +/g')
  log=$build/$(echo "$run" | tr '=,' '__').log
  start=$(date +%s.%N)
  $model/Vkvsched_tb $arguments +period_ns=1.25 > $log 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep '^BENCH \(PASS\|FAIL\)$' $log | tail -1)
  figures=$(grep '^FIGURE' $log | tr '\n' ' ')
  printf '%-28s %-11s %6.2f s  %s\n' "$run" "${verdict:-BENCH ERROR}" "$seconds" "$figures"
  if [ "$verdict" != "BENCH PASS" ]; then
    failed=1
  fi
done
exit $failed
