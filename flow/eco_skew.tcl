# Scripted ECO on a routed database: useful skew for the registers whose setup is
# still under the margin. A register's clock arrives later through a buffer or
# delay cell put between its clock net and its clock pin, so its data has that
# much longer, while the paths that it launches start that much later. Registers
# on one clock net share one cell. Where the later clock takes the hold slack of a
# register's scan input under the margin, a delay cell goes ahead of that pin
# alone (the scan path has the shift clock's 40 ns and a direct wire in the
# functional mode). The cells are made in odb, no repair command runs, and
# flow/eco_route.tcl legalizes and routes them.
#
# Why: in run r28 the die ended at -0.077 ns of setup in the fit's load_max
# comparison and two solver entries (19 endpoints, 0.65 ns in all), and a third
# round of flow/eco.tcl crashed in the resizer in four trials. The registers have
# room: hold into them at least +0.284 ns (fast) and setup from them at least
# +4.289 ns (slow) on r28's final database.
#
# The rule reads the previous stage's extraction, one SPEF per corner with
# signoff's factors; the nets that the trials make or change fall back to the
# placement estimate. In each pass, the registers under ECO_SETUP_MARGIN (default
# 0.1 ns) at the slow corner are grouped by clock net, worst first. For each group,
# each master of ECO_SKEW_CELLS is tried (a group already behind a skew cell tries
# the others in its place), with the scan inputs' delay cells that it needs, and
# the design is timed again. The best trial stands if it raises the sum of the
# setup shortfalls under the margin by 1 ps or more, leaves worst setup no worse,
# keeps each data input of the group at or above ECO_HOLD_MARGIN (default 0.08 ns)
# or no worse than before where it was under it, leaves hold at both corners at or
# above the smaller of that margin and the hold before it, and adds no clock pin
# over 0.1425 ns at the typical corner (signoff's 150 ps less the rounds' guard of
# 5%).
source [file dirname [info script]]/open.tcl

set eco_from $::env(ECO_FROM)
set eco_to $::env(ECO_TO)
read_db $build_dir/$eco_from.odb
set block [ord::get_db_block]
source [file dirname [info script]]/timing.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source [file dirname [info script]]/forwarded_clock.tcl
source [file dirname [info script]]/parasitics.tcl
remove_fillers
estimate_parasitics -placement
read_corner_spefs $build_dir/$eco_from
report_slack_figures eco_skew_before
if {[lsearch -exact [sta::scenes] typ] < 0} {
  error "eco_skew: the typical corner is not loaded (FLOW_CORNERS)"
}

set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.1}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.08}]
set passes [expr {[info exists ::env(ECO_PASSES)] ? $::env(ECO_PASSES) : 4}]
set skew_cells [expr {[info exists ::env(ECO_SKEW_CELLS)] ? $::env(ECO_SKEW_CELLS) :
  "sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1"}]
set scan_delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set clock_slew_guard 0.1425
foreach name [concat $skew_cells $scan_delay_cells] {
  if {[[ord::get_db] findMaster $name] eq "NULL"} {
    error "eco_skew: no master $name"
  }
}
puts "eco_skew: margins setup $setup_margin ns, hold $hold_margin ns, clock pins $clock_slew_guard ns at typ; cells $skew_cells"

source [file dirname [info script]]/eco_route.tcl
set before [eco_snapshot]

proc hold_now {} {
  return [expr {min([sta::worst_slack_scene [sta::find_scene slow] min], [sta::worst_slack_scene [sta::find_scene fast] min]) * 1e9}]
}

# Registers under the margin at the slow corner, worst first: a list of
# {instance slack_ns}, one entry a register
proc registers_under_margin {} {
  set registers {}
  set seen [dict create]
  foreach path [sta::find_timing_paths -path_delay max -sort_by_slack -group_path_count 2000 -endpoint_path_count 1 \
      -slack_max $::setup_margin] {
    # Output ports have no instance
    if {[catch {sta::sta_to_db_pin [$path pin]} iterm] || $iterm eq "NULL" || $iterm eq ""} {
      continue
    }
    set inst [$iterm getInst]
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$iterm getMTerm] eq [$clock getMTerm] || ![string match sg13g2_* [[$inst getMaster] getName]]} {
      continue
    }
    if {[dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    lappend registers [list $inst [expr {[$path slack] * 1e9}]]
  }
  return $registers
}

# Setup figures: worst slack and the sum of shortfalls under the margin (ns)
proc setup_now {} {
  set worst [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e9}]
  set sum 0.0
  foreach path [sta::find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $::setup_margin] {
    set sum [expr {$sum + [$path slack] * 1e9 - $::setup_margin}]
  }
  return [list $worst $sum]
}

# Hold slack (ns, worst of the corners) at each data input of these registers,
# the clock pin aside: a dictionary pin name to slack
proc register_holds {registers} {
  set holds [dict create]
  foreach inst $registers {
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal] || $name eq "CLK" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [sta::find_pin "[$inst getName]/$name"]
      if {$pin eq "NULL" || $pin eq ""} {
        error "eco_skew: no pin [$inst getName]/$name in the timer"
      }
      set slack [get_property $pin slack_min]
      if {$slack ne "" && $slack < 1e29} {
        dict set holds "[$inst getName]/$name" $slack
      }
    }
  }
  return $holds
}

# A trial keeps every data input of the group at or above the hold margin, or
# no worse than before where it was already under it
proc holds_stand {before after} {
  dict for {name slack} $after {
    set floor $::hold_margin
    if {[dict exists $before $name]} {
      set floor [expr {min($floor, [dict get $before $name])}]
    }
    if {$slack < $floor - 0.0005} {
      return 0
    }
  }
  return 1
}

proc clock_pins_over_guard {} {
  return [llength [clock_pins_over $::clock_slew_guard typ]]
}

# A cell between net and the given pins, placed at their centre; returns it
proc insert_cell {master_name net iterms name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  set out [odb::dbNet_create $block "${name}_net"]
  if {[$net getSigType] eq "CLOCK"} {
    $out setSigType CLOCK
  }
  set xs 0
  set ys 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    incr xs [expr {([$box xMin] + [$box xMax]) / 2}]
    incr ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set n [llength $iterms]
  $inst setLocation [expr {$xs / $n - [$master getWidth] / 2}] [expr {$ys / $n - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  foreach {pin supply} {VDD VDD VSS VSS} {
    [$inst findITerm $pin] connect [$block findNet $supply]
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $out
  }
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $out
  set_load [new_net_load $out $inst] [get_nets [$out getName]]
  return $inst
}

# A new net has no extracted wire: its load is estimated from the half perimeter
# of its pins' box and the routed die's mean capacitance per um
# (flow/rc/havre_gbb.layer_rc, Metal2 to Metal5 about 1.5e-4 pF/um) with 30% over
# it for detours, on top of the pins' own capacitance. Only the driver's side of
# the clock or scan net that lost the pins keeps its extracted wire.
proc new_net_load {net inst} {
  set box [$inst getBBox]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set y0 [$box yMin]
  set y1 [$box yMax]
  foreach iterm [$net getITerms] {
    set b [[$iterm getInst] getBBox]
    set x0 [expr {min($x0, [$b xMin])}]
    set x1 [expr {max($x1, [$b xMax])}]
    set y0 [expr {min($y0, [$b yMin])}]
    set y1 [expr {max($y1, [$b yMax])}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {1.3 * 1.5e-4 * double(($x1 - $x0) + ($y1 - $y0)) / $dbu}]
}

# Undo insert_cell: the pins go back to the cell's input net
proc remove_cell {inst} {
  set in [[$inst findITerm A] getNet]
  set out [[$inst findITerm X] getNet]
  foreach iterm [$out getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $in
    }
  }
  set_load 0 [get_nets [$out getName]]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out
}

# Delay cells ahead of the scan inputs of these registers whose hold slack reads
# under the margin: the shortest of scan_delay_cells that brings each to the
# margin, or the longest; returns the cells made
set scan_index 0
proc guard_scan_inputs {registers} {
  set made {}
  foreach inst $registers {
    set iterm [$inst findITerm SCD]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/SCD"]
    if {$pin eq "NULL" || $pin eq ""} {
      error "eco_skew: no pin [$inst getName]/SCD in the timer"
    }
    if {[get_property $pin slack_min] >= $::hold_margin} {
      continue
    }
    set cell [insert_cell [lindex $::scan_delay_cells 0] [$iterm getNet] [list $iterm] "skew_scan_$::scan_index"]
    incr ::scan_index
    foreach name [lrange $::scan_delay_cells 1 end] {
      if {[get_property $pin slack_min] >= $::hold_margin} {
        break
      }
      $cell swapMaster [[ord::get_db] findMaster $name]
    }
    lappend made $cell
  }
  return $made
}

set skew_index 0
set skewed 0
set scan_guarded 0
set edits {}
for {set pass 1} {$pass <= $passes} {incr pass} {
  set registers [registers_under_margin]
  if {[llength $registers] == 0} {
    break
  }
  # Groups by clock net, in the order of their worst register
  set groups [dict create]
  foreach item $registers {
    set inst [lindex $item 0]
    set net [[$inst findITerm CLK] getNet]
    dict lappend groups [$net getName] $inst
  }
  set changed 0
  dict for {net_name members} $groups {
    lassign [setup_now] setup sum
    set hold [hold_now]
    set over [clock_pins_over_guard]
    set group_holds [register_holds $members]
    set net [$block findNet $net_name]
    set driver [$net getFirstOutput]
    set current ""
    if {$driver ne "NULL" && [string match skew_clk_* [[$driver getInst] getName]]} {
      set current [[$driver getInst] getMaster]
    }
    set best ""
    set best_sum $sum
    foreach name $::skew_cells {
      if {$current ne "" && [$current getName] eq $name} {
        continue
      }
      set master [[ord::get_db] findMaster $name]
      if {$current eq ""} {
        set cell [insert_cell $name $net [lmap inst $members {$inst findITerm CLK}] "skew_clk_$skew_index"]
      } else {
        set cell [$driver getInst]
        $cell swapMaster $master
      }
      set guards [guard_scan_inputs $members]
      lassign [setup_now] new_setup new_sum
      set new_hold [hold_now]
      set new_over [clock_pins_over_guard]
      set new_group_holds [register_holds $members]
      set group_hold [tcl::mathfunc::min {*}[dict values $new_group_holds]]
      set stands [expr {$new_sum >= $best_sum + 0.001 && $new_setup >= $setup - 0.0005 &&
        $new_hold >= min($hold, $hold_margin) - 0.0005 && $new_over <= $over &&
        [holds_stand $group_holds $new_group_holds]}]
      puts [format "eco_skew: pass %d, %d registers on %s, %s: setup %.3f to %.3f ns, shortfall %.3f to %.3f ns, hold %.3f to %.3f ns (group %.3f ns), %d scan delay cells, %d clock pins over%s" \
        $pass [llength $members] $net_name $name $setup $new_setup $sum $new_sum $hold $new_hold $group_hold [llength $guards] $new_over \
        [expr {$stands ? ", best so far" : ""}]]
      if {$stands} {
        set best $name
        set best_sum $new_sum
      }
      foreach guard $guards {
        remove_cell $guard
      }
      if {$current eq ""} {
        remove_cell $cell
      } else {
        $cell swapMaster $current
      }
    }
    if {$best eq ""} {
      continue
    }
    # The best trial once more, to stay
    if {$current eq ""} {
      set cell [insert_cell $best $net [lmap inst $members {$inst findITerm CLK}] "skew_clk_$skew_index"]
      incr skew_index
      incr skewed
      lappend edits $cell
    } else {
      set cell [$driver getInst]
      $cell swapMaster [[ord::get_db] findMaster $best]
    }
    set guards [guard_scan_inputs $members]
    incr scan_guarded [llength $guards]
    lappend edits {*}$guards
    lassign [setup_now] new_setup new_sum
    puts [format "eco_skew: pass %d, %s for %d registers on %s: setup %.3f to %.3f ns, hold %.3f to %.3f ns" \
      $pass $best [llength $members] $net_name $setup $new_setup $hold [hold_now]]
    incr changed
  }
  if {$changed == 0} {
    puts "eco_skew: pass $pass, no trial stands"
    break
  }
}
puts "eco_skew: $skewed clock cells, $scan_guarded scan delay cells"
if {[llength $edits] == 0} {
  puts "eco_skew: nothing to skew, $eco_from.odb written as $eco_to.odb"
  write_db $build_dir/$eco_to.odb
  exit
}
# The same extracted wires with the new cells, before legalizing and routing
report_slack_figures eco_skew_after

eco_route $before {} $eco_to
