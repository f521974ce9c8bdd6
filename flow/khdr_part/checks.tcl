source flow/khdr_part/settings.tcl
read_db $build/9_resize.odb
source flow/khdr_part/load.tcl

set failures {}

# every query of the constraints must find something
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query unchecked_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [unchecked_QUERY {*}$args]
    if {![llength $found]} {
      lappend ::failures "QUERY $args matches nothing"
    }
    return $found
  }]
}
read_sdc $sdc
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename unchecked_$query $query
}

# every endpoint constrained, no unclocked register or loop; the spare flops' clock pins are tied low and are the only
# unclocked pins allowed
source $platform/setRC.tcl
estimate_parasitics -placement
check_setup -verbose > $build/check_setup.txt
set channel [open $build/check_setup.txt]
set lines [split [string trim [read $channel]] \n]
close $channel
set spare_clocks [llength [lsearch -all -regexp $lines {^\s+spare_\S+/CLK$}]]
set lines [lsearch -all -inline -not -regexp $lines {^\s+spare_\S+/CLK$}]
set kept {}
foreach line $lines {
  if {[regexp {^Warning: There are (\d+) unclocked register/latch pins\.$} $line -> count]} {
    if {$count == $spare_clocks} {
      continue
    }
    set line "Warning: There are [expr {$count - $spare_clocks}] unclocked register/latch pins beside the spare flops."
  }
  lappend kept $line
}
puts "check_setup: $spare_clocks unclocked clock pins of spare flops, tied low"
if {[llength $kept]} {
  lappend failures "check_setup: [join $kept {; }]"
}

# macros fixed, unrotated, inside the core, on the placement grid and apart by their halos
set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set halo [ord::microns_to_dbu $macro_halo]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 6} {
  lappend failures "[llength $macros] macros, where the partition has six"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend failures "macro $name is turned [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name reaches outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width} {
    lappend failures "macro $name is off the site grid"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set near [$other getBBox]
    if {[$box xMin] < [$near xMax] + $halo && [$near xMin] < [$box xMax] + $halo &&
        [$box yMin] < [$near yMax] + $halo && [$near yMin] < [$box yMax] + $halo} {
      lappend failures "macro $name lies within a halo of [$other getName]"
    }
  }
}
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

# every supply pin on its net, and each net's grid joined from its pins
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $build/check_power_grid_$net.txt} connected] || !$connected} {
    lappend failures "$net grid has unconnected shapes or instances (see check_power_grid_$net.txt)"
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  error "[llength $failures] partition checks failed"
}
puts "partition checks: constraints, endpoints, macros and supplies clean"
