Runs
====

One row a run that reached placement or later, newest last. Slack is the worst setup slack at SS with OCV and uncertainty (WNS), its total (TNS), and the worst hold slack at FF before hold repair, all in ps. Overflow is the global router's final count of tracks over capacity. Area is the standard-cell area with taps, and utilization counts cells, taps and macros over the core. Runs before the clock tree have ideal clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold (FF)
     - Overflow
     - DRC
     - Area and utilization
     - Record
   * - part-1
     - partition, depth 32, 144.6 x 120.9 um
     - placement
     - +50.9
     - 0
     - -5.4
     - not run
     - not run
     - 54.0%
     - Partition outline
   * - part-2
     - partition, depth 48, 144.6 x 120.9 um
     - placement
     - +64.6
     - 0
     - -5.2
     - not run
     - not run
     - 56.0%
     - Partition outline
   * - part-3
     - partition, depth 48, 147.6 x 123.0 um
     - placement
     - +20.2
     - 0
     - -4.9
     - not run
     - not run
     - 53.8% of 17,590 um2, 18,837 cells
     - Partition outline
   * - top-1
     - top, abstract of the partition's floorplan stage
     - global route
     - -56.7 placed, -12.8 routed
     - -175.4 placed, -19.4 routed
     - -0.7
     - 22 tracks on 21 edges at a 30% reserve
     - not run
     - 659.988 x 329.40 um die
     - Top, first placement
   * - top-2
     - top, abstract of part-3
     - global route
     - -36.7 placed, +0.4 routed
     - -92.5 placed, 0 routed
     - +12.0
     - 10 tracks on 8 edges
     - not run
     - 25,693 top cells, 4,197.6 um2 with taps
     - Top, second placement
   * - part-4
     - partition, depth 48, 147.6 x 123.0 um
     - GDS, whole sign-off
     - +59.5
     - 0
     - +13.4
     - none over raw capacity; 10 edges over the 25% reserve
     - 49 (V1.S.3), then 0 after the grid change
     - 56.2%, 22,898 cells
     - Partition routed
   * - part-5
     - partition, copy queue reads defined
     - GDS, whole sign-off: SIGNOFF OPEN, mutants only
     - +68.1
     - 0
     - +9.8
     - as part-4
     - 0
     - 56.6%, 23,699 cells, 3,894 um2 of cells
     - Partition routed
   * - top-3
     - top, partition views of the gated partition (part-6)
     - GDS; timing, layout and IR sign-off runs, not the whole run
     - +36.5 routed; flat +9.1
     - 0
     - +8.9; flat -11.2
     - 0 after repair
     - not judged (stopped)
     - 50,204 top cells, 6,311 um2 with taps
     - Top routed against the partition views
   * - top-4
     - top-3 with the tree balanced on the partitions' mean register arrival
     - GDS; flat timing
     - +53.1 routed; flat +9.1
     - 0
     - +7.1; flat -5.0
     - 0 after repair
     - 0 router violations
     - 39,468 top cells, 5,493 um2 with taps
     - Top clock tree balanced on the partitions' mean arrival
   * - top-5
     - top-3 with the grid fed at the partitions' centre columns
     - GDS; placement, grid, macros, routing and IR sign-off runs
     - +14.0 routed; -4.0 at global route
     - 0
     - +12.4
     - 0 after repair
     - not run
     - 47,596 top cells, 6,095 um2 with taps
     - Top grid for the partitions' centre columns
   * - part-6
     - partition with coarse clock gates
     - GDS, whole sign-off: every check passes but the pending row that mutants no longer needed
     - +16.7
     - 0
     - +11.9
     - as part-4
     - 0
     - 56.7%, 23,926 cells, 3,912 um2 of cells
     - Partition routed
   * - part-7
     - part-6 with the testbench's new mutant checks
     - whole sign-off: SIGNOFF PASS
     - +16.7
     - 0
     - +11.9
     - as part-4
     - 0
     - 56.7%, 23,926 cells
     - Partition routed
   * - part-8
     - part-7 with the reset synchronizers' plain stages and the revised payload budget
     - whole sign-off: SIGNOFF PASS
     - +28.1
     - 0
     - +12.4
     - as part-4
     - 0
     - 57.2%, 24,860 cells, 3,993 um2 of cells
     - Reset stages, revised budget and the combined top
   * - top-6
     - top-4's tree and top-5's grid on part-8, ingress on its registered ready
     - whole sign-off: SIGNOFF PASS
     - +56.6 routed; flat +23.5
     - 0
     - +17.3; flat +12.4
     - 1 edge over the reserve after repair, none over capacity
     - 0 outside the stock rules (436 windows)
     - 41,712 top cells, 5,585 um2 with taps
     - Reset stages, revised budget and the combined top
   * - top-7
     - top-6's flow with four top scan chains, on part-8
     - global route
     - +45.3
     - 0
     - +15.0 after repair
     - 0 over the reserve
     - not run
     - not counted
     - Top cells, spine reserve and scan chains
   * - top-8
     - top-7 without the cures of nets into or over the partitions, hold margin 5 ps with input offsets
     - global route, stopped by the spine guard
     - not kept
     - not kept
     - not kept
     - 9 gcells over the reserve, 5 after repair
     - not run
     - not counted
     - Top cells, spine reserve and scan chains
   * - part-9
     - part-8 with the ring and free pins off the spine edge's corners, two slots apart
     - whole sign-off: SIGNOFF PASS
     - +26.1
     - 0
     - +12.3
     - 0
     - 0 outside the stock rules (39 windows)
     - 57.5%, 25,183 cells, 4,046 um2 of cells
     - Top cells, spine reserve and scan chains
   * - top-9
     - top-8 on part-9
     - global route
     - +55.8
     - 0
     - +9.4 after repair
     - 0
     - not run
     - not counted
     - Top cells, spine reserve and scan chains
   * - top-10
     - top-9 without hold padding of ends that meet the margin
     - final
     - +24.4
     - 0
     - -7.2 (``scan_in[23]``, offset on a ring chain)
     - 0
     - 0
     - not counted
     - Top cells, spine reserve and scan chains
   * - top-11
     - top-10 with each input offset on its own clock
     - final
     - +26.4; flat +20.8
     - 0
     - +5.1; flat -7.3 (``ring_i_data``)
     - 0
     - 0
     - 32,820 top cells
     - Top cells, spine reserve and scan chains
   * - top-12
     - top-11 with a 40 ps offset on the ``ring_clk`` inputs
     - detailed route, stopped in the final stage
     - +30.6 in the routed repair
     - 0
     - +5.1 in the routed repair
     - 0
     - 1 M2 short
     - not counted
     - Top cells, spine reserve and scan chains
   * - top-13
     - top-12 with the scripted mend of shorts at one cell's pins
     - final; its whole sign-off run was stopped when the store's idle power came out at 14.7%
     - +30.7 routed; flat +23.5
     - 0
     - +5.1; flat +5.1
     - 0
     - 0
     - 32,960 top cells
     - Top cells, spine reserve and scan chains
   * - part-10
     - part-9 with the coarse clock gates sized before the tree and hold repaired on the extracted routes
     - whole sign-off: SIGNOFF PASS
     - +24.0
     - 0
     - +10.1
     - 0
     - 0 outside the stock rules (39 windows)
     - 57.0%, 24,534 cells, 3,963 um2 of cells
     - Closure of the hand-off review
   * - top-14
     - top-13 on part-10, its own coarse clock gates sized before the tree
     - whole sign-off: stopped after ``electrical`` failed on ``port_buffers`` (``ing_valid`` without a buffer)
     - +27.3 routed; flat +18.2
     - 0
     - +5.2; flat +5.2
     - 0
     - 0 in the router
     - 30,458 top cells
     - Top cells, spine reserve and scan chains
   * - top-15
     - top-14 with the port buffers kept from ``buffer_ports`` on
     - whole sign-off: stopped after ``electrical`` failed again on ``port_buffers`` (``ing_valid`` never had a buffer)
     - +58.8 routed; flat +20.6
     - 0
     - +5.2; flat +5.2
     - 0
     - 0 in the router
     - 31,664 top cells
     - Top cells, spine reserve and scan chains
   * - top-16
     - top-15 with a buffer on every port that ``buffer_ports`` left bare
     - final; flat hold +0.4 ps at FF on an ingress input
     - +27.2 routed; flat +20.6
     - 0
     - +5.1; flat +0.4
     - 0
     - 0 in the router
     - 30,911 top cells
     - Top cells, spine reserve and scan chains
   * - top-17
     - top-16 with a 30 ps hold offset on the ``clk`` inputs
     - whole sign-off: SIGNOFF FAIL on ``ir`` alone (VSS 2.051% against 2.0%), 29 checks passed
     - +33.5; flat +20.6
     - 0
     - +2.4; flat +5.1
     - 0
     - 0 outside the stock rules (436 windows)
     - 32,550 top cells, 71.6%, 4,494 um2 of cells
     - Closure of the hand-off review
   * - top-18a
     - top-17 with the M3 straps 5.4 um apart for each supply
     - global route: stopped, two spine gcells over the routing reserve after repair (three at the first route)
     - not reached
     - not reached
     - not reached
     - 0
     - not run
     - not routed
     - Top rails and the VSS drop at the spine's west end
   * - top-18
     - top-17 with the M3 straps 7.2 um apart for each supply
     - whole sign-off: SIGNOFF PASS, 30 checks passed (IR drop 1.42% on VDD, 1.344% on VSS)
     - +24.6; flat +20.6
     - 0
     - +3.2; flat +2.9
     - 0 (one spine gcell over the reserve at the first route, none after repair)
     - 0 outside the stock rules (436 windows)
     - 32,716 top cells, 71.6%, 4,496 um2 of cells
     - Top rails and the VSS drop at the spine's west end
   * - top-19a
     - top-18 with the payload and ingress gates, the kept port-buffer nets, no hold offset on the payload inputs and the top's new clock gates
     - global route: stopped, three spine gcells over the routing reserve after repair (six at the first route)
     - not reached
     - not reached
     - not reached
     - 0
     - not run
     - not routed
     - Idle power with random data on the idle lines
   * - top-19b
     - top-19a with the ingress held at the spine's west end
     - global route: stopped, one spine gcell over the routing reserve after repair (four at the first route)
     - not reached
     - not reached
     - not reached
     - 0
     - not run
     - not routed
     - Idle power with random data on the idle lines
   * - top-19c
     - top-19b with the count router's cells a site apart in placement; a trial in a scratch copy at four threads
     - global route: no congested gcell at the first route or after repair
     - +3.6 at global route
     - 0
     - not reached
     - 0
     - not run
     - not routed
     - Idle power with random data on the idle lines
   * - top-19d
     - top-19b with a routability target of 0.7; a trial in a scratch copy at four threads, not taken
     - global route: no congested gcell at the first route or after repair
     - +7.3 at global route
     - 0
     - not reached
     - 0
     - not run
     - not routed
     - Idle power with random data on the idle lines
   * - top-19e
     - top-19c at six threads
     - final; idle power 12.7% with random lines; hold buffers of 60 ingress lines in front of their port buffers; sign-off run stopped
     - +21.1 in the flow; flat +20.6
     - 0
     - +5.1 in the flow; flat +5.1
     - 0 (none at the first route or after repair)
     - 0 in the router
     - 33,091 top cells, 4,936 um2 of cells with taps
     - Idle power with random data on the idle lines
   * - top-19f
     - top-19e with the nets from the gated ports to their buffers kept
     - whole sign-off: SIGNOFF FAIL on crossings (the reset crossing that the payload gates make, unlisted), goals (die 212,433 um2 against 212,000), levels (an earlier partition run found first) and record; 27 checks passed; idle power 12.4% with random lines
     - +25.9; flat +20.6
     - 0
     - +2.4; flat +5.1
     - 0 (one spine gcell over the reserve at the first route, none after repair)
     - 0 outside the stock rules
     - 33,153 top cells, 71.5%, 4,550 um2 of cells, spine 56.70 um
     - Idle power with random data on the idle lines
   * - top-19g
     - top-19f with the spine sized from the cells that stand in it
     - final; die 211,906 um2; full-load power 59.60 mW, above release 1.1's 59.48 mW, with 698 clock buffers from the tree builder; idle power 13.4% with random lines
     - +22.4 in the flow; flat +20.6
     - 0
     - +5.1 in the flow
     - 0 (none at the first route or after repair)
     - 0 in the router
     - 33,554 top cells, 5,038 um2 of cells with taps, SLVT 12.7%
     - Idle power with random data on the idle lines
   * - top-19h
     - top-19g with hold offsets of 10 ps on the top's inputs in place of 30 and 40 ps
     - whole sign-off with ``--record``: stopped after slack failed, hold -0.25 ps at FF on one scan path in the count router; full-load power 58.90 mW, idle power 13.4% with random lines
     - +22.5 in the flow; flat +20.6
     - 0
     - -0.25 at sign-off; +5.3 in the flow; flat +5.3
     - 0 (none at the first route or after repair)
     - 0 in the router
     - 32,688 top cells, 4,845 um2 of cells with taps
     - Idle power with random data on the idle lines
   * - top-19
     - top-19h with the routed repair holding paths to 8 ps
     - whole sign-off with ``--record``: SIGNOFF PASS, 30 checks passed (IR drop 1.178% on VDD, 1.340% on VSS); full-load power 58.90 mW, idle power 13.4% with random lines and 11.7% with held lines
     - +29.8; flat +20.6
     - 0
     - +2.7; flat +8.1
     - 0 (none at the first route or after repair)
     - 0 outside the stock rules
     - 32,811 top cells, 71.6%, 4,466 um2 of cells
     - Idle power with random data on the idle lines
   * - part-11
     - part-10 with 329 spare cells in 12 clusters, legalized together with the design's cells
     - whole sign-off with ``--record``: SIGNOFF PASS, 29 checks passed (IR drop 0.60%, 44.73 mW); the clock tree 442 buffers in 7 levels against 374 in 6, and the store's full load 60.60 mW
     - +39.7
     - 0
     - +10.3
     - 0
     - 0 outside the stock rules
     - 57.3%, 25,093 cells with the spares, 4,020 um2 of cells
     - Spare cells for changes in metal
   * - top-20a
     - top-19's scripts on part-11, with 679 spare cells in 26 clusters legalized together with the design's cells
     - whole sign-off with ``--record``, stopped by hand after 18 checks had passed, for the rebuild on part-12; SLVT 9.6%; flat timing +35.5 ps setup at SS and +8.1 ps hold at FF; full load 60.60 mW, idle 13.4% with random lines
     - +60.9 in the flow; flat +35.5
     - 0
     - +8.1 in the flow; flat +8.1
     - 0 (two spine gcells at the first route, none after repair)
     - 0 in the router
     - 32,875 top cells, 4,995 um2 of cells with taps
     - Spare cells for changes in metal
   * - part-12
     - part-11 with the spares placed on free sites after the design's cells are legalized, the design's cells locked
     - final; the clock tree 374 buffers in 6 levels, as in part-10
     - +65.2 in the flow
     - 0
     - +10.4 in the flow
     - 0
     - 0 in the router
     - 57.2%, 24,807 cells with the spares
     - Spare cells for changes in metal
   * - top-20b
     - top-20a's scripts with the spares placed after legalization, on part-12
     - global route: stopped with two spine gcells over the reserve after repair, vertical, at x = 75.8 um, one under spare cluster ``c01_grid`` stacked three rows high
     - -20.0 after repair, before global route
     - -31.9
     - not run
     - 2 spine gcells over the reserve after repair (1 at the first route)
     - not run
     - 30,685 top cells after placement
     - Spare cells for changes in metal
   * - part-13
     - part-12 with each spare cluster in rows up to 16.2 um wide, one row for a standard cluster
     - whole sign-off with ``--record`` and the release bars: SIGNOFF PASS (29 and 30 checks; IR drop 0.588% on VDD and 0.593% on VSS, 44.57 mW); 329 spare cells in 12 clusters, no register farther than 36.4 um from one
     - +52.5
     - 0
     - +10.06
     - 0
     - 0 outside the stock rules
     - 57.2%, 24,877 cells with the spares, 4,001 um2 of cells
     - Spare cells for changes in metal
   * - top-20c
     - top-20b's scripts on part-13, with 654 spare cells in 25 clusters in rows up to 16.2 um wide
     - whole sign-off with ``--record``: stopped after slack failed, hold -1.15 ps at FF on one scan path of the count router into a clock-gated register, which the routed repair had read at +8.1 ps or more; 18 checks passed; full-load power 58.36 mW, idle power 12.1% with random lines
     - +29.6 in the flow; flat +24.4
     - 0
     - -1.15 at sign-off; +8.1 in the flow; flat +8.1
     - 0 (none at the first route or after repair)
     - 0 in the router
     - 32,927 top cells with the spares, 4,568 um2 of cells
     - Spare cells for changes in metal
   * - top-20
     - top-20c with the routed repair holding paths to 13 ps in place of 8
     - whole sign-off with ``--record`` and the release bars: SIGNOFF PASS, 30 and 31 checks passed (IR drop 1.218% on VDD, 1.182% on VSS, 369.4 mW); full-load power 58.46 mW, idle power 12.1% with random lines and 10.4% with held lines; no register farther than 57.8 um from a cluster
     - +43.1; flat +23.3
     - 0
     - +5.2; flat +10.2
     - 0 (none at the first route or after repair)
     - 0 outside the stock rules
     - 33,621 top cells with the spares, 4,623 um2 of cells
     - Spare cells for changes in metal
   * - part-14
     - partition, release 1.3.1's change in metal on part-13: 12 spares, 32 nets routed again on M2 to M5
     - whole sign-off with ``--record`` and the release bars: SIGNOFF PASS, 30 and 31 checks passed (``[frozen]`` with no cell added, removed, moved or resized, IR 0.588% and 0.593%, 44.58 mW); changed paths +80.0 ps at SS and +36.4 ps at FF
     - +52.5
     - 0
     - +10.05 (part-13 +10.06, pending list)
     - none (the touched nets alone)
     - 0 outside the stock rules
     - 24,877 cells as part-13, 4,001 um2 of cells
     - Release 1.3.1, a revision register made in metal
   * - top-21a
     - top, release 1.3.1's change in metal on top-20 with the read-data ORs of the station pack, 45 um from the registers
     - final database in the flow; stopped there
     - -6.5 on the changed paths
     - -8.6
     - +13.1
     - none (the touched nets alone)
     - 0
     - 33,621 cells as top-20
     - Release 1.3.1, a revision register made in metal
   * - top-21
     - top-21a with each gate from the nearest cluster and NAND2 beside the read-data registers: 10 spares, 31 nets routed again on M2 to M5
     - whole sign-off with ``--record``: SIGNOFF OPEN, 30 checks passed, mutants 25 of 30 (``[frozen]`` with no cell added, removed, moved or resized, IR 1.218% and 1.182%, 369.38 mW); release bars: SIGNOFF FAIL on the mutants alone, 31 passed; changed paths +60.1 ps at SS and +29.2 ps at FF
     - +43.5; flat +22.5 (pending list)
     - 0
     - +5.2; flat +10.2
     - none (the touched nets alone)
     - 0 outside the stock rules
     - 33,621 cells as top-20, 4,623 um2 of cells
     - Release 1.3.1, a revision register made in metal
   * - part-15
     - part-14 with the testbench patch's mismatch flood (2^17 stray payloads on every pipe)
     - whole sign-off with ``--record`` and the release bars: SIGNOFF PASS, 30 and 31 checks passed, the recorded figures equal to part-14's; mutants 27 of 30 and 18 of 20
     - +52.5
     - 0
     - +10.05 (pending list)
     - as part-14
     - 0 outside the stock rules
     - as part-14
     - Release 1.3.1, a revision register made in metal
   * - top-22
     - top-21 with the testbench patch's mismatch flood, read with part-15
     - whole sign-off with ``--record`` and the release bars: SIGNOFF PASS, 31 and 32 checks passed, the recorded figures equal to top-21's and the record compared on 22; mutants 26 of 30 and 18 of 20, bench runs 36.4 s together
     - +43.5; flat +22.5 (pending list)
     - 0
     - +5.2; flat +10.2
     - as top-21
     - 0 outside the stock rules
     - as top-21
     - Release 1.3.1, a revision register made in metal
   * - part-16
     - partition, release 1.4: eight ``co_`` and ``pf_`` credits, ``REVISION`` in the RTL, 147.6 x 123.1 um
     - whole sign-off with ``--record`` and the release bars: SIGNOFF PASS, 29 and 30 checks passed (IR 0.903% and 0.871% fed at the top's M7 crossings, 44.75 mW); mutants 27 of 30 and 18 of 20
     - +43.8; flow +39.6
     - 0
     - +12.4; flow +12.9
     - none in the router
     - 0 outside the stock rules
     - 26,246 cells with the spares, 4,260 um2 of cells, 58.7%
     - Release 1.4: count links at their rate and the partitions' supply feed
   * - top-23a
     - top on part-16, M7 pairs every 5.4 um, spine from its cells (57.78 um, die 213,135 um2)
     - global route; stopped at the spine's reserve
     - not read
     - not read
     - not read
     - 9 gcells over the reserve, 5 after repair
     - not run
     - not read
     - Release 1.4: count links at their rate and the partitions' supply feed
   * - top-23b
     - top-23a with the band alone
     - global route; stopped at the spine's reserve
     - not read
     - not read
     - not read
     - 8 gcells over the reserve, 2 after repair
     - not run
     - not read
     - Release 1.4: count links at their rate and the partitions' supply feed
   * - top-23c
     - top-23a with the spine of the frozen outline, 55.89 um
     - global route; stopped at the spine's reserve
     - not read
     - not read
     - not read
     - 4 gcells over the reserve, 4 after repair
     - not run
     - not read
     - Release 1.4: count links at their rate and the partitions' supply feed
   * - top-23d
     - top-23c with M7 pairs every 10.8 um
     - global route; stopped at the first route
     - not read
     - not read
     - not read
     - 8 gcells over the reserve, 1 over the whole capacity, stopped at the first route
     - not run
     - not read
     - Release 1.4: count links at their rate and the partitions' supply feed
   * - top-23e
     - top-23c with the band alone
     - global route; stopped at the spine's reserve
     - not read
     - not read
     - not read
     - 5 gcells over the reserve, 2 after repair
     - not run
     - not read
     - Release 1.4: count links at their rate and the partitions' supply feed
   * - top-23f
     - top-23d with the ring keepouts hard after placement, cut around the taps
     - global route; stopped at the spine's reserve
     - -19.1 after repair, before routing
     - not read
     - +5.3 before the routed repair
     - 1 gcell over the reserve, 1 after repair
     - not run
     - not read
     - Release 1.4: count links at their rate and the partitions' supply feed
   * - top-23g
     - top-23f with keepouts 8 um deep
     - global route; stopped at the spine's reserve
     - -18.9 after repair, before routing
     - not read
     - not read
     - 1 gcell over the reserve, 1 after repair
     - not run
     - not read
     - Release 1.4: count links at their rate and the partitions' supply feed
   * - top-23
     - top-23f with the keepouts from the ``pf_`` pins: release 1.4's top
     - whole sign-off with ``--record`` and the release bars: SIGNOFF PASS, 31 and 32 checks passed (IR 1.264% on both supplies, 371.9 mW); mutants 26 of 30 and 18 of 20
     - +39.7; flow +28.6; flat +15.0
     - 0
     - +9.0; flow +13.1; flat +10.5
     - 3 gcells over the reserve at the first route, none after repair
     - 0 outside the stock rules
     - 36,113 top cells with the spares, 5,694 um2 of cells with taps
     - Release 1.4: count links at their rate and the partitions' supply feed
