#!/bin/bash
# Cell models for the gate-level scan bench, written by yosys from the kit's typical Liberty.
# read_liberty leaves out the clock gate, whose statetable it can't read; the bench takes that model
# from tb/models.
set -euo pipefail
output=$1
work=$(dirname "$output")/liberty
mkdir -p "$work"
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

files=()
for vt in LVT RVT SLVT; do
    for family in AO_${vt}_TT_nldm_211120 INVBUF_${vt}_TT_nldm_220122 OA_${vt}_TT_nldm_211120 \
            SIMPLE_${vt}_TT_nldm_211120 SEQ_${vt}_TT_nldm_220123; do
        source_file=$(ls "$lib_dir"/asap7sc7p5t_${family}.lib* | head -1)
        target=$work/asap7sc7p5t_${family}.lib
        case $source_file in
            *.gz) gunzip -c "$source_file" > "$target" ;;
            *) cp "$source_file" "$target" ;;
        esac
        files+=("$target")
    done
done

commands=""
for file in "${files[@]}"; do
    commands+="read_liberty -ignore_miss_func $file; "
done
yosys -q -p "${commands} write_verilog -noattr $output"
grep -q '^module SDFHx1_ASAP7_75t_L(' "$output"
