set database $env(VT_DATABASE)
set limit $env(VT_SLVT_LIMIT)
if {![file isfile $database] || [file size $database] == 0} {
  error "vt share: $database is missing or empty"
}
read_db $database
set block [ord::get_db_block]

# fill, taps and blocks are no logic cells
set counts [dict create R 0 L 0 SL 0]
set skipped [dict create fill 0 tap 0 block 0]
set other {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set name [$master getName]
  if {[string match BLOCK* $type]} {
    dict incr skipped block
  } elseif {$type eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
    dict incr skipped tap
  } elseif {$type eq "CORE_SPACER" || [string match FILLER* $name]} {
    dict incr skipped fill
  } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    dict incr counts $flavour
  } else {
    lappend other $name
  }
}
if {[llength $other]} {
  error "vt share: [llength $other] cells of no known threshold, such as [lindex [lsort -unique $other] 0]"
}

set cells [tcl::mathop::+ {*}[dict values $counts]]
if {$cells == 0} {
  error "vt share: no standard cells in $database"
}
puts "[$block getName]: $cells cells, leaving out [dict get $skipped fill] fill, [dict get $skipped tap] tap and\
  [dict get $skipped block] macro or block instances"
foreach {flavour label} {R RVT L LVT SL SLVT} {
  puts [format "  %-4s %7d  %5.1f%%" $label [dict get $counts $flavour] [expr {100.0 * [dict get $counts $flavour] / $cells}]]
}
set share [expr {100.0 * [dict get $counts SL] / $cells}]
if {$share > $limit} {
  puts [format "VT SHARE FAIL: SLVT %.1f%% of cells, limit %s%%" $share $limit]
  exit 1
}
puts [format "VT SHARE PASS: SLVT %.1f%% of cells, limit %s%%" $share $limit]
