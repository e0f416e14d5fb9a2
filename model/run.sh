#!/bin/bash
set -u

model_dir=$(cd "$(dirname "$0")" && pwd)
work_dir=${MODEL_BUILD_DIR:-$model_dir/../build/model}
limit=300

if ! command -v rumur > /dev/null; then
  echo "model: rumur not found (apt package rumur)"
  exit 1
fi
mkdir -p "$work_dir" || exit 1

status=0

# CHECK ONE MODEL
# The message model has a rule for the quiet state, so a stuck state is a deadlock.
# The pipeline model clocks every state and checks draining with its own rule.
check() {
  local name=$1
  local deadlock=$2
  local log=$work_dir/$name.log

  if ! rumur --deadlock-detection "$deadlock" --colour off --output "$work_dir/$name.c" "$model_dir/$name.m"; then
    echo "$name: rumur failed"
    status=1
    return
  fi
  if ! cc -O2 -mcx16 -o "$work_dir/$name" "$work_dir/$name.c" -lpthread; then
    echo "$name: compile failed"
    status=1
    return
  fi

  local start=$SECONDS
  timeout "$limit" "$work_dir/$name" > "$log" 2>&1
  local result=$?
  local seconds=$((SECONDS - start))
  local states
  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$log" | tail -n 1)

  if [ "$result" -eq 124 ]; then
    echo "$name: FAIL, ran past $limit s"
    status=1
  elif [ "$result" -ne 0 ] || ! grep -q 'No error found' "$log"; then
    echo "$name: FAIL after $seconds s, trace in $log"
    sed -n '/error trace for the error/{n;n;p}' "$log"
    status=1
  else
    echo "$name: pass, $states, $seconds s"
  fi
}

check rcp_messages stuck
check rcp_pipeline off

exit $status
