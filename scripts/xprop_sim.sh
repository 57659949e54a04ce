#!/bin/bash
# ==========================================================================
# xprop_sim.sh: four-state reset simulation of the RTL
# ==========================================================================
# Usage: xprop_sim.sh RTL_DIR OUT_DIR
set -u

rtl=$1
out=$2
root=$(cd "$(dirname "$0")/.." && pwd)
lib=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
macros="RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist"

fail() {
  echo "FAIL $*"
  exit 1
}

# --------------------------------------------------------------------------
# Tools and inputs
# --------------------------------------------------------------------------
for tool in yosys iverilog vvp python3; do
  command -v $tool > /dev/null || fail "missing tool $tool"
done

files=$(python3 -c "import json, sys; print(' '.join(f.split('/')[-1] for f in json.load(open(sys.argv[1]))['files']))" \
  "$root/design.json") || fail "design.json unreadable"
sources=""
for file in $files; do
  [ -f "$rtl/$file" ] || fail "missing $rtl/$file"
  sources="$sources $rtl/$file"
done

models="$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
for macro in $macros; do
  models="$models $sram/$macro.v"
done
for file in $lib $models $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v; do
  [ -f "$file" ] || fail "missing $file"
done

mkdir -p "$out"

# --------------------------------------------------------------------------
# Elaboration
# --------------------------------------------------------------------------
# Icarus 13 rejects the RTL (an enum assigned from a conditional needs a
# cast), so Yosys elaborates it with read_slang and writes flat Verilog.
# The conditionals become ?: muxes, which give X wherever an unknown select
# picks between differing values. The macros and the clock gate stay as
# instances and are simulated with the kit's own models.
TMPDIR=/tmp yosys -q -l "$out/elaborate.log" -p "
  read_liberty -lib $lib
  read_verilog -lib -DFUNCTIONAL $(for macro in $macros; do echo -n "$sram/$macro.v "; done)
  read_slang $sources --top tcc
  hierarchy -top tcc
  proc
  bwmuxmap
  opt_clean
  write_verilog -noattr $out/tcc_rtl.v" > /dev/null || fail "elaboration, see $out/elaborate.log"

# --------------------------------------------------------------------------
# Simulation
# --------------------------------------------------------------------------
# The kit's SRAM model in its FUNCTIONAL form reads X from words never written
iverilog -g2012 -DFUNCTIONAL -s tcc_xprop_tb -o "$out/xprop.vvp" \
  "$root/tests/xprop/tcc_xprop_tb.sv" "$out/tcc_rtl.v" $models \
  -l $cells/sg13g2_stdcell.v -l $cells/sg13g2_udp.v > "$out/compile.log" 2>&1 \
  || fail "compile, see $out/compile.log"

timeout 600 vvp -n "$out/xprop.vvp" > "$out/xprop.log" 2>&1
status=$?
grep -E "^(read|PASS|FAIL)" "$out/xprop.log"
[ $status -eq 0 ] || fail "vvp exit $status, see $out/xprop.log"
grep -q "^FAIL" "$out/xprop.log" && exit 1
grep -q "^PASS" "$out/xprop.log" || fail "no result line in $out/xprop.log"
exit 0
