# Scan chain ends at the top: chain k ends on the input of the buffer that
# drives net u_core.scan_out_bus[k], which the out_data multiplexer selects in
# test mode. The floorplan sets that net dont_touch, so no repair removes the
# buffer or renames the net.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc scan_end_pin {k} {
  set net [[ord::get_db_block] findNet "u_core.scan_out_bus\\\[$k\\\]"]
  if {$net eq "NULL"} {
    error "scan end: no net u_core.scan_out_bus\[$k\]"
  }
  set driver [net_driver $net]
  if {$driver eq "" || ![string match sg13g2_buf* [[$driver getMaster] getName]]} {
    error "scan end: u_core.scan_out_bus\[$k\] is not driven by a buffer"
  }
  return [$driver findITerm A]
}
