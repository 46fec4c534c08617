#!/usr/bin/env bash
set -euo pipefail

# mutant.sh PATCH OUT_DIR [THREADS] [BUDGET_S]
patch_file=$(realpath "$1")
mkdir -p "$2"
out=$(realpath "$2")
threads=${3:-2}
budget=${4:-600}
top=mmoe_tower
job=$(realpath tools/eqcheck/mutant_job.yaml)

rm -rf "$out/mutant" "$out/ref" "$out/net" "$out/stages"
mkdir -p "$out/mutant" "$out/ref" "$out/net"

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
lib_flags=()
for lib in "${libs[@]}"; do
    lib_flags+=(--lib "$lib")
done

# MUTATED COPY
cp -r rtl "$out/mutant/rtl"
patch --batch --forward --quiet -p1 -d "$out/mutant" < "$patch_file"
sources=$(grep -v -E '^\s*($|#|//)' rtl/files.f)
mutant_sources=$(sed "s|^rtl/|$out/mutant/rtl/|" <<< "$sources")

# REFERENCE AND MUTATED NETLIST
# The reference is the unchanged RTL. The netlist of the mutant keeps the
# registers by name, so that only the mutated logic is left to the search.
gatesyn ref --top $top "${lib_flags[@]}" --remove-port scan_out --threads "$threads" \
    --findings "$out/ref/findings.txt" -o "$out/ref/ref.v" $sources > "$out/ref.log" 2>&1
gatesyn --top $top "${lib_flags[@]}" --threads "$threads" --same-polarity --registers keep \
    --dont-use 'ICG*' --stages "$out/stages" -o "$out/net/mutant.v" $mutant_sources > "$out/synth.log" 2>&1
python3 scripts/drop_output.py "$out/net/mutant.v" scan_out "$out/net/net.v"

# JOB
lib_list=$(printf "'%s', " "${libs[@]}")
sed -e "s|@LIBRARIES@|${lib_list%, }|" -e "s|@THREADS@|$threads|" -e "s|@BUDGET@|$budget|" "$job" > "$out/job.yaml"

cd "$out"
eqcheck --config job.yaml
