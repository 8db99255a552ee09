# Constraints and parasitic estimates, after the design is loaded. The
# SDC carries the derates and uncertainty.
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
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
