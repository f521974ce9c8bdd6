Koyukuk-HDR release 1.4
=======================

Release 1.4 is a new layout of both levels from the RTL. Its count links carry one operation and one free a cycle to and from each home, its top grid feeds each partition's supply pins across the partition's width, and its ``REVISION`` register, made in metal in release 1.3.1, is part of the RTL. The ports, registers, clocks, modes and outlines are those of release 1.3.1. The release commit is ``07e4fd3`` (layouts and sign-off runs part-16 and top-23).

Both levels pass their whole sign-off runs with ``--record`` and their release bars. One of the project's own checks is unmet, so the release is not signed off in full: the top's scan chains are longer than a partition's (below).

What changed
------------

* ``OPERATION_BUFFER_DEPTH`` and ``FREE_FIFO_DEPTH`` are 8, and the count unit's free queue holds eight. A credit of the ``co_`` or ``pf_`` link comes back six cycles after use, so with four credits a home took at most four operations in six cycles: 80 discarded copies of one packet on pipes 0 and 1 were freed 55 cycles after their last payload beat against the 32 that the interface specification allows, and the frees of one home left at gaps of 1, 1, 1 and 3 cycles. Release 1.4 frees every such burst after 17 cycles and sends the frees of one home on consecutive cycles (Koyukuk-HDR design review, R27; count protocol, section Rules of the design).
* The top's grid adds an M7 pair every 10.8 um across each partition, from the band on its centre column out to the ends of its M6 supply pins, and each partition's IR run is fed only where the top's M7 straps cross those pins. Fed at the band alone, the partition dropped 7.62% on VDD against its 1.0% share (design review, R28).
* ``REVISION`` at 0x06 in the top station and 0x44 in each partition station reads 0x00010400: major release 1 in bits 31:16, minor release 4 in bits 15:8 and metal revision 0 in bits 7:0. A write answers status 3 and changes nothing (Koyukuk-HDR interface specification, section Register ring).
* The top's spine keeps the 55.89 um of the outline frozen at the RTL freeze, and the keepouts beside the ring hops start at the partitions' ``pf_`` pins and hold through every step after placement.
* The interface specification gives when a payload is consumed, when ``payN_ready`` is 0, the counters' trail, the first ``ing_ready`` and the first home after the core reset, how a station answers inside its status-2 window, and that ``ring_clk`` may be stopped while ``ring_rst_n`` is held at 0.

Figures
-------

===============================  =======================  =======================
Partition (sign-off runs)        part-15 (release 1.3.1)  part-16 (release 1.4)
===============================  =======================  =======================
setup slack, SS                  +52.5 ps                 +43.8 ps
hold slack, FF                   +10.05 ps                +12.4 ps
static IR drop, VDD / VSS        0.588% / 0.593%          0.903% / 0.871%
feed of the IR run               every point of M6        the top's M7 crossings
power (with the assumed macros)  44.58 mW                 44.75 mW
synthesized cells                16,041                   17,121
routed cells                     24,877 (329 spare)       26,246 (329 spare)
die area                         18,170 um2               18,170 um2
SLVT share of cells              2.3%                     2.0%
===============================  =======================  =======================

===============================  =======================  =======================
Top (sign-off runs)              top-22 (release 1.3.1)   top-23 (release 1.4)
===============================  =======================  =======================
setup slack, SS                  +43.5 ps                 +39.7 ps
hold slack, FF                   +5.2 ps                  +9.0 ps
static IR drop, VDD / VSS        1.218% / 1.182%          1.264% / 1.264%
power (with the assumed macros)  369.4 mW                 371.9 mW
synthesized cells                18,085                   20,239
routed cells                     33,621 (654 spare)       36,113 (579 spare)
die area                         211,906 um2              211,906 um2
SLVT share of cells              3.2%                     10.8%
flat timing, SS setup / FF hold  +22.5 / +10.2 ps         +15.0 / +10.5 ps
===============================  =======================  =======================

Standard-cell power of the whole store at the typical corner (``make check-idle-power``; estimates): 58.465 mW at full load in release 1.3.1 and 61.267 mW in release 1.4, 7.050 and 8.002 mW in idle with random data on the idle lines (12.1% and 13.1%), and 6.096 and 7.047 mW with the lines held (10.4% and 11.5%). The top's own clock tree and flops draw 3.29 mW of the 8.00 mW in idle.

Sign-off
--------

====================================================  ======================================================================================================================================================
Run                                                   Verdict
====================================================  ======================================================================================================================================================
partition, whole sign-off run with ``--record``       SIGNOFF PASS khdr_part: 29 passed, mutants 27 of 30 and 18 of 20, faults 5 of 5 (part-16)
partition, release bars (``--release``)               SIGNOFF PASS khdr_part: 30 passed, the record compared on 22 figures (part-16)
top, whole sign-off run with ``--record``             SIGNOFF PASS khdr_top: 31 passed, mutants 26 of 30 and 18 of 20, faults 7 of 7 (top-23)
top, release bars (``--release``)                     SIGNOFF PASS khdr_top: 32 passed, the record compared on 22 figures (top-23)
flat timing, SS and FF, modes ``func`` and ``shift``  FLAT TIMING PASS in all four, worst setup +15.0 ps at SS, worst hold +10.5 ps at FF
project checks                                        pass: latency, four-state, resets, internal checks, proofs, spare report, SLVT share and idle power (13.1%, limit 15%); scan shifts all 4 and 36 chains and fails on its chain-length rule
rebuild from a clean clone                            ``make part-route part-abstract top-route`` on a clone of ``8849ac3`` with an empty HOME, 7 minutes: synthesized netlists, final DEFs, netlists, SPEF, partition views and feed points equal (sha256) to the working build's, GDS equal by klayout's layout comparison; sign-off not repeated there
====================================================  ======================================================================================================================================================

Views
-----

``make handoff HANDOFF_RUN=top-23`` writes release 1.4's views into ``build/handoff`` with a manifest of every file, its run, commit and checksum (Koyukuk-HDR integration notes, section Hand-off views): the partition's LEF abstract and its Liberty views at SS, TT and FF, the final databases, DEFs, netlists, SPEF and GDS of both levels, the committed constraint sets, and standalone SDC for each level, mode and corner with the slack tables of their check.

Estimates
---------

The SRAM macros have a typical Liberty view only, derated by 10% at SS and FF, and no layout (they are empty cells in both GDS files). Every figure that rests on them is an estimate: the partition's Liberty views and every path through a macro, the power figures and the static IR drop (which assume 4 mW per 256x128, 2 mW per 128x64 and 0.5 mW per 64x28 macro), and idle power.

Known weaknesses and listed misses
----------------------------------

Nothing is waived. ``signoff/pending`` holds one row:

* The top's three ``clk`` scan chains hold 2,312 flops each against a partition's 2,099, so the top sets the shift time of every pattern, 23.1 us in place of 21.0 us at 100 MHz, and ``make check-scan`` fails on its rule that no top chain is longer than a partition's. The free merge's eight-entry FIFOs added 1,216 ``clk`` flops at the top, and the locked constraints fix the top at four chains, one of them for ``ring_clk``.

The weaknesses are written down where they are measured:

* The partition's IR drop of 0.903% is worst at the label table, whose 3 mW reach the M5 straps over it through a single M6 pin.
* The testbench's twelve runs took 36.3 s together in the top's record run, and 43 to 45 s in the partition's runs and the top's release run, which shared the machine with other jobs, against the 40 s that sign-off asks them to stay under. The mismatch flood takes about 15 s of it, and its stray payloads are driven and counted by the bench outside the reference model.
* The count protocol's fairness bound counts the count unit's free queue at eight, so it lets one pipe's frees run 27 ahead of another's.
* The top's benches catch 26 of 30 mutants. Their survivors are bit 26 of the packet counter, answered by a proof, and three places that internal checks answer. The partition's hand-out mutant is reachable with eight credits, loses a credit that the link does not need for its rate, and is caught by the hand-out proof alone.
* The top's SLVT share is 10.8% of its cells (release 1.3.1: 3.2%, limit 28%); its spine holds 2,160 more synthesized cells in the frozen outline.
* The station pack's plan assumed true register outputs; the kit's scan flops give only inverted ones, so a decode made in metal takes NAND gates of the standard mix.
* A spare flop's clock from a leaf net is untimed, and the timing of a change in metal is known only once it is laid out.
* The clock tree builder's result moves with small placement changes, so the spares stand where the design's legalized cells leave room.
* The raw core reset reaches the partitions' payload pins through the top's payload gates, since ``payN_ready`` carries ``rst_n``; sign-off's crossing check takes this on its reason alone.
* Idle power is an estimate at the typical corner, with one seed of the workload and without glitches. A partition used outside this top sees whatever drives its payload lines.
* Each ingress data line has two hold chains behind its gate.
* The top's ``ring_clk`` tree is not balanced on the partitions' ring registers.
* The standalone SDC restates the reset bounds only for paths that start at a port. The top has no standalone SDC at TT.
* Sign-off's DRC judges no marker in the rules that stock blocks break too, and runs on a sample of windows.
* The top's IR run draws each partition's current at the middle of its M6 pins, and so counts the pins' own resistance between the side pairs and the middle at the top as well.

Earlier releases
----------------

Release 1.3.1 (commit ``4c802b0``; its scripts run at ``25301d9``) added ``REVISION`` as a change in metal on release 1.3's databases with release 1.3's spare cells, and reads 0x00010301. Release 1.3 (commit ``d228f26``) had both levels signed off, with 329 and 654 spare cells and no ``REVISION`` register. Release 1.2 (commit ``d3d9aff``) had the same RTL and outlines and no spare cell. Release 1.1 (commit ``410b01b``) met the idle-power limit only with held idle lines. Release 1.0 (commit ``4fc9837``) left the top's static IR drop on VSS open at 2.051% against 2.0%.
