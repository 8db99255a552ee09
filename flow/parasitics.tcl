# Extracted parasitics per corner, as signoff reads them
#
# The kit's extraction rules (the flow platform's IHP_rcx_patterns.rules) are
# nominal. signoff's timing reads the slow corner with the extracted
# capacitance times 1.12 and the fast corner times 0.88, resistance as
# extracted: its parasitics folders (for example top-r13e) hold one SPEF per
# corner with "*C_UNIT 1.12 PF" and "*C_UNIT 0.88 PF" over the same numbers.
# The flow writes the same three files, so that its repair and reports see
# the loads that signoff judges. Via resistance is the kit technology LEF's,
# which the flow reads (Cont 22, Via1 to Via4 20, TopVia1 4, TopVia2 2.2 ohm).
set corner_cap_factor [dict create slow 1.12 typ 1.0 fast 0.88]

# Cut resistance as the kit's technology LEF gives it. The platform's setRC.tcl,
# which the stages source for their estimates, sets the database's vias to a
# tenth of that (Via1 to Via4 2 ohm against 20), and a database written after it
# keeps those values, which extraction reads.
proc set_kit_cut_resistance {} {
  set channel [open $::tech_lef]
  set layer ""
  set type ""
  set kit [dict create]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set type ""
    } elseif {[regexp {^\s*TYPE\s+(\S+)\s*;} $line -> value]} {
      set type $value
    } elseif {$type eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
      dict set kit $layer $ohms
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
      set type ""
    }
  }
  close $channel
  set cuts {}
  foreach name {Cont Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
    if {![dict exists $kit $name]} {
      error "parasitics: no resistance for cut layer $name in $::tech_lef"
    }
    [[ord::get_db_tech] findLayer $name] setResistance [dict get $kit $name]
    lappend cuts "$name [dict get $kit $name]"
  }
  puts "parasitics: cut resistances (ohm) from the kit's technology LEF: [join $cuts {, }]"
}

# Extract the loaded database and write BASE.spef (nominal) and
# BASE.CORNER.spef for each corner
proc write_corner_spefs {base} {
  set_kit_cut_resistance
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
  write_spef $base.spef
  dict for {corner factor} $::corner_cap_factor {
    scale_spef $base.spef $base.$corner.spef $factor
  }
}

# Copy of a SPEF with its capacitance unit scaled. The unit line must be
# there once, as OpenRCX writes it, or the copy is not written.
proc scale_spef {from to factor} {
  set in [open $from r]
  set out [open $to.tmp w]
  set found 0
  while {[gets $in line] >= 0} {
    if {!$found && [regexp {^\*C_UNIT\s+(\S+)\s+PF\s*$} $line -> unit]} {
      set line "*C_UNIT [expr {$unit * $factor}] PF"
      set found 1
    }
    puts $out $line
  }
  close $in
  close $out
  if {!$found} {
    file delete $to.tmp
    error "parasitics: no *C_UNIT ... PF line in $from"
  }
  file rename -force $to.tmp $to
}

# Read BASE.CORNER.spef for each corner of the session (ARGS: -path INSTANCE)
proc read_corner_spefs {base args} {
  foreach corner [sta::scenes] {
    if {![file exists $base.$corner.spef]} {
      error "parasitics: missing $base.$corner.spef"
    }
    read_spef -corner $corner {*}$args $base.$corner.spef
  }
}
