#!/usr/bin/env bash
# Formal checks of the decode and segment stages

set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
work=${FORMAL_DIR:-$here/../../build/formal}
mkdir -p "$work"
cd "$here"

# job, task and expected status
checks=(
  "decode_slots prove PASS"
  "decode_slots held_u FAIL"
  "segment_list prove PASS"
  "segment_list entry_32 FAIL"
  "segment_list power_up FAIL"
  "segment_done prove PASS"
  "segment_done free_load FAIL"
)

# Run one task at a time, because a proof runs its base case and induction side by side
mismatches=0
summary=()
for check in "${checks[@]}"; do
  read -r job task expected <<< "$check"
  dir="$work/${job}_${task}"
  echo "formal: $job $task started, expecting $expected"
  rm -rf "$dir" "$dir.log"
  start=$SECONDS
  sby -f -d "$dir" "$job.sby" "$task" > "$dir.log" 2>&1 || true
  elapsed=$((SECONDS - start))
  status=ERROR
  if [[ -s "$dir/status" ]]; then
    status=$(cut -d' ' -f1 "$dir/status")
  fi
  grep -o "failed assertion .*" "$dir.log" | sed 's/^/formal:   /' || true
  if [[ "$status" == "$expected" ]]; then
    result=ok
  else
    result=MISMATCH
    mismatches=$((mismatches + 1))
  fi
  echo "formal: $job $task $status in ${elapsed} s, $result (log $dir.log)"
  summary+=("$(printf '%-14s %-10s %-8s %-8s %6s s  %s' "$job" "$task" "$expected" "$status" "$elapsed" "$result")")
done

# Report every task
echo
printf '%-14s %-10s %-8s %-8s %8s  %s\n' job task expected status time result
printf '%s\n' "${summary[@]}"

if (( mismatches > 0 )); then
  echo "formal: $mismatches task(s) did not give the expected status"
  exit 1
fi
echo "formal: every proof passed and every negative task failed"
