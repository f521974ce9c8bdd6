source flow/khdr_part/settings.tcl
set corner [string tolower $env(ABSTRACT_CORNER)]
set suffix [string toupper $corner]
set final [expr {[info exists env(ABSTRACT_FOLDER)] ? $env(ABSTRACT_FOLDER) : "$build/final"}]

# one corner a session, or every view takes the slow clock-to-output
foreach vt {RVT LVT SLVT} {
  dict for {family release} $library_families {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${suffix}_nldm_${release}.lib*]
  }
}
foreach macro $macro_masters {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $final/khdr_part.odb

# the constraints without set_driving_cell, whose slow cell would be counted into every arc at every corner
set views [file dirname $final]/abstract_sdc/$corner
file mkdir $views
foreach name {func common} {
  set source [open constraints/khdr_part/$name.sdc]
  set copy [open $views/$name.sdc w]
  foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* $line]} {
      puts $copy $line
    }
  }
  close $source
  close $copy
}
set ::clock_tree_built 1
read_sdc $views/func.sdc
set_propagated_clock [all_clocks]
read_spef $final/khdr_part.spef

write_timing_model -library_name khdr_part_$corner -cell_name khdr_part $final/khdr_part_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $final/khdr_part.lef
}
