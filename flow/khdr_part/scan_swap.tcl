source flow/khdr_part/settings.tcl
read_db $build/5_grid.odb
source flow/khdr_part/load.tcl
read_sdc $sdc

set db [ord::get_db]
set block [ord::get_db_block]

# the scan enable net, made where the logic leaves the port unread
set scan_enable [$block findBTerm scan_en]
if {[$scan_enable getNet] eq "NULL"} {
  $scan_enable connect [odb::dbNet_create $block scan_en]
}
set scan_enable [$scan_enable getNet]

# both stages of every khdr_sync stay plain, so that no chain passes or ends in a synchronizer
set synchronizers {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*)first_stage\$} [$inst getName] -> prefix] && [string match DFFHQN* [[$inst getMaster] getName]]} {
    lappend synchronizers $prefix
  }
}

# each DFFHQNxN becomes the SDFHxN of its own threshold voltage, which keeps QN and so the function
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set inside [lmap prefix $synchronizers {string equal -length [string length $prefix] $prefix $name}]
  if {1 in $inside} {
    lappend kept $name
    continue
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}

global_connect

set plain [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
puts "scan swap: $swapped flops to SDFH, [llength $kept] synchronizer flops and [expr {$plain - [llength $kept]}] other plain flops left"
puts "synchronizer flops: $kept"

write_db $build/6_scan_swap.odb
write_def $build/6_scan_swap.def
