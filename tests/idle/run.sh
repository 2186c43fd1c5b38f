#!/usr/bin/env bash
# Idle activity of the final netlist
set -euo pipefail

build=${BUILD:-build/secoc_cmac}
netlist=${NETLIST:-$build/final/secoc_cmac.v}
work=${WORK:-build/$(basename "$build")/idle}
cycles=${CYCLES:-4000}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
here=$(dirname "$0")
simulate=$here/../../tools/simulate
fault=""
# A planted fault must make the bench fail, and the script then passes.
if [[ ${1:-} == --fault ]]; then
  fault=$2
  work=${work}_fault_$fault
fi
plusargs=("+cycles=$cycles" "+vcd=$work/idle.vcd")
case $fault in
  "") ;;
  strobe) plusargs+=("+fault_strobe") ;;
  *) echo "idle: unknown fault $fault"; exit 2 ;;
esac

[[ -s $netlist ]] || { echo "idle: missing $netlist"; exit 2; }
[[ $cycles =~ ^[1-9][0-9]*$ ]] || { echo "idle: CYCLES must be a positive number, not '$cycles'"; exit 2; }
mkdir -p "$work"
rm -f "$work/idle.vcd"

# Cell models from the kit's Liberty, as for the scan test
# The Liberty gives the clock gate as a state table, which these models leave
# out, so the bench brings its own model of that cell.
echo "idle: writing cell models"
yosys -q -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $work/cells.v"

cat > "$work/files.f" <<LIST
-nospecify
+define+FUNCTIONAL
$work/cells.v
$here/sg13g2_slgcp_1.sv
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
$netlist
$here/idle_tb.sv
LIST

# Set up, then dump the idle window
echo "idle: simulating $netlist, $cycles idle cycles"
status=0
"$simulate" "$work/files.f" idle_tb 1 "${plusargs[@]}" > "$work/sim.log" 2>&1 || status=$?
grep -E "^(idle|fault):" "$work/sim.log" || true
passed=0
if [[ $status -eq 0 ]] && grep -q "^idle: PASS" "$work/sim.log" && ! grep -q "^idle: FAIL" "$work/sim.log"; then
  passed=1
fi

if [[ -n $fault ]]; then
  if [[ $passed -eq 0 ]] && grep -q "^idle: FAIL, [0-9]* checks failed" "$work/sim.log"; then
    echo "idle: the planted $fault fault was caught"
    exit 0
  fi
  echo "idle: the planted $fault fault was not caught; see $work/sim.log"
  exit 1
fi

if [[ $passed -eq 1 ]]; then
  if [[ ! -s $work/idle.vcd ]]; then
    echo "idle: FAILED, the simulator wrote no $work/idle.vcd"
    exit 1
  fi
  echo "idle: passed, $(du -h "$work/idle.vcd" | cut -f1) of activity in $work/idle.vcd"
  exit 0
fi
echo "idle: FAILED (status $status); see $work/sim.log"
exit 1
