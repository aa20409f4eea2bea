#!/usr/bin/env bash
# Four-state reset check in Icarus

set -euo pipefail

mode=$1
out=$2
shift 2
sources=("$@")
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/checks/four_state

fail() {
  echo "four-state $mode: FAIL, $*"
  exit 1
}

# Check the inputs
[[ $mode == rtl || $mode == netlist ]] || fail "mode must be rtl or netlist"
[[ ${#sources[@]} -gt 0 ]] || fail "no source files"
for source in "${sources[@]}"; do
  [[ -s $source ]] || fail "no source $source"
done
for tool in iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "no $tool on the path"
done
rm -rf "$out"
mkdir -p "$out/src" "$out/cells"

# Copy the sources, keeping their order
copies=()
for source in "${sources[@]}"; do
  copy=$out/src/${#copies[@]}_$(basename "$source")
  cp "$source" "$copy"
  copies+=("$copy")
done

# Icarus 13 rejects a constant bit select after a variable index on the left of an assignment
# (error "Array index expressions must be constant here"), so that one line of the top is
# rewritten in the copy as an equivalent mask.
top=$(ls "$out"/src/*_wagga_sb.sv 2> /dev/null || true)
if [[ $mode == rtl && -n $top ]] && grep -q 'issue_req\[port\]\[CREQ_W-ADDR_W-1\] = 1.b0;' "$top"; then
  sed -i "s/issue_req\[port\]\[CREQ_W-ADDR_W-1\] = 1.b0;/issue_req[port] = issue_req[port] \& ~(CREQ_W'(1) << (CREQ_W-ADDR_W-1));/" "$top"
  echo "four-state $mode: wagga_sb.sv rewritten in the copy for Icarus (issue_req bit mask)"
fi

# Models: the SRAMs always, the clock gate only for the RTL
models=("$root"/rtl/models/fakeram7_256x256.sv "$root"/rtl/models/fakeregfile_128x64.sv "$root"/rtl/models/fakeregfile_64x64.sv)
if [[ $mode == rtl ]]; then
  models+=("$root"/rtl/models/ICGx1_ASAP7_75t_R.sv)
fi

# Copy the platform's cell models once for each threshold voltage. The platform has them for RVT
# alone, and the cells of the three flavors differ only in timing. Flop outputs get 10 ps of delay,
# because with none a flop behind a clock gate samples data that ungated flops have already changed.
if [[ $mode == netlist ]]; then
  platform=${PLATFORM_DIR:-${FLOW_HOME:+$FLOW_HOME/platforms/asap7}}
  [[ -n $platform && -d $platform/verilog/stdcell ]] || fail "no ASAP7 cell models (set FLOW_HOME or PLATFORM_DIR)"
  for group in AO INVBUF OA SIMPLE SEQ; do
    found=("$platform"/verilog/stdcell/asap7sc7p5t_${group}_RVT_TT_*.v)
    [[ -f ${found[0]} ]] || fail "no cell models for $group"
    for flavor in R L SL; do
      model=$out/cells/${group}_$flavor.v
      sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" \
          -e 's/^\(\s*\)buf (\(QN\?\), int_fwire_\(IQN\?\));/\1buf #0.01 (\2, int_fwire_\3);/' "${found[0]}" > "$model"
      if [[ $flavor != R ]]; then
        sed -i '/^primitive/,/^endprimitive/d' "$model"
      fi
      models+=("$model")
    done
  done
  echo "four-state $mode: platform cell models copied for RVT, LVT and SLVT"
fi

# Compile
echo "four-state $mode: compiling ${#copies[@]} files with $(iverilog -V 2>&1 | head -1)"
iverilog -g2012 -o "$out/four_state.vvp" -s four_state_tb \
  "${copies[@]}" "${models[@]}" "$here/four_state_tb.sv" > "$out/compile.log" 2>&1 \
  || { grep -v "sorry" "$out/compile.log" | head -20; fail "iverilog (see $out/compile.log)"; }

# Only sensitivity notes and the unused timing paths of the cell models are accepted.
accepted="constant selects in always_\* processes|ifnone with an edge-sensitive path"
notes=$(grep -E -c "$accepted" "$out/compile.log" || true)
echo "four-state $mode: iverilog gave $notes notes on sensitivity or specify paths, which change no result"
if grep -E -v "$accepted" "$out/compile.log" | grep -i "sorry"; then
  fail "Icarus leaves a construct unsupported (see $out/compile.log)"
fi

# Simulate
timeout 1800 vvp -n "$out/four_state.vvp" 2>&1 | tee "$out/sim.log" || fail "simulation (see $out/sim.log)"
grep -q "^four-state: PASS" "$out/sim.log" || fail "no PASS line in $out/sim.log"
echo "four-state $mode: PASS"
