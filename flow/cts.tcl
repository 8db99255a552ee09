# Clock trees, then setup and hold repair on propagated clocks
source [file dirname [info script]]/open.tcl

read_db $build_dir/place.odb
source [file dirname [info script]]/timing.tcl

# IHP's Liberty limits fanout to 8 on clock nets too, so leaf clusters hold
# at most 8 sinks and long runs get a buffer every 100 um
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
clock_tree_synthesis -buf_list $cts_buffers -root_buf sg13g2_buf_16 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -repair_clock_nets

# The tree builder puts the SRAM clock pins on a macro tree of their own,
# about 1.7 ns earlier than the registers at the slow corner, which hold
# repair then pays for with long delay chains into every SRAM input. Each
# SRAM clock pin gets a buffer beside the nearest register-tree leaf of its
# clock instead, fed from that leaf's input, so the SRAM is clocked with its
# station flops. The partition stays on the macro tree, since its own tree
# adds about that much inside it.
if {$level eq "havre_gbb"} {
  set block [ord::get_db_block]
  set macro_buffer [[ord::get_db] findMaster sg13g2_buf_8]
  set leaves [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_leaf_\d+_(.*)_regs$} [$inst getName] -> root]} {
      dict lappend leaves $root $inst
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {[lsearch -exact $sram_masters [[$inst getMaster] getName]] < 0} {
      continue
    }
    foreach pin {A_CLK B_CLK} {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {![regexp {^clknet_(?:leaf_\d+|\d+_\d+_\d+|\d+_\d+)_(.*)$} [$net getName] -> root] || ![dict exists $leaves $root]} {
        error "cts: [$inst getName]/$pin is on [$net getName], not on a macro tree"
      }
      set box [$iterm getBBox]
      set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
      set nearest ""
      set best 1e18
      foreach leaf [dict get $leaves $root] {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best} {
          set best $distance
          set nearest $leaf
        }
      }
      set buffer [odb::dbInst_create $block $macro_buffer "macro_clkbuf_$moved"]
      set buffer_net [odb::dbNet_create $block "macro_clknet_$moved"]
      $buffer_net setSigType CLOCK
      [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
      [$buffer findITerm X] connect $buffer_net
      $iterm disconnect
      $iterm connect $buffer_net
      $buffer setLocation {*}[$nearest getLocation]
      $buffer setPlacementStatus PLACED
      incr moved
    }
  }
  # Macro-tree buffers left with no load go
  set removed 1
  while {$removed > 0} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        continue
      }
      set out [[$inst findITerm X] getNet]
      if {$out ne "NULL" && [llength [$out getITerms]] == 1 && [llength [$out getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out
        incr removed
      }
    }
  }
  puts "cts: $moved SRAM clock pins moved to the register trees"
}

# Port budgets follow the built tree, so the SDC is read again
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement
report_slack_figures cts_before_repair

# Setup first, then hold with a small margin at the fast corner
repair_setup
repair_timing -hold -hold_margin 0.05
# Hold buffers can add a ninth load to a net
repair_design
detailed_placement
set_placement_padding -global -left 0 -right 0
optimize_mirroring
check_placement -verbose
global_connect

write_db $build_dir/cts.odb

estimate_parasitics -placement
report_slack_figures cts
report_clock_skew
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
report_design_area
