Top, first placement (top-1)
============================

The top was placed with all eight partitions as abstracts made from the partition's floorplan stage, before the partition was placed. The die came to 659.988 x 329.40 um: partitions of 150.012 x 125.010 um, channels of 11.88 to 12.00 um, and a spine of 55.62 um, of which 45.06 um is routing for 1,150 east-west wires on M4 and M6 at a 0.7 derate and 10.47 um is the top's cells at a density of 0.5. The widest section measured 1,161 nets.

Three faults were found from the paths and the congestion map and fixed before the placement was kept:

* The raw and synchronized resets had been buffered into long serial chains (-478.8 ps after slew repair alone). Timing repair now follows slew repair.
* ``ring_rst_n`` kept 450 um of unbuffered wire (-717 ps). Buffer spacing is capped at 100 um.
* Overflow sat on the grid's strap columns, where via stacks from the rails to M5 took M2 and M4 tracks from the spine's wires. The top's lower straps moved from M5 to M3, and overflow fell from 31 to 65 tracks on the M5 straps to 22 in all.

==========  ============================  ==========================
Measure     Placed                        Global route
==========  ============================  ==========================
WNS (ps)    -56.7                         -12.8
TNS (ps)    -175.4                        -19.4
Worst path  ``rst_n`` to ``pay3_ready``   count router credit return
Overflow    not routed                    22 tracks on 21 edges
==========  ============================  ==========================

The one miss after global route ran from a decrement buffer's read pointer through the home decode, credit check, nine-way grant and pop to the owed-credit arithmetic, 19 to 21 gates. The count router now takes the owed arithmetic from a register of last cycle's pop. The top's 32-bit counters were fed straight by events from far away, so each event is now registered beside its counter. The reset synchronizer's test bypass had been built with a consensus term that kept a functional arc from ``rst_n`` to every synchronous reset, and is now two kit cells.

Not checked in this run: mode ``shift``, hold after a clock tree, and the grid's connection to the partitions, whose floorplan-stage abstract had no supply pins.
