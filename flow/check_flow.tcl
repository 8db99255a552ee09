# Flow checks on a placed level: constraints, placement, supplies, then the
# floorplan and scan targets. Exits 1 on any failure.
source [file dirname [info script]]/open.tcl

set failures 0
proc verdict {name ok text} {
  global failures
  if {$ok} {
    puts "check_flow: $name: $text: ok"
  } else {
    puts "check_flow: $name: $text: FAIL"
    incr failures
  }
}

# The SDC is read in a session of its own, so that any warning it raises
# (a name that matches nothing, a command on the wrong object) is caught
set probe [file join $build_dir sdc_probe.tcl]
set channel [open $probe w]
puts $channel "source [file normalize [file dirname [info script]]]/open.tcl"
puts $channel "read_db $build_dir/place.odb"
puts $channel "puts sdc_probe:begin"
puts $channel "read_sdc $::env(FLOW_SDC)"
puts $channel "puts sdc_probe:end"
close $channel
set status [catch {exec openroad -exit -no_init $probe 2>@1} output]
set reading 0
set sdc_messages {}
foreach line [split $output \n] {
  if {$line eq "sdc_probe:begin"} {
    set reading 1
  } elseif {$line eq "sdc_probe:end"} {
    set reading 0
  } elseif {$reading && [regexp {WARNING|ERROR|Error} $line]} {
    lappend sdc_messages $line
  }
}
foreach line $sdc_messages {
  puts "check_flow: sdc: $line"
}
verdict sdc [expr {$status == 0 && [llength $sdc_messages] == 0 && [string match *sdc_probe:end* $output]}] \
  "[llength $sdc_messages] warnings or errors from $::env(FLOW_SDC)"

read_db $build_dir/place.odb
source [file dirname [info script]]/timing.tcl
estimate_parasitics -placement

# Every endpoint constrained, every register clocked, and no scan input of
# a scan flop left open by the stitching
# Registers behind the test clock muxes see two clocks by design, because
# the flow SDC leaves test_mode free.
set report [file join $build_dir check_setup.rpt]
check_setup -verbose -unconstrained_endpoints -no_clock -loops > $report
set channel [open $report]
set lines [split [string trim [read $channel]] \n]
close $channel
set unstitched 0
set other {}
set exempt {}
set generated_sources {}
foreach clk [all_clocks] {
  if {[get_property $clk is_generated]} {
    foreach source [get_property $clk sources] {
      lappend generated_sources [get_full_name $source]
    }
  }
}
set block [ord::get_db_block]
foreach line $lines {
  set line [string trim $line]
  if {$line eq "" || [string match "Warning: There are * unconstrained endpoints." $line]} {
    continue
  }
  if {[regexp {^(.*)/(SCD|SCE)$} $line -> inst_name pin_name]} {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst ne "NULL" && [[$inst findITerm $pin_name] getNet] eq "NULL"} {
      incr unstitched
      continue
    }
  }
  # OpenSTA lists two kinds of endpoint as unconstrained that are not: the output port
  # that a generated clock leaves by (out_clk, a forwarded clock, timed as that clock),
  # and a pin reached only through a path-delay exception (tmark's synchronizer, under
  # set_max_delay from its port). Each counts only when that is found here.
  set port [get_ports -quiet $line]
  if {$port ne "" && [lsearch -exact $generated_sources [get_full_name $port]] >= 0} {
    lappend exempt "$line (generated clock source)"
    continue
  }
  set pin [get_pins -quiet $line]
  if {$pin ne ""} {
    set path_ends [find_timing_paths -to $pin -path_delay max]
    if {[llength $path_ends] > 0 && [get_property [lindex $path_ends 0] slack] < 1e10} {
      lappend exempt "$line (path-delay exception, slack [format %.3f [get_property [lindex $path_ends 0] slack]] ns)"
      continue
    }
  }
  lappend other $line
}
foreach line $exempt {
  puts "check_flow: constrained, though check_setup lists it: $line"
}
verdict scan_pins [expr {$unstitched == 0}] "$unstitched scan pins (SCD, SCE) without a net"
verdict check_setup [expr {[llength $other] == 0}] "[llength $other] unconstrained endpoints, unclocked registers or loops [lrange $other 0 4], see $report"
report_checks -unconstrained -path_delay max -format end > [file join $build_dir unconstrained.rpt]

# Legal placement of cells and macros
verdict placement [expr {[catch {check_placement -verbose} message] == 0}] "check_placement $message"

# Supplies: every supply pin on a net, each grid connected
set open_pins 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
      if {$open_pins <= 5} {
        puts "check_flow: supply pin [$inst getName]/[[$iterm getMTerm] getName] has no net"
      }
    }
  }
}
verdict supply_pins [expr {$open_pins == 0}] "$open_pins supply pins without a net"
# The top is fed by its pads and has no supply pins
set terminals {}
if {$level eq "havre_gbb"} {
  set terminals -dont_require_terminals
}
foreach net {VDD VSS} {
  verdict grid_$net [expr {[catch {check_power_grid -net $net {*}$terminals} message] == 0}] "check_power_grid $message"
}

report_slack_figures check

if {$failures > 0} {
  puts "check_flow: $failures failures"
  exit 1
}

# Floorplan and scan targets on the same database
set check_db_loaded 1
source [file dirname [info script]]/check_floorplan.tcl
