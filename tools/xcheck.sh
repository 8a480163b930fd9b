#!/bin/sh
set -u
cd "$(dirname "$0")/.."

build=build/checks/xcheck
netlist=${1:-}
mkdir -p $build
files=$build/files.f

# sources
if [ -z "$netlist" ]; then
  echo rtl/tex_pkg.sv > $files
  ls rtl/*.sv | grep -v -e '^rtl/tex_pkg.sv$' -e '^rtl/fakeram7_128x64.sv$' >> $files
  ls tb/cells/*.sv tb/cells/*.v >> $files
else
  if [ ! -f "$netlist" ]; then
    echo "XCHECK FAIL: no netlist $netlist"
    exit 1
  fi
  echo "$netlist" > $files

  # the kit models only the RVT names, so each threshold gets a renamed copy
  for vt in L SL; do
    cat $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v |
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" > $build/cells_$vt.v || exit 1
    echo $build/cells_$vt.v >> $files
  done
  echo tb/cells/fakeram7_128x64.sv >> $files
fi
echo tests/xcheck/genista_tex_xcheck.sv >> $files

# simulation
log=$build/sim.log
poppy sim -f $files --timescale 1ns/1ps -nospecify --threads 4 --top genista_tex_xcheck > $log 2>&1
status=$?
grep "^unknown after reset" $log

if [ $status -eq 0 ] && grep -q "^XCHECK PASS" $log; then
  grep "^XCHECK PASS" $log
  exit 0
fi
if grep -q "XCHECK FAIL" $log; then
  grep -o "XCHECK FAIL.*" $log | head -1
else
  tail -n 20 $log
  echo "XCHECK FAIL: the simulation ended without a verdict (exit $status), see $log"
fi
exit 1
