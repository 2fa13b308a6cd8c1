#!/usr/bin/env bash
# Runs the loop core's flush case on a copy whose input loses the first-group flag after a flush,
# and passes only when the assertion slice_restarts_first rejects it
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/loop/restart_fault

abort() {
  echo "$1"
  echo "0 passed, 1 failed"
  exit 1
}

cd "$root"
for tool in verilator patch python3; do
  command -v $tool > /dev/null || abort "$tool not found"
done

# Faulty copy
# The copy's input port is renamed, so the testbench copy connects to the new name.
source=$build/source
rm -rf "$build"
mkdir -p "$source/rtl" "$source/tests"
cp rtl/dsc_loop_core.sv "$source/rtl/"
patch -s -p1 -d "$source" < tests/unit/loop/restart_fault.patch || abort "restart_fault.patch does not apply"
sed 's/\.group(group)/.group_in(group)/' tests/unit/loop/loop_tb.sv > "$source/tests/loop_tb.sv"
grep -q '\.group_in(group)' "$source/tests/loop_tb.sv" || abort "the testbench copy does not connect to the faulty input"

rtl="rtl/dsc_pkg.sv rtl/dsc_size.sv rtl/dsc_quantize.sv rtl/dsc_recon_step.sv rtl/dsc_predict.sv
     rtl/dsc_mpp.sv rtl/dsc_ich_level.sv rtl/dsc_ich.sv rtl/dsc_history.sv rtl/dsc_mode_decide.sv rtl/dsc_rate_control.sv
     $source/rtl/dsc_loop_core.sv"

# shellcheck disable=SC2086
verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module loop_tb --Mdir "$build/obj" -o loop_tb $rtl "$source/tests/loop_tb.sv" \
  > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; abort "the faulty copy does not build"; }

# The small case with the flush of run.sh's small_flush
python3 tests/unit/loop/loop_vectors.py tests/cases/small "$build/small" > /dev/null || abort "no vectors for the small case"
log=$build/small_flush.log
(cd "$build/small" && "$build/obj/loop_tb" +seed=3 +abort_at=157) > "$log" 2>&1

if grep -q 'Assertion failed in .*slice_restarts_first' "$log"; then
  grep -m3 -E 'Assertion failed|ERROR' "$log"
  echo "slice_restarts_first: fired on the faulty copy"
  echo "1 passed, 0 failed"
  exit 0
fi
tail -5 "$log"
echo "slice_restarts_first: did not fire on the faulty copy, see $log"
echo "0 passed, 1 failed"
exit 1
