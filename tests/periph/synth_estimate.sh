#!/bin/bash
# Quick cell estimate of the periphery modules on ASAP7 LVT, typical corner
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/periph/synth
mkdir -p "$out"
lib_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM
if ! command -v yosys > /dev/null; then
  echo "FAIL yosys is not on PATH"
  exit 1
fi

libraries=$(ls "$lib_dir"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_LVT_TT_nldm_*.lib* "$lib_dir"/asap7sc7p5t_SEQ_LVT_TT_nldm_*.lib)
macro_lib=$lib_dir/fakeregfile_128x64.lib
sequential_lib=$(ls "$lib_dir"/asap7sc7p5t_SEQ_LVT_TT_nldm_*.lib)

# the platform's cells that the flow does not use
dont_use="-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*"

failures=0
run() {
  local name=$1
  local top=$2
  local package=$3
  shift 3
  local script=$out/$name.ys
  {
    for library in $libraries; do
      echo "read_liberty -lib -ignore_miss_func $library"
    done
    echo "read_liberty -lib $macro_lib"
    echo "read_slang $package $* --top $top"
    echo "synth -top $top -flatten"
    echo "dfflibmap -liberty $sequential_lib $dont_use"
    echo "opt_clean"
    echo "abc -D 937 $dont_use $(for library in $libraries; do printf -- '-liberty %s ' "$library"; done)"
    echo "opt_clean -purge"
    echo "stat $(for library in $libraries; do printf -- '-liberty %s ' "$library"; done)"
  } > "$script"
  if ! yosys -q -l "$out/$name.log" "$script" > /dev/null 2>&1; then
    echo "FAIL $name does not synthesize (log $out/$name.log)"
    failures=$((failures + 1))
    return
  fi
  local cells
  cells=$(grep -E "^ +[0-9]+ +[0-9.]+ +cells$|Number of cells" "$out/$name.log" | tail -1 | awk '{print $1 == "Number" ? $NF : $1}')
  local area
  area=$(grep -E "Chip area" "$out/$name.log" | tail -1 | awk '{print $NF}')
  echo "$name: $cells cells, $area um2"
}

rtl=$root/rtl
sed 's/localparam int LANES = 16;/localparam int LANES = 8;/' "$rtl/tdr_pkg.sv" > "$out/tdr_pkg_lanes8.sv"
run axi_regs tdr_axi_regs "$rtl/tdr_pkg.sv" "$rtl/tdr_axi_regs.sv"
run output_lanes16 tdr_output "$rtl/tdr_pkg.sv" "$rtl/tdr_output.sv" "$rtl/tdr_clock_gate.sv"
run output_lanes8 tdr_output "$out/tdr_pkg_lanes8.sv" "$rtl/tdr_output.sv" "$rtl/tdr_clock_gate.sv"
run sram_wrapper tdr_sram_2p_128x64 "$rtl/tdr_pkg.sv" "$rtl/tdr_sram_2p_128x64.sv"
run reset_sync tdr_reset_sync "$rtl/tdr_pkg.sv" "$rtl/tdr_reset_sync.sv"
run clock_gate tdr_clock_gate "$rtl/tdr_pkg.sv" "$rtl/tdr_clock_gate.sv"
exit $failures
