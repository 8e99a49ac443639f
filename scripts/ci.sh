#!/usr/bin/env bash
# every step runs; the summary line counts them and any failure fails the run
set -u
cd "$(dirname "$0")/.."

jobs=${CI_JOBS:-8}
mkdir -p build/ci

# a step's lines go to its lane's output; its verdict to the lane's result file
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" > "$log" 2>&1; then
    echo "pass $name" >> "$result"
    echo "   pass ($((SECONDS - start)) s)"
  else
    echo "fail $name" >> "$result"
    echo "   FAIL ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/   | /'
  fi
  grep -E "^(SIGNOFF|figures:)" "$log" | sed 's/^/   /' || true
}

# lane 1, function: the model, then each level's bench, coverage and mutants, and the RTL
# simulations of the four-state check and the chip-feed latency; then release 1.4's patches on a
# copy of the sources, the model's tests there and the sign-off bench on the patched RTL; then
# release 1.5's patches on a copy, the sign-off bench there, the new bench checks on the bad
# inputs that each must fail on, and every bench run with the bridge scoreboard at five core
# periods and two hclk phases
lane_function() {
  step model-tests python3 -m pytest -q tests/model
  step chan-function signoff run signoff/scdma_chan.toml -j "$jobs" --out build/ci/chan-function \
    --only lock,design,bench,coverage,mutants
  step top-function signoff run signoff/scdma_top.toml -j "$jobs" --out build/ci/top-function \
    --only lock,design,bench,coverage,mutants
  step xcheck make xcheck
  step feed-latency make feed-latency
  step eco2-patch make eco2-src
  step eco2-model python3 -m pytest -q build/eco2/src/tests/model
  step eco2-function signoff run signoff/scdma_chan_eco2.toml -j "$jobs" --out build/ci/eco2-function \
    --only lock,design,bench
  step eco3-patch make eco3-src
  step eco3-function signoff run signoff/scdma_chan_eco3.toml -j "$jobs" --out build/ci/eco3-function \
    --only lock,design,bench
  step eco3-bench-bad make eco3-bench-bad THREADS="$jobs"
  step eco3-bench-periods make eco3-bench-periods THREADS="$jobs"
}

# lane 2, releases and layout: release 1.1's patch applied to a copy of the released sources;
# every bench run of that copy at five core periods and two hclk phases (make bench-periods); the
# sign-off bench on the patched RTL; the partition's flow through global placement with its
# floorplan, early and equivalence checks; the 1200 MHz grade's partition through global
# placement with the same checks, which also writes the grade's design files, and the bench at
# its period; release 1.3's partition (the lp build: inferred clock gates, spare cells) through
# global placement with the same checks; the top's synthesis, which needs no partition views, and
# its early constraint checks
lane_layout() {
  step eco1-patch make eco1-src
  step bench-periods make bench-periods THREADS="$jobs"
  step eco1-function signoff run signoff/scdma_chan_eco1.toml -j "$jobs" --out build/ci/eco1-function \
    --only lock,design,bench
  step chan-place make ci-chan
  step g1200-place make g1200-ci-chan
  step g1200-function signoff run signoff/scdma_chan_1200.toml -j "$jobs" --out build/ci/g1200-function \
    --only lock,design,bench
  step lp-place make lp-ci-chan
  step top-synth make synth-top
  step top-early signoff run signoff/scdma_top.toml -j "$jobs" --out build/ci/top-early \
    --early build/top/synth/scdma_top.v
}

# the lanes share no output and run side by side; each lane's lines are printed when it ends
rm -f build/ci/lane_*.out build/ci/lane_*.result
( result=build/ci/lane_layout.result; : > "$result"; lane_layout > build/ci/lane_layout.out 2>&1 ) &
layout_pid=$!
( result=build/ci/lane_function.result; : > "$result"; lane_function > build/ci/lane_function.out 2>&1 )
wait "$layout_pid"
cat build/ci/lane_function.out build/ci/lane_layout.out

# a lane that ended without a verdict for each of its steps fails the run
expected=21
passed=$(cat build/ci/lane_*.result | grep -c '^pass ')
failed=$(cat build/ci/lane_*.result | grep -c '^fail ')
failures=$(grep -h '^fail ' build/ci/lane_*.result | cut -d' ' -f2 | tr '\n' ' ')
if [ $((passed + failed)) -ne "$expected" ]; then
  echo "ci: $((passed + failed)) verdicts for $expected steps"
  failed=$((failed + expected - passed - failed))
fi

echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: $failures"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
