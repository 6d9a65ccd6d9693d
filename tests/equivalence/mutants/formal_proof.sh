#!/usr/bin/env bash
# usage: tests/equivalence/mutants/formal_proof.sh TABLE NAME RUN_DIR HARNESS golden|mutant proof|counterexample
# Runs the assertions and covers of HARNESS on the original or the mutated RTL of one entry of TABLE, with
# SymbiYosys: k-induction for the assertions and a bounded search for the covers. Only the expected outcome
# passes: a proof with every cover reached, or a counterexample. A time-out, an error or an undecided run fails.
set -u
table=$1
name=$2
run=$(realpath -m "$3")
harness=$(realpath "$4")
design=$5
expect=$6
root=$(cd "$(dirname "$0")/../../.." && pwd)
model=$root/tb/models/sg13g2_slgcp_1.v
top=$(basename "$harness" .sv)

rm -rf "$run"
mkdir -p "$run"
python3 "$root/tests/equivalence/mutants/mutate.py" "$table" "$name" --out "$run/rtl" || exit 1
list=$run/rtl/golden.f
[ "$design" = mutant ] && list=$run/rtl/mutant.f

{
  echo "[tasks]"
  echo "prove"
  echo "cover"
  echo
  echo "[options]"
  echo "prove: mode prove"
  echo "prove: depth ${PROOF_DEPTH:-6}"
  echo "cover: mode cover"
  echo "cover: depth ${COVER_DEPTH:-40}"
  echo "multiclock on"
  echo
  echo "[engines]"
  echo "smtbmc yices"
  echo
  echo "[script]"
  echo "read_slang --top $top $(tr '\n' ' ' < "$list") $model $top.sv"
  echo "prep -top $top"
  echo
  echo "[files]"
  echo "$harness"
} > "$run/proof.sby"

cd "$run"
outcome() {
  sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' "$1" | tail -1
}
timeout "${PROOF_WALL_S:-1200}" sby -f proof.sby prove > prove.log 2>&1
prove=$(outcome prove.log)
cover=skipped
if [ "$expect" = proof ] && [ "$prove" = PASS ]; then
  timeout "${PROOF_WALL_S:-1200}" sby -f proof.sby cover > cover.log 2>&1
  cover=$(outcome cover.log)
fi

case "$expect:$prove:$cover" in
  proof:PASS:PASS)
    echo "$name: proved on the $design RTL, every cover reached" ;;
  counterexample:FAIL:*)
    echo "$name: counterexample on the $design RTL, as expected: $(grep -m1 -o 'failed assertion.*' prove.log)" ;;
  *)
    echo "$name: not as expected ($expect) on the $design RTL: prove ${prove:-no result}, cover ${cover:-no result}, see $run"
    exit 1 ;;
esac
