# cells of a routed database by class, from instance names and masters
set database $env(CELLS_DATABASE)
if {![file isfile $database]} {
  error "cell classes: $database is missing"
}
read_db $database
set block [ord::get_db_block]

# the classes in the order in which a cell is matched
set classes {
  fill     {master {FILLER* FILLERxp5* DECAP*}}
  taps     {master {TAPCELL*}}
  spares   {name {spare_*}}
  blocks   {block {}}
  macros   {macro {}}
  clock    {name {clkbuf_* clkload* cts_*}}
  ports    {name {input* output* port_buffer*}}
  hold     {name {hold*}}
  repeaters {name {load_slew* max_length* rebuffer* split* wire*}}
  registers {master {DFF* SDF* ASYNC_DFF*}}
  gates    {master {ICG*}}
  ties     {master {TIEHI* TIELO*}}
  logic    {any {}}
}

proc class_of {inst} {
  global classes
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [$inst getName]
  foreach {class rule} $classes {
    lassign $rule kind patterns
    switch -- $kind {
      master {
        foreach pattern $patterns {
          if {[string match $pattern $master_name]} {
            return $class
          }
        }
      }
      name {
        foreach pattern $patterns {
          if {[string match $pattern $name]} {
            return $class
          }
        }
      }
      block {
        if {[$master isBlock]} {
          return $class
        }
      }
      macro {
        if {[$master getType] eq "BLOCK"} {
          return $class
        }
      }
      any {
        return $class
      }
    }
  }
}

# repeaters and hold buffers on the scan enable's tree and the scan chains' port nets are scan's
proc on_scan {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [regexp {scan} [$net getName]]} {
      return 1
    }
  }
  return 0
}

set counts {}
set areas {}
foreach inst [$block getInsts] {
  set class [class_of $inst]
  if {$class in {repeaters hold} && [on_scan $inst]} {
    set class scan
  }
  set master [$inst getMaster]
  dict incr counts $class
  if {![dict exists $areas $class]} {
    dict set areas $class 0.0
  }
  dict set areas $class [expr {[dict get $areas $class] + [$master getWidth] * [$master getHeight] / 1e6}]
}

# the cell count leaves out fill, taps and hardened blocks
set total 0
set total_area 0.0
puts [format "%-10s %8s %12s" class cells "area um2"]
foreach class [concat [dict keys $classes] scan] {
  if {![dict exists $counts $class]} {
    continue
  }
  puts [format "%-10s %8d %12.1f" $class [dict get $counts $class] [dict get $areas $class]]
  if {$class ni {fill taps blocks}} {
    incr total [dict get $counts $class]
    set total_area [expr {$total_area + [dict get $areas $class]}]
  }
}
puts [format "%-10s %8d %12.1f" counted $total $total_area]
