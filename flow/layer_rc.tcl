# Layer RC of the routed die for the placement and global-route estimates
#
# Extracts a routed database without merging segments, sums each routing
# layer's wire length, resistance and capacitance (coupling included) over
# every signal and clock net, and writes the per-um values at nominal, as
# set_layer_rc takes them (kohm and pF per um). The stock values of the
# platform's setRC.tcl come from small designs; on the die, long nets over
# crowded channels carry more coupling. Run on a routed database: RC_DB, RC_OUT.
source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/parasitics.tcl
read_db $::env(RC_DB)
set_kit_cut_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules -max_res 0 -no_merge_via_res

set length [dict create]
set res [dict create]
set cap [dict create]
set nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr nets
  foreach rseg [$net getRSegs] {
    set shape [$wire getShape [$rseg getShapeId]]
    if {![$shape isSegment]} {
      continue
    }
    set layer [[$shape getTechLayer] getName]
    if {![dict exists $length $layer]} {
      dict set length $layer 0.0
      dict set res $layer 0.0
      dict set cap $layer 0.0
    }
    dict set length $layer [expr {[dict get $length $layer] + [ord::dbu_to_microns [expr {max([$shape getDX], [$shape getDY])}]]}]
    dict set res $layer [expr {[dict get $res $layer] + [$rseg getResistance 0]}]
    dict set cap $layer [expr {[dict get $cap $layer] + [$rseg getTotalCapacitance 0]}]
  }
}
set out [open $::env(RC_OUT) w]
puts $out "# Layer RC at nominal from the extraction of $::env(RC_DB) ($nets nets), by flow/layer_rc.tcl"
puts $out "# layer length_um resistance_kohm_per_um capacitance_pf_per_um"
dict for {layer total} $length {
  if {$total <= 0} {
    continue
  }
  # rsegs carry ohms and fF
  puts $out [format "%s %.0f %.4e %.4e" $layer $total [expr {[dict get $res $layer] / $total / 1000.0}] [expr {[dict get $cap $layer] / $total / 1000.0}]]
}
close $out
puts "layer_rc: wrote $::env(RC_OUT)"
