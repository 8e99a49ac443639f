#!/usr/bin/env bash
# every step runs; the summary line counts them and any failure fails the run
set -u
cd "$(dirname "$0")/.."

jobs=${CI_JOBS:-8}
passed=0
failed=0
failures=()
mkdir -p build/ci

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/   | /'
  fi
  grep -E "^(SIGNOFF|figures:)" "$log" | sed 's/^/   /' || true
}

# function: the model, then each level's bench, coverage and mutants
step model-tests python3 -m pytest -q tests/model
step chan-function signoff run signoff/scdma_chan.toml -j "$jobs" --out build/ci/chan-function \
  --only lock,design,bench,coverage,mutants
step top-function signoff run signoff/scdma_top.toml -j "$jobs" --out build/ci/top-function \
  --only lock,design,bench,coverage,mutants
step xcheck make xcheck
step feed-latency make feed-latency

# release 1.1: the ECO's patch applied to a copy of the released sources, and the bench on the
# patched RTL with the patched testbench
step eco1-patch make eco1-src
step eco1-function signoff run signoff/scdma_chan_eco1.toml -j "$jobs" --out build/ci/eco1-function \
  --only lock,design,bench

# the partition's flow through global placement, with its floorplan, early and equivalence checks
step chan-place make ci-chan

# the 1200 MHz grade: its partition through global placement with the same checks, which also
# writes the grade's design files, and the bench at its period
step g1200-place make g1200-ci-chan
step g1200-function signoff run signoff/scdma_chan_1200.toml -j "$jobs" --out build/ci/g1200-function \
  --only lock,design,bench

# the top's synthesis, which needs no partition views, and its early constraint checks
step top-synth make synth-top
step top-early signoff run signoff/scdma_top.toml -j "$jobs" --out build/ci/top-early \
  --early build/top/synth/scdma_top.v

echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
