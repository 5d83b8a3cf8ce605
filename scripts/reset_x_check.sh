#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1

fail() {
  echo "FAIL reset X check: $1"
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
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$cells" ] || fail "no ICG cell model at $cells"
bench=tb/reset_x_tb.sv
[ -f "$bench" ] || fail "no $bench"

work=${WORK_DIR:-build/reset_x_check}/$mode
rm -rf "$work"
mkdir -p "$work" || fail "cannot make $work"

files=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
  || fail "cannot read the RTL list from design.json"

# FAULT COPY
# The gate wrapper loses its reset term, so a gate whose enable is unknown
# at power-up does not open during reset.
sources=()
for file in $files; do
  [ -f "$file" ] || fail "no $file"
  if [ "$mode" = fault ] && [ "$file" = rtl/clock_gate.sv ]; then
    sed 's/assign open = enable | ~rst_n;/assign open = enable;/' "$file" > "$work/clock_gate.sv"
    grep -q 'assign open = enable;' "$work/clock_gate.sv" || fail "cannot patch the gate of $file"
    echo "fault: the clock gate loses its reset term"
    sources+=("$work/clock_gate.sv")
  else
    sources+=("$file")
  fi
done

# COMPILE AND RUN
iverilog -g2012 -o "$work/reset_x.vvp" -s reset_x_tb "$bench" "${sources[@]}" macros/*.v "$cells" \
  > "$work/compile.log" 2>&1 || { tail -20 "$work/compile.log"; fail "compile failed, see $work/compile.log"; }

timeout 600 vvp -n "$work/reset_x.vvp" > "$work/run.log" 2>&1
status=$?

# Assertions are judged once the resets are asserted, since before that
# the unknown reset pins leave every check unknown.
sed -n '/^reset_x_tb: resets asserted/,$p' "$work/run.log" > "$work/judged.log"
grep -E '^(reset_x_tb:|error:|ERROR)' "$work/judged.log" | head -40

[ "$status" -eq 0 ] || fail "simulation ended with status $status, see $work/run.log"
[ -s "$work/judged.log" ] || fail "the resets were never asserted, see $work/run.log"
if grep -q '^ERROR' "$work/judged.log"; then
  fail "an RTL assertion failed after reset, see $work/run.log"
fi
summary=$(grep -E '^reset_x_tb: [0-9]+ errors' "$work/run.log" | tail -n 1)
summary=${summary#reset_x_tb: }
[ "$(grep -xE 'PASS|FAIL' "$work/run.log" | tail -n 1)" = "PASS" ] || fail "the testbench did not pass (${summary:-no summary}), see $work/run.log"
[ -n "$summary" ] || fail "no summary line in $work/run.log"
echo "PASS reset X check: $summary"
