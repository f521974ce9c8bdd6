source flow/khdr_part/settings.tcl
read_db $build/13_droute.odb
source flow/khdr_part/load.tcl

# fillers of every threshold voltage and no decaps, which can break spacing to wires placed before them
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $build/14_fill.odb
write_def $build/14_fill.def
