#!/bin/sh
set -eu

models=$(cd "$(dirname "$0")" && pwd)
out=$models/../../build/murphi
limit=300
threads=4
failed=0
mkdir -p "$out"

# BUILD AND RUN

# Copy a model with its constants changed, build it and run it under the time limit.
# A setting that matches no constant stops the script, so a typo cannot pass.
run_model() {
  name=$1
  model=$2
  shift 2

  cp "$models/$model.m" "$out/$name.m"
  for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    grep -q "^  $constant: " "$out/$name.m" || { echo "$name: no constant $constant"; exit 2; }
    sed -i "s/^  $constant: [^;]*;/  $constant: $value;/" "$out/$name.m"
  done

  rumur --quiet --deadlock-detection stuck --threads $threads --pack-state off \
    --output "$out/$name.c" "$out/$name.m"
  cc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

  status=0
  timeout $limit "$out/$name" > "$out/$name.log" 2>&1 || status=$?
  grep -E "states, .* rules fired" "$out/$name.log" | sed "s/^[[:space:]]*/$name: /" || true
}

check() {
  run_model "$@"
  if [ $status -eq 124 ]; then
    echo "$1: FAIL, no result within $limit s"
    failed=1
  elif [ $status -ne 0 ] || ! grep -q "No error found" "$out/$1.log"; then
    echo "$1: FAIL, see $out/$1.log"
    failed=1
  else
    echo "$1: pass"
  fi
}

# The design choice is switched off and the model must find the counterexample again.
replay() {
  name=$1
  message=$2
  shift 2
  run_model "$name" "$@"
  if [ $status -ne 124 ] && grep -q "^	$message\$" "$out/$name.log"; then
    echo "$name: counterexample found ($message)"
  else
    echo "$name: FAIL, expected \"$message\", see $out/$name.log"
    failed=1
  fi
}

# MODELS

if [ "${1:-}" = replay ]; then
  replay link_slot_no_reserve "deadlock" link_slot \
    RESERVE=0 PICTURES=2 CREDIT_INIT_LAST=1
  replay link_slot_slot_params "lanes read the parameters of a released slot" link_slot \
    DESCRIPTOR_PARAMS=false PICTURES=2 CREDIT_INIT_LAST=1
  replay link_slot_shared_strip "segment streams before its predecessor on the strip" link_slot \
    STRIP_TAG=false PICTURES=2 SLOTS=5 RESERVE=1 WORDS=2 CREDIT_INIT_LAST=1
  replay sched_pipe_no_stall "slot owned by two segments" sched_pipe LOOKUP_STALL=false
  replay sched_pipe_fixed_priority "no progress with every input offered" sched_pipe ROUND_ROBIN=false
  replay sched_pipe_ready_events "no progress with every input offered" sched_pipe READY_LEVEL=false
  replay sched_pipe_oldest_window "no progress with every input offered" sched_pipe TAG_WINDOW=false
else
  check link_slot_main link_slot
  check link_slot_reserve1 link_slot PICTURES=2 SLOTS=5 RESERVE=1 WORDS=2 CREDIT_INIT_LAST=1
  check sched_pipe_main sched_pipe
  check sched_pipe_reserve1 sched_pipe RESERVE=1 STREAM_ROWS=1
fi

exit $failed
