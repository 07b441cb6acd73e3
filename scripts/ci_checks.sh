#!/bin/bash
# checks run at every landing: lock, bench, mutants and coverage, flow to global placement,
# early sign-off on the placed database, floorplan targets, own checks' fault tests, the
# register port's forced cases on the RTL and on release 1.3's port, the four-state run
# on the RTL with its planted faults, and the strict antenna check on planted layouts
set -u
cd "$(dirname "$0")/.."

CONFIG=signoff/hornshark_fca.toml
OUT=build/ci
mkdir -p "$OUT"

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" >"$OUT/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ok $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAILED $name ($((SECONDS - start)) s), last lines of $OUT/$name.log:"
    tail -n 30 "$OUT/$name.log"
  fi
}

# signoff exits 1 on FAIL and 2 on ERROR; PARTIAL and OPEN exit 0
signoff_run() {
  local out=$1
  shift
  signoff run "$CONFIG" "$@" --out "$out"
}

step lock signoff lock
step model_selftest python3 model/fca_ref.py --selftest

# bench with mutants and the flow side by side
signoff_run "$OUT/bench" -j 6 --only lock,design,bench,mutants,coverage >"$OUT/bench.log" 2>&1 &
bench_pid=$!
step flow make flow-ci
wait $bench_pid
bench_status=$?
if [ $bench_status -eq 0 ]; then
  passed=$((passed + 1))
  echo "ok bench"
else
  failed=$((failed + 1))
  failures+=("bench")
  echo "FAILED bench, last lines of $OUT/bench.log:"
  tail -n 40 "$OUT/bench.log"
fi

step early signoff_run "$OUT/early" --early build/flow/results/ihp-sg13g2/hornshark_fca/base/3_3_place_gp.odb
step floorplan_fault make flow-check-test
step layer_rc_fault bash tests/layer_rc_fault.sh build/checks/layer_rc_fault
step compare_views_fault bash tests/compare_views_fault.sh build/checks/compare_views_fault
step reg_port_force bash tests/reg_port_force_fault.sh
step xcheck_fault bash tests/xcheck_fault.sh rtl build/checks/xcheck_fault
step antenna_gds_fault bash tests/antenna_gds_fault.sh build/checks/antenna_gds_fault

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
