Integration notes
=================

Koyukuk-HDR is delivered as the top level ``khdr_top`` with eight instances of the hardened partition ``khdr_part``. The router carries two such stores, each a separate instance of ``khdr_top``. The ports, registers and behaviour at the boundary are given in the Koyukuk-HDR interface specification, and the port budgets in the Koyukuk-HDR port budgets.

Hand-off views
--------------

``make handoff HANDOFF_RUN=NAME`` builds both levels from the checkout where their files are out of date and collects the views that chip integration takes into ``build/handoff/``. They are release 1.4's layouts of both levels from the RTL, and the partition's views that the top is built on. ``NAME`` is the run that made the layouts (such as ``top-7``). It is required, and it goes into every row of the manifest and the header of every standalone SDC. The session logs are kept in ``build/handoff/logs/`` and are not part of the hand-off.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Written by
     - Rebuilt by
   * - ``khdr_part.lef``
     - abstract of the partition, pins and obstructions on M1 to M6
     - ``flow/khdr_part/abstract.tcl``, SS session
     - ``make part-abstract``
   * - ``khdr_part_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing views of the partition
     - ``flow/khdr_part/abstract.tcl``, one corner a session
     - ``make part-abstract``
   * - ``khdr_part.odb``, ``.def``, ``.v``, ``.spef``
     - final database, DEF, netlist and extracted parasitics of the partition
     - ``flow/khdr_part/final.tcl``
     - ``make part-route``
   * - ``khdr_part.gds``
     - GDS of the partition
     - ``flow/khdr_part/gds.py``
     - ``make part-route``
   * - ``khdr_top.odb``, ``.def``, ``.v``, ``.spef``
     - final database, DEF, netlist and extracted parasitics of the top, partitions as blocks
     - ``flow/khdr_top/final.tcl``
     - ``make top-route``
   * - ``khdr_top.gds``
     - GDS of the top, with the partition's GDS placed eight times
     - ``flow/khdr_top/gds.py``
     - ``make top-route``
   * - ``constraints/khdr_part/``, ``constraints/khdr_top/``
     - the committed constraint sets, ``func.sdc`` and ``shift.sdc``, each sourcing ``common.sdc``
     - committed
     - copied
   * - ``sdc/LEVEL_MODE_CORNER.sdc``
     - standalone constraints of one level, mode and corner
     - ``scripts/handoff_sdc.tcl``
     - ``make handoff``
   * - ``timing/LEVEL_MODE_CORNER.rpt``, ``_committed.tsv``, ``_handoff.tsv``
     - slack of every endpoint with both constraint sets, and their comparison
     - ``scripts/handoff_sdc.tcl``, ``scripts/handoff_check.tcl``
     - ``make handoff``
   * - ``MANIFEST.csv``
     - every file above with its stage, run, commit, tree state, SHA-256 and estimate mark
     - ``scripts/handoff_manifest.tcl``
     - ``make handoff``

The commit in the manifest is ``git rev-parse HEAD`` when ``make handoff`` ran, and the tree state is ``dirty`` where ``git status`` listed any change. Every stage of the flow is keyed by the contents of its inputs, so after ``make handoff`` on a clean tree the files come from that commit's sources.

Each corner's Liberty view of the partition is written in a session of its own, with only that corner loaded and without the driving cell on its inputs, because a view written with several corners loaded takes the slow corner's clock-to-output and hides hold misses at the top. The SRAM macros have no drawing in the kit, so they are empty cells of their own name in both GDS files and must be filled with the real macros' layout at integration.

Standalone constraints
~~~~~~~~~~~~~~~~~~~~~~

The committed constraints count every port budget from the registers' mean clock arrival. They find it with ``at_mean_arrival`` from the sign-off command's SDC helper, which names the register nearest the mean as the reference pin of each port delay. A timer without that helper reads the files in ``sdc/`` instead: one for each mode (``func``, ``shift``) and corner, at SS, TT and FF for the partition and at SS and FF for the top. Each is written in a session that loads the final database and that corner's parasitics alone and then reads the committed constraints, in the order that sign-off reads them, so that the reference registers are chosen with the extracted wires. It contains the same constraints, with these port delays rewritten as a number against the clock alone:

* an input delay adds the reference register's late latency to its maximum and the early latency to its minimum;
* an output delay subtracts the early latency from its maximum and the late latency from its minimum, and also takes the clock reconvergence credit of the port's worst path, because the reference pin shares the clock tree with the launching register and a plain number does not;
* the bound on the reset inputs ignores clock latency, and with it the latency of a reference pin, so it is restated with its own number for each path from a reset input to such an output (``rst_n`` to ``pay_ready`` in the partition, and to ``ing_ready`` and every ``payN_ready`` in the top).

The files source nothing. Their header names the script, the committed SDC, the corner, the run and the commit. The numbers hold for the layout that they were written from, so the files are written again with every layout.

``make handoff`` times each final database at each corner and mode with the committed constraints and with its standalone file, and fails when the setup or hold slack of any endpoint differs by more than 1 ps. On the layouts of part-16 and top-23 all ten comparisons passed, with a largest difference of 0.001 ps over 13,949 partition and 22,290 top endpoints. The check was seen to fail with the maximum output delay of ``egr_valid`` in ``khdr_part_func_ss.sdc`` raised by 5 ps. The SS functional file of the partition was also read by OpenSTA (``sta``) with the hand-off netlist and SPEF, without an error, and the slacks of ``egr_valid``, ``pay_ready`` and ``hb_valid`` came within 0.2 ps of the committed constraints'.

Estimates
~~~~~~~~~

The SRAM macros have a typical Liberty view only, which the partition's views derate by 10%. Every figure that rests on it is an estimate, and the manifest marks each such file: the partition's Liberty views at every corner (their arcs through the macros) and the slack tables and reports in ``timing/``, which time paths through the macros or through the partition's views. The static IR drop and power figures below rest on the assumed macro power and are estimates as well. The layouts, netlists, parasitics and standalone constraints are not figures and carry no mark. The standalone constraints' numbers are clock latencies of standard-cell registers, which do not pass the macros.

Partition
---------

.. image:: figures/part_routed.png
   :width: 400

The routed partition in its own frame (run part-16, drawn from its final DEF by ``make readme-picture``), with supply straps, taps and fill hidden: the four header SRAMs in two banks facing across their channels, the label table and count table along the north edge, and the spine pins on the north edge with the ring and free pins kept off its corners.

The partition is a 147.6 x 123.0 um rectangle, routed on M1 to M6, with its supply pins on its M6 straps. In its own frame the spine pins (header bus, count, credit, grant and free links, ring, clocks, resets and scan) sit on the north edge and the payload and egress pins on the south edge. The north row of the top is the partition mirrored about the x axis, so one constraint set serves all eight instances.

Its registers' mean ``clk`` arrival lies 232 ps behind its ``clk`` pin at SS and 127 ps at FF, and their mean ``ring_clk`` arrival 116 ps behind its ``ring_clk`` pin at SS and 63 ps at FF (run part-16, timed alone from its final netlist and parasitics). The top's tree is balanced against the partition's mean register arrival, which it measures on the partition's final netlist and parasitics.

Top
---

The mean ``clk`` arrival at the top's registers is 489 ps after the ``clk`` port at SS and 308 ps at FF, and each partition's registers lie between 11 ps earlier and 3 ps later at SS and 4 to 14 ps earlier at FF. The mean ``ring_clk`` arrival at the top's registers is 456 ps at SS and 284 ps at FF, and the partitions' lie 12 to 18 ps earlier at SS and 11 to 20 ps earlier at FF (flat timing of runs part-16 and top-23). The port budgets count from these mean arrivals, so the chip's tree must be balanced to them: the chip delivers each clock's edge to the ``clk`` and ``ring_clk`` ports that much ahead of the edge that its own registers see.

Clocks, resets and test
-----------------------

``clk`` (1.06 GHz) and ``ring_clk`` (100 MHz) are asynchronous, and every crossing passes a two-flop synchronizer or a held request and acknowledge. The resets may be asserted at any time. With both clocks running, ``rst_n`` must stay low for at least 40 ns and ``ring_rst_n`` for at least 20 ns. The two resets may overlap in any way and be released in either order. After ``rst_n`` rises, each partition clears its 128 count entries before it hands out handles and credits, so ``ing_ready`` first rises at the 138th ``clk`` edge after the rise. The payload sources and the buffer manager must be reset with the core reset, and the lookup stage need not be.

Scan shift runs at 100 MHz with ``test_mode`` and ``scan_en`` at 1. The top has 36 chains: chains 0 to 3 are the top's own, and chains 4 + 4N to 7 + 4N are partition N's. Chain 3 and each partition's last chain hold the ``ring_clk`` flops and shift on ``ring_clk``. Every scan flop has an inverting output, so each chain inverts once per flop. The spare flops are scan flop masters with every input tied low, two in each spare cluster. They are on no chain, and the scan check counts them apart.

=================  ============  ============  ========================
Chains             Level         Clock         Flops a chain
=================  ============  ============  ========================
0 to 2             top           ``clk``       2,312, 2,312 and 2,311
3                  top           ``ring_clk``  74
4 + 4N to 6 + 4N   partition N   ``clk``       2,099, 2,099 and 2,099
7 + 4N             partition N   ``ring_clk``  74
=================  ============  ============  ========================

A pattern shifts for the longest chain, a top chain of 2,312 flops, which takes 23.1 us at 100 MHz. The top's chains are longer than a partition's (Koyukuk-HDR release note, Known weaknesses and listed misses).

Spare cells and changes in metal
--------------------------------

Both levels hold spare cells in their base layers (Koyukuk-HDR specification, Floorplan), so that a change found after the masks are made can be made in the metal layers alone. The partition holds 329 in 12 clusters (1.25% of its 26,246 cells) and the top 579 in 22 (1.60% of its 36,113 cells), placed in runs part-16 and top-23. None of them is in use. Each spare is named ``spare_cNN_LABEL_CELL_K``, where ``NN`` numbers the cluster and ``LABEL`` says why it stands there: ``grid`` for a tile of the standard-cell area, ``station``, ``counters``, ``countunit``, ``copyseq`` and ``pay0`` to ``pay7`` for the logic beside it, and ``reach`` for one added where a register was still out of reach. Each cluster's tie-low cell is ``spare_cNN_LABEL_tieN`` and its net ``spare_cNN_tieN``; the station pack's cells number from 100 and have a tie of their own. ``make check-spares`` prints every cluster's number, centre, cell count, spares in use and left, spread, the registers for which it is the nearest and the farthest of them, and its contents. The largest distance from a register to its nearest cluster is 35.9 um in the partition (reach 40 um) and 55.2 um at the top (reach 60 um), Manhattan.

The clusters beside the logic that a change is most likely to touch are these:

=========  ======================  ==========================================================
Level      Label                   What it serves
=========  ======================  ==========================================================
partition  ``station``             ring station and register block, with the station pack
partition  ``counters``            the event counters
partition  ``countunit``           the count unit
top        ``station``             ring station and register block, with the station pack
top        ``counters``            the event counters
top        ``copyseq``             the copy sequencer
top        ``pay0`` to ``pay7``    each pipe's payload gates
=========  ======================  ==========================================================

A change in metal starts from the release's final databases, rebuilt at the release commit by ``make part-route`` and ``make top-route``. A rebuild can be compared with the SHA-256 that the release's hand-off manifest gives each file, and the change keeps that commit's RTL and scripts as they are. Its RTL or test change is a patch, and the change itself is a script on the frozen database:

* for each spare taken, clear ``dont_touch`` on the cell and its tie net, disconnect its inputs from the tie net and connect them and its output to the changed logic; the other spares stay tied;
* each gate is taken from the cluster nearest to the cells that it joins, which need not be the cluster named for that logic, because a gate that stands away from them adds its wire on the way out and again on the way back;
* the kit's scan flops give only an inverted output, so a decode of register outputs takes the standard mix's NAND and NOR gates in place of the station pack's decode (Koyukuk-HDR specification, Floorplan);
* a spare flop's ``CLK`` goes to the nearest leaf net of the clock tree, since a change in metal can add no clock buffer, and its ``SE`` and ``SI`` stay tied low, so it stays out of the scan chains;
* only the changed nets are routed again; cells, fill and the base layers stay, and no cell can change its threshold voltage;
* the change has a sign-off configuration of its own, whose ``[frozen]`` table names the frozen database and keeps ``base_layers`` (with the logic, pins and outline that the change leaves as they are).

The unused spares draw leakage alone: 0.4 uW for the 3,211 of the store at the typical corner (``make check-idle-power``). The tie nets hold up to 60 pins each and have no timing; the repair leaves them as they are.

The next metal revision
~~~~~~~~~~~~~~~~~~~~~~~

A metal revision of release 1.4 changes only bits 7:0 of ``REVISION`` (0x00010401 for the first). In release 1.4 the register's value is ``REVISION_VALUE``, which synthesis has built into the read-data logic of ``khdr_part_registers`` and ``khdr_top_registers``, and no spare cell takes part in it. The change therefore needs an edit script of its own on release 1.4's final databases. The gates that a changed bit needs are found from the synthesized read-data logic of the two register blocks, and they are taken from the spares and the station pack of each level's station cluster, or from the cluster nearest to the cells that they join. The rest follows the flow of ``flow/eco/``: a patch of ``REVISION_VALUE``, which the testbench also reads, scratch routing of the touched nets, the final stage, the GDS and the partition's views from the levels' own scripts, and a sign-off configuration for each changed level whose ``[frozen]`` table starts from release 1.4's final DEF.

Release 1.3.1's change in metal on release 1.3 is kept in ``flow/eco/`` and ``eco/`` as an example of that flow. Its edit scripts are written for release 1.3's netlists, and its make targets run at commit ``25301d9``.

Telling releases apart
----------------------

Software reads ``REVISION`` at the top station (hop 0, address 0x06), or at any partition station (address 0x44), which answers the same value. An answer with status 1 comes from release 1.3.1 or later, and its data gives the release (0x00010301 for release 1.3.1, 0x00010400 for release 1.4). An answer with status 3 comes from release 1.3 or earlier, which have no such register. ``ID`` at 0x05 reads 0x4B484452 in every release, so it cannot tell the releases apart. A write to ``REVISION`` answers with status 3 and changes nothing. The field layout is given in the Koyukuk-HDR interface specification, section Register ring.

Power
-----

Each partition's static IR drop is held to 1.0% of the supply and the top's grid to 2.0%, so that the two add up to at most 3%. Over each partition the top's M7 carries a band of 16 supply straps on the partition's centre column, 73.791 um from its west edge, and a VDD and VSS pair every 10.8 um east and west of the band out to the ends of the partition's M6 supply pins. The straps are 0.544 um wide, and the two straps of a pair, like neighbouring straps of the band, are 0.616 um apart. Each M7 strap is tied to every M6 pin of its net that it crosses. Dense M8 straps lie over the partitions, and the top's M9 straps are aligned so that both rails pass next to every centre column. The grid is fed from bumps on M9 in columns 12 um either side of each partition's centre column. Under the spine's own cells the M1 rails of each supply reach an M3 strap every 7.2 um, and each M3 strap reaches the M8 straps through one-row stacks.

The partition's IR run is fed only where the top's M7 straps cross its M6 pins, at the same points in the partition's own frame for all eight instances. The top's grid stage (``flow/khdr_top/grid.tcl``) writes these points, the partition's sign-off configuration reads them from the committed copy (``signoff/khdr_part.feed.toml``), and sign-off of the top compares that copy with the points that its grid stage wrote. The top's IR run draws each partition's current at the middle of its M6 pins. A partition drops 0.903% on VDD and 0.871% on VSS (run part-16), worst at the label table, whose current reaches the M5 straps over it through a single M6 pin. The top's grid drops 1.264% on VDD and 1.264% on VSS (run top-23), worst at a clock leaf buffer at the spine's west end. The partition IR runs draw the assumed macro power (4 mW per 256x128, 2 mW per 128x64 and 0.5 mW per 64x28) plus the Liberty's own clock-pin energy, which is carried as margin.

The store meets the idle-power limit whatever its sources drive on their data lines while valid is low. The ingress holds its lines at zero behind their port buffers while ``ing_valid`` is low, and the top passes each pipe's payload lines to its partition only while ``payN_ready`` is high, so idle data switches only the 2,642 port buffers of these lines. With random data on the idle lines the store idles at 13.1% of its full-load standard-cell power (8.00 of 61.27 mW), against the specification's limit of 15%, and at 11.5% with the lines held (``make check-idle-power`` on runs part-16 and top-23, typical corner). The ring's ``ring_i_data`` is left random in both runs, at 100 MHz.

A partition has no such gate of its own: it sees its payload lines as the top drives them. Inside the release 1.1 store, whose top passed the lines ungated, each partition idled at 22.6% to 25.3% of its own full load with random idle lines; behind the top's gates it idles at 7.6% to 8.5%.
