package require csv

set out $env(HANDOFF_OUT)
set run $env(HANDOFF_RUN)
set commit $env(HANDOFF_COMMIT)
set tree $env(HANDOFF_TREE)

# stage and estimate note by file name, first match wins
set sram "through the SRAM macros use their typical-only Liberty views"
set stages [list \
  khdr_part.lef {partition abstract (flow/khdr_part/abstract.tcl)} {} \
  khdr_part_*.lib {partition abstract (flow/khdr_part/abstract.tcl)} "estimate: arcs $sram" \
  {khdr_part.odb khdr_part.def khdr_part.v khdr_part.spef} {partition final (flow/khdr_part/final.tcl)} {} \
  khdr_part.gds {partition GDS (flow/khdr_part/gds.py)} {} \
  {khdr_top.odb khdr_top.def khdr_top.v khdr_top.spef} {top final (flow/khdr_top/final.tcl)} {} \
  khdr_top.gds {top GDS (flow/khdr_top/gds.py)} {} \
  constraints/*.sdc {committed constraints} {} \
  sdc/*.sdc {hand-off SDC (scripts/handoff_sdc.tcl)} {} \
  timing/*_committed.tsv {hand-off SDC (scripts/handoff_sdc.tcl)} "estimate: paths $sram" \
  {timing/*_handoff.tsv timing/*.rpt} {hand-off check (scripts/handoff_check.tcl)} "estimate: paths $sram" \
]

set files [lsort [split [exec find $out -type f -not -path $out/logs/* -not -name MANIFEST.csv] \n]]
if {![llength $files]} {
  error "hand-off manifest: $out holds no files"
}
set rows [list [list file stage run commit tree sha256 estimate]]
foreach path $files {
  set name [string range $path [string length $out/] end]
  set found 0
  foreach {patterns stage estimate} $stages {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set found 1
        break
      }
    }
    if {$found} {
      break
    }
  }
  if {!$found} {
    error "hand-off manifest: no stage is known for $name"
  }
  set sum [lindex [exec sha256sum $path] 0]
  lappend rows [list $name $stage $run $commit $tree $sum $estimate]
}

set manifest [open $out/MANIFEST.csv w]
foreach row $rows {
  puts $manifest [csv::join $row]
}
close $manifest
puts "hand-off manifest: [expr {[llength $rows] - 1}] files in $out/MANIFEST.csv, run $run, commit $commit ($tree tree)"
