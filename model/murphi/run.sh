#!/bin/sh
# Builds and checks the Murphi models of the slice; --selftest also plants a known bug.
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build="$root/build/murphi"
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

# Models

failed=0
for model in map_protocol update_pipe; do
  case $model in
    map_protocol) options="--deadlock-detection stuck" ;;
    update_pipe) options="" ;;
  esac
  verdict=$(check "$model" "$here/$model.m" $options)
  echo "$model: $verdict"
  case $verdict in
    pass*) ;;
    *) failed=1 ;;
  esac
done

# Planted bug: lookup lets a step pass a busy slot

if [ "$selftest" -eq 1 ]; then
  for model in map_protocol update_pipe; do
    case $model in
      map_protocol)
        pattern='s/^  & !busy(lookup\.slot) & !update\.valid$/  \& !update.valid/'
        options="--deadlock-detection stuck" ;;
      update_pipe)
        pattern='s/^          & !busy(s, slot_of_key(s, s\.lookup\.key)) then$/          then/'
        options="" ;;
    esac
    broken="$build/${model}_broken.m"
    sed "$pattern" "$here/$model.m" >"$broken"
    if cmp -s "$here/$model.m" "$broken"; then
      echo "$model selftest: fail: the bug could not be planted"
      failed=1
      continue
    fi
    verdict=$(check "${model}_broken" "$broken" $options)
    case $verdict in
      "fail: time-out"*|"fail: rumur"*|"fail: gcc"*|"fail: verifier stopped"*|pass*)
        echo "$model selftest: fail: planted bug not reported ($verdict)"
        failed=1 ;;
      *)
        echo "$model selftest: bug reported as expected (${verdict#fail: })" ;;
    esac
  done
fi

exit $failed
