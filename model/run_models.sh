#!/bin/sh
# Check the protocol models with rumur, then a pipeline model with a planted stall.
set -u

work=${MODEL_WORK:-/var/cache/lavatera/model}
threads=${MODEL_THREADS:-4}
here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$work" || exit 1

for tool in rumur cc timeout sed cmp; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "run_models: $tool not found" >&2
    exit 2
  fi
done

# Build and run one model. Sets rc, seconds and states.
check() {
  rc=2
  seconds=0
  states=
  rumur --threads "$threads" --deadlock-detection stuck --pack-state off \
    --output "$work/$2.c" "$1" || return 1
  cc -O2 -mcx16 -pthread -o "$work/$2" "$work/$2.c" || return 1

  start=$(date +%s)
  timeout 300 "$work/$2" > "$work/$2.log" 2>&1
  rc=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$work/$2.log" | tail -1)
}

status=0
for model in lsq_messages lsq_pipeline; do
  if ! check "$here/$model.m" "$model"; then
    echo "$model: FAILED to build" >&2
    status=1
  elif [ $rc -eq 124 ]; then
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

# Planted stall: drain launch waits for one retire too many, so the youngest
# retired store never drains. The progress check must catch it.
stall=lsq_pipeline_stall
expected='invariant "retired store reaches the drain buffer in time" failed'
sed 's/if drain_launched < ret_ssn & s <= STORES then/if drain_launched + 1 < ret_ssn \& s <= STORES then/' \
  "$here/lsq_pipeline.m" > "$work/$stall.m" || exit 1

if cmp -s "$here/lsq_pipeline.m" "$work/$stall.m"; then
  echo "$stall: FAILED, the planted stall no longer matches the model" >&2
  status=1
elif ! check "$work/$stall.m" "$stall"; then
  echo "$stall: FAILED to build" >&2
  status=1
elif [ $rc -eq 124 ]; then
  echo "$stall: TIME-OUT after ${seconds} s, stall not caught" >&2
  status=1
elif [ $rc -ne 0 ] && grep -qF "$expected" "$work/$stall.log"; then
  echo "$stall: pass, stall caught after $states, ${seconds} s"
  grep -F "$expected" "$work/$stall.log" | sed 's/^[[:space:]]*/  /'
else
  echo "$stall: FAILED, exit $rc without the progress violation (see $work/$stall.log)" >&2
  status=1
fi
exit $status
