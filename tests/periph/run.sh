#!/bin/bash
# Build and run the periphery unit benches with Verilator and Icarus
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/periph
mkdir -p "$out"
failures=0

for tool in verilator iverilog vvp; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL $tool is not on PATH"
    exit 1
  fi
done

rtl=$root/rtl
icg=$root/tb/models/ICGx1_ASAP7_75t_L.sv
macro=$rtl/models/fakeregfile_128x64.sv

# One run passes when its log ends in PASS with no ERROR line and a zero exit status.
expect_pass() {
  local name=$1
  shift
  "$@" > "$out/$name.log" 2>&1
  local status=$?
  if [ $status -eq 0 ] && ! grep -q "ERROR\|FAIL\|Assertion failed" "$out/$name.log" && grep -q "^PASS" "$out/$name.log"; then
    echo "pass $name: $(grep '^PASS' "$out/$name.log")"
  else
    echo "FAIL $name (status $status, log $out/$name.log)"
    failures=$((failures + 1))
  fi
}

# A negative run passes when the given assertion text appears.
expect_assertion() {
  local name=$1
  local pattern=$2
  shift 2
  "$@" > "$out/$name.log" 2>&1
  if grep -q "$pattern" "$out/$name.log"; then
    echo "pass $name: caught ($(grep -m1 "$pattern" "$out/$name.log" | cut -c1-80))"
  else
    echo "FAIL $name: the bad input was not caught (log $out/$name.log)"
    failures=$((failures + 1))
  fi
}

build_verilator() {
  local name=$1
  local top=$2
  shift 2
  rm -rf "$out/obj_$name"
  if ! verilator --binary --timing -j 3 -Wno-fatal --assert --x-initial unique --x-assign unique \
      --top-module "$top" -Mdir "$out/obj_$name" -o "$top" "$@" > "$out/$name.build.log" 2>&1; then
    echo "FAIL $name does not build (log $out/$name.build.log)"
    failures=$((failures + 1))
    return 1
  fi
}

build_icarus() {
  local top=$1
  shift
  if ! iverilog -g2012 -o "$out/$top.vvp" -s "$top" "$@" > "$out/$top.icarus.log" 2>&1; then
    echo "FAIL $top does not build in Icarus (log $out/$top.icarus.log)"
    failures=$((failures + 1))
    return 1
  fi
}

# reset synchronizer
if build_verilator tb_reset_sync tb_reset_sync "$root/tests/periph/tb_reset_sync.sv" "$rtl/tdr_reset_sync.sv"; then
  expect_pass reset_sync.verilator "$out/obj_tb_reset_sync/tb_reset_sync"
fi
if build_icarus tb_reset_sync "$root/tests/periph/tb_reset_sync.sv" "$rtl/tdr_reset_sync.sv"; then
  expect_pass reset_sync.icarus vvp -n "$out/tb_reset_sync.vvp"
fi

# macro wrapper
sram_files=("$root/tests/periph/tb_sram.sv" "$rtl/tdr_sram_2p_128x64.sv" "$macro")
if build_verilator tb_sram tb_sram "${sram_files[@]}"; then
  expect_pass sram.verilator "$out/obj_tb_sram/tb_sram"
  expect_assertion sram_collide.verilator "Assertion failed" "$out/obj_tb_sram/tb_sram" +collide
  expect_pass sram_ones.verilator "$out/obj_tb_sram/tb_sram" +verilator+rand+reset+1
  expect_pass sram_random.verilator "$out/obj_tb_sram/tb_sram" +verilator+rand+reset+2 +verilator+seed+7
fi
if build_icarus tb_sram "${sram_files[@]}"; then
  expect_pass sram.icarus vvp -n "$out/tb_sram.vvp" +four_state
  expect_assertion sram_collide.icarus "ERROR: .*fakeregfile_128x64.sv" vvp -n "$out/tb_sram.vvp" +four_state +collide
fi

# output stage, 16 lanes from the package and 8 lanes from a copy of it
sed 's/localparam int LANES = 16;/localparam int LANES = 8;/' "$rtl/tdr_pkg.sv" > "$out/tdr_pkg_lanes8.sv"
if ! grep -q "LANES = 8;" "$out/tdr_pkg_lanes8.sv"; then
  echo "FAIL the package copy does not set 8 lanes"
  failures=$((failures + 1))
fi
output_files=("$root/tests/periph/tb_output.sv" "$rtl/tdr_output.sv" "$rtl/tdr_clock_gate.sv" "$icg")
for lanes in 16 8; do
  if [ $lanes -eq 16 ]; then
    package=$rtl/tdr_pkg.sv
  else
    package=$out/tdr_pkg_lanes8.sv
  fi
  if build_verilator tb_output_lanes$lanes tb_output "$package" "${output_files[@]}"; then
    for seed in 1 2 3; do
      expect_pass output_lanes$lanes.seed$seed.verilator "$out/obj_tb_output_lanes$lanes/tb_output" +seed=$seed
    done
    if [ $lanes -eq 8 ]; then
      expect_assertion output_bad_pass.verilator "Assertion failed" "$out/obj_tb_output_lanes$lanes/tb_output" +bad_pass
    fi
  fi
  if build_icarus tb_output "$package" "${output_files[@]}"; then
    expect_pass output_lanes$lanes.icarus vvp -n "$out/tb_output.vvp" +seed=4
  fi
done

# The output bench must fail on a stage whose skid entry can be overwritten.
sed 's/advance <= port_free;/advance <= 1'"'"'b1;/' "$rtl/tdr_output.sv" > "$out/tdr_output_broken.sv"
if cmp -s "$rtl/tdr_output.sv" "$out/tdr_output_broken.sv"; then
  echo "FAIL the broken output stage is unchanged"
  failures=$((failures + 1))
elif build_icarus tb_output "$rtl/tdr_pkg.sv" "$root/tests/periph/tb_output.sv" "$out/tdr_output_broken.sv" "$rtl/tdr_clock_gate.sv" "$icg"; then
  expect_assertion output_broken.icarus "^FAIL tb_output" vvp -n "$out/tb_output.vvp" +seed=1
fi

# register file
axi_files=("$rtl/tdr_pkg.sv" "$root/tests/periph/tb_axi_regs.sv" "$rtl/tdr_axi_regs.sv" "$rtl/tdr_reset_sync.sv")
if build_verilator tb_axi_regs tb_axi_regs "${axi_files[@]}"; then
  for seed in 1 2 3; do
    expect_pass axi_regs.seed$seed.verilator "$out/obj_tb_axi_regs/tb_axi_regs" +seed=$seed
  done
fi
if build_icarus tb_axi_regs "${axi_files[@]}"; then
  expect_pass axi_regs.icarus vvp -n "$out/tb_axi_regs.vvp" +seed=4
fi

# The register bench must fail on a counter that clears twice and on an AXI ready that stays up into the reset.
broken_clear='s/clear_counter\[index\] <= clear_request \& ~clear_seen \&/clear_counter[index] <= clear_request \&/'
broken_ready='s/s_axi_arready <= ~axi_rst_pending \& /s_axi_arready <= /'
for broken in clear ready; do
  if [ $broken = clear ]; then
    sed "$broken_clear" "$rtl/tdr_axi_regs.sv" > "$out/tdr_axi_regs_broken.sv"
  else
    sed "$broken_ready" "$rtl/tdr_axi_regs.sv" > "$out/tdr_axi_regs_broken.sv"
  fi
  if cmp -s "$rtl/tdr_axi_regs.sv" "$out/tdr_axi_regs_broken.sv"; then
    echo "FAIL the broken register file ($broken) is unchanged"
    failures=$((failures + 1))
  elif build_icarus tb_axi_regs "$rtl/tdr_pkg.sv" "$root/tests/periph/tb_axi_regs.sv" "$out/tdr_axi_regs_broken.sv" "$rtl/tdr_reset_sync.sv"; then
    expect_assertion axi_regs_broken_$broken.icarus "^FAIL tb_axi_regs" vvp -n "$out/tb_axi_regs.vvp" +seed=1
  fi
done

if [ $failures -eq 0 ]; then
  echo "PASS all periphery benches"
else
  echo "FAIL $failures periphery runs"
  exit 1
fi
