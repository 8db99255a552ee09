# Top floorplan: L-shaped core, pad ring, SRAMs and the partition
source [file dirname [info script]]/open.tcl

read_lef $tech_lef
read_lef $stdcell_lef
read_lef $io_lef
foreach master $sram_masters {
  read_lef $sram_lef($master)
}
read_lef $::env(CORR_VIEWS)/gbb_corr.lef
read_verilog $build_dir/synth.v
link_design havre_gbb
source [file dirname [info script]]/timing.tcl

# Synthesis buffers go, but for the out_data buffers on which the scan
# chains end. Their output nets stay untouched for good, so the chain ends
# keep their names, while repair may still buffer the nets into them.
set chain_end_buffers [get_cells -hierarchical u_core.g_scan_out*]
set_dont_touch $chain_end_buffers
set_dont_touch [get_nets -hierarchical u_core.scan_out_bus*]
remove_buffers
unset_dont_touch $chain_end_buffers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Areas for sizing: our standard cells (flops at the size of their scan
# twins, as in the partition), the partition's and the SRAMs
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set scan_master [[ord::get_db] findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
  if {[string match sg13g2_df* [$master getName]] && $scan_master ne "NULL"} {
    set master $scan_master
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[lsearch -exact $sram_masters [$master getName]] >= 0} {
    set sram_area [expr {$sram_area + $area}]
  } elseif {[$master getType] eq "CORE" || [string match CORE_* [$master getType]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set channel [open $::env(CORR_DIR)/cell_area.txt]
set corr_cell_area [string trim [read $channel]]
close $channel
set corr_master [[ord::get_db] findMaster gbb_corr]
set corr_width [um [$corr_master getWidth]]
set corr_height [um [$corr_master getHeight]]

# Ring geometry: bond pads and seal ring outside the 180 um pads, and a gap
# to the core that holds the core ring
set io_offset 140.0
set pad_height 180.0
set pad_width 80.0
set ring_gap 40.0
set site_width 0.48
set row_height 3.78
set halo 20.0
set channel_width [expr {2 * $halo}]

# SRAM outlines by master
foreach master $sram_masters {
  set lef_master [[ord::get_db] findMaster $master]
  set width($master) [um [$lef_master getWidth]]
  set height($master) [um [$lef_master getHeight]]
}
set sb_master RM_IHPSG13_2P_512x32_c2_bm_bist
set wide_master RM_IHPSG13_1P_256x64_c2_bm_bist
set sum_master RM_IHPSG13_1P_256x48_c2_bm_bist
set shape_master RM_IHPSG13_1P_512x16_c2_bm_bist
set fifo_master RM_IHPSG13_2P_256x32_c2_bm_bist

# Outline, fixed at the RTL freeze as run r13 sized it: the L that held the flat
# cell area and the SRAMs at 52% (3,903,761 um2 at 51.9%), with the core at
# least what the south macro row and the CTX and OFIFO row need, and high enough
# for the two sample buffers, the partition and their station channels. The 14
# east signal pads sit below the notch line. Later changes no longer move it;
# check_floorplan reports the flat utilization at this outline.
set core_width 2581.92
set core_height 1723.68
set notch_x 1678.08
set notch_y 1118.88
set core_x0 360.0
set core_y0 362.88
set die_width 3302.0
set die_height 2447.0
set east_row_pads 14
set corr_x [expr {2 * $channel_width}]
set station_channel 100.0
set snap_margin 2.0
set edge [expr {$io_offset + $pad_height}]
set south_row [expr {$width($sb_master) + 2 * $width($sum_master) + $width($shape_master) + 3 * ($channel_width + $snap_margin)}]
set middle_row [expr {$corr_x + $corr_width + $width($wide_master) + $width($fifo_master) + 2 * ($channel_width + $snap_margin)}]
set min_height [expr {2 * $height($sb_master) + 2 * $station_channel + $corr_height}]
if {$core_width < max($south_row, $middle_row) || $core_height < $min_height} {
  error "floorplan: the fixed core $core_width x $core_height um does not hold the macro rows ([expr {max($south_row, $middle_row)}] x $min_height um)"
}
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set notch_x0 [expr {$core_x0 + $notch_x}]
set notch_y0 [expr {$core_y0 + $notch_y}]
set l_area [expr {$core_width * $core_height - ($core_x1 - $notch_x0) * ($core_y1 - $notch_y0)}]
puts [format "floorplan: cells %.0f um2 (top) + %.0f um2 (gbb_corr), SRAMs %.0f um2" $cell_area $corr_cell_area $sram_area]
puts [format "floorplan: die %.0f x %.0f um, core %.2f x %.2f um, notch from (%.2f, %.2f)" \
  $die_width $die_height $core_width $core_height $notch_x0 $notch_y0]
puts [format "floorplan: flat utilization %.1f%% of the L (%.0f um2)" \
  [expr {100.0 * ($cell_area + $corr_cell_area + $sram_area) / $l_area}] $l_area]

set channel [open $build_dir/sized_area.txt w]
puts $channel [format %.1f [expr {$cell_area + $corr_cell_area + $sram_area}]]
close $channel

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Pad ring. Each side has 16 slots, and pads sit at slot centres, so that
# I/O filler separates every pair of pads, supply pads included.
make_fake_io_site -name IOLibSite -width 1 -height $pad_height
make_fake_io_site -name IOLibCSite -width $pad_height -height $pad_height
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

proc pad_of_port {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] getName]
    }
  }
  error "no pad on port $port"
}

foreach kind {Vdd Vss IOVdd IOVss} {
  set supply($kind) {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_IOPad$kind"} {
      lappend supply($kind) [$inst getName]
    }
  }
  set supply($kind) [lsort -dictionary $supply($kind)]
}
proc next_supply {kind} {
  upvar #0 supply list
  set name [lindex $list($kind) 0]
  set list($kind) [lrange $list($kind) 1 end]
  if {$name eq ""} {
    error "not enough sg13g2_IOPad$kind instances"
  }
  return $name
}

# Side contents in slot order (west and east from south to north, south
# and north from west to east); an empty entry is a reserved slot
set side(IO_WEST) [list \
  [pad_of_port core_clk] [next_supply Vdd] [pad_of_port if_data\[0\]] [next_supply Vss] \
  [pad_of_port if_data\[1\]] [pad_of_port if_data\[2\]] [next_supply IOVdd] [pad_of_port if_data\[3\]] \
  [next_supply IOVss] [pad_of_port if_data\[4\]] [pad_of_port if_data\[5\]] [next_supply Vdd] \
  [pad_of_port if_data\[6\]] [next_supply Vss] [pad_of_port if_data\[7\]] [pad_of_port if_clk]]
set side(IO_SOUTH) [list \
  [pad_of_port rst_n] [next_supply Vdd] [pad_of_port scan_clk] [next_supply Vss] \
  [pad_of_port test_mode] [next_supply Vdd] [pad_of_port scan_en] [next_supply Vss] \
  [pad_of_port tmark] [next_supply Vdd] [pad_of_port pps] [next_supply Vss] \
  [next_supply IOVdd] [next_supply IOVss] [next_supply Vdd] [next_supply Vss]]
set side(IO_EAST) [list \
  [pad_of_port out_valid] [pad_of_port out_data\[0\]] [pad_of_port out_data\[1\]] [pad_of_port out_data\[2\]] \
  [pad_of_port out_data\[3\]] [pad_of_port out_data\[4\]] [pad_of_port out_data\[5\]] [pad_of_port out_data\[6\]] \
  [pad_of_port out_data\[7\]] [pad_of_port out_clk] [pad_of_port ring_clk] [pad_of_port ring_in] \
  [pad_of_port ring_latch] [pad_of_port ring_out] [next_supply IOVdd] [next_supply IOVss]]
set side(IO_NORTH) [list \
  [next_supply Vdd] [next_supply Vss] [next_supply IOVdd] [next_supply IOVss] \
  [next_supply Vdd] [next_supply Vss] [next_supply IOVdd] [next_supply IOVss] \
  {} {} {} {} {} {} {} {}]

# Slot pitch per side, with place_pad taking the pad's lower edge. On the east the first 14 slots share the row below
# the notch line, and the last two the row beside the notch.
set row_start $edge
set horizontal_length [expr {$die_width - 2 * $edge}]
set vertical_length [expr {$die_height - 2 * $edge}]
foreach row {IO_SOUTH IO_NORTH} {
  set index 0
  foreach name $side($row) {
    set centre [expr {$row_start + ($index + 0.5) * $horizontal_length / 16}]
    if {$name ne ""} {
      place_pad -row $row -location [expr {floor($centre - $pad_width / 2)}] $name
    }
    incr index
  }
}
set index 0
foreach name $side(IO_WEST) {
  place_pad -row IO_WEST -location [expr {floor($row_start + ($index + 0.5) * $vertical_length / 16 - $pad_width / 2)}] $name
  incr index
}
set below_notch [expr {$notch_y0 - $row_start - 1.0}]
set beside_notch [expr {$die_height - $edge - $notch_y0}]
set index 0
foreach name $side(IO_EAST) {
  if {$index < $east_row_pads} {
    set centre [expr {$row_start + ($index + 0.5) * $below_notch / $east_row_pads}]
  } else {
    set centre [expr {$notch_y0 + ($index - $east_row_pads + 0.5) * $beside_notch / 2}]
  }
  place_pad -row IO_EAST -location [expr {floor($centre - $pad_width / 2)}] $name
  incr index
}
puts [format "floorplan: east pad row below the notch %.1f um for %d pads" $below_notch $east_row_pads]

place_corners sg13g2_Corner
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_SOUTH IO_EAST IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment

# connect_by_abutment names the ring's supply rails after a corner
# (IO_CORNER_*.vdd_RING and so on), but they are the same metal as the core
# and I/O supplies that the pads' pins carry, so they take the supply names.
# Otherwise a strap landing on a rail shorts two names (run r8: routing and
# LVS) and the rails are nets without a feed point (grid).
set ring_block [ord::get_db_block]
foreach {suffix supply_net} {vdd_RING VDD vss_RING VSS iovdd_RING IOVDD iovss_RING IOVSS} {
  set found {}
  foreach net [$ring_block getNets] {
    if {[string match *.$suffix [$net getName]]} {
      lappend found $net
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: expected one ring net *.$suffix, found [llength $found]"
  }
  if {[$ring_block findNet $supply_net] ne "NULL"} {
    error "floorplan: net $supply_net exists before the ring is named"
  }
  [lindex $found 0] rename $supply_net
  puts "floorplan: ring rail net *.$suffix is now $supply_net with [llength [[lindex $found 0] getITerms]] pins"
}

# Die ports sit on their pads
place_io_terminals */pad -allow_non_top_layer
remove_io_rows

# Macros by master and instance name, lower left corner in core
# coordinates. R0 has the pins on the bottom edge, MX on the top edge.
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}
# The SRAM pins sit off the routing tracks whatever the offset, so macros
# go exactly where asked, on the 5 nm grid and rounded toward the core
proc put_macro {name x y orientation} {
  global core_x0 core_y0
  set left [expr {floor(($core_x0 + $x) * 200.0) / 200.0}]
  set bottom [expr {floor(($core_y0 + $y) * 200.0) / 200.0}]
  place_macro -macro_name $name -location [list $left $bottom] -orientation $orientation -exact
}

# Sample buffers on the west edge, SB_L1 at the north arm's top edge with
# pins down, SB_L5 at the south edge with pins up
put_macro [find_macro $sb_master *u_sb_l1*] 0 [expr {$core_height - $height($sb_master)}] R0
put_macro [find_macro $sb_master *u_sb_l5*] 0 0 MX

# Partition centred between the two sample buffers' pin edges
set corr_y [expr {($core_height - $corr_height) / 2.0}]
set corr_y [expr {$row_height * round($corr_y / $row_height)}]
put_macro [find_macro gbb_corr *u_corr*] $corr_x $corr_y R0

# South row, pins up: the sum banks beside SB_L5, SHAPE in the corner
set x [expr {$width($sb_master) + $channel_width}]
put_macro [find_macro $sum_master *u_sum0*] $x 0 MX
set x [expr {$x + $width($sum_master) + $channel_width}]
put_macro [find_macro $sum_master *u_sum1*] $x 0 MX
put_macro [find_macro $shape_master *u_shape*] [expr {$core_width - $width($shape_master)}] 0 MX

# CTX at the north arm's top edge beside SB_L1, pins down. Under the
# notch line it walled off the north arm, since the strips block Metal1 to
# Metal4 and Metal5 runs east-west (run r4's global routing). OFIFO sits
# against the east edge under the notch line, beside the output pads.
set ctx_x [expr {$width($sb_master) + $channel_width + $snap_margin}]
if {$ctx_x + $width($wide_master) > $notch_x - $channel_width} {
  error "floorplan: CTX does not fit the north arm beside SB_L1"
}
put_macro [find_macro $wide_master *u_ctx*] $ctx_x [expr {$core_height - $height($wide_master)}] R0
put_macro [find_macro $fifo_master *u_ofifo*] [expr {$core_width - $width($fifo_master)}] [expr {$notch_y - $height($fifo_master)}] R0

# FITST and SMST against the east edge. FITST faces the fit logic in the
# channel above it. SMST faces up as well, into the channel under OFIFO,
# since the observable unit is the only one that reads it and writes OFIFO.
# With SMST facing down (run r9) the placer split the observable unit
# across the SRAM, and its adder's nets ran round the SRAM's west end.
set fit_channel 140.0
set stack_y [expr {($notch_y - $height($fifo_master) + $height($shape_master) - 2 * $height($wide_master) - $fit_channel) / 2.0}]
put_macro [find_macro $wide_master *u_fitst*] [expr {$core_width - $width($wide_master)}] $stack_y MX
put_macro [find_macro $wide_master *u_smst*] [expr {$core_width - $width($wide_master)}] \
  [expr {$stack_y + $height($wide_master) + $fit_channel}] MX

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# No rows under macros and their halos, nor in the notch. Slivers of row
# left between macros get no strap, so rows under 30 um go too.
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 30
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box yMin]] >= $notch_y0 - 0.001 && [um [$box xMax]] > $notch_x0} {
    set site [$row getSite]
    set left [$box xMin]
    set name [$row getName]
    set orient [$row getOrient]
    set y [$box yMin]
    set sites [expr {(int(round($notch_x0 * $dbu)) - $left) / [$site getWidth]}]
    odb::dbRow_destroy $row
    if {$sites > 0} {
      odb::dbRow_create $block $name $site $left $y $orient HORIZONTAL $sites [$site getWidth]
    }
  }
}

# Notch keep-out: hard placement blockage and Metal1 to Metal5 obstructions.
# The row under the notch has its upper rail on the notch line, and an
# obstruction from that line cut the rail off at the notch's west edge: the
# cells of that row east of it (19 in the clean build of commit 04a236e) had no
# VSS rail before fillers. The obstructions start 0.5 um above the line, clear
# of the 0.44 um rail.
set notch_box [list [expr {int(round($notch_x0 * $dbu))}] [expr {int(round($notch_y0 * $dbu))}] \
  [expr {int(round($core_x1 * $dbu))}] [expr {int(round($core_y1 * $dbu))}]]
odb::dbBlockage_create $block {*}$notch_box
set obstruction_box [lreplace $notch_box 1 1 [expr {int(round(($notch_y0 + 0.5) * $dbu))}]]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [[$block getTech] findLayer $layer] {*}$obstruction_box
}

# The partition routes its own signals on Metal1 to Metal4, and the top
# floorplan runs before those wires exist, so the top keeps out of those
# layers over the partition. Its pins reach 0.72 um in from the edge, so the
# band of 1 um at the edge is closed too, except for a window over each pin
# on the pin's own layer: a top wire in the band (run r8's LVS found two)
# touched the partition's inner wires there.
set corr_inst [$block findInst u_core.u_corr]
if {[$corr_inst getOrient] ne "R0"} {
  error "floorplan: the partition's band windows assume orientation R0"
}
set corr_box [$corr_inst getBBox]
set pin_band [expr {int(round(1.0 * $dbu))}]
set window_margin [expr {int(round(0.3 * $dbu))}]
set corr_x [lindex [$corr_inst getLocation] 0]
set corr_y [lindex [$corr_inst getLocation] 1]
set cx0 [$corr_box xMin]
set cy0 [$corr_box yMin]
set cx1 [$corr_box xMax]
set cy1 [$corr_box yMax]
# Windows per layer: pin shapes grown along the edge by the margin
set windows [dict create]
foreach mterm [[$corr_inst getMaster] getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      set layer [$shape getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      dict lappend windows [$layer getName] [list \
        [expr {$corr_x + [$shape xMin] - $window_margin}] [expr {$corr_y + [$shape yMin] - $window_margin}] \
        [expr {$corr_x + [$shape xMax] + $window_margin}] [expr {$corr_y + [$shape yMax] + $window_margin}]]
    }
  }
}
# One edge band, cut into pieces between the windows that cross it.
# horizontal: the band runs along x from lo to hi at y0..y1.
proc band_pieces {horizontal lo hi y0 y1 boxes} {
  set cuts {}
  foreach b $boxes {
    lassign $b bx0 by0 bx1 by1
    if {$horizontal} {
      if {$by1 <= $y0 || $by0 >= $y1 || $bx1 <= $lo || $bx0 >= $hi} { continue }
      lappend cuts [list $bx0 $bx1]
    } else {
      if {$bx1 <= $y0 || $bx0 >= $y1 || $by1 <= $lo || $by0 >= $hi} { continue }
      lappend cuts [list $by0 $by1]
    }
  }
  set pieces {}
  set from $lo
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut c0 c1
    if {$c0 > $from} {
      lappend pieces [list $from $c0]
    }
    if {$c1 > $from} {
      set from $c1
    }
  }
  if {$from < $hi} {
    lappend pieces [list $from $hi]
  }
  return $pieces
}
set band_windows 0
foreach layer_name {Metal1 Metal2 Metal3 Metal4} {
  set layer [[$block getTech] findLayer $layer_name]
  odb::dbObstruction_create $block $layer \
    [expr {$cx0 + $pin_band}] [expr {$cy0 + $pin_band}] [expr {$cx1 - $pin_band}] [expr {$cy1 - $pin_band}]
  set boxes [expr {[dict exists $windows $layer_name] ? [dict get $windows $layer_name] : {}}]
  incr band_windows [llength $boxes]
  # South and north bands over the full width, west and east between them
  foreach {y0 y1} [list $cy0 [expr {$cy0 + $pin_band}] [expr {$cy1 - $pin_band}] $cy1] {
    foreach piece [band_pieces 1 $cx0 $cx1 $y0 $y1 $boxes] {
      odb::dbObstruction_create $block $layer [lindex $piece 0] $y0 [lindex $piece 1] $y1
    }
  }
  foreach {x0 x1} [list $cx0 [expr {$cx0 + $pin_band}] [expr {$cx1 - $pin_band}] $cx1] {
    foreach piece [band_pieces 0 [expr {$cy0 + $pin_band}] [expr {$cy1 - $pin_band}] $x0 $x1 $boxes] {
      odb::dbObstruction_create $block $layer $x0 [lindex $piece 0] $x1 [lindex $piece 1]
    }
  }
}
puts "floorplan: partition edge band closed on Metal1 to Metal4 except $band_windows pin windows"

# Halo blockages keep cells off the macro edges
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set margin [expr {int(round($halo * $dbu))}]
    odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
  }
}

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
