#!/usr/bin/env bash
# Four-state reset check of tsdf_top in Icarus. With --selftest, resets are removed from copies of the RTL and each
# copy must fail the check.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/xcheck
bench=$root/tests/xcheck/xcheck_tb.sv
run_limit=120

verdict() {
  echo "XCHECK $1"
  exit "$2"
}

for tool in iverilog vvp timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "xcheck: $tool not found"
    verdict FAIL 1
  fi
done
mkdir -p "$build"
iverilog -V 2>&1 | head -n 1

# Builds the bench against the RTL in $1 and runs it. Returns 0 only when the run ends in XCHECK PASS.
check() {
  local rtl=$1
  local name=$2
  local result

  if ! ls "$rtl"/*.sv > /dev/null 2>&1; then
    echo "xcheck: no RTL in $rtl"
    return 1
  fi

  # Icarus reports every constant select in an always_comb as a "sorry", because the process then wakes on any bit of
  # the vector. That costs only simulation time, so those lines stay in the log and every other line is shown.
  if ! iverilog -g2012 -o "$build/$name.vvp" -s xcheck_tb "$bench" "$rtl"/*.sv "$root"/sim/*.v \
      > "$build/$name.compile.log" 2>&1; then
    grep -v "sorry: constant selects" "$build/$name.compile.log"
    echo "xcheck: iverilog failed on $rtl, see $build/$name.compile.log"
    return 1
  fi
  grep -v "sorry: constant selects" "$build/$name.compile.log"

  timeout "$run_limit" vvp -n "$build/$name.vvp" > "$build/$name.log" 2>&1
  result=$?
  grep "^XCHECK" "$build/$name.log" | grep -v -x "XCHECK PASS\|XCHECK FAIL"
  if [ "$result" -ne 0 ]; then
    echo "xcheck: vvp ended with status $result (124 is the $run_limit s time-out), see $build/$name.log"
    return 1
  fi
  if [ "$(tail -n 1 "$build/$name.log")" != "XCHECK PASS" ]; then
    return 1
  fi
  return 0
}

if [ "$#" -eq 0 ]; then
  if check "$root/rtl" xcheck; then
    verdict PASS 0
  fi
  verdict FAIL 1
fi

if [ "$#" -ne 1 ] || [ "$1" != "--selftest" ]; then
  echo "usage: $0 [--selftest]"
  exit 2
fi

# Each plant removes the first line that matches its pattern and names an output whose unknown value the check must
# report. The port valid flop shows X during the reset, the event merge table only once the ports open, and the
# slice credit flop at the slice ports.
plants=(
  "skid_buffer.sv|out_valid_q <= 1'b0;|tsdf_top.ev_valid|reset of the port valid flop behind ev_valid and pg_rd_valid"
  "event_merge.sv|passed_q\[f\] <= '0;|tsdf_top.ev_valid|reset of the event merge frame table (passed bits)"
  "step_queue.sv|credit <= 1'b0;|u_slice0.step_credit|reset of the step queue credit flop in every slice"
)

# The unplanted design is run first, because a plant only counts when its output was known without it.
echo "xcheck selftest: unplanted RTL"
check "$root/rtl" xcheck > /dev/null
if ! grep -q "^XCHECK .* edges checked" "$build/xcheck.log"; then
  echo "xcheck selftest: the unplanted run did not complete, see $build/xcheck.log"
  echo "XCHECK SELFTEST FAIL"
  exit 1
fi
grep "^XCHECK .* unknown at" "$build/xcheck.log"

missed=0
for plant in "${plants[@]}"; do
  IFS='|' read -r file pattern signal description <<< "$plant"
  name=selftest_${file%.sv}
  copy=$build/$name/rtl

  rm -rf "$build/$name"
  mkdir -p "$copy"
  cp "$root"/rtl/*.sv "$copy"/
  sed -i "0,/$pattern/{/$pattern/d}" "$copy/$file"

  if grep -q "^XCHECK $signal unknown" "$build/xcheck.log"; then
    echo "xcheck selftest: $signal is already unknown without the plant of $description"
    missed=$((missed + 1))
    continue
  fi

  removed=$(diff "$root/rtl/$file" "$copy/$file" | grep -c "^<")
  echo "xcheck selftest: planted $description, rtl/$file line removed:"
  diff "$root/rtl/$file" "$copy/$file" | grep "^<"
  if [ "$removed" -ne 1 ]; then
    echo "xcheck selftest: expected one line removed from rtl/$file, found $removed"
    missed=$((missed + 1))
    continue
  fi

  if check "$copy" "$name"; then
    echo "xcheck selftest: MISSED, XCHECK PASS with the plant"
    missed=$((missed + 1))
  elif ! grep -q "^XCHECK $signal unknown" "$build/$name.log"; then
    echo "xcheck selftest: MISSED, the check failed without reporting $signal"
    missed=$((missed + 1))
  else
    echo "xcheck selftest: caught, XCHECK FAIL with $signal unknown"
  fi
done

if [ "$missed" -ne 0 ]; then
  echo "XCHECK SELFTEST FAIL"
  exit 1
fi
echo "XCHECK SELFTEST PASS"
exit 0
