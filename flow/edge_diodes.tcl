# Antenna diodes beside the macros' pins
#
# The partition's abstract carries no antenna values, and an SRAM's LEF leaves its
# own wire to the gate out of the ratio, so check_antennas and repair_antennas at the
# top under-count the gates behind those pins (run r26: six such nets between 236 and
# 565 against 200 in the kit's strict reading, which counts a diode or a driver only
# from the metal that joins it to the gate). A diode therefore stands beside each
# input pin of the partition and of each SRAM, and beside each top-level gate that a
# partition output drives. Pins driven by a tie cell need none, since their driver
# joins the gate with the first metal that does. Repair and the ECO rounds split
# nets with buffers and leave the diode on one side, so every stage that changes
# the netlist places the missing diodes again.

# A diode counts for a pin within this distance (um, x plus y). The macros' halos
# keep cells 20 um off their edges.
set ::edge_diode_reach 60.0
set ::edge_diode_gap 20.5

# Pins that need a diode: {net x y macro side name}, in database units; side is
# the macro edge beside the pin, or "" for a gate that the partition drives
proc edge_diode_pins {} {
  set block [ord::get_db_block]
  set pins {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set is_partition [expr {[$master getName] eq "gbb_corr"}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[$iterm isInputSignal]} {
        if {[edge_diode_tied $net]} {
          continue
        }
        set pin_box [$iterm getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set distances [list [expr {$x - [$box xMin]}] west [expr {[$box xMax] - $x}] east \
          [expr {$y - [$box yMin]}] south [expr {[$box yMax] - $y}] north]
        set side [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
        lappend pins [list $net $x $y $inst $side $name]
      } elseif {$is_partition && [$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set load_inst [$load getInst]
          set load_master [$load_inst getMaster]
          if {$load_inst eq $inst || ![$load isInputSignal] || [$load_master isBlock] ||
              [string match PAD* [$load_master getType]] || [$load_master getType] eq "CORE_ANTENNACELL"} {
            continue
          }
          set load_box [$load_inst getBBox]
          set x [expr {([$load_box xMin] + [$load_box xMax]) / 2}]
          set y [expr {([$load_box yMin] + [$load_box yMax]) / 2}]
          lappend pins [list $net $x $y $load_inst "" "[$load_inst getName]/[[$load getMTerm] getName]"]
        }
      }
    }
  }
  return $pins
}

proc edge_diode_tied {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Whether a diode on the net stands within reach of the point
proc edge_diode_near {net x y} {
  set reach [expr {int($::edge_diode_reach * [[ord::get_db_block] getDbUnitsPerMicron])}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} {
      continue
    }
    set box [$inst getBBox]
    set dx [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x)}]
    set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$dx + $dy <= $reach} {
      return 1
    }
  }
  return 0
}

# Pins without a diode within reach
proc edge_diodes_missing {} {
  set missing {}
  foreach pin [edge_diode_pins] {
    lassign $pin net x y inst side name
    if {![edge_diode_near $net $x $y]} {
      lappend missing $name
    }
  }
  return $missing
}

# A diode beside each pin that lacks one, outside the macro's halo and level with
# the pin, or on the gate; the caller legalizes them
proc place_edge_diodes {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  if {$master eq "NULL"} {
    error "edge_diodes: sg13g2_antennanp not found"
  }
  set width [$master getWidth]
  set height [$master getHeight]
  set gap [expr {int($::edge_diode_gap * $dbu)}]
  set pins [edge_diode_pins]
  set added 0
  set index 0
  foreach pin $pins {
    lassign $pin net x y inst side name
    if {[edge_diode_near $net $x $y]} {
      continue
    }
    set box [$inst getBBox]
    switch $side {
      west {set x [expr {[$box xMin] - $gap - $width}]; set y [expr {$y - $height / 2}]}
      east {set x [expr {[$box xMax] + $gap}]; set y [expr {$y - $height / 2}]}
      south {set x [expr {$x - $width / 2}]; set y [expr {[$box yMin] - $gap - $height}]}
      north {set x [expr {$x - $width / 2}]; set y [expr {[$box yMax] + $gap}]}
      default {set x [$box xMin]; set y [$box yMin]}
    }
    while {[$block findInst "edge_diode_${stage}_$index"] ne "NULL"} {
      incr index
    }
    set diode [odb::dbInst_create $block $master "edge_diode_${stage}_$index"]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr added
  }
  puts "edge_diodes: $stage, [llength $pins] pins, $added diodes added"
  return $added
}
