#!/usr/bin/env bash
set -euo pipefail
top=$1 netlist=$2 stages=$3 work=$4 threads=$5
shift 5
platform=$FLOW_HOME/platforms/asap7

# the checker refuses links and inputs in its own folder
work=$(realpath -m "$work")
rm -rf "$work"
mkdir -p "$work/in"

libs=()
for vt in RVT LVT SLVT; do
  for family in SEQ_${vt}_SS_nldm_220123.lib SIMPLE_${vt}_SS_nldm_211120.lib.gz AO_${vt}_SS_nldm_211120.lib.gz \
                OA_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz; do
    libs+=("$platform/lib/NLDM/asap7sc7p5t_$family")
  done
done
for macro in fakeram_256x128 fakeregfile_128x64 fakeram7_64x28; do
  libs+=("$platform/lib/NLDM/$macro.lib")
done

gatesyn ref --top "$top" $(printf -- '--lib %s ' "${libs[@]}") --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@"
cp "$netlist" "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['clk', 'ring_clk']"
  echo "control_rule: off"
  echo "constants: {scan_en: 0, test_mode: 0}"
  echo "reset: {rst_n: 0, ring_rst_n: 0}"
  echo "reset_cycles: 4"
  echo "hints: ['in/stages']"
  echo "threads: $threads"
  echo "budget_wall_s: 900"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
