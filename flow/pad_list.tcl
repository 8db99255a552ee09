# Pad positions of the die for the pad table, from its database:
# openroad -exit -no_init flow/pad_list.tcl with PAD_DB and PAD_LIST (a TSV) set
read_db $::env(PAD_DB)

set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]

# Side from the pad's position: the nearest die edge
set pads [dict create west {} south {} east {} north {}]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_IOPad* $master]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([ord::dbu_to_microns [$box xMin]] + [ord::dbu_to_microns [$box xMax]]) / 2.0}]
  set y [expr {([ord::dbu_to_microns [$box yMin]] + [ord::dbu_to_microns [$box yMax]]) / 2.0}]
  set distances [list [list west $x] [list east [expr {$width - $x}]] [list south $y] [list north [expr {$height - $y}]]]
  set side [lindex [lsort -real -index 1 $distances] 0 0]
  set along [expr {$side in {west east} ? $y : $x}]

  # Port of a signal pad, or the net that a supply pad brings in
  set port ""
  set supply ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "pad"} {
      foreach bterm [$net getBTerms] {
        set port [$bterm getName]
      }
    }
    if {[string equal -nocase "sg13g2_IOPad$pin" $master]} {
      set supply [$net getName]
    }
    if {$pin in {iovdd iovss}} {
      lappend rails($inst) [$net getName]
    }
  }
  if {$supply eq ""} {
    set supply [join [lsort $rails($inst)] /]
  }
  dict lappend pads $side [list $along $x $y $port $master [$inst getName] $supply]
}

# Slots are numbered 1 to 16 along each side, west and east from south to north, south
# and north from west to east. A side with empty slots takes the slot centres of the
# side opposite it, which the floorplan spaces alike.
set opposite {west east east west south north north south}
set rows {}
foreach side {west south east north} {
  set items [lsort -real -index 0 [dict get $pads $side]]
  if {[llength $items] == 16} {
    set slot 1
    foreach item $items {
      lappend rows [list $side $slot {*}$item]
      incr slot
    }
    continue
  }
  set grid [lmap item [lsort -real -index 0 [dict get $pads [dict get $opposite $side]]] {lindex $item 0}]
  if {[llength $grid] != 16} {
    puts "pad_list: the $side side has [llength $items] pads and the opposite side no full row of 16"
    exit 1
  }
  set taken [dict create]
  foreach item $items {
    set distances {}
    set slot 1
    foreach centre $grid {
      lappend distances [list $slot [expr {abs($centre - [lindex $item 0])}]]
      incr slot
    }
    dict set taken [lindex [lsort -real -index 1 $distances] 0 0] $item
  }
  for {set slot 1} {$slot <= 16} {incr slot} {
    if {[dict exists $taken $slot]} {
      lappend rows [list $side $slot {*}[dict get $taken $slot]]
    } else {
      set centre [lindex $grid [expr {$slot - 1}]]
      set x [expr {$side in {south north} ? $centre : [lindex $items 0 1]}]
      set y [expr {$side in {west east} ? $centre : [lindex $items 0 2]}]
      lappend rows [list $side $slot $centre $x $y "" "" "" ""]
    }
  }
}

set channel [open $::env(PAD_LIST) w]
puts $channel [join {side slot along_um x_um y_um port cell instance supply} "\t"]
foreach row $rows {
  lassign $row side slot along x y port master name supply
  puts $channel [join [list $side $slot [format %.1f $along] [format %.1f $x] [format %.1f $y] $port $master $name $supply] "\t"]
}
close $channel
puts [format "pad_list: %d positions, %d pads, die %.0f x %.0f um" [llength $rows] [llength [lsearch -all -not -exact -index 6 $rows ""]] $width $height]
