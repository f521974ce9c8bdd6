Closure of the hand-off review (part-10, top-17)
================================================

A reading of the signed-off design of part-8 and top-6, as chip integration would take it, found seven points (Koyukuk-HDR design review, R16 to R22). Each was fixed at its cause. The partition was signed off again at commit ``f5aa2fb``; the top passed every check there but the static IR drop on VSS, which stands open. The only RTL change is the top's scan chain count.

By finding
----------

============================================  ================================  ================================
Finding                                       Before (part-8, top-6)            After (part-10, top-17)
============================================  ================================  ================================
R16 top scan chains, longest ``clk`` chain    5,687 flops, 56.9 us a pattern    1,896 flops; a partition's 1,969 sets 19.7 us
R17 survivors caught by a check or a proof    0 of 10                           9 caught, 2 of them also proved, 1 proved unreachable
R18 spine gcells over the 30% reserve         1 after repair (guard at 2)       0 at both routes (guard at 0)
R19 idle power, whole store, lines held       12.9% (measured after the fact)   12.7%, limit 15%
R20 routed top cells                          41,712                            32,550
R21 tool names outside ``tools/``             the CI script, the top's stages   none
R22 flat slack shown by instance and row      not shown                         every group, worst instance, south and north
============================================  ================================  ================================

The run records Top cells, spine reserve and scan chains, Idle power of the whole store, and Internal checks of the surviving mutants give the causes and the runs on the way. On the way the store's idle power rose to 14.7% (part-9, top-13), from clock trees made deep by weak coarse clock gates, and the gates of both levels now take the strongest gate cell before the tree is built.

Whole sign-off runs
-------------------

The partition's whole run with ``--record`` on part-10 took 26 minutes with 3 threads::

   PASS  slack        42 of 42 items passed, 538 s
   PASS  ir           2 of 2 items passed, 945 s
   PASS  drc          3 of 3 items passed, 1359 s
   PASS  mutants      2 of 2 items passed, 1532 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  faults       4 of 4 items passed, 54 s
   SIGNOFF PASS khdr_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Its figures: setup +24.0 ps at SS, hold +10.1 ps at FF, IR drop 0.59%, 24,534 cells at 57.0% of the core, 44.7 mW on the workload, die 18,170 um2 against the goal of 18,200, no DRC marker outside the 14 rules that stock blocks break too (39 of 195 windows), mutants 27 of 30 and 18 of 20, and the four faults of the internal checks caught.

The top's whole run with ``--record`` on top-17 took 78 minutes with 7 threads::

   PASS  mutants      2 of 2 items passed, 678 s
   PASS  electrical   13 of 13 items passed, 1284 s
   PASS  slack        42 of 42 items passed, 1284 s
   PASS  drc          3 of 3 items passed, 4246 s
   PASS  clocks       16 of 16 items passed, 4306 s
   FAIL  ir           1 of 2 items passed, 4656 s
           fail drop/VSS: 2.051 % (at most 2), 14.4 mV at u_copy_sequencer.u_remaining_gate.u_cell (63.558, 161.46)
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       5 of 5 items passed, 48 s
   SIGNOFF FAIL khdr_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, record

Its figures: setup +33.5 ps at SS, hold +2.4 ps at FF, 32,550 cells at 71.6% of the core with the partitions counted, die 211,906 um2 against the goal of 212,000, 371.9 mW on the workload, mean ``clk`` latency 490 ps at SS, IR drop 1.94% on VDD and 2.051% on VSS, no DRC marker outside the 17 rules that stock blocks break too (436 of 2,178 windows).

The VSS drop peaks at 14.4 mV over a patch about 40 um wide at the spine's west end (x 60 to 80 um), under the ingress and the copy sequencer, about 20 um from the nearest VSS bump column, where top-6 read 13.2 mV. Since top-6 the ingress's inputs gained port buffers and the larger hold offset put more hold buffers there (1,721 on ``ing_data`` against 1,571, and 1,085 inside the ingress against 832). The row ``khdr_top:ir:drop/VSS`` stands in ``signoff/pending``. No fix was tried in this pass: the grid's stacks under the spine were already as dense as its routing allows (run record of the top grid), and the remaining levers (a VSS bump nearer the west end, or fewer hold buffers on the ingress inputs) change the package's bump map or the flat hold margin.

Release bars
------------

``signoff run --release`` of the partition on part-10, after its record was written (24 minutes with 3 threads)::

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS khdr_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``signoff run --release`` of the top on top-17, at the release commit ``4fc9837`` (94 minutes with 4 threads, beside the build from the fresh clone). At a release an open item fails, so the VSS drop fails it::

   FAIL  ir           1 of 2 items passed, 4871 s
           fail drop/VSS: 2.051 % (at most 2), 14.4 mV at u_copy_sequencer.u_remaining_gate.u_cell (63.558, 161.46) [open: ...]
   PASS  drc          3 of 3 items passed, 5380 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       5 of 5 items passed, 60 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL khdr_top (not signed off): 30 passed; failed: ir; not applicable: frozen, antenna, rebuilt

Every other bar passed, and the figures matched the record.

Fresh clone
-----------

A fresh clone of the release commit ``4fc9837`` ran ``make -j2 signoff`` with an empty HOME, 6 threads a step, in 83 minutes, then ``make handoff HANDOFF_RUN=top-17``. It rebuilt both levels to GDS with netlists identical to those of part-10 and top-17, and gave::

   SIGNOFF PASS khdr_part: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   SIGNOFF OPEN khdr_top (not signed off): 29 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt
   FLAT TIMING PASS in all four runs: worst setup +20.6 ps at SS, worst hold +5.1 ps at FF
   LATENCY, XCHECK, RESETS, INTERNAL, PROOFS, SCAN (4 and 36 chains), VT SHARE (0.8% and 5.3%) PASS
   idle over full load: 12.7%, limit 15%; IDLE POWER PASS

``make`` exited 0. The record matched in both runs (22 of 22 items each). ``make handoff`` passed its ten comparisons (largest difference 0.002 ps) and wrote a manifest of 60 files at ``4fc9837``, tree clean. The Liberty views and SPEF equal those of the working build byte for byte; the GDS files do not, and were not compared further. Every figure agrees with the README. An earlier try of ``make -j2 signoff`` on ``45287c5`` ran the scan, SLVT and idle power checks before the layouts existed and failed on missing files; ``4fc9837`` gives those checks the layouts as prerequisites.

Not run
-------

The partition's and the top's runs were made once each; no other seed of the mutant draw or of the DRC windows was tried.

Afterwards
----------

The VSS drop was closed at its cause in run top-18, with the top's M3 straps 7.2 um apart in place of 10.8 (Koyukuk-HDR design review, R23; run record Top rails and the VSS drop at the spine's west end). Both levels then passed sign-off on one commit.
