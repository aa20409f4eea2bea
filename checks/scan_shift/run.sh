#!/usr/bin/env bash
# Scan shift check of one netlist

set -euo pipefail

name=$1
top=$2
chains=$3
out=$4
shift 4
netlists=("$@")
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/checks/scan_shift

fail() {
  echo "scan $name: FAIL, $*"
  exit 1
}

# Check the inputs
for netlist in "${netlists[@]}"; do
  [[ -s $netlist ]] || fail "no netlist $netlist"
done
platform=${PLATFORM_DIR:-${FLOW_HOME:+$FLOW_HOME/platforms/asap7}}
[[ -n $platform && -d $platform/lib/NLDM ]] || fail "no ASAP7 platform (set FLOW_HOME or PLATFORM_DIR)"
for tool in yosys verilator python3 timeout; do
  command -v $tool > /dev/null || fail "no $tool on the path"
done
rm -rf "$out"
mkdir -p "$out"

# Write cell models from the slow-corner Liberty of every threshold voltage
libraries=()
for group in AO INVBUF OA SIMPLE SEQ; do
  for threshold in LVT RVT SLVT; do
    found=("$platform"/lib/NLDM/asap7sc7p5t_${group}_${threshold}_SS_nldm_*.lib*)
    [[ -f ${found[0]} ]] || fail "no Liberty for $group $threshold"
    libraries+=("${found[0]}")
  done
done
echo "scan $name: cell models from ${#libraries[@]} Liberty files"
TMPDIR=/tmp yosys -q -l "$out/cells.log" \
  -p "read_liberty -ignore_miss_func ${libraries[*]}; write_verilog -noattr $out/cells.v" \
  || fail "yosys could not write the cell models (see $out/cells.log)"

# The clock gates come from their own models, because Liberty gives them no function: the wrapper's
# ICGx1 and the ICGx2 that the top's clock tree stage puts in its place.
models=("$root"/rtl/models/*.sv "$here"/ICGx2_ASAP7_75t_L.sv)

# Trace the chains
python3 "$here/scan_chains.py" --top "$top" --chains "$chains" \
  $(printf -- '--netlist %s ' "${netlists[@]}") \
  --library "$out/cells.v" $(printf -- '--models %s ' "${models[@]}") \
  --hold scan_en=1 --hold test_mode=1 --hold rst_n=1 \
  --table "$out/chains.txt" --wrapper "$out/scan_dut.sv" --stubs "$out/stubs.v" \
  | tee "$out/trace.log" || fail "chain trace (see $out/trace.log)"

# Build the gate-level simulation
echo "scan $name: building the simulation with Verilator"
timeout 3600 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 \
  --Mdir "$out/obj" --top-module scan_shift_tb -DSCAN_CHAINS="$chains" \
  "$out/cells.v" "$out/stubs.v" "${models[@]}" "${netlists[@]}" "$out/scan_dut.sv" "$here/scan_shift_tb.sv" \
  > "$out/build.log" 2>&1 || fail "Verilator build (see $out/build.log)"

# Shift a pattern through every chain
timeout 600 "$out/obj/Vscan_shift_tb" +chains="$out/chains.txt" ${SCAN_PLUSARGS:-} 2>&1 \
  | tee "$out/shift.log" || fail "shift simulation (see $out/shift.log)"
grep -q "^scan shift: PASS" "$out/shift.log" || fail "no PASS line in $out/shift.log"
echo "scan $name: PASS"
