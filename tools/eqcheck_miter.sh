#!/usr/bin/env bash
# eqcheck on a mutant proof of tests/formal: is the changed scope sequentially equal to the
# original after a reset, with free register correspondence?
#   tools/eqcheck_miter.sh PROOF_WORK_DIR OUT_DIR [BUDGET_S]
# PROOF_WORK_DIR is a folder that tests/formal/prove.py left (design.il, change.ys). The original
# scope is taken from the RTL through gatesyn's reference, the changed one is written by Yosys
# and mapped to cells by gatesyn. The clock is core_clk alone, with test_mode and scan_en held at 0.
set -euo pipefail
root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd -P)
work=$(realpath "$1")
out=$2
budget=${3:-600}
lib_dir=$(realpath "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM")
libs=("$lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib" "$lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz"
      "$lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz" "$lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz"
      "$lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz")
scope_top=$(sed -n 's/^copy \(\S*\) formal_changed$/\1/p' "$work/change.ys")
scope_file=$(grep -l "^module $scope_top\$" "$root"/tests/formal/scope_*.sv)

# eqcheck refuses symbolic links and inputs in its own folder: inputs go one folder below
mkdir -p "$out"
out=$(realpath "$out")
rm -rf "${out:?}"/*
mkdir -p "$out/in/rtl"
while read -r line; do cp "$root/$line" "$out/in/rtl/"; done < "$root/rtl/files.f"
cp "$scope_file" "$out/in/rtl/"
cd "$out"

{
  echo "read_rtlil $work/design.il"
  grep -v '^read_rtlil\|^setattr\|^flatten\|^delete\|^opt\|^write' "$work/change.ys"
  echo "setattr -mod -unset top"
  echo "flatten"
  echo "opt_clean"
  echo "pmuxtree"
  echo "bwmuxmap"
  echo "select formal_changed"
  echo "write_verilog -noattr -selected in/changed.v"
} > changed.ys
yosys -q changed.ys > changed.log 2>&1
gatesyn --top formal_changed $(printf -- '--lib %s ' "${libs[@]}") --threads 4 --same-polarity \
  -o in/changed_net.v in/changed.v > synth.log 2>&1
gatesyn ref --top "$scope_top" $(printf -- '--lib %s ' "${libs[@]}") -o in/reference.v \
  $(sed 's|^rtl/|in/rtl/|' "$root/rtl/files.f") "in/rtl/$(basename "$scope_file")" > reference.log 2>&1
cat > job.yaml <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/changed_net.v']
verilog_design1_top: '$scope_top'
verilog_design2_top: 'formal_changed'
liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]
mode: reset
registers: free
reset: {core_rst_n: 0}
reset_cycles: 4
coarse_cells: true
clock: ['core_clk']
constants: {test_mode: 0, scan_en: 0}
control_rule: off
threads: 4
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -h "Verdict:" eqcheck.out | tail -1 | sed 's/^.*\] //'
exit "$status"
