Koyukuk-HDR release 1.3
=======================

Release 1.3 is the store at commit ``d228f26``: the top ``khdr_top`` with eight instances of the hardened partition ``khdr_part``, in ASAP7 at 1.06 GHz. Both levels are signed off. Against release 1.2 both levels carry spare cells in their base layers, so that a change found after the masks are made can be made in the metal layers alone (Koyukuk-HDR design review, R25). The RTL, the testbench and the outlines are those of release 1.2; both levels are laid out again (runs part-13 and top-20). This release's RTL and scripts are the frozen base for the first change in metal: how such a change uses the spares is in the Koyukuk-HDR integration notes, section Spare cells and changes in metal.

What changed
------------

* A script of each level's placement stage places spare cells once the design's own cells are legalized, on free sites, so that no cell of the design moves for them: 329 cells in 12 clusters in the partition (42.2 um2, 1.3% of its cells) and 654 in 25 clusters at the top (84.8 um2, 2.0%). Clusters stand on tiles of the standard-cell area (42 um square in the partition; 60 um wide and as tall as the spine at the top), beside the ring stations and their register blocks, the event counters, the count unit, the copy sequencer and each pipe's payload gates, and wherever a register was otherwise farther than the stated reach (40 um in the partition, 60 um at the top). Each cluster holds a planned mix of 24 cells, and the cluster beside each ring station a pack for two changes of the size of a read-only revision register (Koyukuk-HDR specification, section Floorplan).
* Spare inputs are tied to a tie-low cell of their cluster; outputs are open. The gates, ties and tie nets are ``dont_touch`` through repair, the clock tree, routing and fill; the spare flops are free of it, are no sink of the tree and stand outside the scan chains.
* The top's routed repair holds paths to 13 ps in place of 8 ps on its own extraction, since sign-off read a scan path of the count router 12.4 ps shorter at FF (run top-20c failed hold by 1.15 ps).
* ``make check-spares`` reports each cluster's place, contents and registers on both routed levels, and fails when a register lies beyond the reach from every cluster. ``make report-cells``, the floorplan and scan target check, the scan check and the idle-power check count the spares apart; the partition's flow checks take the spare flops' tied clock pins as the only unclocked ones. ``make readme-picture`` also draws both levels' clusters.

Figures before and after
------------------------

Standard-cell power of the whole store at the typical corner, in mW (``make check-idle-power``; estimates):

======================================  ===================  ===================
Measure                                 release 1.2          release 1.3
======================================  ===================  ===================
full load                               58.90                58.46
idle, random data on the idle lines     7.90 (13.4%)         7.05 (12.1%)
idle, lines held                        6.90 (11.7%)         6.09 (10.4%)
spare cells (leakage)                   none                 0.0004
top's own cells: full / idle random     15.68 / 4.50         15.13 / 3.61
eight partitions: full / idle random    43.23 / 3.40         43.33 / 3.44
======================================  ===================  ===================

The top's clock tree drew 2.78 mW at full load against 3.55 mW, with 588 clock cells against 701, from the tree builder's clustering of sinks in nearly the same places.

===============================  =====================  ==================
Partition (sign-off runs)        part-10 (release 1.2)  part-13
===============================  =====================  ==================
setup slack, SS                  +24.0 ps               +52.5 ps
hold slack, FF                   +10.05 ps              +10.06 ps
static IR drop, VDD / VSS        0.588% / 0.593%        0.588% / 0.593%
power (with the assumed macros)  44.56 mW               44.57 mW
routed cells                     24,534                 24,877 (329 spare)
clock buffers from the tree      374                    374
die area                         18,170 um2             18,170 um2
SLVT share of cells              0.8%                   2.3%
===============================  =====================  ==================

===============================  ====================  ===================
Top (sign-off runs)              top-19 (release 1.2)  top-20
===============================  ====================  ===================
setup slack, SS                  +29.8 ps              +43.1 ps
hold slack, FF                   +2.7 ps               +5.2 ps
static IR drop, VDD / VSS        1.178% / 1.340%       1.218% / 1.182%
power (with the assumed macros)  369.9 mW              369.4 mW
routed cells                     32,811                33,621 (654 spare)
hold buffers                     1,918                 2,590
clock cells                      701                   588
die area                         211,906 um2           211,906 um2
SLVT share of cells              1.3%                  3.2%
flat timing, SS setup / FF hold  +20.6 / +8.1 ps       +23.3 / +10.2 ps
===============================  ====================  ===================

Sign-off
--------

====================================================  ======================================================================================================================================================
Run                                                   Verdict
====================================================  ======================================================================================================================================================
partition, whole sign-off run with ``--record``       SIGNOFF PASS khdr_part: 29 passed (part-13)
partition, release bars (``--release``)               SIGNOFF PASS khdr_part: 30 passed, the record compared (part-13)
top, whole sign-off run with ``--record``             SIGNOFF PASS khdr_top: 30 passed (top-20)
top, release bars (``--release``)                     SIGNOFF PASS khdr_top: 31 passed, the record compared (top-20)
flat timing, SS and FF, modes ``func`` and ``shift``  FLAT TIMING PASS in all four, worst setup +23.3 ps at SS, worst hold +10.2 ps at FF
project checks                                        pass: spare clusters' reach at both levels, scan shift on 36 and 4 chains with the spare flops outside them, SLVT share, idle power (12.1%, limit 15%)
``make signoff`` and ``make handoff`` from a clone    exit 0 (a clone of ``d228f26`` with an empty HOME, 87 minutes, run a second time after the disk filled in the first): SIGNOFF PASS khdr_part and khdr_top, every project check passed, synthesized and final netlists, SPEF, the partition's SS view and the final DEFs equal to the working build's; ``make handoff HANDOFF_RUN=top-20`` exit 0, ten SDC comparisons within 0.001 ps, 60-file manifest, clean tree
====================================================  ======================================================================================================================================================

The runs are part-13 and top-20 (runs table), and their record is Spare cells for changes in metal.

Views
-----

``make handoff HANDOFF_RUN=NAME`` writes the views into ``build/handoff`` with a manifest of every file, its run, commit and checksum (Koyukuk-HDR integration notes, section Hand-off views):

* the partition's LEF abstract and its Liberty views at SS, TT and FF;
* the final database, DEF, netlist, SPEF and GDS of the partition and of the top, which are the frozen base of a change in metal;
* the committed constraint sets of both levels, and standalone SDC for each level, mode and corner (partition at SS, TT and FF, top at SS and FF), each checked against the committed constraints to 1 ps on every endpoint;
* the slack tables of that check.

The budget history is the Koyukuk-HDR port budgets: the first and the revised partition budget, and flat slack under each, by port group and by instance.

Estimates
---------

The SRAM macros have a typical Liberty view only, derated by 10% at SS and FF, and no layout (they are empty cells in both GDS files). Every figure that rests on them is an estimate: the partition's Liberty views and every path through a macro, the power figures and the static IR drop (which assume 4 mW per 256x128, 2 mW per 128x64 and 0.5 mW per 64x28 macro), and idle power.

Known weaknesses and listed misses
----------------------------------

Nothing is waived, and ``signoff/pending`` is empty. The weaknesses are written down where they are measured:

* Listed miss, carried from release 1.2: sign-off's mutant counts at the top are 26 of 30 and 18 of 20, against 27 of 30 in release 1.1. The draw moved onto bit 26 of the packet counter's increment, which changes only after 2^26 packets; an unbounded proof (``make prove-mutants``) answers it. The partition keeps 27 of 30 and 18 of 20.
* The spares serve changes of the size planned for: one small change a cluster, and two revision-register changes beside each ring station. The nearest cluster lies up to 36.4 um from a partition register and 57.8 um from a top register (Manhattan), so a changed path through a spare carries that much wire; no change has been laid out through them, and the timing of one is not known until it is. A change needs cells of the kinds and threshold voltage in the clusters: a cell's threshold voltage cannot change in metal.
* The spare flops' clock pins are tied low; a change that uses one takes its clock from the nearest leaf net of the tree, which no run has timed.
* The tie nets hold up to 60 spare inputs each and are left as they are by the repair, which reports them as holding too many pins (they have no timing).
* The clock tree builder's result moves with small placement changes: legalized together with the design's cells, the spares took the partition's tree from 374 to 442 buffers and the store's full load to 60.60 mW. They are now placed after legalization, and the tree is release 1.2's again; the top's came out with 588 clock cells against 701.
* The SLVT share rose from 0.8% to 2.3% in the partition and from 1.3% to 3.2% at the top, from the repairs after the tree on the new placements; the limit is 28%.
* The raw core reset reaches the partitions' payload pins through the top's payload gates, since ``payN_ready`` carries ``rst_n``; sign-off's crossing check takes this on its reason alone.
* Idle power is an estimate at the typical corner, with one seed of the workload and without glitches. The partitions have no payload gates of their own, so a partition used outside this top sees whatever drives its payload lines; its payload lines keep about 30 ps of hold slack at FF beyond what sign-off needs.
* Each ingress data line has two hold chains behind its gate, one into the skid register and one behind the head register's multiplexer.
* The top's routed repair holds paths to 13 ps on its own extraction, in place of 8 ps, since sign-off read a scan path into a clock-gated register of the count router 12.4 ps shorter at FF than the flow did (top-20c failed hold by 1.15 ps); the margin cost 694 hold buffers and 0.10 mW at full load. Sign-off's hold slack on the top is +5.2 ps and flat timing's worst hold slack +10.2 ps; the gap between the flow's extraction and sign-off's on the top's clock paths was not closed.
* The top's ``ring_clk`` tree is not balanced on the partitions' ring registers.
* IR figures, power and every path through the SRAM macros rest on their typical-only views and the assumed macro power, and are estimates. The top's static IR drop rests on the assumed bump map.
* The standalone SDC restates the reset bounds only for paths that start at a port. The top has no standalone SDC at TT.
* Sign-off's DRC judges no marker in the 14 to 17 rules that stock blocks break too, and runs on a sample of windows.

Earlier releases
----------------

Release 1.2 (commit ``d3d9aff``) had the same RTL and outlines and no spare cell; its store idled at 13.4% of full load with random idle lines (7.90 of 58.90 mW). Release 1.1 (commit ``410b01b``) had the same partition and met the idle-power limit only with held idle lines (12.1%; 29.3% with random lines). Release 1.0 (commit ``4fc9837``) left the top's static IR drop on VSS open at 2.051% against 2.0%.
