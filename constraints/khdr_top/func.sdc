create_clock -name clk -period 943 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# functional mode holds the scan enable and the test controls of clock gates and reset synchronizers at 0
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]

# the tester reads the scan outputs in shift mode only, so their setup is left untimed here while hold stays checked
set_false_path -setup -to [get_ports scan_out*]

# scan inputs reach only the scan input pins of scan flops, which with scan_en at 0 take their data input (SDFHx1's function),
# so their setup is left untimed here while hold stays checked
set_false_path -setup -from [get_ports scan_in*]
