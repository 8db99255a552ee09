# Synthesis of one level: yosys -c flow/synth.tcl
yosys -import
source [file dirname [info script]]/kit.tcl

set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
set period_ps $::env(CLOCK_PERIOD_PS)

# Kit cells as black boxes
read_liberty -lib $stdcell_lib(slow)
read_liberty -lib $io_lib(slow)
foreach master $sram_masters {
  read_liberty -lib $sram_lib($master,slow)
}

# The partition is hardened on its own, so the top sees only its ports.
# read_slang flattens every module it elaborates, which is why the
# partition's netlist is read as a black box instead of its RTL.
if {$level eq "havre_gbb"} {
  read_verilog -lib $::env(CORR_DIR)/synth.v
}

# RTL
read_slang --top $level {*}$::env(RTL_FILES)
hierarchy -top $level

# Register arrays become flops before synthesis proper, so that each flop
# keeps the name of its array word and bit as in the RTL (memory_share
# would otherwise widen an array into one word, and the flops' names would
# no longer say which word they hold). State machines keep the RTL's
# encoding (-nofsm), so that every register of the RTL has its partner in
# the netlist.
yosys proc
flatten
memory_collect
memory_map
opt_clean
synth -top $level -flatten -noabc -nofsm
opt -purge
check -assert

# Registers take the name of the RTL signal they drive
splitnets
yosys rename -wire -suffix _reg t:*DFF*
opt_clean

# Flops, then logic mapped for delay at the core clock period
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $stdcell_lib(slow) {*}$dont_use_args
opt
setundef -zero
abc -script "+strash;dch;map -D $period_ps -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c" \
  -D $period_ps -liberty $stdcell_lib(slow) {*}$dont_use_args
splitnets
opt_clean -purge

# Ties and pass-through buffers
hilomap -singleton -hicell {*}$tiehi_cell -locell {*}$tielo_cell
insbuf -buf {*}$buffer_cell
check -assert -mapped

# Reports: all cells, then logic alone without buffers and ties
set lib_args [list -liberty $stdcell_lib(slow)]
tee -q -o $out_dir/synth_stat.txt stat {*}$lib_args
select -set logic $level/t:* $level/t:sg13g2_buf_* %d $level/t:sg13g2_tie* %d
tee -q -o $out_dir/synth_logic_stat.txt stat {*}$lib_args @logic

write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
