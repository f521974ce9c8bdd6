Partition routed and signed off but for mutants (part-4, part-5)
================================================================

The partition was taken from placement through the clock tree, repair in both corners, global and detailed route, fill and the GDS merge, and the whole sign-off run was made on it.

The first whole run (part-4) failed two layout checks. IR drop was 1.89% on VDD and 1.79% on VSS against the partition's 1.0%, worst beside the label table and at rail ends next to the SRAM halos, and the deck found 49 V1.S.3 markers at the V1 cuts where the M1 rails met the M5 straps. Both came from the grid. It now has M2 follow-pin rails joined M1 to M2 to M5 to M6, and separate macro grids: the SRAM banks keep 5.4 um M5 straps, and the label and count tables get 1.08 um straps. IR drop fell to 0.59% and the deck found nothing.

The copy queue was then changed so that its 48 entries read defined values at every 6-bit position, which the proof against the RTL needed, and the partition was rebuilt and signed off again (part-5). Lines from that run::

   PASS  slack        42 of 42 items passed, 92 s
   PASS  drc          3 of 3 items passed, 632 s
   PASS  ir           2 of 2 items passed, 649 s
   OPEN  mutants      1 of 2 items passed, 711 s
   SIGNOFF OPEN khdr_part (not signed off): 26 passed; open: mutants

=================================  ==================  =================
Figure                             part-4 (flow)       part-5 (sign-off)
=================================  ==================  =================
setup slack, SS (ps)               +59.5               +68.1
hold slack, FF (ps)                +13.4               +9.8
clock skew (ps)                    20.7                20.6
clock-pin slew at TT (ps)          32                  30.6
IR drop                            1.89%, then 0.59%   0.61%
placed cells                       22,898              23,699
utilization                        56.2%               56.6%
router violations, DRC markers     0, 49 then 0        0, 0
=================================  ==================  =================

Each IR run draws the assumed macro power and also the Liberty's clock-pin energy, which is carried as margin: 6.99 mW per 256x128 macro (4.0 assumed, 2.85 clock, 0.13 leakage), 7.83 mW for the 128x64 table with its two clock pins and 3.48 mW for the 64x28 table, 46.3 mW in all. The deck ran on 39 of the die's 195 windows, which is what sign-off samples by default. Mutants stay open: 18 of 30 drawn in the partition's modules are caught by the top's bench.

Coarse clock gates were then added near the root of the partition's tree for idle power (part-6). The whole sign-off run on it passed every check, with setup +16.7 ps at SS and hold +11.9 ps at FF, and failed only on the pending row for mutants, under which nothing failed any more once the testbench caught 27 of 30. Idle standard-cell power fell from an estimated 54.7% to 21.3% of full load.

With the testbench's new checks and the pending row for mutants removed, the whole run was made again on the same layout (part-7)::

   PASS  slack        42 of 42 items passed, 173 s
   PASS  ir           2 of 2 items passed, 841 s
   PASS  drc          3 of 3 items passed, 983 s
   PASS  mutants      2 of 2 items passed, 1127 s
   SIGNOFF PASS khdr_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
