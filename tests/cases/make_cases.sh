#!/bin/sh
# run from the repository root
set -e

for scenario in tests/cases/*.json; do
  name=$(basename "$scenario" .json)
  python3 model/gen_case.py "$scenario" "tests/cases/$name"
done

# the directed contention case has a generator of its own
python3 tests/cases/make_contention.py
