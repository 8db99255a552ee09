# Clock tree figures of a built database: insertion delay, levels and skew per tree
source [file dirname [info script]]/open.tcl

set clock_db $::env(CLOCK_DB)
if {![file exists $clock_db]} {
  error "clock_trees: no database $clock_db"
}
read_db $clock_db
source [file dirname [info script]]/timing.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]

# Tree cells
# Buffers, inverters and delay cells count as levels, clock gates as levels
# that open a gated subtree, and a test clock mux ends the walk as the root.
# Antenna diodes and pads on a clock net are no sinks.
proc tree_cell_kind {master} {
  if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
    return level
  }
  if {[regexp {^sg13g2_(s?lgcp)} $master]} {
    return gate
  }
  if {[string match sg13g2_mux2* $master]} {
    return root
  }
  if {[regexp {^sg13g2_(antenna|IOPad|fill|decap)} $master]} {
    return none
  }
  return sink
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Walk from a sink's clock net to the root: root name, levels below the
# root, gate instance nearest the sink and levels below that gate
proc tree_path {net} {
  set levels 0
  set gate ""
  set gate_levels 0
  for {set step 0} {$step < 200} {incr step} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      if {[llength [$net getBTerms]] > 0} {
        return [list [[lindex [$net getBTerms] 0] getName] $levels $gate $gate_levels]
      }
      return [list [$net getName] $levels $gate $gate_levels]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    switch [tree_cell_kind $master] {
      level {
        incr levels
        set net [[$inst findITerm A] getNet]
      }
      gate {
        if {$gate eq ""} {
          set gate [$inst getName]
          set gate_levels $levels
        }
        incr levels
        set net [[$inst findITerm CLK] getNet]
      }
      root {
        return [list [$inst getName] $levels $gate $gate_levels]
      }
      default {
        return [list [$inst getName] $levels $gate $gate_levels]
      }
    }
    if {$net eq "NULL"} {
      error "clock_trees: [$inst getName] has an open input on a clock path"
    }
  }
  error "clock_trees: clock path from [$net getName] does not end"
}

# Sinks and gates
# A sink is any input pin on a clock net whose cell is not a tree cell: flop,
# latch, SRAM and partition clock pins
set sinks {}
set gates {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set kind [tree_cell_kind [[$inst getMaster] getName]]
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {$kind eq "sink"} {
      lappend sinks [list $name {*}[tree_path $net]]
    } elseif {$kind eq "gate" && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend gates [list $name {*}[tree_path $net]]
    }
  }
}
if {[llength $sinks] == 0} {
  error "clock_trees: $clock_db has no sink on a clock net"
}

# Clocks by root
set root_clock {
  u_core.u_core_clkmux.u_cell clk_core
  u_core.u_if_clkmux.u_cell clk_if
  u_core.u_ring_clkmux.u_cell clk_ring
}

# Latency: the slow corner's late arrival at the pin (derates included), one
# clock at a time by the mode's case analysis
proc pin_latency {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    error "clock_trees: no timing pin $name"
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF" || abs($arrival) > 1e6} {
    return ""
  }
  return $arrival
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# One row per tree: sinks, latency min, mean, max, skew, levels max and typical
proc tree_row {tree latencies levels} {
  if {[llength $latencies] == 0} {
    error "clock_trees: tree $tree has no timed sink"
  }
  set sorted [lsort -real $latencies]
  set total 0.0
  foreach value $latencies {
    set total [expr {$total + $value}]
  }
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  return [format "%-58s %6d %7.3f %7.3f %7.3f %7.3f %4d %4d" $tree [llength $latencies] \
    $low [expr {$total / [llength $latencies]}] $high [expr {$high - $low}] \
    [tcl::mathfunc::max {*}$levels] [median $levels]]
}

proc report_trees {mode sinks root_clock} {
  set latency [dict create]
  set depth [dict create]
  foreach sink $sinks {
    lassign $sink name root levels gate gate_levels
    set value [pin_latency $name]
    if {$value eq ""} {
      continue
    }
    set clock $root
    if {[dict exists $root_clock $root]} {
      set clock [dict get $root_clock $root]
    }
    if {$mode eq "shift"} {
      set clock "clk_scan via $clock"
    }
    set trees [list $clock]
    # The partition's pin is no leaf: its own tree follows, so it stands alone
    if {[string match u_core.u_corr/* $name]} {
      set trees [list "$clock, partition pin"]
    } elseif {$gate ne ""} {
      regsub {_clone_\d+$} $gate {} gate
      lappend trees "$clock behind $gate"
    } else {
      lappend trees "$clock ungated"
    }
    foreach tree $trees {
      dict lappend latency $tree $value
      dict lappend depth $tree $levels
    }
  }
  puts [format "%-58s %6s %7s %7s %7s %7s %4s %4s" "clock_trees: $mode tree" sinks min mean max skew lvl typ]
  foreach tree [lsort [dict keys $latency]] {
    # An ungated row that repeats its whole tree is left out
    if {[regexp {^(.*) ungated$} $tree -> whole] && [llength [dict get $latency $tree]] == [llength [dict get $latency $whole]]} {
      continue
    }
    puts "clock_trees: $mode [tree_row $tree [dict get $latency $tree] [dict get $depth $tree]]"
  }
  return [list $latency $depth]
}

# Gate latency against its sinks: what an enable path pays
proc report_gates {sinks gates} {
  set sink_latency [dict create]
  foreach sink $sinks {
    lassign $sink name root levels gate gate_levels
    if {$gate eq ""} {
      continue
    }
    set value [pin_latency $name]
    if {$value ne ""} {
      dict lappend sink_latency $gate $value
      dict lappend sink_levels $gate $gate_levels
    }
  }
  set groups [dict create]
  foreach entry $gates {
    lassign $entry name root levels
    set inst [lindex [split $name /] 0]
    set clk [pin_latency $name]
    if {$clk eq "" || ![dict exists $sink_latency $inst]} {
      continue
    }
    set values [dict get $sink_latency $inst]
    set total 0.0
    foreach value $values {
      set total [expr {$total + $value}]
    }
    set mean [expr {$total / [llength $values]}]
    regsub {_clone_\d+$} $inst {} group
    dict lappend groups $group [list $clk $mean [tcl::mathfunc::max {*}[dict get $sink_levels $inst]] $levels]
  }
  puts [format "clock_trees: %-38s %5s %7s %7s %7s %7s %4s %4s" gate count clk sinks paid worst below above]
  foreach group [lsort [dict keys $groups]] {
    set clk_total 0.0
    set sink_total 0.0
    set worst -1e9
    set below 0
    set above 0
    foreach item [dict get $groups $group] {
      lassign $item clk mean sink_levels clk_levels
      set clk_total [expr {$clk_total + $clk}]
      set sink_total [expr {$sink_total + $mean}]
      set worst [expr {max($worst, $mean - $clk)}]
      set below [expr {max($below, $sink_levels)}]
      set above [expr {max($above, $clk_levels)}]
    }
    set count [llength [dict get $groups $group]]
    puts [format "clock_trees: %-38s %5d %7.3f %7.3f %7.3f %7.3f %4d %4d" $group $count \
      [expr {$clk_total / $count}] [expr {$sink_total / $count}] \
      [expr {($sink_total - $clk_total) / $count}] $worst $below $above]
  }
}

puts "clock_trees: $clock_db, [llength $sinks] sinks, [llength $gates] clock gates"
puts "clock_trees: latency in ns at the slow corner from the clock port, levels are tree cells below the root mux"

# A tree that was never built leaves every register on its root net
set built 0
foreach sink $sinks {
  if {[lindex $sink 2] > 0} {
    incr built
  }
}
if {$built == 0} {
  error "clock_trees: $clock_db has no clock tree (no buffer between any sink and its root)"
}

# Clock-pin slew where the typical corner is loaded (FLOW_CORNERS)
if {[lsearch -exact [sta::scenes] typ] >= 0} {
  # A limit of 1 ps lists every clock pin, worst first
  set pins [clock_pins_over 0.001 typ]
  set over 0
  foreach item $pins {
    if {[lindex $item 1] > 0.150} {
      incr over
    }
  }
  puts "clock_trees: $over clock pins over 150 ps at typ, worst [lindex $pins 0]"
}

# Functional mode
if {[llength [get_ports -quiet test_mode]] > 0} {
  set_case_analysis 0 [get_ports test_mode]
}
set functional [lindex [report_trees func $sinks $root_clock] 0]
if {$level eq "havre_gbb"} {
  foreach clock {clk_core clk_if clk_ring} {
    if {![dict exists $functional $clock]} {
      error "clock_trees: no sink of $clock is timed"
    }
  }
}
report_gates $sinks $gates

# Shift mode, at the top only
if {[llength [get_ports -quiet test_mode]] > 0} {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
  set shift [report_trees shift $sinks $root_clock]
  set all {}
  set all_levels {}
  dict for {tree values} [lindex $shift 0] {
    if {[regexp {^clk_scan via clk_\w+$} $tree]} {
      lappend all {*}$values
      lappend all_levels {*}[dict get [lindex $shift 1] $tree]
    }
  }
  puts "clock_trees: shift [tree_row {clk_scan, every tree} $all $all_levels]"
}
