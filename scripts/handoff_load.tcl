set level $env(HANDOFF_LEVEL)
set mode $env(HANDOFF_MODE)
set corner $env(HANDOFF_CORNER)
set suffix [string toupper $corner]
source flow/$level/settings.tcl
set final [expr {[info exists env(HANDOFF_FINAL)] ? $env(HANDOFF_FINAL) : "$build/final"}]
if {[info exists env(HANDOFF_VIEWS)]} {
  set abstract $env(HANDOFF_VIEWS)
}

# one corner a session, as the partition's timing views are written
foreach vt {RVT LVT SLVT} {
  dict for {family release} $library_families {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${suffix}_nldm_${release}.lib*]
  }
}
if {$level eq "khdr_part"} {
  foreach macro $macro_masters {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
} else {
  read_liberty $abstract/${block_master}_$corner.lib
}
read_db $final/$level.odb
read_spef $final/$level.spef

# worst setup and hold slack of every endpoint, in ps
proc write_endpoint_slacks {file} {
  set channel [open $file w]
  puts $channel "endpoint\tsetup\thold"
  set rows {}
  foreach endpoint [sta::endpoints] {
    lappend rows [list [get_full_name $endpoint] [get_property $endpoint slack_max] [get_property $endpoint slack_min]]
  }
  foreach row [lsort -index 0 $rows] {
    puts $channel [join $row \t]
  }
  close $channel
}
