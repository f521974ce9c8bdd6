Koyukuk-HDR release 1.0
=======================

Release 1.0 is the store as signed off at commit ``DESIGNCOMMIT``: the top ``khdr_top`` with eight instances of the hardened partition ``khdr_part``, in ASAP7 at 1.06 GHz. The release commit is the commit that adds this note. It changes only documents and run records against ``DESIGNCOMMIT``, and the record of the release build gives its hash.

Sign-off
--------

=====================================================  ============================================
Run                                                    Verdict
=====================================================  ============================================
partition, whole sign-off run with ``--record``        PARTVERDICT
top, whole sign-off run with ``--record``              TOPVERDICT
partition, release bars (``--release``)                PARTRELEASE
top, release bars (``--release``)                      TOPRELEASE
flat timing, SS and FF, modes ``func`` and ``shift``   FLAT TIMING PASS in all four, worst setup +20.6 ps at SS, worst hold +5.1 ps at FF
project checks                                         pass: header latency, four-state after reset, reset synchronizer edges, internal checks, mutant proofs, scan shift on 36 and 4 chains, SLVT share, idle power
``make signoff`` and ``make handoff`` from a clone     CLONELINE
=====================================================  ============================================

The runs are part-10 and top-17 (runs table). Their records are Top cells, spine reserve and scan chains, Idle power of the whole store, Internal checks of the surviving mutants, and Closure of the hand-off review.

Views
-----

``make handoff HANDOFF_RUN=NAME`` writes the views into ``build/handoff`` with a manifest of every file, its run, commit and checksum (Koyukuk-HDR integration notes, section Hand-off views):

* the partition's LEF abstract and its Liberty views at SS, TT and FF;
* the final database, DEF, netlist, SPEF and GDS of the partition and of the top;
* the committed constraint sets of both levels, and standalone SDC for each level, mode and corner (partition at SS, TT and FF, top at SS and FF), each checked against the committed constraints to 1 ps on every endpoint;
* the slack tables of that check.

The budget history is the Koyukuk-HDR port budgets: the first and the revised partition budget, and flat slack under each, by port group and by instance.

Estimates
---------

The SRAM macros have a typical Liberty view only, derated by 10% at SS and FF, and no layout (they are empty cells in both GDS files). Every figure that rests on them is an estimate: the partition's Liberty views and every path through a macro, the power figures and the static IR drop (which assume 4 mW per 256x128, 2 mW per 128x64 and 0.5 mW per 64x28 macro), and idle power.

Known weaknesses and listed misses
----------------------------------

``signoff/pending`` is empty. Nothing is waived. These are written down where they are measured:

* Idle power is 12.7% of full load for the whole store, against a limit of 15%, and only while the lookup stage and the payload sources hold their data lines while valid is low, which the integration notes require of the chip. With random data on those lines it is 29.4%. In idle the top's own cells draw more than the eight partitions together, and 1,011 of its registers have no clock gate.
* The top keeps a 5 ps hold margin on its own paths, and flat timing's worst hold slack is +5.1 ps there. Of the top's 4,533 hold buffers, 688 serve scan shift paths, between flops of different clock branches; ordering the chains by clock branch was not tried.
* The top's ``ring_clk`` tree is not balanced on the partitions' ring registers. Its input ports are held for hold by an offset of 40 ps in repair.
* Sign-off's mutant counts are 27 of 30 and 18 of 20 at each level, and its bench does not catch the ten survivors, which change nothing that a port shows. Nine of them fail the internal checks, two of these (the lookup stage's gate and valid without reset) are also proved equal outside reset, and the tenth (a hand-out credit lost at a take) is proved unreachable. The other seven are answered by a check only.
* The standalone SDC restates the reset bounds only for paths that start at a port. The top has no standalone SDC at TT.
* Sign-off's DRC judges no marker in the 14 to 17 rules that stock blocks break too, and runs on a sample of windows (39 of 195 in the partition, 436 of 2,178 at the top).
