set base [expr {[info exists env(ECO_BASE)] ? $env(ECO_BASE) : "build/top/final"}]
set out $env(ECO_OUT)
read_db $base/khdr_top.odb
source flow/eco/eco.tcl

# The top's station cluster stands about 45 um west of the station's registers, and its OR gates there missed setup
# by 6.5 ps on the way out and back. Each gate is taken instead from the cluster nearest to the cells that it joins.
set eco_station_first 0

# khdr_top_registers.sv:122  TOP_REG_REVISION:       read_value = REVISION_VALUE;
# 0x06 has address bits 2 and 1 set; the registers give each bit inverted
eco_gate address_high NAND4xp75 {
  A {qn u_ring_station.access_address[7]}
  B {qn u_ring_station.access_address[6]}
  C {qn u_ring_station.access_address[5]}
  D {qn u_ring_station.access_address[4]}
}
eco_gate address_low NAND2x1 {
  A {qn u_ring_station.access_address[3]}
  B {qn u_ring_station.access_address[0]}
}
eco_gate revision_select NOR4xp75 {
  A {gate address_high}
  B {gate address_low}
  C {qn u_ring_station.access_address[2]}
  D {qn u_ring_station.access_address[1]}
}
eco_gate revision_unselected INVx1 {
  A {gate revision_select}
}

# khdr_top_registers.sv:148  access_read_data <= read_value;
# Every bit reads zero at an unknown address, so the value's ones in bits 16, 9, 8 and 0 (0x00010301) are ORed in.
# Each of these D pins has an inverter of its own, so the OR is a NAND of the inverter's input and the inverted
# select, beside the register, and the inverter is left driving nothing.
foreach bit {0 8 9 16} {
  set register "u_top_registers.access_read_data\[$bit\]"
  eco_gate revision_bit$bit NAND2x1 [list A [list dn $register] B {gate revision_unselected}] "" $register
  eco_drive $register revision_bit$bit
}

# khdr_top_registers.sv:122  TOP_REG_REVISION makes address_known high at 0x06, so that
# khdr_top_registers.sv:134  access_error <= access_valid & (access_write | !address_known);
# stays high there only for a write
eco_gate error_inverted INVx1 {
  A {d u_top_registers.access_error}
} "" u_top_registers.access_error
eco_gate error_mask AOI21x1 {
  A1 {gate revision_select}
  A2 {qn u_ring_station.access_write}
  B {gate error_inverted}
} "" u_top_registers.access_error
eco_drive u_top_registers.access_error error_mask

eco_write $out
