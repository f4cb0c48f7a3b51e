#!/usr/bin/env bash
# Builds and checks the terrain cache protocol models with rumur
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work=${MODEL_BUILD:-$root/build/model}
limit=300
mkdir -p "$work"

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done

failures=0

# run NAME MODEL DEADLOCK EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", or the text of the error that the run must report.
run() {
  local name=$1 model=$2 deadlock=$3 expect=$4
  shift 4
  local source=$work/$name.m
  cp "$root/model/$model.m" "$source"

  # A run that must fail stops at the first error that any thread reaches, so with two threads its state count,
  # and its message where the fault breaks more than one check, change from run to run. Such runs get one thread,
  # except the starve runs and the lost replay in the message model, which break one check only and need two
  # threads to finish within the limit. A run that must pass explores every reachable state whatever the count.
  local threads=1
  case $expect:$name in
    pass:* | *:starve_* | *:fault_lost_replay_messages) threads=2 ;;
  esac

  local setting
  for setting in "$@"; do
    local constant=${setting%%=*} value=${setting#*=}
    if ! grep -q "^  $constant: " "$source"; then
      echo "FAIL $name: no constant $constant in $model.m"
      failures=$((failures + 1))
      return
    fi
    sed -i "s/^  $constant: .*;/  $constant: $value;/" "$source"
  done

  if ! rumur --threads "$threads" --deadlock-detection "$deadlock" --pack-state off --colour off \
      --output "$work/$name.c" "$source" > "$work/$name.rumur.log" 2>&1; then
    echo "FAIL $name: rumur could not build the verifier (see $work/$name.rumur.log)"
    failures=$((failures + 1))
    return
  fi
  if ! cc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread > "$work/$name.cc.log" 2>&1; then
    echo "FAIL $name: cc could not compile the verifier (see $work/$name.cc.log)"
    failures=$((failures + 1))
    return
  fi

  local start=$SECONDS status=0
  timeout "$limit" "$work/$name" > "$work/$name.log" 2>&1 || status=$?
  local seconds=$((SECONDS - start))
  local states
  states=$(grep -Eo '^[[:space:]]*[0-9]+ states' "$work/$name.log" | tail -1 | tr -dc 0-9)
  local reason
  reason=$(grep -E 'failed|deadlock|error:|not hit' "$work/$name.log" | grep -v 'error trace' | head -1 | sed 's/^[[:space:]]*//')

  if [ "$status" -eq 124 ]; then
    echo "FAIL $name: not finished within $limit s"
    failures=$((failures + 1))
  elif [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$work/$name.log" && [ -n "$states" ]; then
      printf 'PASS %-26s %10s states %5s s\n' "$name" "$states" "$seconds"
    else
      echo "FAIL $name: ${reason:-verifier exit $status} (see $work/$name.log)"
      failures=$((failures + 1))
    fi
  else
    if [ "$status" -ne 0 ] && grep -qF "$expect" "$work/$name.log"; then
      printf 'PASS %-26s %10s states %5s s, caught: %s\n' "$name" "$states" "$seconds" "$reason"
    else
      echo "FAIL $name: expected \"$expect\", got: ${reason:-verifier exit $status} (see $work/$name.log)"
      failures=$((failures + 1))
    fi
  fi
}

# Protocol runs
run messages_base     cache_messages stuck pass ECO=false
run messages_eco      cache_messages stuck pass ECO=true
run pipeline_base     cache_pipeline off   pass ECO=false
run pipeline_eco      cache_pipeline off   pass ECO=true
run fence_base        cache_pipeline off   pass ECO=false LANES=2 DESCRIPTORS=true
run fence_eco         cache_pipeline off   pass ECO=true LANES=2 DESCRIPTORS=true

# Faulty rules must be caught
run fault_no_drain        cache_messages stuck "fill write into a slot that a group still holds" FAULT=NO_DRAIN
run fault_set_with_write  cache_messages stuck "fill writes out of beat order" FAULT=SET_WITH_WRITE
run fault_reversed_beats  cache_messages stuck "fill writes out of beat order" FAULT=REVERSED_BEATS
run fault_set_on_accept   cache_pipeline off   "valid tag holds its own tile" FAULT=SET_ON_ACCEPT
run fault_clear_on_entry  cache_pipeline off   "valid tag holds its own tile" FAULT=CLEAR_ON_ENTRY
run fault_set_wins        cache_pipeline off   "fill write into a slot with a valid tag" FAULT=SET_WINS
run fault_lost_replay_messages cache_messages stuck "deadlock" ECO=true FAULT=LOST_REPLAY
run fault_lost_replay     cache_pipeline off   "lane leaves arbitration without a read of its word" ECO=true FAULT=LOST_REPLAY
run fault_preempt_at_two  cache_pipeline off   "gather refused without a third word below three entries" ECO=true FAULT=PREEMPT_AT_TWO

# A fill loses port 0 for as long as two gathers want it, in the base design and in the ECO below three entries
run starve_base       cache_pipeline off   "fill head refused too long" ECO=false STARVE_LIMIT=6
run starve_eco        cache_pipeline off   "fill head refused too long" ECO=true STARVE_LIMIT=6

if [ "$failures" -ne 0 ]; then
  echo "model: $failures run(s) failed"
  exit 1
fi
echo "model: all runs passed"
