Top, second placement (top-2)
=============================

The top was placed again with the abstract of the placed partition at queue depth 48 (part-3, 147.582 x 123.12 um as the abstract gives it) and with the count router and counter fixes of top-1. The first try stopped at the floorplan's own check, with one channel at 12.018 um: place_macro puts a block's x on the 48 nm track grid, and the column pitch had been taken on the 54 nm site grid. The pitch and the edge are now taken on the 48 nm grid, and the channels came out at 11.88 to 12.00 um with a spine of 55.89 um.

============================  ===========  ====================
Measure                       top-1        top-2
============================  ===========  ====================
WNS placed at SS (ps)         -56.7        -36.7
TNS placed at SS (ps)         -175.4       -92.5
WNS after global route (ps)   -12.8        +0.4
Overflow after global route   22 tracks    10 tracks on 8 edges
FF hold, ideal clocks (ps)    -0.7         +12.0
============================  ===========  ====================

The worst placed paths are the raw ``rst_n`` into the ready outputs of the east partitions (``rst_n`` through ``u_part3`` to ``pay3_ready``, 680 um, -36.7 ps, and ``pay7_ready``, -32.8 ps), which the placement's wire estimate overstates and which pass after global route, and the partition scan inputs in mode ``func`` (``scan_in[16]`` to ``u_part3``, -18.3 ps). Lines from the report::

   ss setup: worst -36.7 ps, total -92.5 ps; hold: worst 29.2 ps
   ff setup: worst 125.2 ps, total 0.0 ps; hold: worst 12.0 ps
   top cells 25693: RVT 23285, LVT 1869, SLVT 539 (2.1%), 4197.6 um2 with taps
   ss setup after global route: worst 0.4 ps, total 0.0 ps

The remaining overflow lies in the spine under the M8 straps. Mode ``shift`` was not timed, and the partitions' supply pins come from a placed partition without its final grid check at the top.
