Release 1.4: count links at their rate and the partitions' supply feed (part-16, top-23)
========================================================================================

Release 1.4 is a new layout of both levels from the RTL. It mends two faults of release 1.3.1 that needed changes to the RTL and the grids (Koyukuk-HDR design review, R27 and R28), takes the ``REVISION`` register of release 1.3.1's change in metal into the RTL at 0x00010400, and is judged against the locked size bars of 17,000 partition cells and 14,000 top cells.

Count links
-----------

A home's ``co_`` link held four credits, and a credit came back six cycles after the operation that used it: the router's output register, the count unit's pin register, its input buffer and take, the ``co_credit`` register, the router's credit register and its counter. A home therefore took at most four operations in six cycles, and a burst of decrements of one handle backed up in the router. The ``pf_`` link had the same four credits against the same six-cycle round trip, from the count unit's free through the merge's pin register and FIFO back to the unit's credit counter. Both links now hold eight credits, and the count unit's free queue eight entries. The ``cd_``, ``hg_`` and ``cr_`` links were counted register by register against their rates (at most one copy every two cycles a pipe, one handle a packet of at least four cycles) and need 3.5, 1.75 and 6 credits of their 4, 4 and 48.

The testbench's count-protocol run ends with both inputs of the fault. On a copy of the RTL with the depths of four it fails at 40 copies::

   count burst: 20 copies, freed 25 cycles after the last payload with one home, 17 with two
   BENCH FAIL cycle 27871: free_valid for pointer 09e2c6 did not follow within 32 cycles of its last copy finishing

=================================================  =====================  =====================
Case                                               depths of four         release 1.4
=================================================  =====================  =====================
one home, 20 / 40 / 60 / 80 discarded copies       25 / 35 / 45 / 55      17 at every count
two homes, the same copies                         17                     17
352 discarded copies, 44 on each pipe              243                    17
sixteen frees of one home, gaps in cycles          1, 1, 1, 3 repeating   1 (16 consecutive)
=================================================  =====================  =====================

Latencies are in ``clk`` cycles from the last payload beat taken to the free. The figures of the depths of four come from a copy of the testbench with the 32-cycle limit off. A packet of 352 sent copies cannot be built, since a BitString of 256 bits gives each sent copy its own bit, so the case of 352 copies is run with discarded copies.

The count protocol's fairness check bounds how far one pipe's frees may run ahead of another's by the buffers between them. With the count unit's free queue at eight it read 24 ahead against a bound of 23 that still counted four, and the bound now counts eight (27, with 26 read), with a stream of 32 packets so that it can still be exceeded.

With eight ``co_`` credits the first operation reaches the count unit in the sixth edge of its eight-edge hand-out. The proof that no operation is taken in a hand-out edge failed (BMC, step 276), and it now states what the unit's delay of the hand-out at such a take is for: every credit of the link is in one place at each edge outside reset. It passes on the RTL and fails on the partition's hand-out mutant (draw 102).

Supply feed
-----------

A partition's supply pins are its M6 straps, which run its whole 147.6 um width, and its IR run fed every point of them. The top ties to them only through its M7 straps, which were a band of sixteen on the centre column. The partition's IR check was run on its routed layout of release 1.4 with sources only where the top's M7 straps would cross its M6 pins, one configuration a run (``signoff run --only ir``, typical corner, each partition drawing its own workload power):

=================================================  ==============  ==============  ================================
Feed of the partition's M6 pins                    VDD             VSS             worst place
=================================================  ==============  ==============  ================================
every point (release 1.3.1, part-15)               0.588%          0.593%          not read here
the centre band alone                              7.618%          6.667%          the west header SRAM
band and pairs at 15 to 18 um                      1.171%          1.161%          the label table
the same and two pairs over the label table        0.770%          0.749%          the label table
band and a pair every 10.8 um                      0.903%          0.871%          the label table
band and a pair every 5.4 um                       0.896%          0.861%          the label table
=================================================  ==============  ==============  ================================

The label table draws about 3 mW (its Liberty's clock-pin energy and the assumed macro power) and is only 6 um tall, so a single VDD pin crosses it and carries its current to the M5 straps over it. A pair every 5.4 um put twice the M7 over the partitions for 0.007% less, and pairs placed over the label table would fit the grid to one placement of the macros, so the top's grid takes a pair every 10.8 um, twice the partition's M6 strap pitch, from the band out to the ends of the pins. The grid stage writes the crossings in the partition's own frame, and stops if they differ between the eight instances. The partition's sign-off configuration includes them as its sources, and the top's ``rebuilt`` check compares the committed copy with the grid.

Top floorplan and global route
------------------------------

The top's netlist grew by 2,160 cells, most of them in the free merge's deeper FIFOs, and the spine as derived from its cells came out 57.78 um, which makes the die 213,135 um2 against the 212,000 um2 of the outline at the RTL freeze. The spine is held at the frozen 55.89 um.

Global route then put spine gcells over the 30% reserve in every build. The congested gcells lay at the mouths of the channels, within 5 um of the spine's edge, where each ring hop runs from one partition's ``ring_o`` pins to the next one's ``ring_i`` pins and the free links from the ``pf_`` pins just west of ``ring_o`` run beside it on their way east. The soft keepouts beside the ring hops held only in global placement, and the repair steps after it put 642 cells into them (356 rebuffers, 201 wire-length buffers).

=======  ================================================================  =====  ===============  ==================
Run      Change                                                            Spine  Gcells, first    Gcells after
                                                                                  route            repair
=======  ================================================================  =====  ===============  ==================
top-23a  pairs every 5.4 um, spine from the cells                          57.78  9                5
top-23b  band alone, spine from the cells                                  57.78  8                2
top-23c  pairs every 5.4 um, frozen spine                                  55.89  4                4
top-23d  pairs every 10.8 um, frozen spine                                 55.89  8, one over the  not reached
                                                                                  whole capacity
top-23e  band alone, frozen spine                                          55.89  5                2
top-23f  top-23d with the keepouts hard after placement                    55.89  1                1
top-23g  top-23f with keepouts 8 um deep                                   55.89  1                1
top-23   top-23f with the keepouts from the ``pf_`` pins                   55.89  3                0
=======  ================================================================  =====  ===============  ==================

A keepout turns hard once the cells are spread, cut row by row around the taps that stand in it, since a hard blockage over a fixed cell fails the placement check (a first try with whole hard blockages stopped there, on 248 taps and edge cells). The M7 pairs are not the cause: the band alone also went over. Run top-23 routed to its final database with setup +28.6 ps at SS and hold +13.1 ps at FF on the flow's extraction, and no router violation.

Sign-off
--------

The partition's whole run with ``--record`` on part-16 took 15 minutes with 8 threads, beside other runs::

   PASS  slack        42 of 42 items passed, 101 s
   PASS  ir           2 of 2 items passed, 740 s
           note: static, with ideal supplies: VDD at the 460 points of power.sources; VSS at the 460 points of power.sources
   PASS  mutants      2 of 2 items passed, 855 s
   PASS  faults       5 of 5 items passed, 59 s
   SIGNOFF PASS khdr_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The top's whole run with ``--record`` on top-23 took 101 minutes with 10 threads, most of it in the timing checks' single-threaded sessions::

   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  slack        42 of 42 items passed, 1777 s
   PASS  ir           2 of 2 items passed, 5991 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  faults       7 of 7 items passed, 86 s
   SIGNOFF PASS khdr_top: 31 passed; not applicable: frozen, antenna, record

===============================  ======================  ======================
Figure                           release 1.3.1           release 1.4
===============================  ======================  ======================
partition setup SS / hold FF     +52.5 / +10.05 ps       +43.8 / +12.4 ps
partition IR VDD / VSS           0.588% / 0.593%         0.903% / 0.871%
partition power                  44.58 mW                44.75 mW
partition synthesized cells      16,041                  17,121
top setup SS / hold FF           +43.5 / +5.2 ps         +39.7 / +9.0 ps
top IR VDD / VSS                 1.218% / 1.182%         1.264% / 1.264%
top power                        369.4 mW                371.9 mW
top synthesized cells            18,085                  20,239
flat setup SS / hold FF          +22.5 / +10.2 ps        +15.0 / +10.5 ps
idle over full load, random      12.1%                   13.1%
mutants, partition / top         27 and 18 / 26 and 18   27 and 18 / 26 and 18
===============================  ======================  ======================

The top's worst setup path runs from ``free_ready`` into the free merge's output register, and flat timing's from ``rst_n`` through the payload gates into ``u_part0``'s egress joiner. The project's own checks pass on release 1.4 but the scan check: header latency (8 edges), four-state outputs, reset synchronizers, internal checks, proofs, the spare report (no register farther than 35.9 and 55.2 um from a cluster), SLVT share (2.0% and 10.8%) and idle power (13.1%, limit 15%). The scan check shifts every chain of both levels, then fails::

   SCAN PASS 36 chains
   SCAN FAIL: a top chain of 2312 flops is longer than the longest partition chain, 2099

The free merge's FIFOs of eight added 1,216 ``clk`` flops at the top, and the locked constraints fix the top's four chains, so the rule stands open in the pending list. ``.ci/run`` on a clean clone of ``8849ac3`` with an empty HOME passed in 21 minutes, beside the top's record run. A clean clone of ``8849ac3`` rebuilt both levels with ``make part-route part-abstract top-route`` in 7 minutes, with the same synthesized netlists, final DEFs, netlists, SPEF, partition LEF and Liberty views and feed points (sha256), and GDS that klayout's layout comparison finds identical; the sign-off runs were not repeated in that clone.

Not run: the count protocol's Murphi models (``make model``), whose sizes do not depend on the buffer depths.

The release bars ran on both levels in runs of their own, each with ``--release`` and its own output folder::

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS khdr_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS khdr_top: 32 passed; not applicable: frozen, antenna
