#!/bin/sh
# Usage: model/run.sh MODEL [BUILD_DIR [RUN [CONSTANT=VALUE ...]]]
set -u

model=$1
build=${2:-build/model}
run=${3:-$model}
if [ $# -ge 3 ]; then shift 3; else shift $#; fi
threads=${MODEL_THREADS:-2}
limit=${MODEL_TIME_LIMIT:-300}
expect=${MODEL_EXPECT:-}
source_dir=$(dirname "$0")

# Checker and compiler
if ! command -v rumur >/dev/null 2>&1; then
  if [ "$(id -u)" = 0 ]; then
    apt-get install -y rumur >/dev/null || exit 1
  else
    echo "model: rumur is not installed (apt-get install rumur)" >&2
    exit 1
  fi
fi

# Model with its constants changed for this run
mkdir -p "$build"
cp "$source_dir/$model.m" "$build/$run.m" || exit 1
for setting in "$@"; do
  name=${setting%%=*}
  value=${setting#*=}
  sed -i "s/^  $name: [0-9]*;/  $name: $value;/" "$build/$run.m"
  if ! grep -q "^  $name: $value;" "$build/$run.m"; then
    echo "model $run: FAIL, no constant $name in $model.m" >&2
    exit 1
  fi
done

rumur --threads "$threads" "$build/$run.m" --output "$build/$run.c" || exit 1
cc -std=c11 -O2 -mcx16 -o "$build/$run" "$build/$run.c" -lpthread || exit 1

# Check
start=$(date +%s)
timeout "$limit" "$build/$run" > "$build/$run.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

# A time-out, a crash or a log without the verdict is a failure.
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, \([0-9]*\) rules fired.*/\1 states, \2 rules/p' "$build/$run.log")
if [ "$status" -eq 124 ]; then
  echo "model $run: FAIL, time-out after $limit s"
  exit 1
fi

# A run with a rule broken on purpose passes only when the expected check fails.
if [ -n "$expect" ]; then
  if [ "$status" -ne 0 ] && grep -q "error(s) found" "$build/$run.log" && grep -qF "$expect" "$build/$run.log"; then
    echo "model $run: PASS, fails as expected with \"$expect\", ${states:-no state count}, $seconds s"
    exit 0
  fi
  echo "model $run: FAIL, \"$expect\" not reported after $seconds s (${states:-no state count}), see $build/$run.log"
  exit 1
fi

if [ "$status" -ne 0 ] || ! grep -q "No error found" "$build/$run.log"; then
  echo "model $run: FAIL after $seconds s (${states:-no state count}), see $build/$run.log"
  exit 1
fi
echo "model $run: PASS, $states, $seconds s"
