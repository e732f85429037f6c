#!/usr/bin/env bash
# ===========================================================================
# eco_repair.sh : judge and repair rounds on the ECO layout
# ===========================================================================
set -euo pipefail

# ECO_RUN is the flow's command that runs one session of the layout tool.
input=$1
output=$2
work=$3
release=$4
rounds=${5:-3}
eco_dir=$(cd "$(dirname "$0")" && pwd)

if [ -z "${ECO_RUN:-}" ] || [ -z "${HOLD_SLACK_MARGIN:-}" ]; then
  echo "eco_repair: ECO_RUN and HOLD_SLACK_MARGIN must be set"
  exit 2
fi
mkdir -p "$work"

# one session: script, log name, then VARIABLE=value words
session() {
  local script=$1 log=$2
  shift 2
  $ECO_RUN RUN_SCRIPT="$eco_dir/$script" RUN_LOG_NAME_STEM="$log" "$@" > "$work/$log.log" 2>&1
}

# judge ROUND DATABASE: setup at the slow corner and hold at the fast
# corner, each mode in a session of its own
declare -A threshold=([slow_func]=0 [slow_shift]=0 [fast_func]=$HOLD_SLACK_MARGIN [fast_shift]=$HOLD_SLACK_MARGIN)
judge() {
  local round=$1 database=$2 pids=() view corner mode tag pid status=0
  for view in slow_func slow_shift fast_func fast_shift; do
    corner=${view%%_*}
    mode=${view##*_}
    tag=${round}_$view
    session eco_judge.tcl "eco_judge_$tag" ECO_CORNER="$corner" ECO_MODE="$mode" ECO_INPUT="$database" \
      ECO_THRESHOLD="${threshold[$view]}" ECO_SPEF="$work/judge_$tag.spef" ECO_VERDICT="$work/judge_$tag.txt" \
      ECO_FAILING="$work/failing_$tag.txt" &
    pids+=($!)
  done
  for pid in "${pids[@]}"; do
    wait "$pid" || status=1
  done
  if [ $status -ne 0 ]; then
    echo "eco_repair: FAIL, a judge session of round $round failed, see $work"
    exit 1
  fi
  cat "$work"/judge_"${round}"_*.txt | sed "s/^/round $round: /"
}

# The release's worst hold slack in each view lowers the hold threshold
# below the margin, so that no endpoint ends worse than the release's worst.
judge release "$release"
declare -A release_electrical
for view in slow_func slow_shift fast_func fast_shift; do
  read -r _ _ _ _ _ _ _ _ _ _ violations < "$work/judge_release_$view.txt"
  release_electrical[$view]=$violations
done
for view in fast_func fast_shift; do
  read -r _ _ _ _ worst _ < "$work/judge_release_$view.txt"
  threshold[$view]=$(awk -v worst="$worst" -v margin="${threshold[$view]}" \
                       'BEGIN { print (worst < margin ? (worst < 0 ? 0 : worst) : margin) }')
done

current=$input
for round in $(seq 1 "$rounds"); do
  judge "$round" "$current"

  # Setup, and slew and load beyond the release's own count, are judged but
  # not repaired here, so a miss stops the stage.
  setup_failing=0
  electrical=0
  for view in slow_func slow_shift fast_func fast_shift; do
    read -r _ _ _ _ _ _ count _ _ _ violations < "$work/judge_${round}_$view.txt"
    electrical=$((electrical + violations - release_electrical[$view]))
    if [ "${view%%_*}" = slow ]; then
      setup_failing=$((setup_failing + count))
    fi
  done
  if [ "$setup_failing" -ne 0 ] || [ "$electrical" -gt 0 ]; then
    echo "eco_repair: FAIL, round $round has $setup_failing failing setup endpoints and $electrical slew or load violations more than the release, which this stage does not repair"
    exit 1
  fi

  repaired=0
  for mode in func shift; do
    read -r _ _ _ _ _ _ count _ < "$work/judge_${round}_fast_$mode.txt"
    if [ "$count" -eq 0 ]; then
      continue
    fi
    next="$work/round_${round}_$mode.odb"
    session eco_repair.tcl "eco_repair_${round}_$mode" ECO_CORNER=fast ECO_MODE="$mode" ECO_INPUT="$current" \
      ECO_SPEF="$work/judge_${round}_fast_$mode.spef" ECO_FAILING="$work/failing_${round}_fast_$mode.txt" \
      ECO_OUTPUT="$next"
    grep '^ECO repair' "$work/eco_repair_${round}_$mode.log"
    current=$next
    repaired=1
  done

  if [ $repaired -eq 0 ]; then
    cp "$current" "$output"
    echo "eco_repair: no endpoint fails after round $round"
    exit 0
  fi
done

echo "eco_repair: FAIL, endpoints still fail after $rounds rounds, see $work"
exit 1
