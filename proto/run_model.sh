#!/bin/sh
# Usage: run_model.sh NAME MODEL VARIANT OPS EXPECT [HOST]
# Builds one model with rumur and runs it. EXPECT is "pass" for a model that must
# finish without error, else the assertion text that a broken variant must hit. HOST
# selects the host writes of a pipeline run.
set -eu

name=$1
model=$2
variant=$3
operations=$4
expect=$5
host=${6:-}
build=${BUILD:-build}
limit=${TIME_LIMIT:-300}

mkdir -p "$build"
sed -e "s/^  VARIANT: 0;/  VARIANT: $variant;/" \
    -e "s/^  OPS: [0-9]*;/  OPS: $operations;/" \
    -e "s/^  HOST: [0-9]*;/  HOST: ${host:-0};/" "$model" > "$build/$name.m"
if [ -n "$host" ] && ! grep -q "^  HOST: $host;" "$build/$name.m"; then
  echo "$name: FAIL, $model has no HOST constant to set"
  exit 1
fi

rumur --threads "${THREADS:-2}" --deadlock-detection stuck --counterexample-trace diff \
      --output "$build/$name.c" "$build/$name.m"
cc -std=gnu11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

start=$(date +%s)
status=0
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$build/$name.log" | tail -1)

if [ "$status" -eq 124 ]; then
  echo "$name: FAIL, time limit of $limit s reached"
  exit 1
fi
if [ -z "$states" ]; then
  echo "$name: FAIL, verifier printed no state count (exit $status)"
  exit 1
fi

if [ "$expect" = pass ]; then
  if [ "$status" -ne 0 ] || ! grep -q "No error found" "$build/$name.log"; then
    echo "$name: FAIL, $(grep -m1 -E 'failed|error:' "$build/$name.log" | sed 's/^[[:space:]]*//')"
    exit 1
  fi
  echo "$name: pass, $states states, $seconds s"
else
  if [ "$status" -eq 0 ] || ! grep -q "$expect" "$build/$name.log"; then
    echo "$name: FAIL, expected the counterexample \"$expect\" (exit $status)"
    exit 1
  fi
  echo "$name: counterexample as expected, \"$expect\", $states states, $seconds s"
fi
