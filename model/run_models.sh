#!/bin/bash
# Protocol model runs

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/model
limit=300
threads=2
status=0

# Check the tools
for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "run_models: $tool not found"
    exit 1
  fi
done

mkdir -p "$build"

for model in copy_protocol dispatch_pipeline; do
  source=$root/model/murphi/$model.m
  log=$build/$model.log

  echo "$model: generating the verifier"
  if ! rumur --threads "$threads" --deadlock-detection off \
       --output "$build/$model.c" "$source"; then
    echo "$model: FAIL, rumur rejected the model"
    status=1
    continue
  fi

  echo "$model: compiling"
  if ! cc -O2 -mcx16 -o "$build/$model" "$build/$model.c" -lpthread; then
    echo "$model: FAIL, the verifier does not compile"
    status=1
    continue
  fi

  echo "$model: checking, at most $limit s"
  start=$(date +%s)
  timeout "$limit" "$build/$model" > "$log" 2>&1
  result=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$log" | tail -n 1)
  count=${states%% *}

  # A verifier that exits cleanly must also have said so, and explored something
  if [ "$result" -eq 124 ]; then
    echo "$model: FAIL, time-out after $seconds s ($log)"
    status=1
  elif [ -z "$count" ] || [ "$count" -lt 2 ]; then
    echo "$model: FAIL, no states explored ($log)"
    status=1
  elif [ "$result" -ne 0 ] || ! grep -q 'No error found' "$log"; then
    echo "$model: FAIL after $seconds s, exit $result ($log)"
    grep -A 2 'error trace for the error' "$log" | sed 's/^/    /'
    status=1
  else
    echo "$model: pass, $states in $seconds s"
  fi
done

if [ "$status" -ne 0 ]; then
  echo "run_models: FAIL"
else
  echo "run_models: all models pass"
fi
exit "$status"
