set base [expr {[info exists env(ECO_BASE)] ? $env(ECO_BASE) : "build/part/final"}]
set out $env(ECO_OUT)
read_db $base/khdr_part.odb
source flow/eco/eco.tcl

# The read data's multiplexer takes free_count wherever the address is not one of the other counters, 0x44 included.
# In each bit's AND-OR or OR-AND gate, free_count shares a group with a select from the address decode. The select is
# one net, repeated and in places inverted: the query finds it by the free_count and read-data registers, and checks
# that in every bit free_count drops out while that net is high. The change raises it for a REVISION read, so that
# every bit reads zero before the value goes in.
proc free_select {} {
  for {set bit 0} {$bit < 32} {incr bit} {
    set cone [cone [eco_pin_net [eco_register "u_part_registers.access_read_data\[$bit\]"] D] 4]
    set free [list [eco_pin_net [eco_register "u_part_registers.free_count\[$bit\]"] QN]]
    set found {}
    while {[llength $free]} {
      set net [lindex $free 0]
      set free [lrange $free 1 end]
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} {
          continue
        }
        set gate [$load getInst]
        set master [[$gate getMaster] getName]
        if {[regexp {^(INV|BUF)x} $master]} {
          lappend free [eco_pin_net $gate Y]
          continue
        }
        if {![regexp {^(OA|AO)\d} $master -> kind] || ![dict exists $cone [$gate getName]]} {
          continue
        }
        set group [string index [[$load getMTerm] getName] 0]
        foreach iterm [$gate getITerms] {
          set pin [[$iterm getMTerm] getName]
          if {[$iterm isInputSignal] && [string index $pin 0] eq $group && [$iterm getNet] ne $net} {
            if {[lsearch -exact $found [$iterm getNet]] < 0} {
              lappend found $kind [$iterm getNet]
            }
          }
        }
      }
    }
    if {![llength $found]} {
      error "eco: bit $bit takes free_count on no select"
    }

    # each up through repeaters to the gate that makes it; an OR group drops free_count at one, an AND group at zero
    set bit_roots {}
    foreach {kind select} $found {
      set drop [expr {$kind eq "OA" ? 1 : 0}]
      while {[regexp {^(BUF|INV)x} [[[[eco_driver $select] getInst] getMaster] getName] -> repeater]} {
        if {$repeater eq "INV"} {
          set drop [expr {1 - $drop}]
        }
        set select [eco_pin_net [[eco_driver $select] getInst] A]
      }
      lappend bit_roots "[$select getName] $drop"
    }
    if {$bit == 0} {
      set roots $bit_roots
    } else {
      set roots [lmap root $roots {expr {[lsearch -exact $bit_roots $root] >= 0 ? $root : [continue]}}]
    }
  }

  # the one select that every bit shares
  if {[llength $roots] != 1} {
    error "eco: the read-data bits share [llength $roots] free_count selects: $roots"
  }
  lassign [lindex $roots 0] select drop
  if {!$drop} {
    error "eco: the read-data bits drop free_count while $select is low"
  }
  return $select
}

# the gates within a few levels ahead of a net, back to registers
proc cone {net depth} {
  set gates [dict create]
  set nets [list $net]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach net $nets {
      set gate [[eco_driver $net] getInst]
      if {[[$gate getMaster] isSequential] || [dict exists $gates [$gate getName]]} {
        continue
      }
      dict set gates [$gate getName] 1
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set nets $next
  }
  return $gates
}

set free_select [free_select]
puts "free_count select: $free_select"

# khdr_part_registers.sv:47  assign revision_select = access_address == PART_REG_REVISION;
# 0x44 has address bits 6 and 2 set; the registers give each bit inverted
eco_gate address_high NAND4xp75 {
  A {qn u_ring_station.access_address[7]}
  B {qn u_ring_station.access_address[5]}
  C {qn u_ring_station.access_address[4]}
  D {qn u_ring_station.access_address[3]}
}
eco_gate address_low NAND2x1 {
  A {qn u_ring_station.access_address[1]}
  B {qn u_ring_station.access_address[0]}
}
eco_gate revision_select NOR4xp75 {
  A {gate address_high}
  B {gate address_low}
  C {qn u_ring_station.access_address[6]}
  D {qn u_ring_station.access_address[2]}
}

# khdr_part_registers.sv:88  end else if (access_valid && revision_select) begin
# loaded only where no label answer comes in the same cycle (label_done goes first)
eco_gate label_first NAND2x1 {
  A {gate revision_select}
  B {qn u_label_table.access_done}
}
eco_gate revision_load NOR2x1 {
  A {gate label_first}
  B {qn u_ring_station.access_valid}
}

# khdr_part_registers.sv:89  access_read_data <= REVISION_VALUE;
# zero in every bit, then one in bits 16, 9, 8 and 0 (0x00010301)
eco_gate counter_select OR2x2 [list A [list split $free_select] B {gate revision_load}] $free_select
foreach bit {0 8 9 16} {
  eco_gate revision_bit$bit OR2x2 [list A [list d "u_part_registers.access_read_data\[$bit\]"] B {gate revision_load}]
  eco_drive "u_part_registers.access_read_data\[$bit\]" revision_bit$bit
}

# khdr_part_registers.sv:48  assign revision_read = !access_write && revision_select;
# khdr_part_registers.sv:71  access_error <= access_valid && !label_select && !counter_read && !revision_read;
eco_gate revision_write NAND2x1 {
  A {gate revision_select}
  B {qn u_ring_station.access_write}
}
eco_gate error_mask AND2x2 {
  A {d u_part_registers.access_error}
  B {gate revision_write}
}
eco_drive u_part_registers.access_error error_mask

eco_write $out
