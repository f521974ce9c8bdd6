Koyukuk-HDR release 1.0
=======================

Release 1.0 is the store at commit ``f5aa2fb``: the top ``khdr_top`` with eight instances of the hardened partition ``khdr_part``, in ASAP7 at 1.06 GHz. The partition is signed off. The top is not: it passes every sign-off check but the static IR drop on VSS, 2.051% against the top grid's share of 2.0%, which stands open in ``signoff/pending``, and the release is made from its routed database with that item open. The release commit is ``4fc9837``. Against ``f5aa2fb`` it changes only documents, run records, the pending list and the make prerequisites of the checks on the routed databases. ``make signoff`` and ``make handoff`` ran from a fresh clone of it, and the top's release bars on it (run record Closure of the hand-off review). This note and the records of those runs were added after it.

Sign-off
--------

=====================================================  ============================================
Run                                                    Verdict
=====================================================  ============================================
partition, whole sign-off run with ``--record``        SIGNOFF PASS khdr_part: 29 passed (part-10)
top, whole sign-off run with ``--record``              SIGNOFF FAIL khdr_top: 29 passed; failed: ir (top-17), OPEN with the pending row
partition, release bars (``--release``)                SIGNOFF PASS khdr_part: 30 passed, the record compared (part-10)
top, release bars (``--release``)                      SIGNOFF FAIL khdr_top: 30 passed; failed: ir (the open item), record compared
flat timing, SS and FF, modes ``func`` and ``shift``   FLAT TIMING PASS in all four, worst setup +20.6 ps at SS, worst hold +5.1 ps at FF
project checks                                         pass: header latency, four-state after reset, reset synchronizer edges, internal checks, mutant proofs, scan shift on 36 and 4 chains, SLVT share, idle power
``make signoff`` and ``make handoff`` from a clone     exit 0: SIGNOFF PASS khdr_part, SIGNOFF OPEN khdr_top (ir), every project check passed, ten SDC comparisons passed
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

Nothing is waived. ``signoff/pending`` holds one row, and the other weaknesses are written down where they are measured:

* The top's static IR drop on VSS is 2.051% (14.4 mV) against its share of 2.0%, at the copy sequencer's clock gate in the spine's west end, about 20 um from the nearest VSS bump column. VDD is 1.94%. With the partition's 0.59% the drop stays within the specification's 3% per rail, but the top's share is missed. It was 1.89% in top-6, before the ingress's inputs got their port buffers and a larger hold offset. The top's release bars cannot pass while it is open.

* Idle power is 12.7% of full load for the whole store, against a limit of 15%, and only while the lookup stage and the payload sources hold their data lines while valid is low, which the integration notes require of the chip. With random data on those lines it is 29.4%. In idle the top's own cells draw more than the eight partitions together, and 1,011 of its registers have no clock gate.
* The top keeps a 5 ps hold margin on its own paths, and flat timing's worst hold slack is +5.1 ps there. Of the top's 4,533 hold buffers, 688 serve scan shift paths, between flops of different clock branches; ordering the chains by clock branch was not tried.
* The top's ``ring_clk`` tree is not balanced on the partitions' ring registers. Its input ports are held for hold by an offset of 40 ps in repair.
* Sign-off's mutant counts are 27 of 30 and 18 of 20 at each level, and its bench does not catch the ten survivors, which change nothing that a port shows. Nine of them fail the internal checks, two of these (the lookup stage's gate and valid without reset) are also proved equal outside reset, and the tenth (a hand-out credit lost at a take) is proved unreachable. The other seven are answered by a check only.
* The standalone SDC restates the reset bounds only for paths that start at a port. The top has no standalone SDC at TT.
* Sign-off's DRC judges no marker in the 14 to 17 rules that stock blocks break too, and runs on a sample of windows (39 of 195 in the partition, 436 of 2,178 at the top).
