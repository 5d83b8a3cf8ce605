#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1

# A run with --fault gives every check a bad input, and passes only if every
# check then reports FAIL with its fault in effect.
mode=clean
case "${1:-}" in
  "") ;;
  --fault) mode=fault ;;
  *) echo "FAIL own checks: unknown option $1"; exit 1 ;;
esac

export BLOCK_DIR=${BLOCK_DIR:-build/salmon_pal}
export TECH_SETUP=${TECH_SETUP:-build/tech/setup.tcl}
export THREADS=${THREADS:-2}
work=${WORK_DIR:-$BLOCK_DIR/own_checks}/$mode
results=${RESULTS:-$BLOCK_DIR/own_checks$([ "$mode" = fault ] && echo _fault).txt}
time_limit=2400
openroad="openroad -no_splash -threads $THREADS -exit"

rm -rf "$work"
mkdir -p "$work" "$(dirname "$results")" || { echo "FAIL own checks: cannot make $work"; exit 1; }
: > "$results"
if [ "$mode" = fault ]; then
  export FAULT=1
  fault_option=--fault
else
  export FAULT=0
  fault_option=
fi

# Each check runs under the time limit. Its last PASS or FAIL line is its
# result, and a PASS counts only with exit status 0.
run_check() {
  local key=$1 name=$2
  shift 2
  local log=$work/$key.log
  local start=$SECONDS
  env "$@" > "$log" 2>&1
  local status=$?
  local line
  line=$(grep -E '^(PASS|FAIL) ' "$log" | tail -n 1)
  if [ -z "$line" ]; then
    line="FAIL $name: no result line (exit status $status), see $log"
  elif [ "$status" -ne 0 ] && [ "${line%% *}" = PASS ]; then
    line="FAIL $name: exit status $status after \"$line\", see $log"
  elif [ "$status" -eq 0 ] && [ "${line%% *}" = FAIL ]; then
    line="$line (exit status 0)"
  fi
  if [ "$mode" = fault ] && ! grep -q '^fault: ' "$log"; then
    line="$line (fault not applied)"
  fi
  echo "$line" | tee -a "$results"
  echo "  $key: $((SECONDS - start)) s, log $log"
}

# CHECKS
run_check scan_shift "scan shift" WORK_DIR="$work/scan_shift" \
  timeout $time_limit tclsh scripts/scan_shift.tcl
run_check scan_balance "scan balance" \
  timeout $time_limit $openroad scripts/scan_balance.tcl
run_check slvt_share "SLVT share" \
  timeout $time_limit $openroad scripts/slvt_share.tcl
run_check net_cap_correlation "net capacitance correlation" REPORT="$work/net_cap_correlation.rpt" \
  timeout $time_limit $openroad scripts/net_cap_correlation.tcl
run_check slack_correlation "slack correlation" WORK_DIR="$work/slack_correlation" REPORT="$work/slack_correlation.rpt" \
  timeout $time_limit tclsh scripts/slack_correlation.tcl
run_check reset_x_check "reset X check" WORK_DIR="$work/reset_x_check" \
  timeout $time_limit scripts/reset_x_check.sh $fault_option
run_check reset_in_pass "reset in pass" WORK_DIR="$work/reset_in_pass" \
  timeout $time_limit scripts/reset_in_pass.sh $fault_option
run_check memory_plan "memory plan" WORK_DIR="$work/memory_plan" \
  timeout $time_limit scripts/memory_plan_check.sh $fault_option
run_check port_registers "port registers" WORK_DIR="$work/port_registers" \
  timeout $time_limit tclsh scripts/port_registers.tcl
run_check spares_placed "spare cells, placed" STAGE_DB="$BLOCK_DIR/3_place.odb" \
  timeout $time_limit $openroad scripts/check_spares.tcl
run_check spares_final "spare cells, final" STAGE_DB="$BLOCK_DIR/6_final.odb" \
  timeout $time_limit $openroad scripts/check_spares.tcl
run_check handoff_readback "hand-off read-back" WORK_DIR="$work/handoff_readback" REPORT="$work/handoff_readback.rpt" \
  timeout $time_limit tclsh scripts/handoff_readback.tcl

# VERDICT
checks=$(wc -l < "$results")
failed=$(grep -c '^FAIL ' "$results")
if [ "$mode" = fault ]; then
  applied=$(grep '^FAIL ' "$results" | grep -vc '(fault not applied)$')
  echo "fault run: $applied of $checks checks report FAIL with their fault applied, see $results"
  [ "$applied" -eq "$checks" ]
else
  echo "own checks: $((checks - failed)) of $checks pass, see $results"
  [ "$failed" -eq 0 ]
fi
