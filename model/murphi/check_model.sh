#!/usr/bin/env bash
# Usage: check_model.sh NAME MODEL EXPECTED [CONSTANT=VALUE ...]
# An empty EXPECTED means the run must pass; otherwise it must stop on that message.
set -euo pipefail

name=$1
model=$2
expected=$3
shift 3
build=${MODEL_BUILD:-build/murphi}
threads=${MODEL_THREADS:-2}
limit=${MODEL_SECONDS:-300}
mkdir -p "$build"

# VARIANT SOURCE
variant=$build/$name.m
cp "$model" "$variant"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant: " "$variant"; then
    echo "MODEL $name: no constant $constant in $model" >&2
    exit 1
  fi
  sed -i "s/^  $constant: [^;]*;/  $constant: $value;/" "$variant"
done

# VERIFIER
rumur --threads "$threads" --deadlock-detection stuck --output "$build/$name.c" "$variant"
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

# RUN
log=$build/$name.log
start=$(date +%s)
set +e
timeout "$limit" "$build/$name" > "$log" 2>&1
status=$?
set -e
seconds=$(( $(date +%s) - start ))
states=$(grep -ho '[0-9]* states, [0-9]* rules fired' "$log" | tail -1 || true)
failure=$(grep -h -m1 'Assertion failed\|Invariant .* failed\|Liveness .* failed\|[Dd]eadlock' "$log" || true)

if [ "$status" -eq 124 ]; then
  echo "MODEL $name: FAIL, over ${limit} s"
  exit 1
fi
if [ -z "$expected" ]; then
  if [ "$status" -ne 0 ] || ! grep -q 'No error found' "$log"; then
    echo "MODEL $name: FAIL ($failure), trace in $log"
    exit 1
  fi
  echo "MODEL $name: PASS, $states in ${seconds} s"
else
  if [ "$status" -eq 0 ] || ! grep -q 'error trace' "$log" || ! grep -qF "$expected" "$log"; then
    echo "MODEL $name: FAIL, expected a counterexample for '$expected'"
    exit 1
  fi
  echo "MODEL $name: counterexample as expected ($expected), trace in $log"
fi
