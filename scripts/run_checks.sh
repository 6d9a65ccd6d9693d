#!/usr/bin/env bash
# the checks of every landing, each a make target; prints one line a check and 'N passed, N failed'
set -u
build=${BUILD:-build}
mkdir -p $build/checks
passed=0
failed=0
failures=()

check() {
  local name=$1
  shift
  local log=$build/checks/$name.log
  local start=$SECONDS
  if "$@" > $log 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)"
    passed=$((passed + 1))
  else
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -25 $log | sed 's/^/    /'
    failed=$((failed + 1))
    failures+=($name)
  fi
}

# a check that must fail on its deliberately bad input
check_fails() {
  local name=$1
  shift
  local log=$build/checks/$name.log
  if "$@" > $log 2>&1; then
    echo "FAIL $name: passed on a bad input"
    failed=$((failed + 1))
    failures+=($name)
  else
    echo "PASS $name (failed on its bad input, as it must)"
    passed=$((passed + 1))
  fi
}

# scan-shift-cut and reset-xcheck-no-reset plant their own fault and pass only when they find it; the e2-
# checks build the two-engine derivative in BUILD/e2, the dense- checks the compact derivative in BUILD/e2_dense
for target in ${CHECKS:-plan-check check-cases model-check unit signoff-ci place check-placement check-floorplan equivalence mutant-proofs signoff-early scan-shift reset-xcheck scan-shift-cut reset-xcheck-no-reset \
    check-long-cases unit-e2 e2-signoff-lock e2-deadline-bench e2-cases-check e2-engines e2-exact-frames e2-strobe-reset \
    e2-mutant-catch e2-mutant-proofs e2-place e2-check-placement e2-check-floorplan e2-path-classes e2-region-area \
    e2-early equivalence-points e2-equivalence-points outline-check dense-place dense-check-placement dense-check-floorplan \
    dense-signoff-early eco1-signoff-bench}; do
  check $target make --no-print-directory $target BUILD=$build ${CHECK_MAKE_ARGS:-}
done
for target in ${NEGATIVE_CHECKS-equivalence-swap mutant-proofs-bad e2-mutant-catch-bad equivalence-points-bad outline-check-bad}; do
  check_fails $target make --no-print-directory $target BUILD=$build
done

echo "checks: $passed passed, $failed failed${failures:+ (${failures[*]})}"
[ $failed -eq 0 ]
