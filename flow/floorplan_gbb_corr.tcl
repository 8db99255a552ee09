# Partition floorplan: outline from the synthesized area, pins by interface side
source [file dirname [info script]]/open.tcl

read_lef $tech_lef
read_lef $stdcell_lef
read_verilog $build_dir/synth.v
link_design gbb_corr
source [file dirname [info script]]/timing.tcl

# ABC's buffers go now, repair puts back what timing needs
remove_buffers

# Outline for about 60% density of the synthesized cells once placed, counting
# each flop at the size of its scan twin
set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set scan_master [$db findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
  if {[string match sg13g2_df* [$master getName]] && $scan_master ne "NULL"} {
    set master $scan_master
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
# Each tied pin gets a tie cell of its own later, so those count too
set tie_area [expr {[ord::dbu_to_microns [[$db findMaster [lindex $tiehi_cell 0]] getWidth]] * \
  [ord::dbu_to_microns [[$db findMaster [lindex $tiehi_cell 0]] getHeight]]}]
foreach inst [$block getInsts] {
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
    set tied 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set tied [expr {[llength [[$iterm getNet] getITerms]] - 1}]
      }
    }
    set cell_area [expr {$cell_area + ($tied - 1) * $tie_area}]
  }
}
# Clock tree, hold cells and repair take a further 10% or so
set density 0.58
set aspect 1.2
set site_width 0.48
set row_height 3.78
set margin_x [expr {16 * $site_width}]
set margin_y [expr {2 * $row_height}]
# Outline fixed at the RTL freeze as run r11 sized it from 341,401 um2 of cells
# at a density of 0.58 and an aspect of 1.2: 716.16 x 858.06 um. Later changes
# no longer move it; check_floorplan reports the density at this outline.
set core_width 700.80
set core_height 842.94
set sized_width [expr {$site_width * ceil(sqrt($cell_area / $density / $aspect) / $site_width)}]
puts [format "floorplan: the cell area would size a core of %.2f um wide, fixed at %.2f" $sized_width $core_width]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan: cell area %.0f um2, outline %.2f x %.2f um" $cell_area $die_width $die_height]
set channel [open $build_dir/cell_area.txt w]
puts $channel [format %.1f $cell_area]
close $channel

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Pins: SB_L1 bus north, SB_L5 bus south, everything else east toward
# the context, sum and observable logic
set north_pins {}
set south_pins {}
set east_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  if {[string match sb1_* $name]} {
    lappend north_pins $name
  } elseif {[string match sb5_* $name]} {
    lappend south_pins $name
  } else {
    lappend east_pins $name
  }
}
set_io_pin_constraint -pin_names $north_pins -region top:*
set_io_pin_constraint -pin_names $south_pins -region bottom:*
set_io_pin_constraint -pin_names $east_pins -region right:*
place_pins -hor_layers {Metal3} -ver_layers {Metal2 Metal4} -min_distance 2 -min_distance_in_tracks

# Flops without a reset still have the pin, so a tie cell serves each tied
# pin and no constant net spans the block
repair_tie_fanout [lindex $tielo_cell 0]/[lindex $tielo_cell 1]
repair_tie_fanout [lindex $tiehi_cell 0]/[lindex $tiehi_cell 1]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus NONE
  }
}

write_db $build_dir/floorplan.odb
write_verilog $build_dir/floorplan.v
