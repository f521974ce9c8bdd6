source flow/khdr_top/settings.tcl

set corner $env(FLAT_CORNER)
set mode $env(FLAT_MODE)
set suffix [dict get {ss SS ff FF} $corner]
set partitions [lmap pipe {0 1 2 3 4 5 6 7} {format u_part%d $pipe}]
# the layouts of release 1.3 unless make names those of a change in metal
foreach {name variable default} [list flat FLAT_OUT $build/flat top_final FLAT_TOP $build/final part_final FLAT_PART $abstract] {
  set $name [expr {[info exists env($variable)] ? $env($variable) : $default}]
}
file mkdir $flat

set top_netlist $top_final/khdr_top.v
set top_spef $top_final/khdr_top.spef
set part_netlist $part_final/$block_master.v
set part_spef $part_final/$block_master.spef
set mode_sdc constraints/khdr_top/$mode.sdc
foreach file [list $top_netlist $top_spef $part_netlist $part_spef $mode_sdc] {
  if {![file isfile $file] || [file size $file] == 0} {
    error "flat timing: $file is missing or empty"
  }
}

# kit cells and the partition's macros at one corner
# the partition is linked from its own netlist, not from its timing view
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
foreach vt {RVT LVT SLVT} {
  dict for {family release} $library_families {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${suffix}_nldm_${release}.lib*]
  }
}
foreach macro $macro_masters {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_verilog $part_netlist
read_verilog $top_netlist
link_design -hier khdr_top

# The constraints pick the registers that the port delays count from by the tree's arrivals, which need the wires, and
# the loads that they set reach the timer only when the wires are read again, so the parasitics are read on both sides
# of them, as in sign-off.
proc read_parasitics {} {
  global top_spef part_spef partitions
  read_spef $top_spef
  foreach partition $partitions {
    read_spef -path $partition $part_spef
  }
}
read_parasitics

# the top's constraints, with the tree built
set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]

# the macros have a typical view only, so they keep the partition's doubled derate
set macros [get_lib_cells [lmap macro $macro_masters {format */%s $macro}]]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros

read_parasitics

# an output that drives nothing has no wire to extract, so only drivers with loads must be annotated
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers.\n(.*)Found (\d+) partially unannotated drivers.\n(.*)$} $annotation \
      -> unannotated unannotated_pins partial partial_pins]} {
  error "flat timing: the annotation report could not be read: $annotation"
}
set missing {}
foreach name [concat $unannotated_pins $partial_pins] {
  set pattern [string map {[ \\[ ] \\]} $name]
  set driver [get_pins -quiet $pattern]
  if {![llength $driver]} {
    set driver [get_ports -quiet $pattern]
  }
  if {![llength $driver]} {
    error "flat timing: the annotation report names $name, which is neither pin nor port"
  }
  set loads [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"]
  if {[llength $loads]} {
    lappend missing $name
  }
}
if {[llength $unannotated_pins] != $unannotated || [llength $partial_pins] != $partial} {
  error "flat timing: the annotation report lists other counts than it states"
}
puts "parasitics: [expr {$unannotated + $partial}] drivers without wire, [llength $missing] of them with loads"
if {[llength $missing]} {
  error "flat timing: [llength $missing] drivers with loads have no parasitics, such as [lrange $missing 0 4]"
}

# worst slack through each port group of the partitions
proc worst_through {pins check} {
  set paths [find_timing_paths -through $pins -path_delay $check -sort_by_slack -group_path_count 1]
  if {![llength $paths]} {
    return {}
  }
  set path [lindex $paths 0]
  list [expr {[get_property $path slack]}] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]
}

set groups {hb_ hb_* co_ co_* cd_ cd_* hg_ hg_* pf_ pf_* cr_ cr_* pay_ pay_* egr_ egr_* ring {ring_i_* ring_o_*}}
set report [open $flat/${corner}_$mode.rpt w]
puts $report "flat timing, corner $corner, mode $mode, slack in ps"
puts $report [format "worst setup %.1f, total %.1f; worst hold %.1f" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
puts $report ""
puts $report [format "%-6s %-9s %5s %9s %9s  %s" group direction pins setup hold "worst setup path"]
foreach {group patterns} $groups {
  set names {}
  foreach partition $partitions {
    foreach pattern $patterns {
      lappend names $partition/$pattern
    }
  }
  if {![llength [get_pins -quiet $names]]} {
    error "flat timing: no partition pin matches $patterns"
  }
  foreach direction {input output} {
    set pins [get_pins -quiet -filter "direction == $direction" $names]
    if {![llength $pins]} {
      continue
    }
    set setup [worst_through $pins max]
    set hold [worst_through $pins min]
    puts $report [format "%-6s %-9s %5d %9s %9s  %s" $group $direction [llength $pins] \
      [expr {[llength $setup] ? [format %.1f [lindex $setup 0]] : "untimed"}] \
      [expr {[llength $hold] ? [format %.1f [lindex $hold 0]] : "untimed"}] \
      [expr {[llength $setup] ? "[lindex $setup 1] to [lindex $setup 2]" : ""}]]
  }
}

# the same groups by instance, so that the one partition constraint set is seen in each of the eight contexts:
# the worst instance, and the worst of the south row (R0) against the mirrored north row (MX)
set rows {south {u_part0 u_part1 u_part2 u_part3} north {u_part4 u_part5 u_part6 u_part7}}
puts $report ""
puts $report [format "%-6s %-9s %-6s %-9s %9s %9s %9s" group direction check instance worst south north]
foreach {group patterns} $groups {
  foreach direction {input output} {
    foreach check {max min} {
      set by_instance {}
      foreach partition $partitions {
        set pins [get_pins -quiet -filter "direction == $direction" [lmap pattern $patterns {format %s/%s $partition $pattern}]]
        if {![llength $pins]} {
          continue
        }
        set worst [worst_through $pins $check]
        if {[llength $worst]} {
          dict set by_instance $partition [lindex $worst 0]
        }
      }
      if {![dict size $by_instance]} {
        continue
      }
      if {[dict size $by_instance] != [llength $partitions]} {
        error "flat timing: $group $direction $check is timed in [dict size $by_instance] of [llength $partitions] instances"
      }
      set ranked [lsort -real -stride 2 -index 1 $by_instance]
      set row_worst {}
      foreach {row members} $rows {
        dict set row_worst $row [tcl::mathfunc::min {*}[lmap member $members {dict get $by_instance $member}]]
      }
      puts $report [format "%-6s %-9s %-6s %-9s %9.1f %9.1f %9.1f" $group $direction \
        [dict get {max setup min hold} $check] [lindex $ranked 0] [lindex $ranked 1] \
        [dict get $row_worst south] [dict get $row_worst north]]
    }
  }
}
close $report

# clock arrival at each partition's registers against the top's own, as the port budgets count it: rising-edge
# registers at the mean of early and late, with macros and clock gates left out
proc clock_arrival {pin clock} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $text -> early late]} {
    return {}
  }
  expr {($early + $late) / 2}
}

set arrival [open $flat/${corner}_${mode}_arrival.rpt w]
puts $arrival "flat clock arrival, corner $corner, mode $mode, in ps"
puts $arrival [format "%-10s %-8s %9s %9s %9s %9s %9s %9s" level clock registers pin mean earliest latest "from top"]
foreach clock {clk ring_clk} {
  set times {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} {
      continue
    }
    if {[llength [get_pins -quiet -of_objects $cell -filter "direction == output && is_clock == 1"]]} {
      continue
    }
    set time [clock_arrival $pin $clock]
    if {$time eq ""} {
      continue
    }
    set name [get_full_name $pin]
    set level [expr {[regexp {^(u_part\d+)/} $name -> partition] ? $partition : "top"}]
    dict lappend times $level $time
  }
  if {![dict exists $times top]} {
    error "flat timing: no register of the top on $clock"
  }
  set top_times [dict get $times top]
  set top_mean [expr {[tcl::mathop::+ {*}$top_times] / [llength $top_times]}]
  foreach level [concat top $partitions] {
    if {![dict exists $times $level]} {
      error "flat timing: no register of $level on $clock"
    }
    set values [dict get $times $level]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set pin [expr {$level eq "top" ? "" : [clock_arrival [get_pins $level/$clock] $clock]}]
    puts $arrival [format "%-10s %-8s %9d %9s %9.1f %9.1f %9.1f %9.1f" $level $clock [llength $values] \
      [expr {$pin eq "" ? "" : [format %.1f $pin]}] $mean \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {$mean - $top_mean}]]
  }
}
close $arrival

report_checks -path_delay max -group_path_count 10 -digits 1 > $flat/${corner}_${mode}_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $flat/${corner}_${mode}_hold.txt

# the verdict comes last, so that a miss still leaves its reports
set worst_setup [worst_slack -max]
set worst_hold [worst_slack -min]
if {$worst_setup < 0 || $worst_hold < 0} {
  error [format "FLAT TIMING FAIL: corner %s, mode %s, worst setup %.1f ps, worst hold %.1f ps" $corner $mode $worst_setup $worst_hold]
}
puts [format "FLAT TIMING PASS: corner %s, mode %s, worst setup %.1f ps, worst hold %.1f ps" $corner $mode $worst_setup $worst_hold]
