# Routed length, layers and ends of the long buses:
# openroad -exit -no_init flow/bus_report.tcl with BUS_DB set, and BUS_TSV for a table
read_db $::env(BUS_DB)

set block [ord::get_db_block]
set level [$block getName]
set dbu [$block getDbUnitsPerMicron]

# Buses by level. A pattern is a block port (port), an instance pin
# (pin, instance and pin globs) or a net name (net). Each bit is followed
# through repeaters, so a bit counts the whole wire from one register or
# macro pin to the next.
if {$level eq "gbb_corr"} {
  set buses {
    sb_l1_data      {{port sb1_data*}}
    sb_l1_address   {{port sb1_addr*} {port sb1_ren}}
    sb_l5_data      {{port sb5_data*}}
    sb_l5_address   {{port sb5_addr*} {port sb5_ren}}
    context_read    {{port ctx_rdata*} {port ctx_rvalid}}
    context_request {{port ctx_req} {port ctx_we} {port ctx_addr*} {port ctx_wdata*}}
    flush           {{port fl_*}}
  }
} elseif {$level eq "havre_gbb"} {
  set buses {
    sb_l1_macro     {{pin u_core.u_sb_l1.u_macro B_DOUT*}}
    sb_l1_data      {{pin u_core.u_corr sb1_data*}}
    sb_l1_address   {{pin u_core.u_corr sb1_addr*} {pin u_core.u_corr sb1_ren}}
    sb_l5_macro     {{pin u_core.u_sb_l5.u_macro B_DOUT*}}
    sb_l5_data      {{pin u_core.u_corr sb5_data*}}
    sb_l5_address   {{pin u_core.u_corr sb5_addr*} {pin u_core.u_corr sb5_ren}}
    context_macro   {{pin u_core.u_ctx.u_macro A_DOUT*}}
    context_read    {{net u_core.ctx_mem_rdata*}}
    context_request {{pin u_core.u_corr ctx_req} {pin u_core.u_corr ctx_we}
                     {pin u_core.u_corr ctx_addr*} {pin u_core.u_corr ctx_wdata*}}
    context_memory  {{pin u_core.u_ctx.u_macro A_ADDR*} {pin u_core.u_ctx.u_macro A_DIN*}}
    flush           {{pin u_core.u_corr fl_*}}
    sum_macro       {{pin u_core.u_sum0.u_macro A_DOUT*} {pin u_core.u_sum1.u_macro A_DOUT*}}
    sum_read        {{net u_core.sum0_rdata*} {net u_core.sum1_rdata*}}
    shape_macro     {{pin u_core.u_shape.u_macro A_DOUT*}}
    shape_read      {{net u_core.shape_rdata*}}
    output_flops    {{net u_core.record_data*}}
    output          {{pin u_pad_out_* c2p}}
    ring_pads       {{pin u_pad_ring_in p2c} {pin u_pad_ring_latch p2c} {pin u_pad_ring_out c2p}}
  }
} else {
  puts "bus_report: no bus list for block $level"
  exit 1
}

# Wires where the database is routed, otherwise the global-route guides
set source ""
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set source wires
    break
  }
}
if {$source eq "" && [grt::have_routes]} {
  set source guides
}
if {$source eq ""} {
  puts "bus_report: $::env(BUS_DB) holds neither routed wires nor global-route guides"
  exit 1
}
puts "bus_report: $::env(BUS_DB), block $level, lengths from [expr {$source eq "wires" ? "detailed-route wires" : "global-route guides (estimate)"}]"

proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

# What sits at either end of a bit: a register, an SRAM, the partition, a pad or logic
proc end_kind {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match sg13g2_IOPad* $name]} {
    return pad
  }
  if {[$master isBlock]} {
    return [expr {[string match RM_* $name] ? "sram" : "partition"}]
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] in {CLK GATE GATE_N}} {
      return register
    }
  }
  return logic
}

# Register, SRAM, partition and pad pins that a logic sink reaches within four gate
# levels, as {kind name depth} items. A bus bit that ends in a multiplexer is still
# one register hop when the multiplexer feeds the next register directly.
proc through_logic {inst} {
  set found {}
  set front [list $inst]
  set seen [dict create [$inst getId] 1]
  for {set depth 1} {$depth <= 4 && [llength $front] > 0 && [dict size $seen] < 400} {incr depth} {
    set next {}
    foreach gate $front {
      foreach iterm [$gate getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach sink [[$iterm getNet] getITerms] {
          set other [$sink getInst]
          if {![$sink isInputSignal] || [is_scan_pin $sink] || [dict exists $seen [$other getId]]} {
            continue
          }
          dict set seen [$other getId] 1
          set kind [end_kind $other]
          if {$kind eq "logic"} {
            lappend next $other
          } else {
            lappend found [list $kind [$other getName] $depth]
          }
        }
      }
    }
    set front $next
  }
  return $found
}

# Scan inputs of the flops and the scan output buffers carry the chains, not the bus
proc is_scan_pin {iterm} {
  return [expr {[[$iterm getMTerm] getName] in {SCD SCE} || [string match *g_scan_out* [[$iterm getInst] getName]]}]
}

# Instance names with bit indices folded, most frequent first
proc name_patterns {names} {
  set counts [dict create]
  foreach name $names {
    dict incr counts [regsub -all {\[[0-9]+\]} [string map {\\ ""} $name] {[*]}]
  }
  set sorted [lsort -integer -decreasing -stride 2 -index 1 $counts]
  set text {}
  foreach {pattern count} [lrange $sorted 0 3] {
    lappend text "$pattern $count"
  }
  if {[dict size $counts] > 2} {
    lappend text "and [expr {[dict size $counts] - 2}] more"
  }
  return [join [lrange $text 0 2] ", "]
}

# Length per layer of one net in um. A segment's box runs half a width
# past each end point, and a guide half a gcell, so the length is the long
# side less the short one in both cases.
proc net_lengths {net source} {
  global dbu
  set lengths [dict create]
  if {$source eq "wires"} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      return ""
    }
    set path_iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          continue
        }
        set dx [expr {[$shape xMax] - [$shape xMin]}]
        set dy [expr {[$shape yMax] - [$shape yMin]}]
        dict incr lengths [[$path_shape cget -layer] getName] [expr {max($dx, $dy) - min($dx, $dy)}]
      }
    }
  } else {
    set guides [$net getGuides]
    if {[llength $guides] == 0} {
      return ""
    }
    foreach guide $guides {
      set box [$guide getBox]
      set dx [$box dx]
      set dy [$box dy]
      dict incr lengths [[$guide getLayer] getName] [expr {max($dx, $dy) - min($dx, $dy)}]
    }
  }
  set result [dict create]
  dict for {layer length} $lengths {
    dict set result $layer [expr {double($length) / $dbu}]
  }
  return $result
}

# Nets of one bit: the net and every net behind or ahead of a repeater
proc bit_nets {start} {
  set nets [list $start]
  set seen [dict create [$start getId] 1]
  set repeaters 0
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {![is_repeater $inst]} {
        continue
      }
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {$next eq "NULL" || [$next isSpecial] || [dict exists $seen [$next getId]]} {
          continue
        }
        dict set seen [$next getId] 1
        lappend nets $next
        incr repeaters
      }
    }
  }
  return [list $nets $repeaters]
}

proc match_nets {pattern} {
  set block [ord::get_db_block]
  set found {}
  lassign $pattern kind first second
  if {$kind eq "port"} {
    foreach bterm [$block getBTerms] {
      if {[string match $first [$bterm getName]] && [$bterm getNet] ne "NULL"} {
        lappend found [$bterm getNet]
      }
    }
  } elseif {$kind eq "pin"} {
    foreach inst [$block getInsts] {
      if {![string match $first [$inst getName]]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[string match $second [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          lappend found [$iterm getNet]
        }
      }
    }
  } elseif {$kind eq "net"} {
    foreach net [$block getNets] {
      if {[string match $first [$net getName]]} {
        lappend found $net
      }
    }
  } else {
    error "bus_report: unknown pattern kind $kind"
  }
  return $found
}

set failures 0
set claimed [dict create]
set table ""
if {[info exists ::env(BUS_TSV)]} {
  set table [open $::env(BUS_TSV) w]
  puts $table [join {bus pins bits nets repeaters longest_um longest_bit mean_um total_um layers drivers sinks stations gate_levels} "\t"]
}
foreach {bus patterns} $buses {
  set starts {}
  foreach pattern $patterns {
    set matched [match_nets $pattern]
    if {[llength $matched] == 0} {
      puts "bus_report: $bus: pattern {$pattern} matches no net"
      incr failures
    }
    set starts [concat $starts $matched]
  }
  if {[llength $starts] == 0} {
    continue
  }

  # Bits, each one repeater tree, counted once even where several
  # patterns reach it
  set bits 0
  set net_count 0
  set repeater_count 0
  set unrouted 0
  set total 0.0
  set longest 0.0
  set longest_name ""
  set layers [dict create]
  set in_bus [dict create]
  set shared [dict create]
  set drivers [dict create]
  set sinks [dict create]
  set stations {}
  set gate_levels 0
  foreach start $starts {
    if {[dict exists $in_bus [$start getId]]} {
      continue
    }
    lassign [bit_nets $start] nets repeaters
    set length 0.0

    # Ends of the bit
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        dict incr [expr {[$bterm getIoType] eq "INPUT" ? "drivers" : "sinks"}] port
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[is_repeater $inst] || [is_scan_pin $iterm]} {
          continue
        }
        if {[$iterm isOutputSignal]} {
          dict incr drivers [end_kind $inst]
          continue
        }
        if {![$iterm isInputSignal]} {
          continue
        }
        set kind [end_kind $inst]
        if {$kind ne "logic"} {
          dict incr sinks $kind
          if {$kind eq "register"} {
            lappend stations [$inst getName]
          }
          continue
        }
        foreach item [through_logic $inst] {
          lassign $item kind name depth
          dict incr sinks "$kind after logic"
          set gate_levels [expr {max($gate_levels, $depth)}]
          if {$kind eq "register"} {
            lappend stations $name
          }
        }
      }
    }
    foreach net $nets {
      dict set in_bus [$net getId] 1
      if {[dict exists $claimed [$net getId]] && [dict get $claimed [$net getId]] ne $bus} {
        dict incr shared [dict get $claimed [$net getId]]
      }
      dict set claimed [$net getId] $bus
      set lengths [net_lengths $net $source]
      if {$lengths eq ""} {
        incr unrouted
        continue
      }
      dict for {layer value} $lengths {
        if {![dict exists $layers $layer]} {
          dict set layers $layer 0.0
        }
        dict set layers $layer [expr {[dict get $layers $layer] + $value}]
        set length [expr {$length + $value}]
      }
    }
    incr bits
    incr net_count [llength $nets]
    incr repeater_count $repeaters
    set total [expr {$total + $length}]
    if {$length > $longest} {
      set longest $length
      set longest_name [$start getName]
    }
  }

  set layer_text {}
  foreach layer [lsort -dictionary [dict keys $layers]] {
    if {[dict get $layers $layer] < 0.05} {
      continue
    }
    lappend layer_text [format "%s %.1f" $layer [dict get $layers $layer]]
  }
  puts [format "bus_report: %s: %d pins on %d bits, %d nets, %d repeaters, longest %.1f um (%s), mean %.1f um, total %.1f um" \
    $bus [llength $starts] $bits $net_count $repeater_count $longest $longest_name [expr {$total / $bits}] $total]
  puts [format "bus_report: %s: layers %s" $bus [join $layer_text ", "]]
  set driver_text [join [lmap {kind count} $drivers {string cat "$kind $count"}] ", "]
  set sink_text [join [lmap {kind count} $sinks {string cat "$kind $count"}] ", "]
  set station_text [name_patterns [lsort -unique $stations]]
  puts "bus_report: $bus: driven by $driver_text; ends at $sink_text; gate levels $gate_levels"
  if {$station_text ne ""} {
    puts "bus_report: $bus: registers at the end $station_text"
  }
  if {$table ne ""} {
    puts $table [join [list $bus [llength $starts] $bits $net_count $repeater_count [format %.1f $longest] $longest_name \
      [format %.1f [expr {$total / $bits}]] [format %.1f $total] [join $layer_text ", "] $driver_text $sink_text $station_text $gate_levels] "\t"]
  }
  dict for {other count} $shared {
    puts "bus_report: $bus: $count nets shared with $other"
  }
  if {$unrouted > 0} {
    puts "bus_report: $bus: $unrouted nets without [expr {$source eq "wires" ? "wires" : "guides"}]"
    incr failures
  }
}

if {$table ne ""} {
  close $table
}
if {$failures > 0} {
  puts "bus_report: $failures failures"
  exit 1
}
puts "bus_report: [expr {[llength $buses] / 2}] buses measured"
