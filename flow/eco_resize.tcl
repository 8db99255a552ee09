# Scripted ECO on a routed database: the cells on the paths still under the setup
# margin whose own delay is large are given a stronger master in place, the other
# cells stay locked while the changed ones are legalized, and only the nets on
# changed or moved cells are routed again (flow/eco_route.tcl, which says why no
# repair command runs in this session).
#
# The rule reads the previous round's extraction, one SPEF per corner with
# signoff's factors. In each pass, on every path under ECO_SETUP_MARGIN (default
# 0.1 ns) at the slow corner, a cell whose own delay is at least ECO_WEAK_DELAY
# (default 0.15 ns) takes its next stronger master (a buffer or inverter of drive 1
# or 2 goes to drive 8), and the design is timed again on the same wires; a pass
# that would leave hold negative is undone. On r17's second-round database the
# rule at 0.15 ns took 29 cells in one pass and setup from -0.209 to +0.102 ns
# before routing (at 0.25 ns, 6 cells and -0.001 ns). ECO_LIST may name further
# cells, one "instance master" pair a line; an instance that is not in the
# database stops the stage.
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
read_corner_spefs $build_dir/$eco_from
report_slack_figures eco_resize_before

set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.1}]
set weak_delay [expr {[info exists ::env(ECO_WEAK_DELAY)] ? $::env(ECO_WEAK_DELAY) : 0.15}]
set passes [expr {[info exists ::env(ECO_PASSES)] ? $::env(ECO_PASSES) : 6}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.08}]

source [file dirname [info script]]/eco_route.tcl
set before [eco_snapshot]

# The next stronger master of the same cell: a buffer or inverter of drive 1 or
# 2 goes to drive 8, any other cell to the next drive that the library has
proc stronger_master {master_name} {
  if {![regexp {^(sg13g2_\w+?)_(\d+)$} $master_name -> base drive]} {
    return ""
  }
  if {[regexp {^sg13g2_(buf|inv)$} $base] && $drive <= 2} {
    return ${base}_8
  }
  foreach next {2 4 8 16} {
    if {$next > $drive && [[ord::get_db] findMaster ${base}_$next] ne "NULL"} {
      return ${base}_$next
    }
  }
  return ""
}

proc worst_slacks {} {
  return [list [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e9}] \
    [expr {min([sta::worst_slack_scene [sta::find_scene slow] min], [sta::worst_slack_scene [sta::find_scene fast] min]) * 1e9}]]
}

# Hold buffers on setup paths: a delay cell that hold repair put ahead of a branch
# also delays the branch that needed no help (run r19: hold28580, 0.770 ns, first on
# the worst path, u_core.smst_wdata[7]_reg to u_core.u_obs.multiplicand[48]_reg,
# -0.011 ns, where resizing only made it worse). The path's next cell moves onto the
# delay cell's input net, or else the delay cell gets a shorter master. An edit stands
# when hold stays at or above zero and setup no worse, and it may take hold below the
# rounds' own margin only for a gain in worst setup. Run r21's eco3 shortened hold29455
# for no gain (setup -0.213 ns before and after) and left fast hold at +0.009 ns. On
# the same database (run t6e) this rule keeps its sg13g2_dlygate4sd3_1, and the passes
# took setup to +0.089 ns with fast hold still at +0.077 ns.
proc delay_edit_stands {setup hold new_setup new_hold} {
  if {$new_hold < 0 || $new_setup < $setup} {
    return 0
  }
  # A gain counts from 1 ps, the figures' own resolution
  if {$new_hold < $::hold_margin && $new_hold < $hold && $new_setup < $setup + 0.001} {
    return 0
  }
  return 1
}

set bypassed 0
set bypassed_nets {}
set swapped [dict create]
lassign [worst_slacks] setup hold
if {$setup < $setup_margin} {
  with_output_to_variable ::eco_paths [list report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $setup_margin -format full -digits 3 -no_line_splits]
  set moves [dict create]
  set previous ""
  foreach line [split $::eco_paths "\n"] {
    if {[string match "Startpoint:*" $line]} {
      set previous ""
    }
    if {![regexp {^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]\s+(\S+)/(\S+)\s+\((sg13g2_\w+)\)} $line -> delay time name pin master]} {
      continue
    }
    if {$previous ne "" && ![dict exists $moves "$previous $name"]} {
      dict set moves "$previous $name" 1
    }
    set previous [expr {[string match sg13g2_dlygate* $master] ? $name : ""}]
  }
  foreach pair [dict keys $moves] {
    lassign $pair delay_name load_name
    set delay_cell [$block findInst $delay_name]
    set load [$block findInst $load_name]
    if {$delay_cell eq "NULL" || $load eq "NULL" || [$load isDoNotTouch]} {
      continue
    }
    set out_net [[$delay_cell findITerm X] getNet]
    set in_net [[$delay_cell findITerm A] getNet]
    set load_pin ""
    foreach iterm [$load getITerms] {
      if {[$iterm getNet] eq $out_net && [$iterm isInputSignal]} {
        set load_pin $iterm
      }
    }
    if {$load_pin eq "" || $in_net eq "NULL"} {
      continue
    }
    $load_pin disconnect
    $load_pin connect $in_net
    lassign [worst_slacks] new_setup new_hold
    if {![delay_edit_stands $setup $hold $new_setup $new_hold]} {
      $load_pin disconnect
      $load_pin connect $out_net
      puts [format "eco_resize: %s kept behind %s, setup %.3f ns and hold %.3f ns without it" $load_name $delay_name $new_setup $new_hold]
      # The other branch needs some delay, but perhaps less: a shorter delay cell
      set master [[$delay_cell getMaster] getName]
      foreach shorter {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1} {
        if {[string compare $shorter $master] >= 0 || [dict exists $swapped $delay_name]} {
          continue
        }
        $delay_cell swapMaster [[ord::get_db] findMaster $shorter]
        lassign [worst_slacks] new_setup new_hold
        if {![delay_edit_stands $setup $hold $new_setup $new_hold]} {
          $delay_cell swapMaster [[ord::get_db] findMaster $master]
          puts [format "eco_resize: %s not %s, setup %.3f ns and hold %.3f ns with it" $delay_name $shorter $new_setup $new_hold]
          continue
        }
        puts [format "eco_resize: %s from %s to %s, setup %.3f to %.3f ns, hold %.3f to %.3f ns" \
          $delay_name $master $shorter $setup $new_setup $hold $new_hold]
        set setup $new_setup
        set hold $new_hold
        dict set swapped $delay_name 1
        incr bypassed
      }
      continue
    }
    puts [format "eco_resize: %s moved ahead of %s, setup %.3f to %.3f ns, hold %.3f to %.3f ns" \
      $load_name $delay_name $setup $new_setup $hold $new_hold]
    set setup $new_setup
    set hold $new_hold
    # A delay cell that served that load alone now drives nothing, and the router
    # stops on its output pin, which no guide visits (DRT-0222, run r20's eco4 on
    # hold29478): such a cell goes, with its output net
    set sinks 0
    foreach iterm [$out_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr sinks
      }
    }
    if {$sinks == 0 && [llength [$out_net getBTerms]] == 0} {
      odb::dbInst_destroy $delay_cell
      odb::dbNet_destroy $out_net
      puts "eco_resize: $delay_name removed, it drove nothing else"
    } else {
      lappend bypassed_nets $out_net
    }
    incr bypassed
  }
}

# Passes: each takes the cells on the paths still under the margin whose own delay
# is at least the threshold, gives each its next stronger master, and times the
# design again on the same wires. A pass that would leave hold negative is undone
# and ends the stage's edits.
set resized 0
for {set pass 1} {$pass <= $passes} {incr pass} {
  lassign [worst_slacks] setup hold
  if {$setup >= $setup_margin} {
    break
  }
  with_output_to_variable ::eco_paths [list report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $setup_margin -format full -digits 3 -no_line_splits]
  set paths 0
  set swaps [dict create]
  foreach line [split $::eco_paths "\n"] {
    if {[string match "*slack (*" $line]} {
      incr paths
    }
    if {![regexp {^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]\s+(\S+)/(\S+)\s+\((sg13g2_\w+)\)} $line -> delay time name pin master]} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL" || $delay < $weak_delay || [dict exists $swaps $name] || [$inst isDoNotTouch]} {
      continue
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
      continue
    }
    set target [stronger_master $master]
    if {$target eq ""} {
      continue
    }
    dict set swaps $name [list $master $target $delay]
  }
  if {[dict size $swaps] == 0} {
    puts "eco_resize: pass $pass, $paths paths under $setup_margin ns, no cell with $weak_delay ns or more that can be made stronger"
    break
  }
  dict for {name swap} $swaps {
    lassign $swap master target delay
    [$block findInst $name] swapMaster [[ord::get_db] findMaster $target]
    puts "eco_resize: pass $pass, $name from $master to $target ($delay ns through it)"
  }
  lassign [worst_slacks] new_setup new_hold
  # A larger cell also loads the stage ahead of it: a pass that leaves setup
  # worse is undone too (run r19's eco3, pass 2: +0.089 to +0.065 ns)
  if {$new_hold < 0 || $new_setup < $setup} {
    dict for {name swap} $swaps {
      [$block findInst $name] swapMaster [[ord::get_db] findMaster [lindex $swap 0]]
    }
    puts [format "eco_resize: pass %d undone, it left setup at %.3f ns and hold at %.3f ns" $pass $new_setup $new_hold]
    break
  }
  incr resized [dict size $swaps]
  puts [format "eco_resize: pass %d, %d paths under the margin, %d cells stronger, setup %.3f to %.3f ns, hold %.3f to %.3f ns" \
    $pass $paths [dict size $swaps] $setup $new_setup $hold $new_hold]
}
if {[info exists ::env(ECO_LIST)]} {
  set channel [open $::env(ECO_LIST)]
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign $line name master_name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco_resize: $name is not in $eco_from.odb"
    }
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "eco_resize: no master $master_name"
    }
    puts "eco_resize: $name from [[$inst getMaster] getName] to $master_name (list)"
    $inst swapMaster $master
    incr resized
  }
  close $channel
}
puts "eco_resize: $resized cells resized, $bypassed delay cells shortened or loads moved ahead of them"
if {$resized == 0 && $bypassed == 0} {
  puts "eco_resize: nothing to resize, $eco_from.odb written as $eco_to.odb"
  write_db $build_dir/$eco_to.odb
  exit
}
# The same extracted wires with the new masters, before legalizing and routing
report_slack_figures eco_resize_after

eco_route $before $bypassed_nets $eco_to
