Koyukuk-HDR release 1.3.1
=========================

Release 1.3.1 is release 1.3 with a read-only ``REVISION`` register at every ring station, made as a change in the metal and via layers alone on release 1.3's signed-off databases, with the spare cells that release 1.3 placed. Every cell of release 1.3, fill included, keeps its master, place and orientation. Release 1.3's RTL, constraints and layout scripts are those of commit ``d228f26`` and stay as they are; the change is a script on each level's final database, and its RTL and testbench changes are patches that the build applies to a copy. The release commit is ``4c802b0`` (layouts part-14 and top-21, sign-off runs part-15 and top-22).

Both levels are signed off: each changed configuration passes its whole sign-off run with ``--record`` and its release bars. The first sign-off of the changed top (top-21) caught 25 of 30 mutants against a bar of 26, since the patched RTL's new error term had moved a mutant of its draw onto bit 17 of a partition's mismatch counter; the testbench patch's directed run now floods every pipe with 2^17 stray payloads and reads the counters back, and catches it.

What changed
------------

* ``REVISION`` at 0x06 in the top station and 0x44 in each partition station reads 0x00010301: major release 1 in bits 31:16, minor release 3 in bits 15:8 and metal revision 1 in bits 7:0. A write answers status 3 and changes nothing. Release 1.3 answers status 3 at both addresses, so a read of ``REVISION`` tells the releases apart (Koyukuk-HDR interface specification, section Register ring; design review, R26).
* The partition uses 12 of its 329 spares (11 in the station cluster, 5 of them OR2 and 1 AND2 of the station pack, and 1 NAND2 in the next tile's cluster), and the top 10 of its 654 (in the two clusters nearest to the station's registers and 1 in the station cluster). Their inputs left the tie nets for the station's address, valid, write and label-done registers, and their outputs drive the read-data and error registers and, in the partition, the select that drops ``free_count`` from the read data.
* 32 nets in the partition and 31 at the top are routed again, on M2 to M5; every other net keeps its wiring. The partition's views are written again from the changed partition, and all eight instances take them.

Masks
-----

=========  ==================================  ========================================
Level      Masks that change                   Masks kept
=========  ==================================  ========================================
partition  M1 to M5, V1 to V4                  every base layer, V5 to M9, pad
top        M1 to M7, V1 to V6                  every base layer, V7 to M9, pad
=========  ==================================  ========================================

At the top, M6, M7, V5 and V6 change only where the old wiring of four long touched nets is removed. Sign-off's ``[frozen]`` check of each level found no change in the base layers, the pins, the outline or the kept layers.

Figures before and after
------------------------

===============================  ======================  ======================
Partition (sign-off runs)        part-13 (release 1.3)   part-14 (release 1.3.1)
===============================  ======================  ======================
setup slack, SS                  +52.5 ps                +52.5 ps
hold slack, FF                   +10.059 ps              +10.054 ps
static IR drop, VDD / VSS        0.588% / 0.593%         0.588% / 0.593%
power (with the assumed macros)  44.575 mW               44.575 mW
routed cells                     24,877 (329 spare)      24,877 (329 spare, 12 in use)
die area                         18,170 um2              18,170 um2
SLVT share of cells              2.3%                    2.3%
===============================  ======================  ======================

===============================  ======================  ======================
Top (sign-off runs)              top-20 (release 1.3)    top-21 (release 1.3.1)
===============================  ======================  ======================
setup slack, SS                  +43.1 ps                +43.5 ps
hold slack, FF                   +5.2 ps                 +5.2 ps
static IR drop, VDD / VSS        1.218% / 1.182%         1.218% / 1.182%
power (with the assumed macros)  369.4 mW                369.4 mW
routed cells                     33,621 (654 spare)      33,621 (654 spare, 10 in use)
die area                         211,906 um2             211,906 um2
SLVT share of cells              3.2%                    3.2%
flat timing, SS setup / FF hold  +23.3 / +10.2 ps        +22.5 / +10.2 ps
===============================  ======================  ======================

Standard-cell power of the whole store at the typical corner (``make check-idle-power``; estimates): 58.462 mW at full load in release 1.3 and 58.465 mW in release 1.3.1, 7.048 and 7.050 mW in idle with random data on the idle lines (12.1% in both), and 6.093 and 6.096 mW with the lines held (10.4%).

The changed paths, on sign-off's parasitics: the worst setup slack at SS to the registers that the change drives went from +176.6 to +80.0 ps in the partition and from +266.3 to +60.1 ps at the top, and the worst hold slack at FF from +36.3 to +36.4 ps and from +29.1 to +29.2 ps (run record Release 1.3.1, a revision register made in metal).

Sign-off
--------

====================================================  ======================================================================================================================================================
Run                                                   Verdict
====================================================  ======================================================================================================================================================
partition, whole sign-off run with ``--record``       SIGNOFF PASS khdr_part_eco: 30 passed (part-15; part-14 before the flood: the same)
partition, release bars (``--release``)               SIGNOFF PASS khdr_part_eco: 31 passed, the record compared (part-15)
top, whole sign-off run with ``--record``             SIGNOFF PASS khdr_top_eco: 31 passed, mutants 26 of 30 and 18 of 20 (top-22; top-21 before the flood: SIGNOFF OPEN, mutants 25 of 30)
top, release bars (``--release``)                     SIGNOFF PASS khdr_top_eco: 32 passed, the record compared (top-22)
flat timing, SS and FF, modes ``func`` and ``shift``  FLAT TIMING PASS in all four, worst setup +22.5 ps at SS, worst hold +10.2 ps at FF
project checks                                        pass on the patched RTL and the changed layouts: latency, four-state, resets, internal checks, proofs, scan shift on 4 and 36 chains, spare report, SLVT share, idle power (12.1%, limit 15%)
``make signoff`` and ``make handoff`` from a clone    exit 0 (a clone of ``4c802b0`` with an empty HOME, 83 minutes): SIGNOFF PASS khdr_part_eco and khdr_top_eco, every project check passed; release 1.3's final DEFs, netlists and SPEF and release 1.3.1's, with the changed partition's views and both synthesized netlists, equal to the working build's; ``make handoff HANDOFF_RUN=top-21`` exit 0, ten SDC comparisons within 0.001 ps, 60-file manifest on a clean tree
====================================================  ======================================================================================================================================================

Views
-----

``make handoff HANDOFF_RUN=top-21`` writes release 1.3.1's views into ``build/handoff`` with a manifest of every file, its run, commit and checksum (Koyukuk-HDR integration notes, section Hand-off views): the changed partition's LEF abstract and its Liberty views at SS, TT and FF, the changed final databases, DEFs, netlists, SPEF and GDS of both levels, the committed constraint sets, and standalone SDC for each level, mode and corner with the slack tables of their check.

Estimates
---------

The SRAM macros have a typical Liberty view only, derated by 10% at SS and FF, and no layout (they are empty cells in both GDS files). Every figure that rests on them is an estimate: the partition's Liberty views and every path through a macro, the power figures and the static IR drop (which assume 4 mW per 256x128, 2 mW per 128x64 and 0.5 mW per 64x28 macro), and idle power.

Known weaknesses and listed misses
----------------------------------

Nothing is waived. ``signoff/pending`` holds two rows:

* The partition's hold slack at FF is +10.054 ps against +10.059 ps, on the same unchanged path, whose clock leaf carries 0.06 fF more beside the change's wiring.
* Flat timing's worst setup slack at SS is +22.5 ps against +23.3 ps, on the same unchanged path, since the reference register of the port budgets' mean clock arrival came out 0.9 ps later.

The weaknesses are written down where they are measured:

* The top's benches catch 26 of 30 mutants, release 1.3's count. Their survivors are bit 26 of the packet counter, answered by a proof, and three places that internal checks answer. Bit 17 of a partition's mismatch counter is caught only by the directed run's flood, whose stray payloads the bench drives and counts outside the reference model; the flood takes the twelve runs to 36.5 s together, near the 40 s that sign-off asks the benches to stay under.

* The change's wiring couples into neighbouring nets: in the flow's extraction 638 untouched nets of the partition and 1,790 of the top changed capacitance, 33 and 76 of them by more than 0.1 fF. Routing on fewer layers lowered it but did not remove it.
* The top's station cluster stands 45 um from the station's registers, and a first build with the read-data ORs there missed setup by 6.5 ps; the top's gates came from the nearest clusters instead, and the four inverters that drove those D pins are left with no load. The partition's station pack keeps 4 INVx1, 4 NOR4xp75, 1 AND2x2 and 13 OR2x2 for the next change, and the top's pack is untouched.
* The station pack's plan assumed true register outputs; the kit's scan flops give only inverted ones, so the decode takes NAND gates of the standard mix.
* A spare flop's clock from a leaf net is still untimed, and the timing of a later change is known only once it is laid out.
* The clock tree builder's result moves with small placement changes (release 1.3), so the spares stand where the design's legalized cells leave room.
* The SLVT share is 2.3% in the partition and 3.2% at the top; the limit is 28%.
* The raw core reset reaches the partitions' payload pins through the top's payload gates, since ``payN_ready`` carries ``rst_n``; sign-off's crossing check takes this on its reason alone.
* Idle power is an estimate at the typical corner, with one seed of the workload and without glitches. A partition used outside this top sees whatever drives its payload lines.
* Each ingress data line has two hold chains behind its gate.
* The top's routed repair holds paths to 13 ps on its own extraction in place of 8 ps, since sign-off read a scan path into a clock-gated register of the count router 12.4 ps shorter at FF (release 1.3); the gap between the flow's extraction and sign-off's on the top's clock paths was not closed.
* The top's ``ring_clk`` tree is not balanced on the partitions' ring registers.
* The standalone SDC restates the reset bounds only for paths that start at a port. The top has no standalone SDC at TT.
* Sign-off's DRC judges no marker in the 14 to 17 rules that stock blocks break too, and runs on a sample of windows.

Earlier releases
----------------

Release 1.3 (commit ``d228f26``) is the base of this release: both levels signed off, with 329 and 654 spare cells and no ``REVISION`` register. Release 1.2 (commit ``d3d9aff``) had the same RTL and outlines and no spare cell. Release 1.1 (commit ``410b01b``) met the idle-power limit only with held idle lines. Release 1.0 (commit ``4fc9837``) left the top's static IR drop on VSS open at 2.051% against 2.0%.
