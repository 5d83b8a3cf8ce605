#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
source scripts/bench_build.sh

fail() {
  echo "FAIL reset in pass: $1"
  exit 1
}

# A run with --fault must report FAIL.
mode=clean
case "${1:-}" in
  "") ;;
  --fault) mode=fault ;;
  *) fail "unknown option $1" ;;
esac

# CUTS
# CU of case parity, slot cycle, the CU's short flag and what the cycle is.
# CUs 0 and 1 are palette CUs of both parities, CUs 2 and 5 short CUs of
# both parities.
cuts=(
  "0 387 0 first read of the depth-16 pass"
  "0 500 0 depth-16 pass"
  "0 647 0 last write of the depth-16 pass"
  "0 648 0 first read of the depth-32 pass"
  "0 800 0 depth-32 pass"
  "0 908 0 last write of the depth-32 pass"
  "1 390 0 depth-16 pass"
  "1 905 0 last group of the depth-32 pass"
  "2 600 1 zero fill"
  "5 700 1 after the zero fill"
)

# TOOLS AND INPUTS
for tool in verilator make python3 timeout prlimit; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
bench=tb/salmon_pal_tb.sv
for file in design.json "$bench" tb/salmon_pal_east_check.sv tests/probes/reset_monitor.sv tests/probes/icg_cell.sv \
    tests/cases/parity/meta.hex tests/cases/after_reset/meta.hex; do
  [ -f "$file" ] || fail "no $file"
done

work=${WORK_DIR:-build/reset_in_pass}/$mode
rm -rf "$work"
mkdir -p "$work" || fail "cannot make $work"
work=$(cd "$work" && pwd)

files=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
  || fail "cannot read the RTL list from design.json"
plusargs=$(python3 -c 'import json; print(next(p for p in json.load(open("design.json"))["bench"]["plusargs"] if p.split()[0] == "+test=core_reset"))') \
  || fail "no core_reset run in design.json"
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') \
  || fail "no clock period in design.json"

# FAULT COPY
# The slot counter keeps its value through a core reset. After a reset in a
# pass window the read-back unit then reads once more, before the counter
# follows the age counter to its hold value.
sources=()
for file in $files; do
  [ -f "$file" ] || fail "no $file"
  if [ "$mode" = fault ] && [ "$file" = rtl/west_stage.sv ]; then
    sed '/^      slot_cycle <= SLOT_HOLD;$/d' "$file" > "$work/west_stage.sv"
    ! grep -q 'slot_cycle <= SLOT_HOLD' "$work/west_stage.sv" || fail "cannot patch the slot counter reset of $file"
    echo "fault: the slot counter is not reset to its hold value"
    sources+=("$work/west_stage.sv")
  else
    sources+=("$file")
  fi
done

# BENCH COPY
# The locked testbench with only the parity cuts of its core_reset run
# replaced. The bench waits for a CU cycle at the port, which the slot
# counter reads two cycles later.
lines=
for cut in "${cuts[@]}"; do
  read -r cu slot short what <<< "$cut"
  lines+=$(printf '    parity_cut(%s, %s, "slot cycle %s of CU %s, %s");' "$cu" $((slot + 2)) "$slot" "$cu" "$what")$'\n'
done
awk -v lines="$lines" '/^    parity_cut\(.*\);$/ { if (!done) printf "%s", lines; done = 1; next } { print }' \
  "$bench" > "$work/salmon_pal_tb.sv" || fail "cannot copy $bench"
old_cuts=$(grep -c '^    parity_cut(.*);$' "$bench")
new_cuts=$(grep -c '^    parity_cut(.*);$' "$work/salmon_pal_tb.sv")
[ "$old_cuts" -gt 0 ] || fail "no parity cuts in $bench"
[ "$new_cuts" -eq "${#cuts[@]}" ] || fail "the copy of $bench holds $new_cuts cuts, not ${#cuts[@]}"
diff "$bench" "$work/salmon_pal_tb.sv" > "$work/bench.diff"
[ "$(grep -c '^[<>]' "$work/bench.diff")" -eq $((old_cuts + new_cuts)) ] || fail "the copy of $bench differs beyond its cuts, see $work/bench.diff"

# BUILD
# The monitor is a second top.
build_bench "$work" tests/probes/icg_cell.sv macros/*.v "${sources[@]}" tb/salmon_pal_east_check.sv \
  "$work/salmon_pal_tb.sv" tests/probes/reset_monitor.sv

# RUN
log=$work/core_reset.log
# shellcheck disable=SC2086
timeout 600 prlimit --fsize=50000000 --core=0 "$work/obj/bench" +verilator+seed+1 $plusargs +period_ns="$period" \
  > "$log" 2>&1
status=$?

# CUT PLACES
# Each cut of the bench is paired with the monitor's reset line, which
# comes just after the bench's note in the same time step.
awk '/core reset in stream cycle .*slot cycle [0-9]+ of CU/ { note = $0; next }
     /^reset_monitor: reset [0-9]+ in slot cycle/ && note != "" { print note " | " $0; note = "" }' "$log" > "$work/cuts.txt"
problems=()
index=0
for cut in "${cuts[@]}"; do
  read -r cu slot short what <<< "$cut"
  index=$((index + 1))
  line=$(grep -F "(slot cycle $slot of CU $cu," "$work/cuts.txt" | head -n 1)
  if [ -z "$line" ]; then
    problems+=("cut $index (slot cycle $slot of CU $cu) never came")
    continue
  fi
  seen=$(sed -n 's/.*| reset_monitor: reset [0-9]* in slot cycle \([0-9]*\) .*short \([01]\).*/\1 \2/p' <<< "$line")
  read -r seen_slot seen_short <<< "$seen"
  if [ "$short" = 1 ]; then
    pass="short CU, no pass"
  elif [ "$slot" -lt 387 ]; then
    pass="in-line pass"
  elif [ "$slot" -le 647 ]; then
    pass="depth-16 pass"
  elif [ "$slot" -le 908 ]; then
    pass="depth-32 pass"
  else
    pass="after the passes"
  fi
  printf '  cut %2d: CU %s, slot cycle %-4s %-20s monitor reads slot cycle %s, short %s\n' \
    "$index" "$cu" "$slot" "($pass)" "${seen_slot:-?}" "${seen_short:-?}"
  [ "${seen_slot:-}" = "$slot" ] || problems+=("cut $index fell in slot cycle ${seen_slot:-unknown}, not $slot")
  [ "${seen_short:-}" = "$short" ] || problems+=("cut $index: short flag ${seen_short:-unknown}, expected $short")
done

# VERDICT
grep -E '(^error:|%Error|Assertion failed)' "$log" | head -20
grep -E '^reset_monitor: ([0-9]+ cycles of read-back|FAIL)' "$log" | head -12
summary=$(grep -E '^test core_reset: ' "$log" | tail -n 1)
monitor=$(grep -E '^reset_monitor: (PASS|FAIL)' "$log" | tail -n 1)
verdict=$(grep -xE 'BENCH (PASS|FAIL)' "$log" | tail -n 1)
plays=$(grep -c 'note: case after_reset:' "$log")

[ -n "$verdict" ] || fail "the run did not complete (status $status, no bench verdict), see $log"
[ "$verdict" = "BENCH PASS" ] || fail "the testbench failed (${summary:-no summary}), see $log"
! grep -q 'BENCH FAIL' "$log" || fail "the testbench printed BENCH FAIL, see $log"
[ "$status" -eq 0 ] || fail "the run ended with status $status, see $log"
[ -n "$monitor" ] || fail "no monitor verdict, see $log"
case "$monitor" in
  "reset_monitor: PASS "*) ;;
  *) fail "monitor: ${monitor#reset_monitor: FAIL }, see $log" ;;
esac
[ ${#problems[@]} -eq 0 ] || { printf '  %s\n' "${problems[@]}"; fail "${problems[0]}, see $log"; }
[ "$plays" -gt "${#cuts[@]}" ] || fail "case after_reset played $plays times for ${#cuts[@]} cuts, see $log"
echo "PASS reset in pass: ${#cuts[@]} core resets in the read-back passes and in short CUs of case parity, each followed by after_reset ($summary)"
