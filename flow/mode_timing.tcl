# Timing of a routed level as signoff times it: one mode (MODE = func or shift,
# the signoff constraints of that mode) and one corner (CORNER = slow, typ or fast)
# a session, with that corner's extracted SPEF (signoff's capacitance factor),
# clocks propagated and the partition by its routed views. MODE_DB names the
# database (default BUILD_DIR/final.odb) and MODE_SPEF the SPEF base (default
# BUILD_DIR/final).
source [file dirname [info script]]/open.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
if {$corners ne [list $corner]} {
  error "mode_timing: load one corner (FLOW_CORNERS=$corner)"
}
set db [expr {[info exists ::env(MODE_DB)] ? $::env(MODE_DB) : "$build_dir/final.odb"}]
set spef [expr {[info exists ::env(MODE_SPEF)] ? $::env(MODE_SPEF) : "$build_dir/final"}]
read_db $db
set ::clock_tree_built 1
set ::env(FLOW_SDC) constraints/$level.$mode.sdc
source [file dirname [info script]]/timing.tcl
set_propagated_clock [all_clocks]
read_spef -corner $corner $spef.$corner.spef

set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
puts [format "mode_timing: %s %s setup worst slack %.3f ns tns %.3f ns, hold worst slack %.3f ns" $mode $corner \
  $setup [expr {[sta::total_negative_slack_cmd max] * 1e9}] $hold]
with_output_to_variable ::mode_report {report_check_types -max_slew -max_capacitance -max_fanout -violators -no_line_splits -digits 4}
set electrical [llength [lsearch -all [split $::mode_report "\n"] "*(VIOLATED)*"]]
puts "mode_timing: $mode $corner $electrical slew, capacitance or fanout pins over Liberty's limits (board-loaded pad pins among them)"
puts $::mode_report
if {$corner eq "typ"} {
  set pins [clock_pins_over 0.001 typ]
  set over 0
  foreach item $pins {
    if {[lindex $item 1] > 0.150} {
      incr over
      puts "mode_timing: clock pin [lindex $item 0] [format %.1f [expr {[lindex $item 1] * 1e3}]] ps"
    }
  }
  puts "mode_timing: $mode typ [llength $pins] clock pins, $over over 150 ps, worst [lindex $pins 0]"
}
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3
