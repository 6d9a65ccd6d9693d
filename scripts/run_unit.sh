#!/usr/bin/env bash
# unit benches in Verilator, from the repository root; prints one line a run and 'N passed, N failed'
set -u
build=${1:-build}/unit${UNIT_ENGINES:+_e$UNIT_ENGINES}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
rtl=${RTL_DIR:-rtl}
sources=($rtl/scppm_pkg.sv $(ls $rtl/*.sv | grep -v scppm_pkg) tb/models/sg13g2_slgcp_1.v
         $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v)
passed=0
failed=0

run() {
  local top=$1
  shift
  local binary=$build/$top/V$top
  if [ ! -x "$binary" ]; then
    mkdir -p $build/$top
    if ! verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL ${UNIT_ENGINES:++define+SCPPM_ENGINES=$UNIT_ENGINES} \
        --timescale 1ns/1ps --top-module $top -Mdir $build/$top "${sources[@]}" tests/unit/$top.sv \
        > $build/$top/build.log 2>&1; then
      echo "FAIL $top: build (see $build/$top/build.log)"
      failed=$((failed + 1))
      return
    fi
  fi
  for args in "$@"; do
    local log=$build/$top/run_${args//[^a-z0-9]/_}.log
    timeout 300 $binary $args > $log 2>&1
    if [ "$(grep -E '^BENCH (PASS|FAIL)' $log | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $log; then
      echo "PASS $top $args"
      passed=$((passed + 1))
    else
      echo "FAIL $top $args (see $log)"
      failed=$((failed + 1))
    fi
  done
}

rm -rf $build
run decoder_tb "+test=decode" "+test=deadline"

# the two-engine build runs the decoder bench alone, since only the decoder depends on the engine count
if [ -n "${UNIT_ENGINES:-}" ]; then
  echo "unit: $passed passed, $failed failed"
  [ $failed -eq 0 ]
  exit
fi
run slot_tracker_tb "+test=nominal +seed=1" "+test=offset +seed=2" "+test=slow +seed=3" "+test=fade +seed=1" \
    "+test=search +seed=2" "+test=early +seed=3" "+test=late +seed=1" "+test=restart +seed=2" \
    "+test=restart_marker +seed=1" "+test=restart_marker_fast +seed=2" "+test=burst_fast +seed=3"
run datapath_deinterleaver_tb ""
run datapath_cw_buffer_tb ""
run datapath_reassembler_tb ""
run datapath_regs_tb ""
run register_reset_tb ""

echo "unit: $passed passed, $failed failed"
[ $failed -eq 0 ]
