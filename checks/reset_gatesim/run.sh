#!/bin/sh
# Reset test on a sign-off netlist model, with the reset waveform
#
# usage: checks/reset_gatesim/run.sh SIGNOFF_FOLDER OUT [rtl]
# SIGNOFF_FOLDER is the sign-off output of the top (build/signoff/wagga_sb). The netlist build reads
# its gatesim/final/flat.sv and models.sv, the RTL build its bench/models.sv. Both read design/probe.sv.

set -e
signoff_folder=$1
out=$2
build=${3:-final}
if [ -z "$signoff_folder" ] || [ -z "$out" ]; then
  echo "usage: $0 SIGNOFF_FOLDER OUT [rtl]"
  exit 2
fi
cd "$(dirname "$0")/../.."

# collect the sign-off models of the chosen build
mkdir -p "$out"
if [ "$build" = rtl ]; then
  models="$signoff_folder/bench/models.sv"
  netlist=""
  define=""
else
  models="$signoff_folder/gatesim/final/models.sv"
  netlist="$signoff_folder/gatesim/final/flat.sv"
  define="-DNETLIST"
fi
for file in $models $netlist "$signoff_folder/design/probe.sv"; do
  if [ ! -r "$file" ]; then
    echo "reset gatesim: FAIL, $file is missing"
    exit 1
  fi
done

# compile as the sign-off gatesim does, with the waveform probe bound into the bench
rtl=$(python3 -c "import json; print(' '.join(json.load(open('designs/wagga_sb.json'))['files']))")
bench=$(python3 -c "import json; print(' '.join(json.load(open('designs/wagga_sb.json'))['bench']['files']))")
echo "reset gatesim: compiling the $build build in $out"
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= $define --cc --main --exe --prefix Vbench \
  --top-module wagga_sb_tb -o bench --x-initial unique --x-assign unique --output-groups 4 \
  --output-split-cfuncs 1000 -Irtl/models -Itb -Irtl -I. --Mdir "$out/obj" $netlist $models $rtl $bench \
  "$signoff_folder/design/probe.sv" checks/reset_gatesim/reset_wave.sv > "$out/compile.log" 2>&1
make -s -C "$out/obj" -f Vbench.mk -j 2 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= > "$out/build.log" 2>&1

# run the reset test from the four start states of the sign-off gatesim
failed=0
for start in ones seed1 seed2 seed3; do
  case $start in
    ones) reset_args="+verilator+rand+reset+1" ;;
    *) reset_args="+verilator+rand+reset+2 +verilator+seed+${start#seed}" ;;
  esac
  "$out/obj/bench" +verilator+seed+1 +test=reset +seed=3 +period_ns=1.111 $reset_args \
    +wave="$out/reset_$start.vcd" > "$out/reset_$start.log" 2>&1 || true
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$out/reset_$start.log" | tail -1)
  errors=$(grep -c '^ERROR' "$out/reset_$start.log" || true)
  echo "reset gatesim: $build from $start: ${verdict:-no verdict}, $errors error lines"
  if [ "$verdict" != "BENCH PASS" ]; then
    failed=1
  fi
done
exit $failed
