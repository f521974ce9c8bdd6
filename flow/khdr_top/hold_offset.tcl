# The flat mean arrival that the input ports count from lies earlier at FF than the top's own, since the partitions'
# registers outnumber the top's, so repair takes the inputs' minimum delay lower by an offset on each clock.
# The payload inputs lead only into the partitions, whose own constraints hold them against the budget, and take no
# offset: in flat timing of runs part-10 and top-18 they kept 29 ps of hold at the partition pins, about as much as
# the offset's buffers at the top gave them.
set core_inputs [get_ports -filter "direction == input" {ing_* free_ready}]
set ring_inputs [get_ports {ring_i_*}]
foreach port [get_ports scan_in*] {
  if {[regexp {\[(\d+)\]$} [get_name $port] -> chain]} {
    lappend [expr {$chain % 4 == 3 ? "ring_inputs" : "core_inputs"}] $port
  }
}
set_input_delay {*}[at_mean_arrival clk] -min -$input_hold_offset $core_inputs
set_input_delay {*}[at_mean_arrival ring_clk] -min -$ring_input_hold_offset $ring_inputs
