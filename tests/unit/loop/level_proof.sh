#!/usr/bin/env bash
# Proves with Yosys's SAT solver that the RTL's history levels (dsc_ich_level) equal the reference
# formulation for every entry, pixel and offered mask. --fault runs the proof on a copy whose encoder
# loses the odd levels 1, 3 and 5, a mutant that the bench does not catch, which the proof must reject.
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/loop/proof
fault=0

for argument in "$@"; do
  case $argument in
    --fault) fault=1 ;;
    *) echo "usage: $0 [--fault]"; echo "0 passed, 1 failed"; exit 2 ;;
  esac
done

abort() {
  echo "$1"
  echo "0 passed, 1 failed"
  exit 1
}

command -v yosys > /dev/null || abort "yosys not found"
mkdir -p "$build"
cd "$root"

design=rtl/dsc_ich_level.sv
if [ $fault -eq 1 ]; then
  design=$build/dsc_ich_level_fault.sv
  sed 's/value\[0\] = (t\[0\] & ~t\[1\]) | (t\[2\] & ~t\[3\]) | (t\[4\] & ~t\[5\]) |/value[0] = 1'"'"'b0 |/' \
    rtl/dsc_ich_level.sv > "$design"
  cmp -s "$design" rtl/dsc_ich_level.sv && abort "the fault does not apply to rtl/dsc_ich_level.sv"
fi

cat > "$build/proof.ys" <<EOS
read_slang rtl/dsc_pkg.sv tests/unit/loop/ich_level_reference.sv $design --top ich_level_reference --top dsc_ich_level
proc
opt_clean
miter -equiv -flatten -make_assert ich_level_reference dsc_ich_level miter
hierarchy -top miter
opt -fast
sat -verify -prove-asserts -timeout 1200 miter
EOS

if timeout 1500 yosys -q -l "$build/proof.log" "$build/proof.ys" > /dev/null 2>&1 &&
   grep -q "SAT proof finished - no model found: SUCCESS" "$build/proof.log"; then
  echo "history levels: proved equal to the reference"
  echo "1 passed, 0 failed"
  exit 0
fi
if grep -q "SAT proof finished - model found: FAIL" "$build/proof.log"; then
  echo "history levels: the solver found an input where the two differ, see $build/proof.log"
else
  echo "history levels: the proof did not finish, see $build/proof.log"
fi
echo "0 passed, 1 failed"
exit 1
