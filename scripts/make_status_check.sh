#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)

fail() {
  echo "FAIL make status: $1"
  exit 1
}

# TOOLS AND INPUTS
# The argument names another Makefile to judge, the repository's by default.
makefile=${1:-$root/Makefile}
for tool in make timeout tclsh openroad sta sha256sum paste true false; do
  type -P "$tool" > /dev/null || fail "$tool not found"
done
[ -f "$makefile" ] || fail "no $makefile"

work=$(mktemp -d) || fail "cannot make a temporary folder"
trap 'rm -rf "$work"' EXIT

# STAND-INS
# Each step is a stand-in that notes its run in ran.txt and exits with the
# status that the case asks for. The final databases and the hand-off views
# are empty files kept old with -o, so no flow stage runs. The hand-off runs
# in a sub-make, which does not inherit -o, so MAKE carries it. The sign-off
# command is true or false, also on PATH under its own name, so a recipe that
# calls it by name never starts the real one.
tcl_stand_in() {
  printf 'set ran [open ran.txt a]\nputs $ran %s\nclose $ran\nexit %d\n' "$2" "$3" > "$1"
}

count=0
failures=()

# run_case TARGET SIGNOFF OWN_CHECKS READBACK SPARES EXPECTED
run_case() {
  local target=$1 command=$2 own=$3 readback=$4 spares=$5 expected=$6
  local folder=$work/case_$count
  local block=$folder/build/salmon_pal
  local metal=$folder/build/salmon_pal_metal
  count=$((count + 1))

  mkdir -p "$folder/scripts" "$folder/bin" "$folder/build/tech" "$block/logs" "$metal/logs"
  cp "$makefile" "$folder/Makefile"
  ln -s "$(type -P "$command")" "$folder/bin/signoff"
  printf 'echo own_checks >> ran.txt\nexit %d\n' "$own" > "$folder/scripts/own_checks.sh"
  chmod +x "$folder/scripts/own_checks.sh"
  tcl_stand_in "$folder/scripts/handoff_readback.tcl" readback "$readback"
  tcl_stand_in "$folder/scripts/check_spares.tcl" spares "$spares"
  touch "$block"/6_final.{gds,v,spef} "$block"/salmon_pal.lef "$block"/salmon_pal_{SS,TT,FF}.lib \
    "$block"/salmon_pal_{func,shift}.sdc "$block"/scan_chains.txt "$block"/scan_chains_final.txt "$metal"/6_final.gds "$folder/build/tech/setup.tcl"

  local old="-o build/salmon_pal/6_final.gds -o build/salmon_pal_metal/6_final.gds"
  # shellcheck disable=SC2086
  PATH="$folder/bin:$PATH" timeout 120 make -C "$folder" -f Makefile $old "MAKE=make $old" \
    SIGNOFF_COMMAND="$command" "$target" > "$folder/make.log" 2>&1
  local status=$?

  local steps line
  if [ "$target" = signoff ]; then
    steps="readback own_checks"
    line="$target with sign-off $command, read-back $readback, own checks $own"
  else
    steps="spares"
    line="$target with sign-off $command, spares $spares"
  fi
  local ran
  ran=$(paste -sd ' ' "$folder/ran.txt" 2> /dev/null)
  line="$line: make status $status, ran ${ran:-nothing}"
  local verdict=pass
  for step in $steps; do
    [[ " $ran " == *" $step "* ]] || verdict="step $step did not run"
  done
  if [ "$status" -eq 124 ]; then
    verdict="timed out"
  elif [ "$expected" = zero ] && [ "$status" -ne 0 ]; then
    verdict="status $status where 0 was due"
  elif [ "$expected" = nonzero ] && [ "$status" -eq 0 ]; then
    verdict="status 0 where a failure was due"
  fi
  echo "  $line: $verdict"
  if [ "$verdict" != pass ]; then
    failures+=("$line: $verdict")
    tail -n 5 "$folder/make.log" | sed 's/^/    /'
  fi
}

# CASES
echo "Makefile $makefile"
run_case signoff true 0 0 0 zero
run_case signoff false 0 0 0 nonzero
run_case signoff true 0 1 0 nonzero
run_case signoff true 1 0 0 nonzero
run_case signoff-metal true 0 0 0 zero
run_case signoff-metal false 0 0 0 nonzero
run_case signoff-metal true 0 0 1 nonzero

if [ ${#failures[@]} -gt 0 ]; then
  fail "${#failures[@]} of $count cases, first: ${failures[0]}"
fi
echo "PASS make status: $count cases, every failed step ends make non-zero and every step runs"
