#!/bin/sh
# usage: despread_count.sh BUILD_FOLDER
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$(realpath -m "${1:?build folder}")
mkdir -p "$build/mutant"
sed 's/cycle_count + 32'"'"'d1/(cycle_count \& ~(32'"'"'d1 << 28)) + 32'"'"'d1/' \
  "$root/rtl/chan/chan_pass_ctrl.v" > "$build/mutant/chan_pass_ctrl.v"
test "$(grep -c '~(32' "$build/mutant/chan_pass_ctrl.v")" = 2
for version in design mutant; do
  if [ $version = design ]; then source="$root/rtl/chan/chan_pass_ctrl.v"; else source="$build/mutant/chan_pass_ctrl.v"; fi
  verilator --cc --exe --build --build-jobs 1 -O3 -Wno-fatal --Mdir "$build/$version.obj" --top-module despread_count_tb \
    -o despread_count "$source" "$root/tests/mutants/despread_count_tb.sv" "$root/tests/mutants/despread_count_main.cpp" > "$build/$version.build.log" 2>&1
  "$build/$version.obj/despread_count" > "$build/$version.log"
  echo "$version: $(grep 'despread cycles' "$build/$version.log")"
done

# the count must keep bit 28 as written and lose it in the copy
grep -q 'DESPREAD COUNT FULL' "$build/design.log"
grep -q 'DESPREAD COUNT SHORT' "$build/mutant.log"
echo "bit 28 of the despread count is needed"
