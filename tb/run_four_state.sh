#!/bin/sh
# Icarus four-state run on the synthesized netlists of havre_gbb and gbb_corr; extra arguments go to vvp
set -e
cd "$(dirname "$0")/.."
: "${PDK_ROOT:?PDK_ROOT must point at the PDK}"
build=${BUILD:-build}

# Icarus does not read all of the RTL, so the run takes the netlists of make synth-corr synth-top
top=$build/havre_gbb/synth.v
corr=$build/gbb_corr/synth.v
for netlist in $top $corr; do
  if [ ! -s $netlist ]; then
    echo "FOUR STATE FAIL: $netlist is missing (make synth-corr synth-top)"
    exit 1
  fi
done

work=$build/four_state
mkdir -p $work

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
models="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
  $kit/sg13g2_io/verilog/sg13g2_io.v
  $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v
  $sram/RM_IHPSG13_1P_512x16_c2_bm_bist.v $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v
  $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

# Icarus says sorry for every cell timing path with ifnone, which a zero-delay run does not use,
# so those lines are kept out of the output
status=0
iverilog -g2012 -gno-specify -o $work/four_state.vvp -s havre_gbb_four_state $top $corr $models tb/four_state.sv \
  > $work/compile.log 2>&1 || status=$?
grep -v 'sorry: ifnone with an edge-sensitive path' $work/compile.log || true
if [ $status -ne 0 ]; then
  echo "FOUR STATE FAIL: iverilog exit $status"
  exit 1
fi

status=0
vvp -n $work/four_state.vvp "$@" > $work/four_state.log 2>&1 || status=$?
cat $work/four_state.log
[ $status -eq 0 ] && grep -q '^FOUR STATE PASS' $work/four_state.log
