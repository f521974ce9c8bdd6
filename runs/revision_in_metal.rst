Release 1.3.1, a revision register made in metal (part-14, top-21a, top-21, part-15, top-22)
============================================================================================

A driver could not tell a store of release 1.3 from one of a later metal revision, since both read ``ID`` as 0x4B484452 and no register gave the release (Koyukuk-HDR design review, R26). Release 1.3.1 adds the read-only ``REVISION`` register (0x06 at the top station, 0x44 at each partition's, reading 0x00010301) as a change in the metal and via layers alone, on release 1.3's signed-off databases and with their spare cells. Release 1.3's RTL, constraints and layout scripts are those of commit ``d228f26``; the RTL and testbench changes are patches in ``eco/`` that the build applies to a copy.

The change
----------

Each level's edit script (``flow/eco/khdr_part_edit.tcl``, ``flow/eco/khdr_top_edit.tcl``) reads the base's final database, finds the station's registers by name and the spares by cluster and master, and applies a list of pins to disconnect and connect, each group under the line of the patched RTL that asks for it. The flops give only an inverted output, so the decode of the address is a NAND4 and a NAND2 over the registers' outputs and a NOR4 of the two with the bits that are one.

In the partition the read data at 0x44 was ``free_count``, the counter multiplexer's default, in all 32 bits. The script finds the one decode net that drops ``free_count`` from every bit's AND-OR or OR-AND gate (``u_part_registers._0141_``, traced up through the repeaters from each bit's ``free_count`` and read-data registers, and checked to drop it while high), puts an OR2 of the station pack in front of it, and ORs the same access into the four bits that are one. The load term waits for no label answer in the same cycle, as the RTL's ``label_done`` branch goes first, and an AND2 masks the error term for a read.

At the top every read-data bit is zero at an unknown address. A first build (top-21a) took OR2 gates of the station pack for the four bits, in the cluster ``c11_station``, which stands about 45 um west of the registers. The flow read the changed paths 6.5 ps short at SS: 98 ps in the inverter that drives each bit's D pin, now loaded with 73 um of wire to the cluster, and 119 ps in the OR2 driving 68 um back. Each of these D pins has an inverter of its own, so the OR is made as a NAND2 of that inverter's input and the inverted decode, beside the register, and each gate is taken from the cluster nearest to the cells that it joins (top-21). The changed paths then read +40.8 ps at SS in the flow. The four inverters are left driving nothing. The error term at 0x06 is masked for a read by an AOI21 and an inverter beside the error register.

===============  ==============================  ===============================================
Level            Spares in use                   Clusters
===============  ==============================  ===============================================
partition        12 of 329                       ``c09_station`` 11 (NAND4, 2 NAND2, NOR2, NOR4, AND2 and 5 OR2 of the pack), ``c02_grid`` 1 (NAND2)
top              10 of 654                       ``c10_grid`` 5 (NAND4, 2 NAND2, NOR4, INV), ``c22_reach`` 4 (2 NAND2, INV, AOI21), ``c11_station`` 1 (NAND2)
===============  ==============================  ===============================================

Routing in metal
----------------

The edit removes the wiring of every net whose pins changed and writes a patched DEF: 32 nets in the partition and 31 at the top, of which 12 and 10 are new. A scratch session (``flow/eco/route.tcl``) reads that DEF, turns every other net's wires and vias into special wiring of the same net, which the router keeps as it is, and routes the touched nets globally and in detail on M2 to M5, where the touched nets of the base already ran. ``flow/eco/splice.py`` puts their new wiring into the patched DEF, and every other line of the DEF stays as it was. The router took 3 s for the partition (2 violations after the first pass, none after the second) and 8 s for the top. The final stage (``flow/eco/final.tcl``) reads the spliced DEF, gives the spares back their ``dont_touch``, which a DEF does not carry, and writes the database, netlist and parasitics; the GDS and the partition's views come from the base's scripts, pointed at the change's folder.

Wire in um and vias of the touched nets, before and after (``build/eco/*/wires.tsv``):

=====  ==================  ==================
Layer  partition           top
=====  ==================  ==================
M2     63.2 -> 72.8        41.0 -> 66.4
M3     50.3 -> 148.2       83.7 -> 186.1
M4     18.7 -> 147.6       18.6 -> 402.8
M5     5.1 -> 48.9         58.3 -> 364.8
M6     none                68.8 -> 0
M7     none                13.0 -> 0
V1     204 -> 204          175 -> 175
V2     205 -> 247          108 -> 161
V3     28 -> 86            33 -> 73
V4     2 -> 32             10 -> 82
V5     none                4 -> 0
V6     none                2 -> 0
=====  ==================  ==================

The masks that change are M1 to M5 and V1 to V4 in the partition (M1 for the pin patches of vias that moved), and M1 to M7 and V1 to V6 at the top, where M6, M7, V5 and V6 only lose the old wiring of four long touched nets. Sign-off's ``[frozen]`` check found no change in the base layers (cells and fill), pins, outline or any other layer, and the goals no cell added, removed, moved or resized and exactly 32 and 31 nets rerouted.

Timing of the changed paths
---------------------------

``flow/eco/timing.tcl`` on sign-off's netlist and SS and FF parasitics of each run, for the registers whose D pins the change drives or whose select it raises (33 at each level) and for every path through the 17 and 18 rerouted nets of the base (``build/eco/timing``):

==========================================  ===============  ===============  ===============  ===============
Worst slack, ps                             part-13          part-14          top-20           top-21
==========================================  ===============  ===============  ===============  ===============
setup at SS, registers of the change        +176.6           +80.0            +266.3           +60.1
hold at FF, registers of the change         +36.3            +36.4            +29.1            +29.2
setup at SS, through the rerouted nets      +176.6           +80.0            +266.3           +60.1
hold at FF, through the rerouted nets       +17.9            +30.2            +15.0            +29.5
==========================================  ===============  ===============  ===============  ===============

The worst changed path of the partition after the change runs from ``u_ring_station.access_address[2]`` through the decode, the ``free_count`` select's OR2 and the bit's OR2 into ``access_read_data[9]``, and that of the top from ``u_ring_station.access_address[5]`` through the decode and its inverter and the NAND2 beside ``access_read_data[9]``.

Paths that the change did not touch moved by a fraction of a picosecond, where the new wiring runs beside a clock net. The partition's worst hold path at FF (``u_receive.write_data[9]`` into the header SRAM's write data) is the same path in both runs, and its clock leaf ``clkbuf_leaf_0_clk`` carries 28.026 fF in place of 27.966 fF, so its slack is +10.054 ps against +10.059 ps. Flat timing's worst setup path at SS (``free_ready`` into ``u_free_merge.free_pointer[18]``) is unchanged, and its input delay counts from the registers' mean clock arrival, whose reference register came out 0.9 ps later (494.3 ps against 493.4 ps), so it reads +22.5 ps against +23.3 ps. The reference is picked afresh in each run: the changed top with release 1.3's partition read +24.2 ps, and release 1.3's top with the changed partition +23.3 ps. Routing the partition's touched nets on M2 and M3 alone took the change of its clock nets' capacitance from 1.31 fF to 0.50 fF, and routing the top's on M2 to M4 read +22.3 ps in flat timing, so neither layer choice closes it. Both stand in the pending list with their figures.

Sign-off
--------

The partition's first whole run (part-14) passed 30 checks and failed ``record`` for want of a row of the new configuration. Its run with ``--record`` gave SIGNOFF PASS with 30 checks, and its release bars SIGNOFF PASS with 31, the record compared on 22 figures. The top's run with ``--record`` (top-21) passed 30 checks, its ``levels`` check reading the changed partition's run, and left ``mutants`` open; its release bars passed 31 checks, the record compared on 22 figures, and failed ``mutants``, which they do not allow to stay open::

   PASS  frozen       9 of 9 items passed, 310 s
   OPEN  mutants      1 of 2 items passed, 1274 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       7 of 7 items passed, 58 s
   SIGNOFF OPEN khdr_top_eco (not signed off): 30 passed; open: mutants; not applicable: antenna, rebuilt, record

The patched RTL's new error term changed one line that the top's draw took from, so a caught mutant there (the error term stuck at 0 in ``u_part3``) gave way to bit 17 of ``u_part2``'s mismatch counter stuck at 0, which shows at a port only after 2^17 mismatches on one pipe. With it the top's benches caught 25 of 30 against a bar of 26, and 18 of 20 in control logic. A proof that each of the partition's event counters adds exactly its event from any start state (``tests/proofs/part_counters``) catches that fault, and the top's configuration lists it as a fault that ``make eco-prove-mutants`` must catch. No mutant was drawn on the new lines at either level. The partition's draw is release 1.3's, 27 of 30 and 18 of 20.

==================================  ====================  ====================  ====================  ====================
Sign-off figure                     part-13               part-14               top-20                top-21
==================================  ====================  ====================  ====================  ====================
setup slack, SS                     +52.49 ps             +52.49 ps             +43.11 ps             +43.46 ps
hold slack, FF                      +10.059 ps            +10.054 ps            +5.178 ps             +5.178 ps
static IR drop, VDD / VSS           0.588% / 0.593%       0.588% / 0.593%       1.218% / 1.182%       1.218% / 1.182%
power (with the assumed macros)     44.575 mW             44.575 mW             369.372 mW            369.375 mW
wire                                212,493 um            212,773 um            738,479 um            739,215 um
die area                            18,170 um2            18,170 um2            211,906 um2           211,906 um2
routed cells                        24,877                24,877                33,621                33,621
synthesized cells                   16,096                16,041                18,106                18,085
==================================  ====================  ====================  ====================  ====================

The project's checks on release 1.3.1 (``make eco-checks``, the changed layouts and the patched RTL and testbench) all pass: header latency (8 edges, limit 9), four-state outputs, the reset synchronizers, the internal checks and the proofs, scan shift through 4 and 36 chains, the spare report at both levels, SLVT share (2.3% and 3.2%) and idle power. Flat timing reads +22.5 ps setup at SS and +10.2 ps hold at FF in ``func`` (release 1.3: +23.3 and +10.2 ps) and +545.9 ps and +10.2 ps in ``shift`` (unchanged). The store draws 58.465 mW at full load (release 1.3: 58.462), 7.050 mW in idle with random lines (12.1%) and 6.096 mW with the lines held (10.4%), estimates at the typical corner.

``make check-spares`` on the changed layouts (excerpt)::

   cluster            x_um     y_um  cells  used  left  spread registers  farthest  contents
   c02_grid           28.7    108.7     25     1    24     6.8       429      31.2  ...
   c09_station        26.8    107.2     54    11    43     9.8       107      23.1  AND2x2*2 ... OR2x2*18 ...
   spares of khdr_part: 329 cells in 12 clusters, 42.2 um2, 1.32% of the level's 24877 cells (...); 12 in use
   spares of khdr_top: 654 cells in 25 clusters, 84.8 um2, 1.95% of the level's 33621 cells (...); 10 in use

The report now lists each spare in use with its output net and each cluster's count left, and fails on a spare in use with an input still on its tie net: on a copy of the changed partition with one OR input put back on the tie it printed ``FAIL spare spare_c09_station_OR2x2_108 is in use and its input B is still on the tie net`` and ``SPARES FAIL: 1 findings``. The testbench patch failed 7 of its 12 runs on release 1.3's RTL, each on a ``REVISION`` read answered with status 3.

.. image:: ../doc/figures/part_change.png
   :width: 350

The partition's change around its station (``make change-picture`` on part-13 and part-14): the touched nets' wiring of the base in light red and after the change in blue, the spares in use orange and the registers that the nets reach green.

.. image:: ../doc/figures/top_change.png
   :width: 350

The top's change (``make change-picture`` on top-20 and top-21), with the decode in ``c10_grid`` at the upper left of the registers, two read-data NAND2 and the error mask in ``c22_reach`` below them, and one NAND2 in ``c11_station`` to the west.

The mismatch flood
------------------

The survivor then got a better test. The testbench patch now ends the directed run with one packet that has a sent copy on each of the eight pipes, and puts 2^17 stray one-byte payloads ahead of each copy's own payload. Their tags have bit 23 set, which no packet pointer has, so the partition counts each as a mismatch and drops it while the copy waits. The bench drives the strays itself, outside the reference model, and counts each one as the partition takes it; the run then checks that every pipe took all 131,072, lets the copies' own payloads pair, and reads every pipe's counters back with the run's other counter checks. The draw mutates one instance (``u_part2``), so the flood runs on every pipe at once: a flood on one pipe took 9.7 s and reached only that pipe's partition, and the eight-pipe flood takes the directed run from about 15,000 to 277,000 cycles, 15 s in the sign-off simulator. The twelve runs took 36.5 s together in the top's function run, against the 40 s that sign-off asks the benches to stay under.

A copy of the patched RTL with bit 17 of the counter's increment stuck at 0 in every partition (``tests/faults/mismatch_count_bit_17_stuck.patch``) fails the directed run at the read-back::

   BENCH FAIL cycle 272612 (257346130): pipe 0 register 42 read 0, expected 131072 to 131072

The changed top's function checks (``--only bench,coverage,mutants,gatesim``) then passed but for the pending row, under which nothing failed any more: the benches catch 26 of 30 and 18 of 20, gatesim passes all twelve runs on both netlists from every start, and coverage stays at 100% of lines and branches. The row went, the partition's whole run was made again with the new bench on the same layout (part-15), and then the top's (top-22). Part-15 gave SIGNOFF PASS with 30 checks and its release bars SIGNOFF PASS with 31. Top-22, its ``levels`` and ``macros`` checks reading part-15, gave SIGNOFF PASS with ``--record`` and with the release bars, with every recorded figure equal to top-21's (``runs/signoff.csv`` unchanged)::

   PASS  bench        16 of 16 items passed, 106 s
   PASS  frozen       9 of 9 items passed, 257 s
   PASS  gatesim      24 of 24 items passed, 306 s
   PASS  mutants      2 of 2 items passed, 669 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       7 of 7 items passed, 53 s
   SIGNOFF PASS khdr_top_eco: 31 passed; not applicable: antenna, rebuilt, record

   (--release)
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS khdr_top_eco: 32 passed; not applicable: antenna, rebuilt

A fresh clone
-------------

In a clone of the release commit ``4c802b0`` with an empty HOME, ``make -j2 signoff`` exited 0 after 83 minutes. It built release 1.3's base, the change at both levels and the patched RTL's netlists, gave SIGNOFF PASS khdr_part_eco (30 checks) and SIGNOFF PASS khdr_top_eco (31 checks; lock not applicable outside the project's home at both), and passed every project check, flat timing reading +22.5 ps and +10.2 ps as above and idle power 12.1%. Both levels' base and changed final DEFs, netlists and SPEF, the changed partition's LEF and Liberty views and both synthesized netlists of the patched RTL were byte-identical to the working build's (the base's sha256 below). ``make handoff HANDOFF_RUN=top-21`` in that clone exited 0 in 29 s: ten SDC comparisons within 0.001 ps, and a 60-file manifest on a clean tree whose standalone SDC equal the working build's but for the commit in their header, and whose other views but the two GDS files, which were not compared, have the working build's checksums. The same steps on a clone of ``741b6fa`` (before the flood) had given the same files and SIGNOFF OPEN khdr_top_eco on the mutants alone. ``.ci/run`` on a clean clone of ``f9ffef5`` with an empty HOME passed in 940 s.

Release 1.3's base rebuilt
--------------------------

A clone of ``d228f26`` with an empty HOME, built with ``make top-route`` at six threads, and the working build from this release's scripts gave the same files (sha256, first 16 digits):

========================================  ==================
File                                      sha256
========================================  ==================
``build/part/final/khdr_part.def``        86eec908e1d0d8e4
``build/part/final/khdr_part.v``          29176e54336d4aed
``build/part/final/khdr_part.spef``       772c2ad22e59d473
``build/top/final/khdr_top.def``          d1cf96a54d054cd6
``build/top/final/khdr_top.v``            e745d65b27753a0b
``build/top/final/khdr_top.spef``         f37d9566e4dc4c08
``build/part/final/khdr_part.lef``        806f7b9adc4e614e
========================================  ==================

Not checked
-----------

No change has been made through a spare flop, so a flop's clock from a leaf net is still untimed. The top's four inverters left without a load draw leakage alone, which the idle-power check counts with the logic. The scratch session's routing was judged by the router's own check and by sign-off's DRC, which runs on a sample of windows.
