# Constraints and parasitic estimates, after the design is loaded. The
# SDC carries the derates and uncertainty.
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Estimates before extraction: where the level has layer RC measured on its own
# routed wires (flow/rc/LEVEL.layer_rc, by flow/layer_rc.tcl), Metal2 to Metal5 take
# those values, and the vias the kit's resistance, at each corner with signoff's
# capacitance factor (parasitics.tcl). The platform's setRC.tcl, from small designs,
# gave Metal5 86 aF/um where the die's extraction reads 161, and vias a tenth of the
# kit's 20 ohm.
set layer_rc_file [file join [file dirname [info script]] rc $::env(LEVEL).layer_rc]
if {[file exists $layer_rc_file]} {
  source [file dirname [info script]]/parasitics.tcl
  set channel [open $layer_rc_file]
  set layer_rc {}
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^(Metal[2-5])\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> layer length res cap]} {
      dict set layer_rc $layer [list $length $res $cap]
    }
  }
  close $channel
  if {[dict size $layer_rc] != 4} {
    error "timing: $layer_rc_file gives [dict size $layer_rc] of the 4 layers Metal2 to Metal5"
  }
  foreach corner [sta::scenes] {
    set factor [dict get $corner_cap_factor $corner]
    set total_length 0.0
    set total_res 0.0
    set total_cap 0.0
    dict for {layer values} $layer_rc {
      lassign $values length res cap
      set_layer_rc -corner $corner -layer $layer -resistance $res -capacitance [expr {$cap * $factor}]
      set total_length [expr {$total_length + $length}]
      set total_res [expr {$total_res + $length * $res}]
      set total_cap [expr {$total_cap + $length * $cap * $factor}]
    }
    foreach via {Via1 Via2 Via3 Via4} {
      set_layer_rc -corner $corner -via $via -resistance 0.020
    }
    # Placement estimates: the length-weighted mean of the layers
    set_wire_rc -corner $corner -signal -resistance [expr {$total_res / $total_length}] -capacitance [expr {$total_cap / $total_length}]
    set_wire_rc -corner $corner -clock -resistance [expr {$total_res / $total_length}] -capacitance [expr {$total_cap / $total_length}]
  }
  puts "timing: layer RC from $layer_rc_file at corners [sta::scenes]"
}

# The forwarded clock reaches its pad through the toggle flop and the pad
# itself, as the data do, so that latency counts before the tree is built
if {[llength [get_clocks -quiet clk_out]] > 0} {
  set_propagated_clock [get_clocks clk_out]
}
set_dont_use [get_lib_cells $dont_use_cells]

# Slack figures in ns: setup at the slow corner, hold at both
proc report_slack_figures {stage} {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  puts [format "%s: slow setup worst slack %.3f ns tns %.3f ns" $stage \
    [expr {[sta::worst_slack_scene $slow max] * 1e9}] \
    [expr {[sta::total_negative_slack_scene_cmd $slow max] * 1e9}]]
  puts [format "%s: hold worst slack slow %.3f ns fast %.3f ns" $stage \
    [expr {[sta::worst_slack_scene $slow min] * 1e9}] [expr {[sta::worst_slack_scene $fast min] * 1e9}]]
}

# repair_timing can string dozens of rebuffer cells in series on one path
# and then fail on it. Such chains are taken out before the next repair, which
# then runs without new buffers.
proc remove_buffer_chains {} {
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]] &&
        [string match sg13g2_buf_* [[[lindex $loads 0] getMaster] getName]]} {
      dict set chained [$inst getName] 1
      dict set chained [[lindex $loads 0] getName] 1
    }
  }
  puts "remove_buffer_chains: [dict size $chained] buffers in series"
  # An empty list would strip every buffer, the clock tree too
  if {[dict size $chained] > 0} {
    remove_buffers {*}[dict keys $chained]
  }
}

proc repair_setup {} {
  repair_timing -setup -skip_last_gasp
  remove_buffer_chains
  repair_timing -setup -skip_last_gasp -sequence "unbuffer,sizeup,swap,clone"
}

# Clock pins of registers, latches, clock gates, SRAMs and the partition whose slew
# at SCENE is over LIMIT (ns), as {pin slew} pairs, worst first. The tree's own
# buffers and inverters are left out: signoff judges the sinks' clock pins. The
# limit is set on the whole design for one report and then put back at Liberty's
# 2.5074 ns (OpenSTA's -clock_path limit is not reported by report_check_types).
proc clock_pins_over {limit scene} {
  if {[lsearch -exact [sta::scenes] $scene] < 0} {
    error "clock_pins_over: corner $scene is not loaded"
  }
  set_max_transition $limit [current_design]
  # with_output_to_variable runs its body at the global level: the command goes in whole
  with_output_to_variable ::clock_pins_report [list report_check_types -max_slew -scenes $scene -violators -no_line_splits -digits 4]
  set report $::clock_pins_report
  set_max_transition 2.5074 [current_design]
  set over {}
  foreach line [split $report "\n"] {
    if {![regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\(VIOLATED\)} $line -> name lim slew slack]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0 || [get_property $pin direction] ne "input" || ![get_property $pin is_clock]} {
      continue
    }
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {[regexp {^sg13g2_(buf|inv|antenna)} [$master getName]]} {
      continue
    }
    lappend over [list $name $slew]
  }
  return [lsort -real -decreasing -index 1 $over]
}

# Electrical figures in one line a corner: slew, capacitance and fanout violators
# against Liberty's limits, and the clock pins over 150 ps at the typical corner,
# where signoff judges clock-pin slew
proc report_electrical_figures {stage} {
  foreach scene [sta::scenes] {
    with_output_to_variable ::electrical_report [list report_check_types -max_slew -max_capacitance -max_fanout -scenes $scene -violators -no_line_splits]
    puts "$stage: $scene [llength [lsearch -all [split $::electrical_report "\n"] "*(VIOLATED)*"]] slew, capacitance or fanout violators"
  }
  if {[lsearch -exact [sta::scenes] typ] >= 0} {
    # A limit of 1 ps lists every clock pin, worst first
    set pins [clock_pins_over 0.001 typ]
    set over 0
    foreach item $pins {
      if {[lindex $item 1] > 0.150} {
        incr over
      }
    }
    puts "$stage: [llength $pins] clock pins at typ, $over over 150 ps, worst [lindex $pins 0]"
  }
}
