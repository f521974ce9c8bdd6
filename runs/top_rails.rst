Top rails and the VSS drop at the spine's west end (top-18)
===========================================================

Run top-17 passed every sign-off check of the top but the static IR drop on VSS: 2.051% (14.4 mV) against the top grid's share of 2.0%, at the copy sequencer's clock gate in the spine's west end (63.6, 161.5). VDD read 1.94% at the same place. The drop was a broad patch over the dense logic of the ingress and the copy sequencer, 10 to 14 mV from x = 20 to 80 um, and 4 to 9 mV along the rest of the spine.

Where the drop was
------------------

The top's own cells draw 14.1 mW of the 371.9 mW, and the eight partitions the rest, on their own centre columns. The partitions' columns read 6.4 to 7.7 mV, so the spine's patch came from the top's own grid. To see which part of that grid held it, the layout tool's drop analysis was run on the routed database of top-17, with the instance powers and the bump points of that sign-off run, once as it stood and once with each part of the grid set to near-zero resistance in turn:

======================================  ===============  ============
Grid part at near-zero resistance       VSS worst (mV)   share
======================================  ===============  ============
none (reproduces sign-off's figure)     14.4             2.05%
M1 rails                                7.7              1.10%
V3 to V7, the M3 to M8 stacks           9.5              1.35%
all vias V1 to V7                       9.0              1.29%
M3 straps                               12.4             1.78%
M8 and M9 straps and V8                 12.7             1.82%
V1 and V2                               13.9             1.99%
======================================  ===============  ============

The cells' M1 rails held 6.7 mV and the one-row stacks from M3 to M8 about 5 mV. The rails carry each cell's current sideways to the nearest M3 strap, 10.8 um apart for each rail, and their drop grows with the square of that distance. The stacks stand only where an M3 strap crosses an M8 strap, one for each 10.8 by 13.5 um of the spine.

The fix
-------

The M3 straps of each rail are now 7.2 um apart, in place of 10.8. The rails are two thirds as long and the M3 to M8 stacks half as many again, with the stacks still one row tall. The M3 straps and their V1 and V2 landings take about 7.5% of the M3 tracks in the spine, against 5%.

Two builds of the whole top flow were made from the same partition (part-10), one for each pitch:

=====================================  ==============  ==============  ==============
Measure                                top-17 (10.8)   top-18 (7.2)    top-18a (5.4)
=====================================  ==============  ==============  ==============
spine gcells over the reserve, first   0               1 (M7)          3 (M2, M7)
spine gcells over the reserve, repair  0               0               2, stage stops
IR drop, VDD, whole sign-off run       1.94%           1.42%           not routed
IR drop, VSS, whole sign-off run       2.051%          1.344%          not routed
=====================================  ==============  ==============  ==============

The 5.4 um build stopped at the global route stage, which fails on any spine gcell over the reserve after repair. The 7.2 um build is run top-18. In its whole sign-off run both supplies are worst at one clock buffer of the header bus at the spine's west end, ``clkbuf_2_1__f_u_header_bus__0006_`` at (94.3, 147.7): 9.95 mV on VDD and 9.41 mV on VSS. Before that run, ``signoff run --only ir`` on the same layout had read 1.20% and 1.23%. That run drew the top's own 13.9 mW alone, with no current in the partitions, so its figures were low. The pending row of the VSS drop was removed on them, and the whole run below confirmed the pass.

The first detailed route of top-18 left three shorts between nets of the count router on M2 at x = 306 um, beside the stacks of an M3 strap pair that top-17 had at the same place. The router gave up after 21 rounds (15 minutes, against about 2 for the whole stage before). The droute stage's scripted mend moved the three cells that carry both nets of a short by two sites, and the route closed.

Sign-off of top-18
------------------

The top's whole run with ``--record`` on top-18, at commit ``f12f6d6``, took 66 minutes with 6 threads::

   PASS  mutants      2 of 2 items passed, 1239 s
   PASS  electrical   13 of 13 items passed, 1294 s
   PASS  slack        42 of 42 items passed, 1295 s
   PASS  drc          3 of 3 items passed, 3186 s
   PASS  clocks       16 of 16 items passed, 3599 s
   PASS  routing      6 of 6 items passed, 3636 s
   PASS  ir           2 of 2 items passed, 3909 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       5 of 5 items passed, 44 s
   SIGNOFF PASS khdr_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

=====================================  ==============  ==============
Figure                                 top-17          top-18
=====================================  ==============  ==============
setup at SS (ps)                       +33.5           +24.6
hold at FF (ps)                        +2.4            +3.2
IR drop, VDD / VSS                     1.94% / 2.051%  1.42% / 1.344%
power on the workload (mW)             371.9           371.7
routed top cells                       32,550          32,716
hold buffers                           4,533           4,847
repeaters                              6,502           6,468
clock tree cells                       656             605
cell area with taps (um2)              4,494           4,496
die (um2, goal 212,000)                211,906         211,906
DRC markers outside the stock rules    0, 436 windows  0, 436 windows
flat setup at SS / hold at FF (ps)     +20.6 / +5.1    +20.6 / +2.9
idle power of the store, lines held    12.7%           12.1%
=====================================  ==============  ==============

The partition is part-10 in both. Flat timing's worst hold at FF fell to +2.9 ps, on a scan input of the copy sequencer from the header bus, a path of the top alone; the top's repair holds such paths to a 5 ps margin before extraction, and sign-off's hold on the top is +3.2 ps. The flat table by instance and row is in the port budgets (section Flat slack in every context). ``make handoff`` on top-18 passed its ten comparisons of the standalone constraints, with a largest difference of 0.002 ps. The scan check shifted all 36 chains of the top at 10 ns, with the same chain lengths as top-17.

Release bars
------------

``signoff run --release`` of the partition on part-10, at commit ``410b01b`` with its record (23 minutes with 3 threads)::

   PASS  ir           2 of 2 items passed, 909 s
   PASS  drc          3 of 3 items passed, 1144 s
   PASS  mutants      2 of 2 items passed, 1295 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  faults       4 of 4 items passed, 50 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS khdr_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``signoff run --release`` of the top on top-18, at commit ``410b01b`` with its record (63 minutes with 12 threads)::

   PASS  drc          3 of 3 items passed, 1632 s
   PASS  ir           2 of 2 items passed, 1723 s
   PASS  clocks       16 of 16 items passed, 3674 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       5 of 5 items passed, 48 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS khdr_top: 31 passed; not applicable: frozen, antenna, rebuilt

Nothing was open, and every figure matched the record.

Fresh clone
-----------

A fresh clone of ``f12f6d6``, the commit of the grid change, ran ``make -j2 signoff`` with an empty HOME, 6 threads a step, in 93 minutes, then ``make handoff HANDOFF_RUN=top-18``. It rebuilt both levels to GDS, and its netlists, SPEF, the partition's SS Liberty view and the final DEFs equal those of the working build byte for byte. It gave::

   SIGNOFF PASS khdr_part: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   SIGNOFF PASS khdr_top: 30 passed; not applicable: lock, frozen, antenna, rebuilt
   FLAT TIMING PASS in all four runs: worst setup +20.6 ps at SS, worst hold +2.9 ps at FF
   LATENCY, XCHECK, RESETS, INTERNAL, PROOFS, SCAN (4 and 36 chains), VT SHARE (0.8% and 4.5%) PASS
   idle over full load: 12.1%, limit 15%; IDLE POWER PASS

``make`` exited 0. That commit still held top-17's record, and the top's record check compared top-18's figures with it within sign-off's tolerances (setup +24.6 ps against +33.5, within 18.9 ps); commit ``410b01b`` records top-18's own. ``make handoff`` passed its ten comparisons (largest difference 0.002 ps) and wrote a manifest of 60 files at ``f12f6d6``, tree clean.
