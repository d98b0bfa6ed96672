#!/usr/bin/env bash
# Scan shift simulation of one level, from its placed or final database.
# Usage: tests/scan/run.sh [--selftest] tsdf_slice|tsdf_top [DB]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build}
models=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
run_limit=${SCAN_TIME_LIMIT:-3600}

verdict() {
  echo "SCAN $1"
  exit "$2"
}

selftest=0
if [ "${1:-}" = "--selftest" ]; then
  selftest=1
  shift
fi
level=${1:-}
case "$level" in
  tsdf_slice | tsdf_top) ;;
  *)
    echo "usage: $0 [--selftest] tsdf_slice|tsdf_top [DB]"
    verdict FAIL 2
    ;;
esac

for tool in openroad iverilog vvp python3 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "scan: $tool not found"
    verdict FAIL 1
  fi
done
if [ ! -d "$models" ]; then
  echo "scan: no cell models in '$models' (is FLOW_HOME set?)"
  verdict FAIL 1
fi

work=$build/scan/$level
mkdir -p "$work"

# Database of a level: the one given, else the final one, else the placed one
database() {
  local folder=$build/$1
  if [ -n "${2:-}" ]; then
    echo "$2"
  elif [ -f "$folder/final.odb" ]; then
    echo "$folder/final.odb"
  else
    echo "$folder/place.odb"
  fi
}

# Netlist from a database
write_netlist() {
  local db=$1
  local netlist=$2
  if [ ! -f "$db" ]; then
    echo "scan: no database $db"
    return 1
  fi
  printf 'read_db %s\nwrite_verilog %s\n' "$db" "$netlist" > "$netlist.tcl"
  if ! openroad -no_splash -exit "$netlist.tcl" > "$netlist.log" 2>&1 || [ ! -s "$netlist" ]; then
    cat "$netlist.log"
    echo "scan: write_verilog failed on $db"
    return 1
  fi
  echo "scan: $netlist from $db"
}

# Chain lengths in flops, from a level's chain list
lengths() {
  local chains=$1
  if [ ! -f "$chains" ]; then
    echo "scan: no chain list $chains" >&2
    return 1
  fi
  awk '$1 == "chain" { printf "%x\n", $5; count++ } END { if (count != 4) exit 1 }' "$chains" || {
    echo "scan: $chains does not list 4 chains" >&2
    return 1
  }
}

slice_db=$(database tsdf_slice "$([ "$level" = tsdf_slice ] && echo "${2:-}")")
if ! write_netlist "$slice_db" "$work/tsdf_slice.v"; then
  verdict FAIL 1
fi
netlists=("$work/tsdf_slice.v")
if ! slice_lengths=$(lengths "$build/tsdf_slice/scan_chains.txt"); then
  verdict FAIL 1
fi
if [ "$level" = tsdf_top ]; then
  if ! write_netlist "$(database tsdf_top "${2:-}")" "$work/tsdf_top.v"; then
    verdict FAIL 1
  fi
  netlists+=("$work/tsdf_top.v")
  if ! top_lengths=$(lengths "$build/tsdf_top/scan_chains.txt"); then
    verdict FAIL 1
  fi
  # Chains 0 to 3 run through the top's flops, 4k+4 to 4k+7 through u_slice<k>.
  printf '%s\n' "$top_lengths" "$slice_lengths" "$slice_lengths" "$slice_lengths" "$slice_lengths" > "$work/lengths.hex"
  chain_list=$build/tsdf_top/scan_chains.txt
else
  printf '%s\n' "$slice_lengths" > "$work/lengths.hex"
  chain_list=$build/tsdf_slice/scan_chains.txt
fi
chains=$(wc -l < "$work/lengths.hex")
longest=$(while read -r length; do echo $((16#$length)); done < "$work/lengths.hex" | sort -n | tail -n 1)
cycles=$((longest + 256))

if ! python3 "$root/tests/scan/netlist.py" cells "$work/cells.v" "$models" "${netlists[@]}"; then
  verdict FAIL 1
fi

# Builds the bench on the given netlists and shifts. Returns 0 only when the
# run ends in SCAN PASS.
simulate() {
  local name=$1
  shift
  local start=$SECONDS
  local status

  # The platform's clock gate models carry specify paths that Icarus skips
  # with a "sorry"; they are not needed without delays.
  if ! iverilog -g2012 -s scan_tb -DSCAN_DUT="$level" -P scan_tb.CHAINS="$chains" -P scan_tb.CYCLES="$cycles" \
      -o "$work/$name.vvp" "$root/tests/scan/scan_tb.sv" "$work/cells.v" "$models"/asap7sc7p5t_*.v \
      "$models/empty.v" "$root"/sim/fakeram*.v "$@" > "$work/$name.compile.log" 2>&1; then
    grep -v "sorry: ifnone" "$work/$name.compile.log" | head -n 40
    echo "scan: iverilog failed, see $work/$name.compile.log"
    return 1
  fi
  timeout "$run_limit" vvp -n "$work/$name.vvp" +lengths="$work/lengths.hex" > "$work/$name.log" 2>&1
  status=$?
  grep "^scan:" "$work/$name.log"
  echo "scan: $name took $((SECONDS - start)) s for $cycles shift cycles"
  if [ "$status" -ne 0 ]; then
    echo "scan: vvp ended with status $status (124 is the $run_limit s time-out), see $work/$name.log"
    return 1
  fi
  [ "$(grep "^SCAN " "$work/$name.log" | tail -n 1)" = "SCAN PASS" ]
}

if [ "$selftest" -eq 0 ]; then
  if simulate shift "${netlists[@]}"; then
    verdict PASS 0
  fi
  verdict FAIL 1
fi

# Self-test: chain 1 of the level itself loses one flop in a copy of its
# netlist, and the shift must fail.
broken=("${netlists[@]}")
last=$((${#broken[@]} - 1))
if ! python3 "$root/tests/scan/netlist.py" break "$chain_list" "${broken[$last]}" "$work/broken.v" --chain 1; then
  verdict FAIL 1
fi
broken[$last]=$work/broken.v
if simulate selftest "${broken[@]}"; then
  echo "scan: the shift passed with a broken stitch"
  verdict FAIL 1
fi
if ! grep -q "^SCAN FAIL" "$work/selftest.log"; then
  echo "scan: the broken netlist did not reach a verdict"
  verdict FAIL 1
fi
echo "scan: the broken stitch was caught"
echo "SCAN SELFTEST PASS"
