# Spare cells of a placed or routed database: each cluster's place, contents and the registers nearest to it, and the
# level's count, area and share. It fails when the database holds no spare, when a register is farther than the
# stated reach (Manhattan, from cell centre to the cluster's centre) from every cluster, when a spare's input is
# neither tied nor driven, when a spare in use still has an input on its cluster's tie net, or when a spare gate has
# lost dont_touch or a spare flop carries it. A spare is in use once its output drives a net; those of a change in
# metal are listed, and each cluster's count of those left.
#   SPARE_DATABASE  the database
#   SPARE_REACH     the stated distance in um
foreach name {SPARE_DATABASE SPARE_REACH} {
  if {![info exists env($name)]} {
    error "spare report: $name is not set"
  }
}
if {![file isfile $env(SPARE_DATABASE)]} {
  error "spare report: $env(SPARE_DATABASE) is missing"
}
read_db $env(SPARE_DATABASE)
set block [ord::get_db_block]
set reach $env(SPARE_REACH)
set failures {}

proc um {dbu} {
  ord::dbu_to_microns $dbu
}
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc short {master} {
  regsub {_ASAP7_75t_\w+$} $master {}
}

# the level's cells, as make report-cells counts them: no fill, taps or hardened blocks
set cells 0
set clusters {}
set registers {}
set spare_area 0.0
set spares 0
set used 0
set in_use {}
set used_by_cluster {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $master_name]} {
    continue
  }
  incr cells
  set name [$inst getName]
  if {[regexp {^spare_c(\d+)_([a-z0-9]+)_} $name -> number label]} {
    scan $number %d number
    set key [format c%02d_%s $number $label]
    dict lappend clusters $key $inst
    incr spares
    set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    set flop [string match SDF* $master_name]
    if {$flop && [$inst isDoNotTouch]} {
      lappend failures "spare flop $name is dont_touch, which stops the tree builder"
    } elseif {!$flop && ![$inst isDoNotTouch]} {
      lappend failures "spare $name is not dont_touch"
    }
    set output_used 0
    set tied {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        if {[$iterm getNet] eq "NULL"} {
          lappend failures "spare $name/[[$iterm getMTerm] getName] has no supply"
        }
        continue
      }
      set net [$iterm getNet]
      if {[$iterm isInputSignal]} {
        if {$net ne "NULL" && [string match spare_c*_tie* [$net getName]]} {
          lappend tied [[$iterm getMTerm] getName]
        }
        if {$net eq "NULL"} {
          lappend failures "spare $name/[[$iterm getMTerm] getName] floats"
        } else {
          set driven 0
          foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
              set driven 1
            }
          }
          if {!$driven && ![llength [$net getBTerms]]} {
            lappend failures "spare $name/[[$iterm getMTerm] getName] is on undriven net [$net getName]"
          }
        }
      } elseif {[$iterm isOutputSignal] && $net ne "NULL" && ![string match spare_c*_tie* [$net getName]]} {
        set output_used [$net getName]
      }
    }
    if {$output_used ne "0"} {
      incr used
      dict incr used_by_cluster $key
      lappend in_use [list $key $name [short $master_name] $output_used]
      foreach pin $tied {
        lappend failures "spare $name is in use and its input $pin is still on the tie net"
      }
    }
  } elseif {[regexp {^(DFF|SDF|ASYNC_DFF)} $master_name]} {
    lappend registers $inst
  }
}
if {![dict size $clusters]} {
  puts "SPARES FAIL: no spare cell in [$block getName]"
  error "no spare cells"
}

# each cluster's centre, and each register's nearest cluster
set centres {}
dict for {key insts} $clusters {
  set sx 0
  set sy 0
  foreach inst $insts {
    lassign [center $inst] x y
    incr sx $x
    incr sy $y
  }
  dict set centres $key [list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]]
}
set served {}
set farthest {}
set worst 0.0
set worst_register ""
foreach inst $registers {
  lassign [center $inst] x y
  set best ""
  set best_distance 0
  dict for {key centre} $centres {
    set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $key
      set best_distance $distance
    }
  }
  set distance [um $best_distance]
  dict incr served $best
  if {![dict exists $farthest $best] || $distance > [dict get $farthest $best]} {
    dict set farthest $best $distance
  }
  if {$distance > $worst} {
    set worst $distance
    set worst_register [$inst getName]
  }
  if {$distance > $reach} {
    lappend failures [format "register %s is %.1f um from the nearest cluster, beyond %s um" [$inst getName] $distance $reach]
  }
}

# the cluster table; spread is the largest distance of a cluster's cell from its centre
puts [format "%-14s %8s %8s %6s %5s %5s %7s %9s %9s  %s" cluster x_um y_um cells used left spread registers farthest contents]
dict for {key insts} $clusters {
  lassign [dict get $centres $key] cx cy
  set spread 0.0
  set contents {}
  foreach inst $insts {
    lassign [center $inst] x y
    set spread [expr {max($spread, [um [expr {abs($x - $cx) + abs($y - $cy)}]])}]
    if {[string match *_tie* [$inst getName]]} {
      dict incr contents tie
    } else {
      dict incr contents [short [[$inst getMaster] getName]]
    }
  }
  set served_count [expr {[dict exists $served $key] ? [dict get $served $key] : 0}]
  set far [expr {[dict exists $farthest $key] ? [format %.1f [dict get $farthest $key]] : "-"}]
  set used_count [expr {[dict exists $used_by_cluster $key] ? [dict get $used_by_cluster $key] : 0}]
  puts [format "%-14s %8.1f %8.1f %6d %5d %5d %7.1f %9d %9s  %s" $key [um $cx] [um $cy] [llength $insts] $used_count \
    [expr {[llength $insts] - $used_count}] $spread $served_count $far \
    [join [lmap {master count} $contents {expr {$count > 1 ? "$master*$count" : $master}}] " "]]
}
puts [format "spares of %s: %d cells in %d clusters, %.1f um2, %.2f%% of the level's %d cells (fill, taps and blocks left out); %d in use" \
  [$block getName] $spares [dict size $clusters] $spare_area [expr {100.0 * $spares / $cells}] $cells $used]
if {[llength $in_use]} {
  puts [format "%-14s %-40s %-10s %s" cluster "spare in use" master "output net"]
  foreach row [lsort -index 1 $in_use] {
    puts [format "%-14s %-40s %-10s %s" {*}$row]
  }
}
puts [format "registers: %d, largest distance to a cluster %.1f um (%s), reach %s um" [llength $registers] $worst $worst_register $reach]

foreach failure [lrange $failures 0 19] {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "SPARES FAIL: [llength $failures] findings"
  error "spare report failed"
}
puts "SPARES PASS"
