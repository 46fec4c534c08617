#!/usr/bin/env bash
set -euo pipefail

netlist=$(realpath "$1")
file_list=$2
stages=${4:+$(realpath "$4")}
top=mmoe_tower
threads=4

# eqcheck refuses paths through a symbolic link and inputs in its own folder
mkdir -p "$3"
out=$(realpath "$3")
rm -rf "$out/ref" "$out/net" "$out/stages"
mkdir -p "$out/ref" "$out/net"

# LIBRARIES
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in RVT LVT SLVT; do
    libs+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
    for group in INVBUF_${vt}_SS_nldm_220122 SIMPLE_${vt}_SS_nldm_211120 AO_${vt}_SS_nldm_211120 OA_${vt}_SS_nldm_211120; do
        libs+=("$lib_dir/asap7sc7p5t_$group.lib.gz")
    done
done
for macro in fakeram_256x128 fakeram7_64x256 fakeregfile_128x64; do
    libs+=("$lib_dir/$macro.lib")
done

# REFERENCE
# The scan outputs are stitched in the layout, so both sides lose them.
sources=$(grep -v -E '^\s*($|#|//)' "$file_list")
lib_flags=()
for lib in "${libs[@]}"; do
    lib_flags+=(--lib "$lib")
done
gatesyn ref --top $top "${lib_flags[@]}" --remove-port scan_out --threads $threads \
    --findings "$out/ref/findings.txt" -o "$out/ref/ref.v" $sources
python3 scripts/drop_output.py "$netlist" scan_out "$out/net/net.v"

# JOB
hints=
if [ -n "$stages" ]; then
    cp -r "$stages" "$out/stages"
    hints="hints: ['stages']"
fi
lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$out/job.yaml" <<JOB
input_paths:
  - ['ref/ref.v', 'ref/ref.v.boxes']
  - ['net/net.v', 'ref/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'axi_clk']
control_rule: off
constants: {scan_en: 0}
reset: {rst_n: 0, s_axi_aresetn: 0}
reset_cycles: 4
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: $threads
budget_wall_s: 900
$hints
JOB

cd "$out"
eqcheck --config job.yaml
