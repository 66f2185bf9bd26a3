#!/bin/sh
# Usage: model/run.sh MODEL [BUILD_DIR]
set -u

model=$1
build=${2:-build/model}
threads=${MODEL_THREADS:-2}
limit=${MODEL_TIME_LIMIT:-300}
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

mkdir -p "$build"
rumur --threads "$threads" "$source_dir/$model.m" --output "$build/$model.c" || exit 1
cc -std=c11 -O2 -mcx16 -o "$build/$model" "$build/$model.c" -lpthread || exit 1

# Check
start=$(date +%s)
timeout "$limit" "$build/$model" > "$build/$model.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

# A time-out, a crash or a log without the verdict is a failure.
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, \([0-9]*\) rules fired.*/\1 states, \2 rules/p' "$build/$model.log")
if [ "$status" -eq 124 ]; then
  echo "model $model: FAIL, time-out after $limit s"
  exit 1
fi
if [ "$status" -ne 0 ] || ! grep -q "No error found" "$build/$model.log"; then
  echo "model $model: FAIL after $seconds s (${states:-no state count}), see $build/$model.log"
  exit 1
fi
echo "model $model: PASS, $states, $seconds s"
