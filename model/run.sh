#!/usr/bin/env bash
# ==============================================================================
# run.sh : generate, compile and check the Murphi models
# ==============================================================================
#
# Usage: model/run.sh [LINE_POISON=1] [SWITCH=0 ...]
# A switch sets a constant of that name in every model that declares it, to
# repeat a counterexample. With switches given, only the models that declare
# one of them are run. A switch that no model declares is an error.
# LINE_POISON=1 selects the design with the line poison change in both
# models and alone runs both. MODEL_THREADS sets the threads of a full check.

set -e

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/model
mkdir -p "$build"

# A counterexample switch runs on one thread, so its search is breadth-first
# and its counterexample is the shortest and the same on every run. The line
# poison design alone keeps the threads of a full check.
threads=${MODEL_THREADS:-3}
selective=0
for setting in "$@"; do
  if [ "${setting%%=*}" != LINE_POISON ]; then
    threads=1
    selective=1
  fi
done

for tool in rumur gcc; do
  if ! command -v $tool > /dev/null; then
    echo "run.sh: $tool not found (apt-get install -y rumur)" >&2
    exit 1
  fi
done

# ------------------------------------------------------------------------------
# Variant switches
# ------------------------------------------------------------------------------

for setting in "$@"; do
  name=${setting%%=*}
  if [[ ! $setting =~ ^[A-Z_]+=[0-9]+$ ]]; then
    echo "run.sh: bad switch '$setting', expected NAME=VALUE" >&2
    exit 1
  fi
  if ! grep -qE "^  $name +: +[0-9]+;" "$root"/model/*.m; then
    echo "run.sh: no model declares $name" >&2
    exit 1
  fi
done

# ------------------------------------------------------------------------------
# Models
# ------------------------------------------------------------------------------

failed=0
for model in cauca_protocol cauca_pipeline; do
  source=$build/$model.m
  cp "$root/model/$model.m" "$source"
  declared=0
  for setting in "$@"; do
    name=${setting%%=*}
    value=${setting#*=}
    if grep -qE "^  $name +: +[0-9]+;" "$source"; then
      sed -i -E "s/^(  $name +: +)[0-9]+;/\1$value;/" "$source"
      if [ $name != LINE_POISON ]; then
        declared=1
      fi
    fi
  done
  if [ $selective -eq 1 ] && [ $declared -eq 0 ]; then
    printf '%-16s not run, declares none of the switches\n' $model
    continue
  fi

  # The pipeline clock rule is always enabled, so progress is checked by the
  # liveness property instead of deadlock detection.
  if [ $model = cauca_pipeline ]; then
    deadlock=off
  else
    deadlock=stuck
  fi

  rumur --quiet --threads $threads --deadlock-detection $deadlock \
    --output "$build/$model.c" "$source"
  gcc -std=gnu11 -O2 -mcx16 -o "$build/$model" "$build/$model.c" -lpthread

  start=$(date +%s)
  status=0
  "$build/$model" > "$build/$model.log" 2>&1 || status=$?
  seconds=$(( $(date +%s) - start ))

  states=$(grep -oE '^[[:space:]]*[0-9]+ states' "$build/$model.log" | tail -1 | tr -dc '0-9')
  if [ $status -eq 0 ] && grep -q 'No error found' "$build/$model.log"; then
    verdict=PASS
  else
    verdict=FAIL
    failed=1
  fi
  printf '%-16s %-5s %10s states %5s s\n' $model $verdict "${states:-?}" $seconds
  if [ $verdict = FAIL ]; then
    grep -A2 -E 'error trace for|violated' "$build/$model.log" | sed -n 3p || true
    echo "  trace in $build/$model.log"
  fi
done

exit $failed
