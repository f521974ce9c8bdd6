source flow/khdr_top/settings.tcl
read_db $build/12_droute.odb
source flow/khdr_top/load.tcl

# fillers of every threshold voltage and no decaps, which can break spacing to wires placed before them
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $build/13_fill.odb
write_def $build/13_fill.def
