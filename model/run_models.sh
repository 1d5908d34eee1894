#!/usr/bin/env bash
# Murphi models of the reduction tree
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build="$root/build/model"
threads=4
limit=300
failures=0

# check tools
for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found (rumur comes with apt-get install rumur, cc with gcc)"
    exit 1
  fi
done
mkdir -p "$build" || exit 1

# run one variant: name, source, expected ("pass" or an error text), settings
run() {
  local name=$1 source=$2 expected=$3
  shift 3
  local model="$build/$name.m" log="$build/$name.log" edits=()
  for setting in "$@"; do
    edits+=(-e "s/^  ${setting%%=*}: .*;/  ${setting%%=*}: ${setting#*=};/")
  done

  echo "== $name: expect $expected"
  if [ ${#edits[@]} -gt 0 ]; then
    sed "${edits[@]}" "$root/model/$source" > "$model" || return 1
  else
    cp "$root/model/$source" "$model" || return 1
  fi
  for setting in "$@"; do
    if ! grep -q "^  ${setting%%=*}: ${setting#*=};" "$model"; then
      echo "FAIL: $name: setting $setting not applied"
      return 1
    fi
  done

  echo "   generating and compiling"
  rumur --threads $threads --deadlock-detection stuck --output "$build/$name.c" "$model" || return 1
  cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || return 1

  echo "   checking (limit ${limit}s)"
  local start=$SECONDS status=0
  timeout $limit "$build/$name" > "$log" 2>&1 || status=$?
  local seconds=$((SECONDS - start))
  local states
  states=$(grep -E '^[[:space:]]+[0-9]+ states, ' "$log" | tail -1 | awk '{print $1}')
  echo "   exit $status after ${seconds}s, ${states:-unknown} states"

  if [ $status -eq 124 ]; then
    echo "FAIL: $name: ran past ${limit}s"
    return 1
  fi
  if [ "$expected" = pass ]; then
    if [ $status -ne 0 ] || ! grep -q "No error found" "$log"; then
      grep -A2 "error trace for the error" "$log" | sed 's/^/   /'
      echo "FAIL: $name: counterexample found, see $log"
      return 1
    fi
  else
    if [ $status -eq 0 ] || ! grep -q "$expected" "$log"; then
      grep -A2 "error trace for the error" "$log" | sed 's/^/   /'
      echo "FAIL: $name: the expected counterexample ($expected) was not found"
      return 1
    fi
    echo "   counterexample reproduced"
  fi
  echo "   ok"
}

total_start=$SECONDS

# message model, design as fixed
run chain_link_reset tree_messages.m pass CORE_RESETS=0 || failures=$((failures + 1))
run chain_core_reset tree_messages.m pass LINK_RESETS=0 || failures=$((failures + 1))
run tree_one_id tree_messages.m pass NODE_COUNT=4 ID_COUNT=1 || failures=$((failures + 1))

# message model, abort and idle rules as first written
run chain_abort_in_progress tree_messages.m "word lost to a reset belongs to a closed ID" \
  ABORT_EVERY_OPEN_ID=false CORE_RESETS=0 SPONTANEOUS_STOPS=0 || failures=$((failures + 1))
run chain_idle_ignores_entries tree_messages.m "sum mixes two reductions\\|result belongs to another reduction" \
  BUSY_WHILE_ENTRY_PRESENT=false LINK_RESETS=0 SPONTANEOUS_STOPS=0 || failures=$((failures + 1))

# message model, release 1.1.1 receive and transmit rules
stale="sum mixes two reductions\\|result belongs to another reduction\\|word arrives in a state that cannot use it"
run chain_late_word_after_stop tree_messages.m "$stale" \
  MARK_CLOSED_WORDS=false LINK_RESETS=0 CORE_RESETS=0 || failures=$((failures + 1))
run chain_late_word_after_abort tree_messages.m "$stale" \
  MARK_CLOSED_WORDS=false CORE_RESETS=0 SPONTANEOUS_STOPS=0 || failures=$((failures + 1))
run chain_word_sampled_before_stop tree_messages.m "$stale" \
  BUSY_WHILE_PORTS_SETTLE=false LINK_RESETS=0 CORE_RESETS=0 || failures=$((failures + 1))
run chain_word_waiting_at_port tree_messages.m "$stale" \
  ACK_ON_TRANSFER=false LINK_RESETS=0 CORE_RESETS=0 || failures=$((failures + 1))
run chain_orphan_partial tree_messages.m "$stale" \
  MARK_ORPHAN_WORDS=false LINK_RESETS=0 SPONTANEOUS_STOPS=0 || failures=$((failures + 1))

# combine pipeline, as fixed
run combine combine_pipeline.m pass WAIT_FOR_PORTS=true || failures=$((failures + 1))
run combine_late_words combine_pipeline.m pass PROVE_SETTLING=false || failures=$((failures + 1))

# combine pipeline, as first written and at release 1.1.1
run combine_abort_in_progress combine_pipeline.m "word lost to a reset belongs to an aborted ID" \
  ABORT_EVERY_OPEN_ID=false WAIT_FOR_PORTS=true || failures=$((failures + 1))
run combine_idle_ignores_entries combine_pipeline.m "late word taken\\|child partial of another reduction\\|broadcast of another reduction taken" \
  BUSY_WHILE_ENTRY_PRESENT=false MARK_CLOSED_WORDS=false WAIT_FOR_PORTS=true || failures=$((failures + 1))
run combine_late_word_taken combine_pipeline.m "late word taken\\|child partial of another reduction\\|broadcast of another reduction taken" \
  MARK_CLOSED_WORDS=false PROVE_SETTLING=false || failures=$((failures + 1))

echo "total $((SECONDS - total_start))s"
if [ $failures -ne 0 ]; then
  echo "FAIL: $failures model run(s) failed"
  exit 1
fi
echo "PASS: every model run as expected"
