#!/usr/bin/env bash
# Scan shift simulation of the final netlist
set -euo pipefail

build=${BUILD:-build/secoc_cmac}
netlist=${NETLIST:-$build/final/secoc_cmac.v}
chains=${CHAINS:-$build/scan_stitch/reports/chains.txt}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
work=$build/scan
fault=""
# A planted fault must make the test fail, and the script then passes.
if [[ ${1:-} == --fault ]]; then
  fault=$2
  work=$build/scan_fault_$fault
fi
simulate=$(dirname "$0")/../../tools/simulate

for file in "$netlist" "$chains"; do
  [[ -s $file ]] || { echo "scan: missing $file"; exit 2; }
done
mkdir -p "$work"

# Cell models from the kit's Liberty
# Flops from read_liberty update like registers, so a zero-delay clock tree
# cannot race them. The clock gate has no function there and comes from tb/models.
echo "scan: writing cell models"
yosys -q -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $work/cells.v"

# Chain lengths, in stitch order
plusargs=()
count=0
while read -r word index clock length; do
  [[ $word == chain ]] || continue
  plusargs+=("+chain$index=$length")
  echo "scan: chain $index on $clock, $length flops"
  count=$((count + 1))
done < "$chains"
[[ $count -eq 8 ]] || { echo "scan: $chains lists $count chains, not 8"; exit 2; }

case $fault in
  "") ;;
  chain) plusargs+=("+fault_chain=3") ;;
  sram) plusargs+=("+fault_sram") ;;
  *) echo "scan: unknown fault $fault"; exit 2 ;;
esac

cat > "$work/files.f" <<EOF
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
tests/scan/scan_tb.sv
EOF

# Simulate
echo "scan: simulating $netlist"
status=0
"$simulate" "$work/files.f" scan_tb 1 "${plusargs[@]}" > "$work/sim.log" 2>&1 || status=$?
grep -E "^(scan|chain|SRAM|fault)" "$work/sim.log" || true
passed=0
if [[ $status -eq 0 ]] && grep -q "^scan: all chains shift and every SRAM keeps its contents" "$work/sim.log"; then
  passed=1
fi

if [[ -n $fault ]]; then
  if [[ $passed -eq 0 ]] && grep -q "scan: [0-9]* checks failed" "$work/sim.log"; then
    echo "scan: the planted $fault fault was caught"
    exit 0
  fi
  echo "scan: the planted $fault fault was not caught; see $work/sim.log"
  exit 1
fi
if [[ $passed -eq 1 ]]; then
  echo "scan: passed"
  exit 0
fi
echo "scan: FAILED (status $status); see $work/sim.log"
exit 1
