#!/bin/sh
# one bench run in the four-state simulator, judged by its last BENCH line
set -u
cd "$(dirname "$0")/.."

test=$1
build=build/checks/bench_$test
mkdir -p $build
files=$build/files.f

echo tb/tex_tb_pkg.sv > $files
python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))" >> $files || exit 1
ls tb/cells/*.sv tb/cells/*.v >> $files
printf '%s\n' tb/tex_tb_l2_model.sv tb/tex_tb_apb_master.sv tb/genista_tex_tb.sv >> $files

poppy sim -f $files -I tb --top genista_tex_tb --threads 3 +test=$test +period_ns=0.938 \
  > $build/run.log 2>&1
status=$?
grep -E "^(stall_capacity|survivors|capacity|BENCH)" $build/run.log | tail -n 12
verdict=$(grep -E "^BENCH (PASS|FAIL)" $build/run.log | tail -n 1)
if [ $status -ne 0 ] || [ "$verdict" != "BENCH PASS" ]; then
  echo "BENCH RUN FAIL: test=$test (simulator exit $status, see $build/run.log)"
  exit 1
fi
echo "BENCH RUN PASS: test=$test"
