#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
source scripts/bench_build.sh

fail() {
  echo "FAIL memory plan: $1"
  exit 1
}

# A run with --fault must report FAIL.
mode=clean
case "${1:-}" in
  "") ;;
  --fault) mode=fault ;;
  *) fail "unknown option $1" ;;
esac

# TOOLS AND INPUTS
for tool in verilator make python3 timeout prlimit xargs; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
checker=tests/probes/memory_plan_check.sv
for file in design.json "$checker" tests/probes/icg_cell.sv; do
  [ -f "$file" ] || fail "no $file"
done

work=${WORK_DIR:-build/memory_plan_check}/$mode
rm -rf "$work"
mkdir -p "$work/runs" || fail "cannot make $work"
work=$(cd "$work" && pwd)

read_design() {
  python3 -c "import json, sys; design = json.load(open('design.json')); $1" \
    || fail "cannot read $2 from design.json"
}
files=$(read_design 'print("\n".join(design["files"]))' "the RTL list")
bench_files=$(read_design 'print("\n".join(design["bench"]["files"]))' "the bench files")
bench_top=$(read_design 'print(design["bench"]["top"])' "the bench top")
period=$(read_design 'print(design["clocks"][0]["period_ns"])' "the clock period")
read_design 'print("\n".join(design["bench"]["plusargs"]))' "the bench runs" > "$work/plusargs.txt"
runs=$(wc -l < "$work/plusargs.txt")
[ "$runs" -gt 0 ] || fail "no bench runs in design.json"

# FAULT COPY
# The high index macro is written at every engine output, not only in the
# depth-32 pass. Every east word stays the same, since the depth-32 pass
# rewrites each word before the east formatter reads it.
sources=()
for file in $files; do
  [ -f "$file" ] || fail "no $file"
  if [ "$mode" = fault ] && [ "$file" = rtl/salmon_pal.sv ]; then
    sed 's/assign index_high_write = out_valid & (out_depth == 2.d2);/assign index_high_write = out_valid;/' \
      "$file" > "$work/salmon_pal.sv"
    grep -q 'assign index_high_write = out_valid;' "$work/salmon_pal.sv" || fail "cannot patch the index write of $file"
    echo "fault: the high index macro is written at every engine output"
    sources+=("$work/salmon_pal.sv")
  else
    sources+=("$file")
  fi
done
for file in $bench_files; do
  [ -f "$file" ] || fail "no $file"
done

# BUILD
# The checker binds into the top, the macro models and the SRAM wrappers.
# shellcheck disable=SC2086
build_bench "$work" --top-module "$bench_top" tests/probes/icg_cell.sv macros/*.v "${sources[@]}" $bench_files "$checker"

# RUNS
# Every run of the bench, as sign-off gives them, several at a time.
export work period
# shellcheck disable=SC2016
xargs -d '\n' -P "${THREADS:-4}" -I {} bash -c '
  name=$(tr -s " +=" "_" <<< "{}" | sed "s/^_//")
  timeout 600 prlimit --fsize=50000000 --core=0 "$work/obj/bench" +verilator+seed+1 {} +period_ns="$period" \
    > "$work/runs/$name.log" 2>&1
  echo $? > "$work/runs/$name.status"
' < "$work/plusargs.txt"

# VERDICT
# A run passes when the bench passes, no check fails and the checker has
# reported on the plan and on all 11 wrappers. The plan needs CUs and
# accesses seen, so that a checker that never attached does not pass.
problems=()
runs_passed=0
accesses=0
cus=0
reads=0
while read -r plusargs; do
  name=$(tr -s " +=" "_" <<< "$plusargs" | sed "s/^_//")
  log=$work/runs/$name.log
  status=$(cat "$work/runs/$name.status" 2>/dev/null || echo missing)
  grep -E '%Error|Assertion failed' "$log" 2> /dev/null | head -5
  plan=$(grep -E '^memory check: plan, ' "$log" 2> /dev/null | tail -n 1)
  wrappers=$(grep -cE '^memory check: read data, ' "$log" 2> /dev/null)
  verdict=$(grep -xE 'BENCH (PASS|FAIL)' "$log" 2> /dev/null | tail -n 1)
  run_problem=
  if [ "$status" != 0 ]; then
    run_problem="exit status $status"
  elif [ "$verdict" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
    run_problem="bench verdict '${verdict:-none}'"
  elif grep -qE '%Error|Assertion failed' "$log"; then
    run_problem="an error or failed assertion"
  elif [ -z "$plan" ]; then
    run_problem="no plan summary from the checker"
  elif [ "$wrappers" -ne 11 ]; then
    run_problem="$wrappers of 11 wrapper summaries"
  else
    read -r run_cus run_accesses run_misses <<< "$(sed -n 's/^memory check: plan, \([0-9]*\) CUs, \([0-9]*\) macro accesses, \([0-9]*\) misses$/\1 \2 \3/p' <<< "$plan")"
    wrapper_reads=$(awk '/^memory check: read data, / { sum += $(NF - 3) } END { print sum + 0 }' "$log")
    wrapper_misses=$(awk '/^memory check: read data, / { sum += $(NF - 1) } END { print sum + 0 }' "$log")
    if [ -z "${run_misses:-}" ] || [ -z "${wrapper_misses:-}" ]; then
      run_problem="unparsed checker summary"
    elif [ "$run_misses" -ne 0 ] || [ "$wrapper_misses" -ne 0 ]; then
      run_problem="$run_misses plan misses and $wrapper_misses read data misses"
    fi
    cus=$((cus + ${run_cus:-0}))
    accesses=$((accesses + ${run_accesses:-0}))
    reads=$((reads + wrapper_reads))
  fi
  if [ -n "$run_problem" ]; then
    problems+=("$plusargs: $run_problem, see $log")
  else
    runs_passed=$((runs_passed + 1))
  fi
  printf '  %-40s %s\n' "$plusargs" "${run_problem:-pass, ${plan#memory check: }}"
done < "$work/plusargs.txt"

[ ${#problems[@]} -eq 0 ] || fail "$((runs - runs_passed)) of $runs runs fail, first ${problems[0]}"
[ "$cus" -gt 0 ] && [ "$accesses" -gt 0 ] && [ "$reads" -gt 0 ] || fail "the checker saw no CU, access or read"
echo "PASS memory plan: $runs of $runs bench runs on the RTL, $cus CUs and $accesses macro accesses held to the pass plan, $reads wrapper reads, 0 misses"
