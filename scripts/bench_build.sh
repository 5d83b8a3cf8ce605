# Verilator build of the top-level testbench with the sign-off bench's
# options, for the own checks that run it. The caller defines fail. The C++
# is built at -O0, because the bench's largest file takes over five minutes
# at -O1, and a run then takes about ten seconds.
build_bench() {
  local work=$1
  shift
  verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
    -Wno-ZERODLY -Wno-MULTITOP -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
    --cc --main --exe --output-groups 4 --output-split-cfuncs 1000 --Mdir "$work/obj" --prefix Vbench -o bench \
    "$@" > "$work/build.log" 2>&1 \
    || { grep -m 10 '%Error' "$work/build.log"; fail "verilator failed, see $work/build.log"; }
  make -s -C "$work/obj" -f Vbench.mk -j "${THREADS:-4}" OPT_FAST=-O0 OPT_GLOBAL=-O0 >> "$work/build.log" 2>&1 \
    || { grep -m 10 -i 'error' "$work/build.log"; fail "C++ build failed, see $work/build.log"; }
  [ -x "$work/obj/bench" ] || fail "no bench binary in $work/obj"
}
