#!/bin/sh
# Icarus four-state run of havre_gbb with the kit's cell, pad and SRAM models; extra arguments go to vvp
set -e
cd "$(dirname "$0")/.."
: "${PDK_ROOT:?PDK_ROOT must point at the PDK}"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
work=build/four_state
mkdir -p $work

rtl="rtl/gbb_pkg.sv $(ls rtl/*.sv | grep -v '/gbb_pkg.sv$')"
sram=$kit/sg13g2_sram/verilog
models="$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_io/verilog/sg13g2_io.v
  $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v
  $sram/RM_IHPSG13_1P_512x16_c2_bm_bist.v $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v
  $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

iverilog -g2012 -o $work/four_state.vvp -s havre_gbb_four_state $rtl $models tb/four_state.sv
vvp -n $work/four_state.vvp "$@" | tee $work/four_state.log
grep -q '^FOUR STATE PASS' $work/four_state.log
