#!/bin/sh
# usage: tests/latency/run.sh [+limit=N], from the repository root
set -e

build=${LATENCY_BUILD:-build/latency}
mkdir -p $build

design=${LATENCY_DESIGN:-designs/lro_slice.json}
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $design)

verilator --binary --timing -j ${THREADS:-2} -O1 -Wno-fatal -Wno-lint -Wno-style \
  --top-module lro_latency_tb --Mdir $build/obj -o lro_latency_tb \
  $files rtl/macro_models/*.sv tests/latency/lro_latency_tb.sv \
  > $build/build.log 2>&1 || { tail -n 30 $build/build.log; exit 1; }

$build/obj/lro_latency_tb "$@" | tee $build/run.log
grep -q '^PASS' $build/run.log
