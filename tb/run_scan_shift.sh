#!/bin/bash
# Scan shift simulation of one level's gate netlist
# usage: tb/run_scan_shift.sh LEVEL [NETLIST...]
set -u -o pipefail
cd "$(dirname "$0")/.."
: "${PDK_ROOT:?PDK_ROOT must point at the PDK}"

level=${1:-}
shift || true
fail() {
  echo "scan_shift: $level FAIL: $*"
  exit 1
}

build=${BUILD:-build}
case $level in
  gbb_corr)
    chains=3
    define=
    netlists=("${@:-$build/gbb_corr/final.v}")
    ;;
  havre_gbb)
    chains=8
    define=+define+HAVRE_GBB
    if [ $# -gt 0 ]; then
      netlists=("$@")
    else
      netlists=("$build/havre_gbb/final.v" "$build/gbb_corr/final.v")
    fi
    ;;
  *)
    echo "usage: tb/run_scan_shift.sh gbb_corr|havre_gbb [NETLIST...]"
    exit 1
    ;;
esac
chain_file=${CHAIN_FILE:-$build/$level/scan_chains.txt}
work=${SCAN_WORK:-$build/scan_shift}/$level
seed=${SEED:-1}
jobs=${JOBS:-4}

for tool in verilator yosys timeout; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
for netlist in "${netlists[@]}"; do
  [ -s "$netlist" ] || fail "netlist $netlist is missing (make final-corr final-top)"
done
[ -s "$chain_file" ] || fail "chain file $chain_file is missing"
rm -rf "$work"
mkdir -p "$work" || fail "cannot create $work"

# Chain lengths from the flow
declare -a lengths
while read -r line; do
  [ "$line" = order ] && break
  if [[ $line =~ ^chain\ ([0-9]+)\ flops\ ([0-9]+)\ top_flops\ ([0-9]+)\ lockups\ ([0-9]+)$ ]]; then
    chain=${BASH_REMATCH[1]}
    [ -z "${lengths[$chain]:-}" ] || fail "chain $chain is listed twice in $chain_file"
    lengths[$chain]=${BASH_REMATCH[2]}
  else
    fail "unparsed line in $chain_file: $line"
  fi
done < "$chain_file"
listed=0
plusargs=()
for ((chain = 0; chain < chains; chain++)); do
  [ -n "${lengths[$chain]:-}" ] || fail "chain $chain is not in $chain_file"
  listed=$((listed + lengths[chain]))
  plusargs+=("+length$chain=${lengths[$chain]}")
done
[ ${#lengths[@]} -eq $chains ] || fail "$chain_file lists ${#lengths[@]} chains, expected $chains"

# Every scan flop of the netlists must sit on a chain
scan_flops=$(cat "${netlists[@]}" | grep -c -E '^\s*sg13g2_sdf[a-z0-9_]+\s')
[ "$scan_flops" -eq "$listed" ] || fail "netlists hold $scan_flops scan flops, chains list $listed"

# Cell models
# Standard cells come from the Liberty functions because Verilator cannot read the
# kit's UDP models; the clock gate's model is in the bench. Pads and SRAMs use the
# kit's Verilog.
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
liberty=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
yosys -q -l "$work/cells.log" -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $work/stdcell_cells.v" \
  > /dev/null || fail "yosys could not write the cell models (see $work/cells.log)"
models=("$work/stdcell_cells.v")
if [ "$level" = havre_gbb ]; then
  models+=("$kit/sg13g2_io/verilog/sg13g2_io.v")
  sram=$kit/sg13g2_sram/verilog
  for macro in $(cat "${netlists[@]}" | grep -o -E '^\s*RM_IHPSG13_[A-Za-z0-9_]+' | sort -u); do
    [ -s "$sram/$macro.v" ] || fail "no model for $macro"
    models+=("$sram/$macro.v")
  done
  models+=("$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
fi

# Build
# The pad models declare pad as inout, which Verilator then assigns back to the
# top's input ports; ASSIGNIN is waived because no input pad drives its pad. The
# shift itself takes well under a second, so the C++ is compiled unoptimized.
start=$(date +%s)
timeout 3600 verilator --binary --timing -j "$jobs" --timescale 1ns/1ps --x-initial unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-SPECIFYIGN -Wno-ASSIGNIN $define +define+FUNCTIONAL \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --top-module scan_shift_tb -Mdir "$work/obj" -o scan_shift \
  "${models[@]}" "${netlists[@]}" tb/scan_shift_tb.sv > "$work/build.log" 2>&1 \
  || fail "Verilator build failed (see $work/build.log)"
built=$(date +%s)

# Shift, with every flop starting from a random value
timeout 600 "$work/obj/scan_shift" "${plusargs[@]}" +seed="$seed" +verilator+rand+reset+2 +verilator+seed+"$seed" \
  > "$work/shift.log" 2>&1 || fail "simulation failed (see $work/shift.log)"
finished=$(date +%s)

# Results
status=0
seen=0
ended=0
while read -r line; do
  if [[ $line =~ ^SCAN_SHIFT\ chain\ ([0-9]+)\ length\ ([0-9]+)\ latency\ (-?[0-9]+)\ alternating_errors\ ([0-9]+)\ random_errors\ ([0-9]+)$ ]]; then
    chain=${BASH_REMATCH[1]}
    length=${BASH_REMATCH[2]}
    latency=${BASH_REMATCH[3]}
    alternating=${BASH_REMATCH[4]}
    random=${BASH_REMATCH[5]}
    if [ "$chain" -ne "$seen" ] || [ "$length" -ne "${lengths[$chain]}" ]; then
      fail "result line out of order: $line"
    fi
    seen=$((seen + 1))
    if [ "$latency" -eq "$length" ] && [ "$alternating" -eq 0 ] && [ "$random" -eq 0 ]; then
      echo "scan_shift: $level chain $chain: $length flops, alternating ok, random ok"
    else
      [ "$latency" -lt 0 ] && latency="none (random pattern never returned)"
      echo "scan_shift: $level chain $chain: FAIL, $length flops listed, latency $latency," \
        "$alternating alternating and $random random bits wrong at $length"
      status=1
    fi
  elif [[ $line =~ ^SCAN_SHIFT\ end\ cycles\ [0-9]+\ seed\ [0-9]+$ ]]; then
    ended=1
  elif [[ $line == SCAN_SHIFT* ]]; then
    fail "unparsed result line: $line"
  fi
done < "$work/shift.log"
[ $seen -eq $chains ] || fail "$seen of $chains chains reported (see $work/shift.log)"
[ $ended -eq 1 ] || fail "no end line (see $work/shift.log)"

echo "scan_shift: $level $( [ $status -eq 0 ] && echo passed || echo FAILED ), $chains chains, $scan_flops scan flops," \
  "build $((built - start)) s, shift $((finished - built)) s"
exit $status
