read_db $env(SCAN_DATABASE)

set block [ord::get_db_block]
set out $env(SCAN_OUT)

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/[$block getName].v

# chain lengths of a partition, read from its own list, for the top's block instances
set block_chains {}
if {[info exists env(SCAN_BLOCK_CHAINS)]} {
  set file [open $env(SCAN_BLOCK_CHAINS)]
  foreach line [split [read $file] \n] {
    if {[llength $line] == 0} {
      continue
    }
    lassign $line chain flops inversions
    dict set block_chains $chain [list $flops $inversions]
  }
  close $file
}

proc is_scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

proc is_repeater {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
  string match INV* [[$inst getMaster] getName]
}

# every place the signal on a net reaches through buffers and inverters, with the inversions on the way
proc reach {net inversions} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out*} [$bterm getName]]} {
      lappend found [list port [$bterm getName] $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[is_scan_flop $inst] && $pin eq "SI"} {
      lappend found [list flop $inst $inversions]
    } elseif {[[$inst getMaster] isBlock] && [string match {scan_in*} $pin]} {
      lappend found [list block $iterm $inversions]
    } elseif {[is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[reach [$output getNet] [expr {$inversions + [is_inverter $inst]}]]
        }
      }
    }
  }
  return $found
}

# walk each chain from its scan_in port to its scan_out port
set chained 0
set file [open $out/chains.txt w]
for {set chain 0} {[set bterm [$block findBTerm [format {scan_in[%d]} $chain]]] ne "NULL"} {incr chain} {
  set net [$bterm getNet]
  set flops 0
  set inversions 0
  set visited {}
  while {1} {
    if {$net eq "NULL"} {
      error "chain $chain is open after $flops flops"
    }
    set targets [reach $net 0]
    if {[llength $targets] != 1} {
      error "chain $chain forks or ends after $flops flops: $targets"
    }
    lassign [lindex $targets 0] kind target steps
    incr inversions $steps
    if {$kind eq "port"} {
      if {$target ne [format {scan_out[%d]} $chain]} {
        error "chain $chain ends on $target"
      }
      break
    }
    if {$kind eq "flop"} {
      if {[dict exists $visited [$target getName]]} {
        error "chain $chain loops at [$target getName]"
      }
      dict set visited [$target getName] 1
      incr flops
      incr inversions
      set net [[$target findITerm QN] getNet]
      continue
    }
    regexp {scan_in\[(\d+)\]} [[$target getMTerm] getName] -> inner
    if {![dict exists $block_chains $inner]} {
      error "no length for chain $inner of [[$target getInst] getName]"
    }
    lassign [dict get $block_chains $inner] inner_flops inner_inversions
    incr flops $inner_flops
    incr inversions $inner_inversions
    set net [[[$target getInst] findITerm [format {scan_out[%d]} $inner]] getNet]
  }
  incr chained [dict size $visited]
  puts $file "$chain $flops $inversions"
  puts "chain $chain: $flops flops, $inversions inversions"
}
close $file

# spare flops for changes in metal are scan flop masters with every input tied, and stand outside the chains
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    if {[string match spare_* [$inst getName]]} {
      incr spare_flops
    } else {
      incr scan_flops
    }
  }
}
puts "scan flops: $scan_flops, on chains: $chained; spare flops outside the chains: $spare_flops"
if {$scan_flops != $chained} {
  error "[expr {$scan_flops - $chained}] scan flops are on no chain"
}
