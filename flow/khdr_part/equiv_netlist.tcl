source flow/khdr_part/settings.tcl
read_db $build/9_resize.odb
source flow/khdr_part/load.tcl

# the equivalence check compares function, so the scan outputs and the tap cells stay out of its copy
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL*} $build/9_resize.equiv.v
