#!/usr/bin/env bash
# deadline bench of the two-engine build in Verilator, from the repository root; extra arguments go to the run
set -u
build=${1:-build}/e2_bench
shift || true
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
rtl=${RTL_DIR:-rtl}
sources=($rtl/scppm_pkg.sv $(ls $rtl/*.sv | grep -v scppm_pkg) tb/models/sg13g2_slgcp_1.v
         $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v)
top=deadline_tb

rm -rf $build
mkdir -p $build
if ! verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
    +define+SCPPM_ENGINES=2 --timescale 1ns/1ps --top-module $top -Mdir $build "${sources[@]}" tests/e2/$top.sv \
    > $build/build.log 2>&1; then
  echo "FAIL $top: build (see $build/build.log)"
  exit 1
fi

log=$build/run.log
timeout 300 $build/V$top "$@" > $log 2>&1
status=$?
if [ $status -eq 0 ] && [ "$(grep -E '^BENCH (PASS|FAIL)' $log | tail -1)" = "BENCH PASS" ]; then
  echo "PASS $top $*"
else
  echo "FAIL $top $* ($(grep -m1 '^BENCH FAIL' $log || echo "exit status $status"), see $log)"
  exit 1
fi
