#!/usr/bin/env bash
# Four-state check of the control outputs after reset
set -euo pipefail

build=${BUILD:-build/secoc_cmac}
netlist=${NETLIST:-$build/synth/secoc_cmac.v}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
work=${WORK:-$build/xcheck}
fault=""
# A planted fault must make the check fail, and the script then passes.
if [[ ${1:-} == --fault ]]; then
  fault=$2
  work=${work}_fault_$fault
fi
simulate=$(dirname "$0")/../../tools/simulate
[[ -s $netlist ]] || { echo "xcheck: missing $netlist"; exit 2; }
mkdir -p "$work"

# Cell models from the kit's Liberty, as for the scan test
echo "xcheck: writing cell models"
yosys -q -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $work/cells.v"

plusargs=()
case $fault in
  "") ;;
  reset) plusargs+=("+fault_reset") ;;
  *) echo "xcheck: unknown fault $fault"; exit 2 ;;
esac

cat > "$work/files.f" <<LIST
-nospecify
+define+FUNCTIONAL
$work/cells.v
tb/models/sg13g2_slgcp_1.sv
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
$netlist
tests/xcheck/xcheck_tb.sv
LIST

# Simulate from unknown state
echo "xcheck: simulating $netlist from X"
status=0
"$simulate" "$work/files.f" xcheck_tb 1 "${plusargs[@]}" > "$work/sim.log" 2>&1 || status=$?
grep -E "^(xcheck|fault|[a-z_]+(\[[0-9]\])? +unknown)" "$work/sim.log" || true
passed=0
if [[ $status -eq 0 ]] && grep -q "^xcheck: every control output is known after reset" "$work/sim.log"; then
  passed=1
fi

if [[ -n $fault ]]; then
  if [[ $passed -eq 0 ]] && grep -q "xcheck: [0-9]* control outputs unknown" "$work/sim.log"; then
    echo "xcheck: the planted $fault fault was caught"
    exit 0
  fi
  echo "xcheck: the planted $fault fault was not caught; see $work/sim.log"
  exit 1
fi
if [[ $passed -eq 1 ]]; then
  echo "xcheck: passed"
  exit 0
fi
echo "xcheck: FAILED (status $status); see $work/sim.log"
exit 1
