#!/bin/bash
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
if [ $# -gt 0 ]; then
  BUILD=$(realpath -m "$1")
  shift
else
  BUILD=$ROOT/build/mutant_proofs
fi
cd "$ROOT"

HARNESS=tb/mutants
MUTANTS=$BUILD/mutants
PARALLEL_JOBS=${PARALLEL_JOBS:-4}
NOISE_INPUTS=436207616              # 13 counts times every 25-bit sum
UNUSED_COUNTS=13                    # 0 to 12, one reciprocal each

# TOOLS
missing=0
for tool in yosys sby yosys-abc gcc patch sed diff timeout realpath; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL tool $tool not found"
    missing=1
  fi
done
if [ "$missing" -ne 0 ]; then
  exit 1
fi

# JOB SELECTION
ALL_JOBS=(m91_lanes1 m9 m91_lanes3 m91_lanes2 m25 m25_control m9_control m91_control m19 m19_control
  m9_spacing m9_power_on m9_spacing_control m25_rtl m25_rtl_control)
if [ $# -gt 0 ]; then
  JOB_NAMES=("$@")
  for name in "${JOB_NAMES[@]}"; do
    if [[ " ${ALL_JOBS[*]} " != *" $name "* ]]; then
      echo "FAIL unknown job $name, the jobs are: ${ALL_JOBS[*]}"
      exit 1
    fi
  done
else
  JOB_NAMES=("${ALL_JOBS[@]}")
fi

# BUILD FOLDER
mkdir -p "$BUILD"
rm -rf "$MUTANTS" "$BUILD/m25_model"
for name in "${JOB_NAMES[@]}"; do
  rm -rf "${BUILD:?}/$name" "$BUILD/$name.log" "$BUILD/$name.verdict"
done
mkdir -p "$MUTANTS" "$BUILD/m25_model"

# MUTANTS
# Every mutant is an edit of the committed RTL. The edited file must differ from the original by
# exactly the lines that the edit removes and adds, so an edit that lands twice or not at all fails.
check_edit() {
  local original=$1 edited=$2 removed=$3 added=$4
  local found_removed found_added
  found_removed=$(diff "$original" "$edited" | grep -c '^<' || true)
  found_added=$(diff "$original" "$edited" | grep -c '^>' || true)
  if [ "$found_removed" != "$removed" ] || [ "$found_added" != "$added" ]; then
    echo "FAIL edit of $original: $found_removed lines removed and $found_added added, expected $removed and $added"
    exit 1
  fi
}

edit_sed() {
  local folder=$1 file=$2 expression=$3
  mkdir -p "$folder"
  sed -e "$expression" "rtl/$file" > "$folder/$file"
  check_edit "rtl/$file" "$folder/$file" 1 1
}

edit_patch() {
  local folder=$1 file=$2 patch_file=$3
  local removed added
  mkdir -p "$folder"
  if ! patch --quiet --fuzz=0 --no-backup-if-mismatch -o "$folder/$file" "rtl/$file" < "$patch_file"; then
    echo "FAIL $patch_file does not apply to rtl/$file"
    exit 1
  fi
  removed=$(grep -v '^--- \|^+++ ' "$patch_file" | grep -c '^-' || true)
  added=$(grep -v '^--- \|^+++ ' "$patch_file" | grep -c '^+' || true)
  check_edit "rtl/$file" "$folder/$file" "$removed" "$added"
}

edit_sed "$MUTANTS/m9" pucch_profile.sv \
  '/u_gate_cleared (/,/);/ s/\.clk         (clk)/.clk         (m == 1 ? ~clk : clk)/'
edit_patch "$MUTANTS/m19" pucch_idft12.sv "$HARNESS/m19.patch"
edit_patch "$MUTANTS/m19_control" pucch_idft12.sv "$HARNESS/m19_control.patch"
edit_patch "$MUTANTS/m91" pucch_sched.sv "$HARNESS/m91.patch"
edit_patch "$MUTANTS/m91_control" pucch_sched.sv "$HARNESS/m91_control.patch"
edit_patch "$MUTANTS/m25" pucch_detect.sv "$HARNESS/m25.patch"
edit_patch "$MUTANTS/m25_control" pucch_detect.sv "$HARNESS/m25_control.patch"

# Half the slot step puts the two lanes 3 cycles apart at 2 lanes.
edit_sed "$MUTANTS/m9_spacing_control" pucch_sched.sv \
  's|localparam int SLOT_STEP = 12 / NUM_LANES;|localparam int SLOT_STEP = 12 / NUM_LANES / 2;|'

# NOISE TREE MODEL
if ! gcc -O2 -std=c99 -Wall -Wextra -Werror -o "$BUILD/m25_model/noise_tree" "$HARNESS/m25_noise_tree.c" \
    > "$BUILD/m25_model/build.log" 2>&1; then
  echo "FAIL m25 model does not build, see $BUILD/m25_model/build.log"
  exit 1
fi

# RESULT LINES
report() {
  local name=$1 verdict=$2 outcome=$3 took=$4
  printf '%-4s  %-18s  %-48s  %5d s\n' "$verdict" "$name" "$outcome" "$took"
  echo "$verdict" > "$BUILD/$name.verdict"
}

# Runs a command under a time-out. Sets took and timed_out, and returns the command's code.
timed() {
  local limit=$1
  shift
  local start=$SECONDS
  local code=0
  timeout --kill-after=60 "$limit" "$@" || code=$?
  took=$((SECONDS - start))
  timed_out=0
  if [ "$code" -eq 124 ] || [ "$code" -eq 137 ]; then
    timed_out=1
  fi
  return "$code"
}

# SBY RUNS
# A proof passes only on a PASS from its engine. A control passes only on a failed assertion with
# its step, so that a crash or an unknown result is never taken for the expected failure.
sby_job() {
  local name=$1 sby_file=$2 task=$3 mutant=$4 limit=$5 expect=$6
  local log=$BUILD/$name.log
  local code=0 status step
  MUTANT_DIR=$mutant timed "$limit" sby -f -d "$BUILD/$name" "$sby_file" "$task" > "$log" 2>&1 || code=$?
  if [ "$timed_out" -eq 1 ]; then
    report "$name" FAIL "timed out after $limit s" "$took"
    return 0
  fi
  status=$(grep -oE 'DONE \([A-Z]+, rc=[0-9]+\)' "$log" | tail -n 1 | sed -E 's/DONE \(([A-Z]+),.*/\1/' || true)
  if [ -z "$status" ]; then
    report "$name" FAIL "no result in $log (code $code)" "$took"
  elif [ "$expect" = pass ]; then
    if [ "$status" = PASS ] && [ "$code" -eq 0 ]; then
      report "$name" ok "proven" "$took"
    else
      report "$name" FAIL "not proven: $status" "$took"
    fi
  else
    step=$(grep -oE 'failed assertion .* step [0-9]+' "$log" | head -n 1 | sed -E 's/.* step //' || true)
    if [ "$status" = FAIL ] && [ "$code" -eq 2 ] && [ -n "$step" ]; then
      report "$name" ok "fails at step $step, as it must" "$took"
    else
      report "$name" FAIL "control did not fail: $status" "$took"
    fi
  fi
}

# EQUIVALENCE RUNS
equiv_job() {
  local name=$1 mutant=$2 limit=$3 expect=$4
  local log=$BUILD/$name.log
  local code=0 counts proven unproven first_error
  MUTANT_DIR=$mutant timed "$limit" yosys -c "$HARNESS/m19.tcl" > "$log" 2>&1 || code=$?
  if [ "$timed_out" -eq 1 ]; then
    report "$name" FAIL "timed out after $limit s" "$took"
    return 0
  fi
  counts=$(grep -oE 'Of those cells [0-9]+ are proven and [0-9]+ are unproven' "$log" | tail -n 1 || true)
  if [ -z "$counts" ]; then
    report "$name" FAIL "no equivalence count in $log (code $code)" "$took"
    return 0
  fi
  proven=$(echo "$counts" | awk '{print $4}')
  unproven=$(echo "$counts" | awk '{print $8}')
  first_error=$(grep -m 1 '^ERROR' "$log" || true)
  if [ "$expect" = pass ]; then
    if [ "$code" -eq 0 ] && [ "$unproven" -eq 0 ] && [ -z "$first_error" ] \
        && grep -q 'Equivalence successfully proven!' "$log"; then
      report "$name" ok "$proven equivalences proven" "$took"
    else
      report "$name" FAIL "$unproven of $((proven + unproven)) equivalences unproven" "$took"
    fi
  else
    if [ "$code" -ne 0 ] && [ "$unproven" -gt 0 ] && [[ "$first_error" == *"unproven \$equiv cells in 'equiv_status -assert'"* ]]; then
      report "$name" ok "$unproven of $((proven + unproven)) unproven, as they must be" "$took"
    else
      report "$name" FAIL "control did not fail: ${first_error:-no error}" "$took"
    fi
  fi
}

# SAT RUNS
# Each unused count is one SAT case. A proof passes only when every case is proven, and a control
# only when every case finds a difference.
sat_job() {
  local name=$1 mutant=$2 limit=$3 expect=$4
  local log=$BUILD/$name.log
  local code=0 cases proven differ stopped
  MUTANT_DIR=$mutant timed "$limit" yosys -c "$HARNESS/m25.tcl" > "$log" 2>&1 || code=$?
  if [ "$timed_out" -eq 1 ]; then
    report "$name" FAIL "timed out after $limit s" "$took"
    return 0
  fi
  cases=$(grep -cE '^unused count [0-9]+ took ' "$log" || true)
  proven=$(grep -c 'SAT proof finished - no model found: SUCCESS!' "$log" || true)
  differ=$(grep -c 'SAT proof finished - model found: FAIL!' "$log" || true)
  stopped=$(grep -m 1 -E '^ERROR|TIMEOUT' "$log" || true)
  if [ "$code" -ne 0 ] || [ -n "$stopped" ] || [ "$cases" -ne "$UNUSED_COUNTS" ] \
      || [ $((proven + differ)) -ne "$UNUSED_COUNTS" ]; then
    report "$name" FAIL "${stopped:-$cases of $UNUSED_COUNTS counts run, code $code}" "$took"
  elif [ "$expect" = pass ]; then
    if [ "$proven" -eq "$UNUSED_COUNTS" ]; then
      report "$name" ok "proven at all $UNUSED_COUNTS unused counts" "$took"
    else
      report "$name" FAIL "differs at $differ of $UNUSED_COUNTS unused counts" "$took"
    fi
  else
    if [ "$differ" -eq "$UNUSED_COUNTS" ]; then
      report "$name" ok "differs at all $UNUSED_COUNTS unused counts, as it must" "$took"
    else
      report "$name" FAIL "control differs at only $differ of $UNUSED_COUNTS counts" "$took"
    fi
  fi
}

# MODEL RUNS
model_job() {
  local name=$1 bit=$2 limit=$3 expect=$4
  local log=$BUILD/$name.log
  local code=0 summary inputs differ off_rule
  timed "$limit" "$BUILD/m25_model/noise_tree" 6 0 "$bit" > "$log" 2>&1 || code=$?
  if [ "$timed_out" -eq 1 ]; then
    report "$name" FAIL "timed out after $limit s" "$took"
    return 0
  fi
  summary=$(grep -E "^level 6 group 0 bit $bit: [0-9]+ inputs, [0-9]+ differ, [0-9]+ off the rounding rule$" "$log" || true)
  if [ -z "$summary" ]; then
    report "$name" FAIL "no summary in $log (code $code)" "$took"
    return 0
  fi
  inputs=$(echo "$summary" | awk '{print $7}')
  differ=$(echo "$summary" | awk '{print $9}')
  off_rule=$(echo "$summary" | awk '{print $11}')
  if [ "$inputs" -ne "$NOISE_INPUTS" ] || [ "$off_rule" -ne 0 ]; then
    report "$name" FAIL "$inputs inputs, $off_rule off the rounding rule" "$took"
  elif [ "$expect" = pass ]; then
    if [ "$code" -eq 0 ] && [ "$differ" -eq 0 ]; then
      report "$name" ok "no difference in $inputs inputs (model)" "$took"
    else
      report "$name" FAIL "differs in $differ of $inputs inputs" "$took"
    fi
  else
    if [ "$code" -eq 1 ] && [ "$differ" -gt 0 ]; then
      report "$name" ok "differs in $differ of $inputs, as it must" "$took"
    else
      report "$name" FAIL "control did not differ" "$took"
    fi
  fi
}

# JOBS
# Each proof's time-out is at least three and a half times its earlier run time.
run_job() {
  case "$1" in
    m9)          sby_job m9 "$HARNESS/m9.sby" prove "$MUTANTS/m9" 2400 pass ;;
    m9_control)  sby_job m9_control "$HARNESS/m9.sby" control "$MUTANTS/m9" 900 fail ;;
    m19)         equiv_job m19 "$MUTANTS/m19" 600 pass ;;
    m19_control) equiv_job m19_control "$MUTANTS/m19_control" 600 fail ;;
    m25)         model_job m25 3 1200 pass ;;
    m25_control) model_job m25_control 19 1200 fail ;;
    m91_lanes1)  sby_job m91_lanes1 "$HARNESS/m91.sby" lanes1 "$MUTANTS/m91" 3600 pass ;;
    m91_lanes2)  sby_job m91_lanes2 "$HARNESS/m91.sby" lanes2 "$MUTANTS/m91" 1800 pass ;;
    m91_lanes3)  sby_job m91_lanes3 "$HARNESS/m91.sby" lanes3 "$MUTANTS/m91" 2400 pass ;;
    m91_control) sby_job m91_control "$HARNESS/m91.sby" control "$MUTANTS/m91_control" 900 fail ;;
    m9_spacing)  sby_job m9_spacing "$HARNESS/m9_spacing.sby" prove rtl 600 pass ;;
    m9_power_on) sby_job m9_power_on "$HARNESS/m9_spacing.sby" power_on rtl 600 pass ;;
    m9_spacing_control)
                 sby_job m9_spacing_control "$HARNESS/m9_spacing.sby" control "$MUTANTS/m9_spacing_control" 600 fail ;;
    m25_rtl)     sat_job m25_rtl "$MUTANTS/m25" 600 pass ;;
    m25_rtl_control)
                 sat_job m25_rtl_control "$MUTANTS/m25_control" 600 fail ;;
  esac
}

# The longest proofs start first. Each job runs one single-threaded tool.
running=0
for name in "${JOB_NAMES[@]}"; do
  if [ "$running" -ge "$PARALLEL_JOBS" ]; then
    wait -n || true
    running=$((running - 1))
  fi
  run_job "$name" &
  running=$((running + 1))
done
wait

# VERDICT
failures=0
for name in "${JOB_NAMES[@]}"; do
  if [ "$(cat "$BUILD/$name.verdict" 2>/dev/null)" != ok ]; then
    if [ ! -f "$BUILD/$name.verdict" ]; then
      echo "FAIL  $name gave no verdict"
    fi
    failures=$((failures + 1))
  fi
done

if [ "$failures" -ne 0 ]; then
  echo "MUTANT PROOFS FAIL: $failures of ${#JOB_NAMES[@]} checks"
  exit 1
fi
echo "MUTANT PROOFS PASS: ${#JOB_NAMES[@]} checks"
