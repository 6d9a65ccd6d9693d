#!/usr/bin/env bash
# usage: tests/e2/run_bench.sh BUILD RTL_DIR BENCH [PLUSARGS]...
# Builds the bench tests/e2/BENCH.sv (or tests/unit/BENCH.sv) at two engines in Verilator on the RTL in RTL_DIR
# and runs it once for each PLUSARGS word, from the repository root. Prints one line a run. Exits 0 when every
# run ends in BENCH PASS, 1 when a run fails or hangs, and 2 when the bench cannot be built.
set -u
build=$1
rtl=$2
top=$3
shift 3
runs=("$@")
[ ${#runs[@]} -gt 0 ] || runs=("")

bench=${BENCH_DIR:-tests/e2}/$top.sv
[ -f "$bench" ] || bench=tests/unit/$top.sv
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for file in "$bench" "$rtl/scppm_pkg.sv" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"; do
  if [ ! -f "$file" ]; then
    echo "FAIL $top: $file is missing"
    exit 2
  fi
done
sources=("$rtl/scppm_pkg.sv" $(ls "$rtl"/*.sv | grep -v '/scppm_pkg\.sv$') tb/models/sg13g2_slgcp_1.v
         "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")

rm -rf "$build"
mkdir -p "$build"
if ! verilator --binary --timing --assert -j "${BENCH_JOBS:-4}" -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
    +define+SCPPM_ENGINES=2 --timescale 1ns/1ps --top-module "$top" -Mdir "$build" "${sources[@]}" "$bench" \
    > "$build/build.log" 2>&1; then
  echo "FAIL $top: build (see $build/build.log)"
  exit 2
fi

failed=0
for args in "${runs[@]}"; do
  log=$build/run_${args//[^a-z0-9]/_}.log
  start=$SECONDS
  # shellcheck disable=SC2086
  timeout "${BENCH_TIMEOUT:-300}" "$build/V$top" $args > "$log" 2>&1
  status=$?
  if [ $status -eq 0 ] && [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)" = "BENCH PASS" ] \
      && ! grep -q 'BENCH FAIL' "$log"; then
    echo "PASS $top $args ($((SECONDS - start)) s)"
  else
    echo "FAIL $top $args: $(grep -m1 -E '^(FAIL|BENCH FAIL|ERROR)' "$log" || echo "exit status $status"), see $log"
    failed=$((failed + 1))
  fi
done
[ $failed -eq 0 ]
