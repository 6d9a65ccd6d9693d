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
# checks build the two-engine derivative in BUILD/e2, the dense-, eco1- and eco3- checks the compact derivative, the
# counter-clear ECO and the metal-only ECO in BUILD/e2_dense, BUILD/e2_dense_eco1 and BUILD/e2_dense_eco3.
# Each design's checks read and write only its own build folder, so the three groups run side by side, each in
# its order; their lines are printed group by group once all have ended. CHECKS names one list to run in order.
GROUP_RELEASED="${GROUP_RELEASED:-plan-check check-cases model-check unit signoff-ci place check-placement check-floorplan equivalence \
    mutant-proofs signoff-early scan-shift reset-xcheck scan-shift-cut reset-xcheck-no-reset check-long-cases \
    equivalence-points outline-check}"
GROUP_E2="${GROUP_E2:-unit-e2 e2-signoff-lock e2-deadline-bench e2-cases-check e2-engines e2-exact-frames e2-strobe-reset \
    e2-mutant-catch e2-mutant-proofs e2-place e2-check-placement e2-check-floorplan e2-path-classes e2-region-area \
    e2-early e2-equivalence-points}"
GROUP_DENSE="${GROUP_DENSE:-dense-place dense-check-placement dense-check-floorplan dense-signoff-early eco1-signoff-bench \
    eco3-signoff-bench eco3-truncated-flag-reset-proof eco3-truncated-flag-reset-proof-bad}"

run_group() {
  for target in $1; do
    check $target make --no-print-directory $target BUILD=$build ${CHECK_MAKE_ARGS:-}
  done
  echo "$passed $failed ${failures[*]:-}" > $2
}

if [ -n "${CHECKS:-}" ]; then
  run_group "$CHECKS" $build/checks/group_0.count
else
  index=0
  for group in "$GROUP_RELEASED" "$GROUP_E2" "$GROUP_DENSE"; do
    index=$((index + 1))
    rm -f $build/checks/group_$index.count
    run_group "$group" $build/checks/group_$index.count > $build/checks/group_$index.out 2>&1 &
  done
  wait
  passed=0
  failed=0
  failures=()
  for index in 1 2 3; do
    cat $build/checks/group_$index.out
    # a group that ended without its count is a failure of its own
    if [ -f $build/checks/group_$index.count ]; then
      read group_passed group_failed group_failures < $build/checks/group_$index.count
      passed=$((passed + group_passed))
      failed=$((failed + group_failed))
      failures+=(${group_failures:-})
    else
      echo "FAIL group $index: ended without a count"
      failed=$((failed + 1))
      failures+=(group-$index)
    fi
  done
fi
for target in ${NEGATIVE_CHECKS-equivalence-swap mutant-proofs-bad e2-mutant-catch-bad equivalence-points-bad outline-check-bad
    eco3-truncated-flag-mutant-catch-bad}; do
  check_fails $target make --no-print-directory $target BUILD=$build
done

echo "checks: $passed passed, $failed failed${failures:+ (${failures[*]})}"
[ $failed -eq 0 ]
