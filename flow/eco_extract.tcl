# Parasitics of the routed database for the ECO round, one SPEF per corner
source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/parasitics.tcl

set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "route"}]
read_db $build_dir/$eco_from.odb
write_corner_spefs $build_dir/$eco_from
