# Reset, test-mode and scan-enable trees, built by location after global
# placement and stitching, before electrical repair. Sourced by place.tcl.
#
# The timing-driven placer's repair buffers these nets as chains: in run r20
# rst_n reached u_core.u_fit.u_acc.side[*]_reg through ten buf_1 and buf_2
# (6.6 ns) and missed its 8 ns bound by 0.48 ns at global route. Those buffers
# are taken out again here, and each net gets a tree of at most eight loads a
# stage, by bisection of its sinks' locations, with buffers sized by load.

set tree_fanout 8
# Extracted mean of Metal2 to Metal5 on the die, in fF per um
set tree_wire_cap 0.15
# Load that one unit of drive takes at a stage, in fF
set tree_load_per_drive 25.0
# Master, drive and input capacitance (fF) at the slow corner
set tree_masters {
  {sg13g2_buf_1 1 2.1}
  {sg13g2_buf_2 2 2.5}
  {sg13g2_buf_4 4 3.5}
  {sg13g2_buf_8 8 8.0}
  {sg13g2_buf_16 16 15.9}
}
set tree_sink_cap 4.8

proc tree_is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Net above any buffers that drive NET
proc tree_root {net} {
  while {true} {
    set driver [tree_driver $net]
    if {$driver eq "" || ![tree_is_buffer [$driver getInst]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Buffers below NET and the count of the other loads that they reach
proc tree_below {net} {
  set buffers {}
  set sinks 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {![tree_is_buffer $inst] || [$inst isDoNotTouch]} {
      incr sinks
      continue
    }
    lappend buffers [$inst getName]
    set output [[$inst findITerm X] getNet]
    if {$output ne "NULL"} {
      lassign [tree_below $output] more more_sinks
      lappend buffers {*}$more
      incr sinks $more_sinks
    }
  }
  return [list $buffers $sinks]
}

proc tree_location {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# Groups of at most tree_fanout points {iterm x y cap}, halved across the
# longer side of their box
proc tree_groups {points} {
  if {[llength $points] <= $::tree_fanout} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [tree_groups [lrange $sorted 0 [expr {$half - 1}]]] [tree_groups [lrange $sorted $half end]]]
}

proc tree_master {load} {
  foreach entry $::tree_masters {
    lassign $entry master drive
    if {$load <= $drive * $::tree_load_per_drive} {
      return $entry
    }
  }
  return [lindex $::tree_masters end]
}

# A buffer for the points of GROUP, at DRIVE_AT or else at the point nearest the
# group's centre. The centre of a wide group can fall inside a macro, whereas a
# point is a sink on a row. Returns the buffer's input as a point.
proc tree_buffer {group name {drive_at {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set xs [lmap point $group {lindex $point 1}]
  set ys [lmap point $group {lindex $point 2}]
  if {$drive_at ne ""} {
    lassign $drive_at x y
  } else {
    set centre_x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    set centre_y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
    set best 1e18
    foreach point $group {
      set distance [expr {abs([lindex $point 1] - $centre_x) + abs([lindex $point 2] - $centre_y)}]
      if {$distance < $best} {
        set best $distance
        lassign [lrange $point 1 2] x y
      }
    }
  }

  set length [expr {([tcl::mathfunc::max $x {*}$xs] - [tcl::mathfunc::min $x {*}$xs] + \
    [tcl::mathfunc::max $y {*}$ys] - [tcl::mathfunc::min $y {*}$ys]) / double($dbu)}]
  set load [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 3}]] + $length * $::tree_wire_cap}]
  lassign [tree_master $load] master_name drive input_cap

  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  foreach point $group {
    set iterm [lindex $point 0]
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm X] connect $net
  set core [$block getCoreArea]
  set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  dict incr ::tree_master_count $master_name
  set input [$inst findITerm A]
  return [list $input {*}[tree_location $input] $input_cap]
}

proc build_tree {net index} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set cap $::tree_sink_cap
      if {[tree_is_buffer [$iterm getInst]]} {
        set cap [lindex [lsearch -inline -index 0 $::tree_masters [[[$iterm getInst] getMaster] getName]] 2]
      }
      lappend points [list $iterm {*}[tree_location $iterm] $cap]
    }
  }
  set sinks [llength $points]
  set ::tree_master_count {}
  set level 0
  while {[llength $points] > $::tree_fanout} {
    incr level
    set next {}
    set k 0
    foreach group [tree_groups $points] {
      set point [tree_buffer $group tree_${index}_${level}_$k]
      set input [lindex $point 0]
      $input connect $net
      lappend next $point
      incr k
    }
    set points $next
  }

  # One buffer at the driver takes the stage that a small gate or a pad
  # would otherwise drive across the die
  set driver [tree_driver $net]
  set root_point [tree_buffer $points tree_${index}_root [tree_location $driver]]
  [lindex $root_point 0] connect $net

  set driver_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
  puts "reset_tree: tree $index from $driver_name ([$net getName]): $sinks sinks, [expr {$level + 1}] stages, $::tree_master_count"
  return [list $index $driver_name $sinks [expr {$level + 1}]]
}

# Roots: the nets above the buffers on every reset pin, and on the pads'
# outputs of rst_n, test_mode and scan_en
set block [ord::get_db_block]
set tree_roots {}
foreach inst [$block getInsts] {
  set iterm [$inst findITerm RESET_B]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    dict set tree_roots [[tree_root [$iterm getNet]] getName] 1
  }
}
foreach pad {u_pad_rst_n u_pad_test_mode u_pad_scan_en} {
  set inst [$block findInst $pad]
  if {$inst ne "NULL"} {
    dict set tree_roots [[[$inst findITerm p2c] getNet] getName] 1
  }
}

# Buffers out, so that every root drives its sinks directly
set tree_nets {}
set removed {}
foreach name [dict keys $tree_roots] {
  lassign [tree_below [$block findNet $name]] buffers sinks
  if {$sinks > $tree_fanout} {
    lappend tree_nets $name
    lappend removed {*}$buffers
  }
}
# An empty list would strip every buffer, the clock tree too
if {[llength $removed] > 0} {
  remove_buffers {*}$removed
}
puts "reset_tree: [llength $removed] placement buffers removed from [llength $tree_nets] nets"

set reset_trees {}
set index 0
foreach name $tree_nets {
  lappend reset_trees [build_tree [$block findNet $name] $index]
  incr index
}

proc print_tree_paths {stage index driver_name path_ends} {
  foreach path_end $path_ends {
    puts [format "%s: tree %d from %s: %s to %s, arrival %.3f ns, slack %.3f ns" $stage $index $driver_name \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]] \
      [expr {[$path_end data_arrival_time] * 1e9}] [get_property $path_end slack]]
  }
}

# Worst path through each tree in each path group, then the worst to a reset or
# scan-enable pin alone. A search frees the path ends of the one before, so each
# is printed first.
proc report_reset_trees {stage} {
  set tree_pins [get_pins -quiet {*/RESET_B */SCE}]
  foreach tree $::reset_trees {
    lassign $tree index driver_name
    set driver [get_pins $driver_name]
    print_tree_paths $stage $index $driver_name \
      [find_timing_paths -through $driver -path_delay max -group_path_count 1 -endpoint_path_count 1]
    print_tree_paths $stage $index $driver_name \
      [find_timing_paths -through $driver -to $tree_pins -path_delay max -group_path_count 1 -endpoint_path_count 1]
  }
}
