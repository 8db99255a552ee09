# Constraints and parasitic estimates, after the design is loaded. The
# SDC carries the derates and uncertainty.
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# The forwarded clock reaches its pad through the toggle flop and the pad
# itself, as the data do, so that latency counts before the tree is built
if {[llength [get_clocks -quiet clk_out]] > 0} {
  set_propagated_clock [get_clocks clk_out]
}
set_dont_use [get_lib_cells $dont_use_cells]

# Slack figures in ns: setup at the slow corner, hold at both
proc report_slack_figures {stage} {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  puts [format "%s: slow setup worst slack %.3f ns tns %.3f ns" $stage \
    [expr {[sta::worst_slack_scene $slow max] * 1e9}] \
    [expr {[sta::total_negative_slack_scene_cmd $slow max] * 1e9}]]
  puts [format "%s: hold worst slack slow %.3f ns fast %.3f ns" $stage \
    [expr {[sta::worst_slack_scene $slow min] * 1e9}] [expr {[sta::worst_slack_scene $fast min] * 1e9}]]
}

# repair_timing can string dozens of rebuffer cells in series on one path
# and then fail on it. Such chains are taken out before the next repair, which
# then runs without new buffers.
proc remove_buffer_chains {} {
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]] &&
        [string match sg13g2_buf_* [[[lindex $loads 0] getMaster] getName]]} {
      dict set chained [$inst getName] 1
      dict set chained [[lindex $loads 0] getName] 1
    }
  }
  puts "remove_buffer_chains: [dict size $chained] buffers in series"
  # An empty list would strip every buffer, the clock tree too
  if {[dict size $chained] > 0} {
    remove_buffers {*}[dict keys $chained]
  }
}

proc repair_setup {} {
  repair_timing -setup -skip_last_gasp
  remove_buffer_chains
  repair_timing -setup -skip_last_gasp -sequence "unbuffer,sizeup,swap,clone"
}
