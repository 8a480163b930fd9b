#!/bin/sh
set -u
cd "$(dirname "$0")/.."

netlist=${1:-build/flow/final.v}
chains=${2:-build/flow/scan_chains_cts.txt}
build=build/checks/scan_shift
mkdir -p $build
for file in "$netlist" "$chains"; do
  if [ ! -f "$file" ]; then
    echo "SCAN SHIFT FAIL: no $file"
    exit 1
  fi
done

python3 scripts/scan_shift.py "$netlist" "$chains" $build/genista_tex_scan_shift.sv || exit 1

# cell models
# the kit models only the RVT names, so each threshold gets a renamed copy. Flop and latch
# outputs get 10 ps, so that data never races the zero-delay buffers of the clock tree
files=$build/files.f
echo "$netlist" > $files
for vt in L SL; do
  cat $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v |
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
        -e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #0.01 (\2, \3);/' > $build/cells_$vt.v || exit 1
  echo $build/cells_$vt.v >> $files
done
echo tb/cells/fakeram7_128x64.sv >> $files
echo $build/genista_tex_scan_shift.sv >> $files

log=$build/sim.log
poppy sim -f $files --timescale 1ns/10ps -nospecify --threads 4 --top genista_tex_scan_shift > $log 2>&1
status=$?
grep "wrong bit" $log | head -20
if [ $status -eq 0 ] && grep -q "^SCAN SHIFT PASS" $log; then
  grep "^SCAN SHIFT PASS" $log
  exit 0
fi
if grep -q "SCAN SHIFT FAIL" $log; then
  grep -o "SCAN SHIFT FAIL.*" $log | head -1
else
  tail -n 20 $log
  echo "SCAN SHIFT FAIL: the simulation ended without a verdict (exit $status), see $log"
fi
exit 1
