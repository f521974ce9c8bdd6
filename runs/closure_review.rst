Closure of the hand-off review (part-10, top-17)
================================================

A reading of the signed-off design of part-8 and top-6, as chip integration would take it, found seven points (Koyukuk-HDR design review, R16 to R22). Each was fixed at its cause, and both levels were signed off again on one commit, ``DESIGNCOMMIT``. The only RTL change is the top's scan chain count.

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

TOPRUN

Release bars
------------

RELEASERUN

Fresh clone
-----------

CLONERUN

Not run
-------

The partition's and the top's runs were made once each; no other seed of the mutant draw or of the DRC windows was tried.
