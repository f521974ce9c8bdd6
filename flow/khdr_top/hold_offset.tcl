# The flat mean arrival that the input ports count from lies earlier at FF than the top's own, since the partitions'
# registers outnumber the top's, so repair takes the inputs' minimum delay lower by an offset on each clock.
set core_inputs [get_ports -filter "direction == input" {ing_* pay* free_ready}]
set ring_inputs [get_ports {ring_i_*}]
foreach port [get_ports scan_in*] {
  if {[regexp {\[(\d+)\]$} [get_name $port] -> chain]} {
    lappend [expr {$chain % 4 == 3 ? "ring_inputs" : "core_inputs"}] $port
  }
}
set_input_delay {*}[at_mean_arrival clk] -min -$input_hold_offset $core_inputs
set_input_delay {*}[at_mean_arrival ring_clk] -min -$ring_input_hold_offset $ring_inputs
