Koyukuk-HDR release 1.1
=======================

Release 1.1 is the store at commit ``410b01b``: the top ``khdr_top`` with eight instances of the hardened partition ``khdr_part``, in ASAP7 at 1.06 GHz. Both levels are signed off. Against release 1.0 it changes one thing in the design, the pitch of the top grid's M3 straps (10.8 to 7.2 um for each supply), which closes the top's static IR drop on VSS (Koyukuk-HDR design review, R23), and it records the top's new sign-off run. The partition's sources are those of release 1.0. ``make signoff`` and ``make handoff`` ran from a fresh clone of ``f12f6d6``, which differs from the release commit only in the top's sign-off record and a run record, and both levels' release bars ran on the release commit (run record Top rails and the VSS drop at the spine's west end). This note was added after it.

Release 1.0 (commit ``4fc9837``) had the same partition and a top that passed every check but the static IR drop on VSS, 2.051% against the top grid's share of 2.0%, which stood open in ``signoff/pending``.

Sign-off
--------

=====================================================  ============================================
Run                                                    Verdict
=====================================================  ============================================
partition, whole sign-off run with ``--record``        SIGNOFF PASS khdr_part: 29 passed (part-10)
top, whole sign-off run with ``--record``              SIGNOFF PASS khdr_top: 30 passed (top-18)
partition, release bars (``--release``)                SIGNOFF PASS khdr_part: 30 passed, the record compared (part-10)
top, release bars (``--release``)                      SIGNOFF PASS khdr_top: 31 passed, the record compared (top-18)
flat timing, SS and FF, modes ``func`` and ``shift``   FLAT TIMING PASS in all four, worst setup +20.6 ps at SS, worst hold +2.9 ps at FF
project checks                                         pass: header latency, four-state after reset, reset synchronizer edges, internal checks, mutant proofs, scan shift on 36 and 4 chains, SLVT share, idle power
``make signoff`` and ``make handoff`` from a clone     exit 0 (a clone of ``f12f6d6``): SIGNOFF PASS khdr_part and khdr_top, every project check passed, ten SDC comparisons passed
=====================================================  ============================================

The runs are part-10 and top-18 (runs table). Their records are Top rails and the VSS drop at the spine's west end, Top cells, spine reserve and scan chains, Idle power of the whole store, Internal checks of the surviving mutants, and Closure of the hand-off review.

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

Nothing is waived, and ``signoff/pending`` is empty. The weaknesses are written down where they are measured:

* The top's static IR drop is 1.42% on VDD and 1.344% on VSS against its share of 2.0%, worst at a clock buffer of the header bus at the spine's west end. It rests on the assumed bump map: 72 bumps a supply on M9, in columns 12 um either side of each partition's centre column (Koyukuk-HDR integration notes, section Power).
* Idle power is 12.1% of full load for the whole store, against a limit of 15%, and only while the lookup stage and the payload sources hold their data lines while valid is low, which the integration notes require of the chip. With random data on those lines it is 29.3%. In idle the top's own cells draw more than the eight partitions together, and 1,011 of its registers have no clock gate.
* The top keeps a 5 ps hold margin on its own paths before extraction; sign-off's hold slack on the top is +3.2 ps and flat timing's worst hold slack +2.9 ps, both there. The top has 4,847 hold buffers. In top-17, 688 of its 4,533 served scan shift paths between flops of different clock branches; they were not counted again in top-18, and ordering the chains by clock branch was not tried.
* The top's ``ring_clk`` tree is not balanced on the partitions' ring registers. Its input ports are held for hold by an offset of 40 ps in repair.
* Sign-off's mutant counts are 27 of 30 and 18 of 20 at each level, and its bench does not catch the ten survivors, which change nothing that a port shows. Nine of them fail the internal checks, two of these (the lookup stage's gate and valid without reset) are also proved equal outside reset, and the tenth (a hand-out credit lost at a take) is proved unreachable. The other seven are answered by a check only.
* The standalone SDC restates the reset bounds only for paths that start at a port. The top has no standalone SDC at TT.
* Sign-off's DRC judges no marker in the 14 to 17 rules that stock blocks break too, and runs on a sample of windows (39 of 195 in the partition, 436 of 2,178 at the top).
* The top's first detailed route leaves three M2 shorts in the count router beside an M3 strap's stacks and gives up after 21 rounds (about 15 minutes); the route stage's scripted mend, which moves the cell that carries both nets of a short by two sites, closes them.
