#!/bin/sh
# Check the protocol models with rumur. Exits non-zero on any error, deadlock,
# failed property, time-out or missing tool.
set -u

work=${MODEL_WORK:-/var/cache/lavatera/model}
threads=${MODEL_THREADS:-4}
here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$work" || exit 1

for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "run_models: $tool not found" >&2
    exit 2
  fi
done

status=0
for model in lsq_messages lsq_pipeline; do
  rumur --threads "$threads" --deadlock-detection stuck \
    --output "$work/$model.c" "$here/$model.m" || { status=1; continue; }
  cc -O2 -mcx16 -pthread -o "$work/$model" "$work/$model.c" || { status=1; continue; }

  start=$(date +%s)
  timeout 300 "$work/$model" > "$work/$model.log" 2>&1
  rc=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$work/$model.log" | tail -1)

  if [ $rc -eq 124 ]; then
    echo "$model: TIME-OUT after ${seconds} s" >&2
    status=1
  elif [ $rc -ne 0 ] || ! grep -q 'No error found' "$work/$model.log"; then
    echo "$model: FAILED (see $work/$model.log)" >&2
    sed -n '/error trace for/,+3p' "$work/$model.log" >&2
    status=1
  else
    echo "$model: pass, $states, ${seconds} s"
  fi
done
exit $status
