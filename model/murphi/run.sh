#!/bin/sh
# Builds and checks the Murphi models of the slice; --selftest also plants known bugs.
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build="${MURPHI_BUILD:-$root/build/murphi}"
threads=4
limit=300

selftest=0
case "${1:-}" in
  --selftest) selftest=1 ;;
  "") ;;
  *) echo "usage: $0 [--selftest]" >&2; exit 2 ;;
esac

for tool in rumur gcc timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "murphi: $tool not found" >&2
    exit 1
  fi
done
mkdir -p "$build"

# check NAME SOURCE [rumur options]: prints "pass", or "fail: reason"
check() {
  name=$1
  source=$2
  shift 2
  log="$build/$name.log"
  if ! rumur --threads "$threads" --pack-state off "$@" \
      --output "$build/$name.c" "$source" >"$log" 2>&1; then
    echo "fail: rumur could not read the model (see $log)"
    return
  fi
  if ! gcc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread >>"$log" 2>&1; then
    echo "fail: gcc could not build the verifier (see $log)"
    return
  fi
  start=$(date +%s)
  timeout "$limit" "$build/$name" >"$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, [0-9]* rules fired in .*/\1/p' "$log")
  if [ "$status" -eq 124 ]; then
    echo "fail: time-out after $limit s"
  elif [ -z "$states" ]; then
    echo "fail: verifier stopped without a summary, exit $status (see $log)"
  elif [ "$status" -ne 0 ] || ! grep -q "No error found" "$log"; then
    reason=$(grep -m1 -E "failed|violated|deadlock|not hit|undefined|Error" "$log" | sed 's/^[[:space:]]*//')
    echo "fail: ${reason:-exit $status} ($states states, see $log)"
  else
    echo "pass: $states states in $seconds s"
  fi
}

# derive NAME SOURCE SED-SCRIPT: writes a changed copy of SOURCE, or fails
# when the script changes nothing
derive() {
  sed "$3" "$2" >"$build/$1.m"
  ! cmp -s "$2" "$build/$1.m"
}

options_of() {
  case $1 in
    map_protocol*) echo "--deadlock-detection stuck" ;;
    *) echo "" ;;
  esac
}

# Models. The update pipeline runs once with steps to a second voxel of
# word 0 and once with FENCE steps instead.

failed=0
fence='s/^  FENCE_STEPS: false;$/  FENCE_STEPS: true;/; s/^  SECOND_VOXEL: true;$/  SECOND_VOXEL: false;/'
for model in map_protocol update_pipe update_pipe_fence; do
  case $model in
    update_pipe_fence)
      if ! derive "$model" "$here/update_pipe.m" "$fence" \
          || ! grep -q '^  FENCE_STEPS: true;$' "$build/$model.m" \
          || ! grep -q '^  SECOND_VOXEL: false;$' "$build/$model.m"; then
        echo "$model: fail: the FENCE stream could not be set"
        failed=1
        continue
      fi
      source="$build/$model.m" ;;
    *)
      source="$here/$model.m" ;;
  esac
  verdict=$(check "$model" "$source" $(options_of "$model"))
  echo "$model: $verdict"
  case $verdict in
    pass*) ;;
    *) failed=1 ;;
  esac
done

# Planted bugs, each of which the run must report

if [ "$selftest" -eq 1 ]; then
  while read -r model label pattern; do
    broken="${model}_${label}"
    if ! derive "$broken" "$here/$model.m" "$pattern"; then
      echo "$broken selftest: fail: the bug could not be planted"
      failed=1
      continue
    fi
    verdict=$(check "$broken" "$build/$broken.m" $(options_of "$model"))
    case $verdict in
      "fail: time-out"*|"fail: rumur"*|"fail: gcc"*|"fail: verifier stopped"*|pass*)
        echo "$broken selftest: fail: planted bug not reported ($verdict)"
        failed=1 ;;
      *)
        echo "$broken selftest: bug reported as expected (${verdict#fail: })" ;;
    esac
  done <<'EOF'
map_protocol busy s/^  & !busy(lookup\.slot) & !update\.valid$/  \& !update.valid/
update_pipe busy s/^    g\.update_valid := !busy(s, slot);$/    g.update_valid := true;/
update_pipe replacement s/^      if s\.entries\[e\]\.rank = ENTRY_COUNT - 1 then$/      if s.entries[e].rank = ENTRY_COUNT - 2 then/
update_pipe reread s/^                    | victim_in_flight(s\.x, g\.word)$/                    | false/
EOF
fi

exit $failed
