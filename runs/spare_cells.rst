Spare cells for changes in metal (part-11 to part-13, top-20a to top-20)
========================================================================

Release 1.2's layouts held no spare cell, so a change needed after the masks are made would have taken every layer again (Koyukuk-HDR design review, R25). Both levels now carry spare cells in their base layers, and release 1.3 is the result: the RTL, the testbench and the outlines are those of release 1.2. Where and why the spares stand is in the Koyukuk-HDR specification, section Floorplan, and how a change in metal uses them in the integration notes.

The script and the report
-------------------------

``scripts/spares.tcl`` is sourced by each level's placement stage (``flow/khdr_part/resize.tcl``, ``flow/khdr_top/resize.tcl``) with the level's settings: the tile pitch, the share of free rows that a tile needs, the reach, and the logic beside which more clusters stand, found by instance name (the ring station and register block, the event counters, the count unit, the copy sequencer) or by connection (the cells that drive each partition's ``pay_*`` pins, which are the payload gates). ``scripts/spare_report.tcl`` reads a database and prints each cluster's centre, contents and registers; it fails when a register lies beyond the reach from every cluster, when a spare input floats or sits on an undriven net, when a spare has no supply, when a spare gate has lost ``dont_touch`` or when a spare flop carries it, and when the database holds no spare. The flow checks run it on the placed partition, and ``make check-spares`` on both routed levels. It was seen to fail three times: on the first placed partition, whose spares had not yet been joined to the supply nets (1,008 findings); on the routed partition with a reach of 30 um (87 registers between 30.1 and 36.4 um); and on release 1.2's routed partition, which holds no spare.

The project's checks count the spares as a class of their own: ``make report-cells``, the floorplan and scan target check of the placed partition, the scan check (whose chains skip the spare flops and which counts them apart), the idle-power check (a group of their own, their flops left out of the dump's register pairing) and the partition's flow checks, which take the spare flops' clock pins as the only unclocked register pins.

Runs
----

The first build (part-11, top-20a) created the spares after scan stitching, ahead of repair, and let the legalizer place them with the design's own cells. Both levels routed and met timing, and the partition's whole sign-off run with ``--record`` gave SIGNOFF PASS with 29 checks (setup +39.7 ps at SS, hold +10.3 ps at FF, IR 0.60%, 44.73 mW). The top's whole run passed its first 18 checks (lock, size, structure, design, equiv, rtl, bench, coverage, gatesim, power, placement, mutants, lvs, crossings, parasitics, electrical, slack, corners) before it was stopped for the rebuild below. The idle-power check then read the store at 60.60 mW at full load, 1.70 mW above release 1.2's 58.90 mW, of which the spares drew 0.4 uW: the partitions' clock trees drew 10.26 mW against 8.27 mW. The partition's tree builder had made 442 clock buffers in 7 levels against release 1.2's 374 in 6, from the same settings (leaves aim at 37.5 ps and drive at most 64 pins in both). With the spares deleted from part-11's placed database just before the tree it still made 442, while release 1.2's placed database gave 374 again: the cause was where the legalizer had put the design's own cells once the spares stood among them, not the spares. An explicit leaf slew aim was tried on part-11's placement and is no lever: 42, 45 and 50 ps gave 647, 672 and 387 buffers. The top's tree in top-20a was smaller than release 1.2's (674 clock cells against 701), but setup after the tree was 322 ps short at SS, on the enable of an event counter's clock gate, which the tree builder had made an ICGx8DC and moved to its registers, 350 um from the NAND2 that drives the enable; the routed top ended with 3,167 SLVT cells (9.6%, against 436 in release 1.2). Which paths took them was not read.

The spares are now placed once the design's cells are legalized, on free sites, with the design's cells locked while the legalizer moves the spares alone (part-12). The partition's tree was then release 1.2's again, 374 buffers in 6 levels. The top on part-12 (top-20b) stopped at global route: after repair two spine gcells were over the routing reserve, vertically, at x = 75.8 um and y = 143.1 and 156.8 um, in the column where the header bus crosses the spine beside ``u_part0`` (release 1.2's build top-19a had stopped in the same column). The second lay under the centre of cluster ``c01_grid`` (76.7, 157.3 um), whose 25 cells stood three rows high in rows 5.4 um wide, so that its tie net took vertical tracks in one gcell column. Each cluster now lies in rows up to 16.2 um wide, so that a standard cluster's 12.2 um of cells stand in one row and a station cluster's in two (part-13), and the top on part-13 (top-20) routed globally with no congested gcell at the first route or after repair. The partition's tree is again 374 buffers, and the top's 588 clock cells.

The whole sign-off run of the top on part-13 (top-20c) failed hold by 1.15 ps at FF on one path, ``u_count_router.credit_pulse_q[2]`` to the scan input of ``u_count_router.g_operation[3].index_q[0]``, a register behind a clock gate, and passed every other check that it reached. The flow's own extraction read that path at +11.3 ps: sign-off's clock arrived 16 ps later at the capturing register, through the gate, and 6 ps later at the launching one, a gap of 12.4 ps, where release 1.2's top-19h had shown 5.5 ps on another scan path of the count router. Re-extracting the routed top in the flow with sign-off's via resistances did not reproduce sign-off's figures (it put partition inputs 8 to 11 ps short), so the gap was not closed. The routed repair now holds paths to 13 ps in place of 8 (top-20), which covers it; that added 694 hold buffers and 0.10 mW at full load. The placement, tree and spares of top-20 are those of top-20c.

part-12, top-20b, part-13 and top-20c were first built in a second build folder from the same files; the working build, rebuilt from the committed scripts at the same thread count, gave byte-identical final DEFs, netlists, parasitics and partition views.

Results
-------

``make check-spares`` on part-13 and top-20 (excerpt; the full tables are in the logs under ``build/checks/spares``)::

   cluster            x_um     y_um  cells  spread registers  farthest  contents
   c09_station        26.8    107.2     54     9.8       107      23.1  tie*2 INVx1*6 INVx3 BUFx2 BUFx4 ...
   c10_counters       26.0    101.9     25     6.6       122      15.6  tie INVx1*2 INVx3 BUFx2 BUFx4 ...
   c11_countunit      89.2    105.9     25     7.6       459      28.5  tie INVx1*2 INVx3 BUFx2 BUFx4 ...
   spares of khdr_part: 329 cells in 12 clusters, 42.2 um2, 1.32% of the level's 24877 cells (fill, taps and blocks left out); 0 in use
   registers: 5991, largest distance to a cluster 36.4 um (u_egress_joiner.input_data\[34\]$_DFF_P_), reach 40 um
   SPARES PASS
   c11_station       600.2    153.3     54    10.1       370      42.6  tie*2 INVx1*6 INVx3 BUFx2 BUFx4 ...
   c12_counters      582.4    149.2     25     7.0       261      37.4  tie INVx1*2 INVx3 BUFx2 BUFx4 ...
   c13_copyseq       111.4    159.4     25     6.6       142      31.9  tie INVx1*2 INVx3 BUFx2 BUFx4 ...
   spares of khdr_top: 654 cells in 25 clusters, 84.8 um2, 1.95% of the level's 33621 cells (fill, taps and blocks left out); 0 in use
   registers: 5773, largest distance to a cluster 57.8 um (u_top_registers.access_read_data\[24\]$_DFF_P_), reach 60 um
   SPARES PASS

By level:

================  ===========================  ==============================================
Spare cells       partition (part-13)          top (top-20)
================  ===========================  ==============================================
cells             329 (1.3% of 24,877)         654 (1.9% of 33,621)
area              42.2 um2                     84.8 um2
clusters          12: 9 tiles, 3 beside logic  25: 11 tiles, 11 beside logic, 3 for the reach
tile pitch        42 x 42 um                   60 um x the spine's 55.89 um
largest distance  36.4 um (reach 40 um)        57.8 um (reach 60 um)
spare flops       24                           50
================  ===========================  ==============================================

``make check-idle-power``, typical corner::

   spare cells: 3286, 0.4 uW at full load, leakage alone
   standard cells, full load: 58.462 mW (estimate)
   standard cells, idle with lines held: 6.093 mW, 10.4% of full load (not judged)
   standard cells, idle with random data on lines whose valid is low: 7.048 mW (estimate)
   idle with random lines over full load: 12.1%, limit 15%
   IDLE POWER PASS

Flat timing of part-13 with top-20 (``make flat-timing``): worst setup +23.3 ps at SS and worst hold +10.2 ps at FF in ``func``, +545.9 ps and +10.2 ps in ``shift`` (top-20c: +24.4 and +8.1 ps). Scan (``make check-scan``): 4 partition chains and 36 top chains pass, and the netlists count 24 and 50 spare flops outside the chains. SLVT share 2.3% in the partition and 3.2% at the top (``make check-vt-share``). The hand-off on top-20c passed its ten SDC comparisons with a largest difference of 0.001 ps and wrote 60 files; on top-20 it is part of the fresh-clone run below.

Sign-off of part-13 and top-20, whole runs with ``--record`` (excerpts of the verdicts; the figures are in ``runs/signoff.csv``)::

   SIGNOFF PASS khdr_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS khdr_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

=============================  =====================  ===============  ====================  ===============
Sign-off                       part-10 (release 1.2)  part-13          top-19 (release 1.2)  top-20
=============================  =====================  ===============  ====================  ===============
setup slack, SS                +24.0 ps               +52.5 ps         +29.8 ps              +43.1 ps
hold slack, FF                 +10.05 ps              +10.06 ps        +2.7 ps               +5.2 ps
IR drop, VDD / VSS             0.588% / 0.593%        0.588% / 0.593%  1.178% / 1.340%       1.218% / 1.182%
power with the assumed macros  44.56 mW               44.57 mW         369.9 mW              369.4 mW
die area                       18,170 um2             18,170 um2       211,906 um2           211,906 um2
routed cells                   24,534                 24,877           32,811                33,621
=============================  =====================  ===============  ====================  ===============

Release bars (``signoff run --release``): the partition (part-13) gave ``SIGNOFF PASS khdr_part: 30 passed``, the record compared; the top (top-20) gave ``SIGNOFF PASS khdr_top: 31 passed``, the record compared.

Fresh clone
-----------

``d228f26`` was cloned into an empty folder and built with an empty HOME by ``make -j2 signoff``. The first run stopped when the machine's disk filled during the top's sign-off run (the sign-off runs write copies of the project, and older caches held the rest); by then both levels' layouts had been built. ``make -j2 signoff`` was run again in the same clone with its ``build/signoff`` and ``build/checks`` removed, and ended with exit 0 after 87 minutes (the layouts were not rebuilt). Against the README:

==========================================  ===========================================  ==========================================
Figure                                      README (working build)                       fresh clone
==========================================  ===========================================  ==========================================
sign-off, partition / top                   SIGNOFF PASS / SIGNOFF PASS                  SIGNOFF PASS 29 / SIGNOFF PASS 30 (lock not applicable outside the project's home)
flat timing, SS setup / FF hold (func)      +23.3 / +10.2 ps                             +23.3 / +10.2 ps
flat timing, shift                          +545.9 / +10.2 ps                            +545.9 / +10.2 ps
idle power, random lines                    12.1% (7.05 of 58.46 mW)                     12.1%, full load 58.462 mW
spare cells, partition                      329 in 12 clusters, 36.4 um largest          329 in 12 clusters, 36.4 um, SPARES PASS
spare cells, top                            654 in 25 clusters, 57.8 um largest          654 in 25 clusters, 57.8 um, SPARES PASS
scan                                        36 chains, longest 1,969 flops               SCAN PASS 4 and 36 chains, longest 1,969
SLVT share, partition / top                 2.3% / 3.2%                                  2.3% / 3.2%
header latency                              8 edges worst                                768 copies, worst 8 edges
four-state, resets, internal, proofs        pass                                         XCHECK, RESETS, INTERNAL, PROOFS PASS
==========================================  ===========================================  ==========================================

The partition's synthesized netlist, both levels' final netlists, SPEF and final DEFs, the top's synthesized netlist and the partition's views were byte-identical to the working build's; the GDS files were not compared. ``make handoff HANDOFF_RUN=top-20`` in the clone ended with exit 0: its ten comparisons of the standalone SDC against the committed constraints differed by at most 0.001 ps in setup and hold, and the manifest lists 60 files from commit ``d228f26`` on a clean tree. ``.ci/run`` on another clean clone of ``d228f26`` with an empty HOME passed in 992 seconds.
