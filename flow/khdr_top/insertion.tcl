source flow/khdr_top/settings.tcl

# the partition alone, from its final netlist and parasitics, at both corners
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
define_corners ss ff
foreach {corner suffix} {ss SS ff FF} {
  foreach vt {RVT LVT SLVT} {
    dict for {family release} $library_families {
      read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${suffix}_nldm_${release}.lib*]
    }
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}
read_verilog $abstract/$block_master.v
link_design $block_master

set ::clock_tree_built 1
read_sdc constraints/khdr_part/func.sdc
set_propagated_clock [all_clocks]
read_spef $abstract/$block_master.spef

# mean arrival at the partition's registers, counted from the loads of its clock ports, since the SDC's driving cell
# at the port stands where the top's clock buffer drives the pin
proc rising_arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $text -> early late]} {
    error "no rising $clock arrival at [get_full_name $pin] in: $text"
  }
  expr {($early + $late) / 2}
}

set insertion {}
foreach corner {ss ff} {
  foreach clock {clk ring_clk} {
    set loads [get_pins -of_objects [get_nets -of_objects [get_ports $clock]] -filter "direction == input"]
    if {![llength $loads]} {
      error "the partition's $clock port drives nothing"
    }
    set times [lmap pin $loads {rising_arrival $pin $clock $corner}]
    set entry [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set registers [mean_clock_arrival $clock $corner]
    dict set insertion $corner $clock [format %.1f [expr {$registers - $entry}]]
  }
}
puts "partition registers from the clock pins, in ps: $insertion"

set file [open $build/partition_insertion.tcl w]
puts $file [list set partition_insertion $insertion]
close $file
