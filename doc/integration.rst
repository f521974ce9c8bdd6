Integration notes
=================

Koyukuk-HDR is delivered as the top level ``khdr_top`` with eight instances of the hardened partition ``khdr_part``. The router carries two such stores, each a separate instance of ``khdr_top``. The ports, registers and behaviour at the boundary are given in the Koyukuk-HDR interface specification, and the port budgets in the Koyukuk-HDR port budgets.

Hand-off views
--------------

``make handoff HANDOFF_RUN=NAME`` builds both levels from the checkout where their files are out of date and collects the views that chip integration takes into ``build/handoff/``. They are release 1.3.1's: the layouts of the change in metal on release 1.3's databases, and the changed partition's views, under the top as well. ``NAME`` is the run that made the layouts (such as ``top-7``). It is required, and it goes into every row of the manifest and the header of every standalone SDC. The session logs are kept in ``build/handoff/logs/`` and are not part of the hand-off.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Written by
     - Rebuilt by
   * - ``khdr_part.lef``
     - abstract of the partition, pins and obstructions on M1 to M6
     - ``flow/khdr_part/abstract.tcl``, SS session, on the changed partition
     - ``make eco-part``
   * - ``khdr_part_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing views of the partition
     - ``flow/khdr_part/abstract.tcl``, one corner a session, on the changed partition
     - ``make eco-part``
   * - ``khdr_part.odb``, ``.def``, ``.v``, ``.spef``
     - final database, DEF, netlist and extracted parasitics of the changed partition
     - ``flow/eco/final.tcl``, on release 1.3's ``flow/khdr_part/final.tcl`` database
     - ``make eco-part``
   * - ``khdr_part.gds``
     - GDS of the changed partition
     - ``flow/khdr_part/gds.py``
     - ``make eco-part``
   * - ``khdr_top.odb``, ``.def``, ``.v``, ``.spef``
     - final database, DEF, netlist and extracted parasitics of the changed top, partitions as blocks
     - ``flow/eco/final.tcl``, on release 1.3's ``flow/khdr_top/final.tcl`` database
     - ``make eco-top``
   * - ``khdr_top.gds``
     - GDS of the changed top, with the changed partition's GDS placed eight times
     - ``flow/khdr_top/gds.py``
     - ``make eco-top``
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

``make handoff`` times each final database at each corner and mode with the committed constraints and with its standalone file, and fails when the setup or hold slack of any endpoint differs by more than 1 ps. On the sign-off layouts of part-10 and top-19 all ten comparisons passed, with a largest difference of 0.001 ps over 13,133 partition and 19,722 top endpoints (and likewise on part-8 with top-6 and on part-10 with top-17 and top-18). The check was seen to fail with the maximum output delay of ``egr_valid`` in ``khdr_part_func_ss.sdc`` raised by 5 ps. The SS functional file of the partition was also read by OpenSTA (``sta``) with the hand-off netlist and SPEF, without an error, and the slacks of ``egr_valid``, ``pay_ready`` and ``hb_valid`` came within 0.2 ps of the committed constraints'.

Estimates
~~~~~~~~~

The SRAM macros have a typical Liberty view only, which the partition's views derate by 10%. Every figure that rests on it is an estimate, and the manifest marks each such file: the partition's Liberty views at every corner (their arcs through the macros) and the slack tables and reports in ``timing/``, which time paths through the macros or through the partition's views. The static IR drop and power figures below rest on the assumed macro power and are estimates as well. The layouts, netlists, parasitics and standalone constraints are not figures and carry no mark. The standalone constraints' numbers are clock latencies of standard-cell registers, which do not pass the macros.

Partition
---------

.. image:: figures/part_routed.png
   :width: 400

The routed partition in its own frame (run part-10, drawn from its final DEF by ``make readme-picture``), with supply straps, taps and fill hidden: the four header SRAMs in two banks facing across their channels, the label table and count table along the north edge, and the spine pins on the north edge with the ring and free pins kept off its corners.

The partition is a 147.6 x 123.0 um rectangle, routed on M1 to M6, with its supply pins on its M6 straps. In its own frame the spine pins (header bus, count, credit, grant and free links, ring, clocks, resets and scan) sit on the north edge and the payload and egress pins on the south edge. The north row of the top is the partition mirrored about the x axis, so one constraint set serves all eight instances.

Its registers' mean ``clk`` arrival lies 221 ps behind its ``clk`` pin at SS and 123 ps at FF, and their mean ``ring_clk`` arrival 101 ps behind its ``ring_clk`` pin at SS and 55 ps at FF (run part-10, timed alone from its final netlist and parasitics). The top's tree is balanced against the partition's mean register arrival, which it measures on the partition's final netlist and parasitics.

Top
---

The mean ``clk`` arrival at the top's registers is 471 ps after the ``clk`` port at SS and 295 ps at FF, and each partition's registers lie between 12 ps earlier and 2 ps later at SS and 3 to 13 ps earlier at FF. The mean ``ring_clk`` arrival at the top's registers is 466 ps at SS and 292 ps at FF, and the partitions' lie 4 to 12 ps earlier at SS and 8 to 13 ps earlier at FF (flat timing of runs part-10 and top-19). The port budgets count from these mean arrivals, so the chip's tree must be balanced to them: the chip delivers each clock's edge to the ``clk`` and ``ring_clk`` ports that much ahead of the edge that its own registers see.

Clocks, resets and test
-----------------------

``clk`` (1.06 GHz) and ``ring_clk`` (100 MHz) are asynchronous, and every crossing passes a two-flop synchronizer or a held request and acknowledge. The resets may be asserted at any time. With both clocks running, ``rst_n`` must stay low for at least 40 ns and ``ring_rst_n`` for at least 20 ns. The two resets may overlap in any way and be released in either order. After ``rst_n`` rises, each partition clears its 128 count entries before it hands out handles and credits, so ``ing_ready`` first rises at the 138th ``clk`` edge after the rise. The payload sources and the buffer manager must be reset with the core reset, and the lookup stage need not be.

Scan shift runs at 100 MHz with ``test_mode`` and ``scan_en`` at 1. The top has 36 chains: chains 0 to 3 are the top's own, and chains 4 + 4N to 7 + 4N are partition N's. Chain 3 and each partition's last chain hold the ``ring_clk`` flops and shift on ``ring_clk``. Every scan flop has an inverting output, so each chain inverts once per flop. The spare flops are scan flop masters with every input tied low; they are on no chain, and the scan check counts them apart (24 in each partition, 50 at the top).

=================  ============  ============  ========================
Chains             Level         Clock         Flops a chain
=================  ============  ============  ========================
0 to 2             top           ``clk``       1,896, 1,896 and 1,895
3                  top           ``ring_clk``  74
4 + 4N to 6 + 4N   partition N   ``clk``       1,969, 1,969 and 1,967
7 + 4N             partition N   ``ring_clk``  74
=================  ============  ============  ========================

A pattern shifts for the longest chain, a partition's 1,969 flops, which is 19.7 us at 100 MHz. Before the top's ``clk`` flops were shared over three chains they filled one chain of 5,687, which took 56.9 us a pattern.

Spare cells and changes in metal
--------------------------------

Both levels hold spare cells in their base layers (Koyukuk-HDR specification, Floorplan), so that a change found after the masks are made can be made in the metal layers alone. The partition holds 329 in 12 clusters (1.32% of its 24,877 cells) and the top 654 in 25 (1.95% of its 33,621 cells), placed in runs part-13 and top-20. Every spare is named ``spare_cNN_LABEL_CELL_K``, where ``NN`` numbers the cluster and ``LABEL`` says why it stands there: ``grid`` for a tile of the standard-cell area, ``station``, ``counters``, ``countunit``, ``copyseq`` and ``pay0`` to ``pay7`` for the logic beside it, and ``reach`` for one added where a register was still out of reach. Each cluster's tie-low cell is ``spare_cNN_LABEL_tieN`` and its net ``spare_cNN_tieN``; the station pack's cells number from 100 and have a tie of their own. ``make check-spares`` prints every cluster's centre, cell count, spread, the registers for which it is the nearest and the farthest of them, and its contents; the largest distance from a register to its nearest cluster is 36.4 um in the partition (reach 40 um) and 57.8 um at the top (reach 60 um), Manhattan.

=========  ============================  =================================================================================
Level      Cluster                       Centre (um) and what it serves
=========  ============================  =================================================================================
partition  ``c09_station``               26.8, 107.2: ring station and register block, with the station pack
partition  ``c10_counters``              26.0, 101.9: the event counters
partition  ``c11_countunit``             89.2, 105.9: the count unit
top        ``c11_station``               600.2, 153.3: ring station and register block, with the station pack
top        ``c12_counters``              582.4, 149.2: the event counters
top        ``c13_copyseq``               111.4, 159.4: the copy sequencer
top        ``c14_pay0`` to ``c21_pay7``  beside each pipe's payload gates, in the outer channel at the pipe's payload pins
=========  ============================  =================================================================================

A change in metal starts from the release's final databases, which ``make signoff`` rebuilds from the release commit with the same netlists, parasitics and final DEFs, and keeps that commit's RTL and scripts as they are. Its RTL or test change is a patch, and the change itself is a script on the frozen database:

* for each spare taken, clear ``dont_touch`` on the cell and its tie net, disconnect its inputs from the tie net and connect them and its output to the changed logic; the other spares stay tied;
* a spare flop's ``CLK`` goes to the nearest leaf net of the clock tree, since a change in metal can add no clock buffer, and its ``SE`` and ``SI`` stay tied low, so it stays out of the scan chains;
* only the changed nets are routed again; cells, fill and the base layers stay, and no cell can change its threshold voltage;
* the change has a sign-off configuration of its own, whose ``[frozen]`` table names the frozen database and keeps ``base_layers`` (with the logic, pins and outline that the change leaves as they are).

The spares draw leakage alone while unused: 0.4 uW for the 3,286 of the store at the typical corner (``make check-idle-power``). The tie nets hold up to 60 pins each and have no timing; the repair leaves them as they are.

Release 1.3.1
~~~~~~~~~~~~~

Release 1.3.1 adds the read-only ``REVISION`` register at every ring station (Koyukuk-HDR interface specification, section Register ring) as a change in metal on release 1.3's signed-off databases. Each level's edit script finds the station's registers by name and the spares by cluster and master, and joins them as the patched RTL describes.

In the partition the read data at 0x44 was ``free_count``'s value in release 1.3, the default of the counter multiplexer. The change raises the select that drops ``free_count`` from every read-data bit on a ``REVISION`` access, and then ORs the same access into the four bits that are one (16, 9, 8 and 0). The access loads the read-data register only where no label answer comes in the same cycle, so a label answer still goes first. The error term is masked for a read at 0x44 and kept for a write.

At the top every read-data bit is zero at an unknown address, so the change ORs the decode of 0x06 into bits 16, 9, 8 and 0 and clears the error term at 0x06 for reads. Each bit's D pin is driven through an inverter of its own, so each OR is a NAND of that inverter's input and the inverted decode, placed beside the register. The top's station cluster ``c11_station`` stands about 45 um west of the station's registers, and a first build that took its OR gates there missed setup by 6.5 ps, on the way out and back. Each gate is therefore taken from the cluster nearest to the cells that it joins.

The spares in use, as ``make check-spares`` reports them on the changed layouts:

.. list-table::
   :header-rows: 1
   :widths: 10 16 12 46 16

   * - Level
     - Cluster
     - Centre (um)
     - Spares in use
     - Left
   * - partition
     - ``c09_station``
     - 26.8, 107.2
     - NAND4xp75 (address bits 7, 5, 4 and 3), NAND2x1 (bits 1 and 0), NOR4xp75 (the decode, with bits 6 and 2), NAND2x1 and NOR2x1 (the load, only on an access with no label answer), and from the station pack an AND2x2 (the error mask) and five OR2x2 (the ``free_count`` select and read-data bits 0, 8, 9 and 16)
     - 43 of 54
   * - partition
     - ``c02_grid``
     - 28.7, 108.7
     - NAND2x1 (the write term of the error mask), because both NAND2x1 of ``c09_station`` are taken
     - 24 of 25
   * - partition
     - all 12
     -
     - 12
     - 317 of 329
   * - top
     - ``c10_grid``
     - 622.0, 163.1
     - NAND4xp75, NAND2x1 and NOR4xp75 (the decode), INVx1 (the inverted decode), NAND2x1 (read-data bit 9)
     - 20 of 25
   * - top
     - ``c22_reach``
     - 642.9, 110.2
     - two NAND2x1 (read-data bits 0 and 8), INVx1 and AOI21x1 (the error mask)
     - 21 of 25
   * - top
     - ``c11_station``
     - 600.2, 153.3
     - NAND2x1 (read-data bit 16)
     - 53 of 54
   * - top
     - all 25
     -
     - 10
     - 644 of 654

The partition's station pack keeps 4 INVx1, 4 NOR4xp75, 1 AND2x2 and 13 OR2x2 for the next change, and the top's pack is untouched (4 INVx1, 4 NOR4xp75, 2 AND2x2 and 18 OR2x2). The decode takes standard-mix gates in place of the pack's, because the kit's scan flops give only an inverted output (Koyukuk-HDR specification, Floorplan).

The edit touches 32 nets in the partition and 31 at the top: the spares' inputs and outputs, the moved driver and D pins, the outputs of the address, valid, label-done and write registers that gained a load, and the tie nets of the clusters used. These nets are routed again on M2 to M5 in a scratch session that holds every other net as special wiring, and no other net's wiring changes. The masks that change are these:

=========  ============================  =============================================
Level      Changed                       Unchanged
=========  ============================  =============================================
partition  M1 to M5, V1 to V4            base layers, V5 to M9, pad
top        M1 to M7, V1 to V6            base layers, V7 to M9, pad
=========  ============================  =============================================

At the top, M6, M7, V5 and V6 only lose the old wiring of the touched nets. The sign-off configuration of each changed level starts its ``[frozen]`` table from release 1.3's final DEF, and fails on a cell added, removed, moved or resized and on a change in any of the unchanged layers.

The next metal revision
~~~~~~~~~~~~~~~~~~~~~~~

A new metal revision changes only bits 7:0 of ``REVISION``, so its change moves the decode onto the bits that differ. A bit that turns to one takes a spare gate fed by the existing decode (``eco_revision_load`` in the partition, the decode or its inverse at the top). A bit that turns to zero has its gate's decode input moved to a tie, a tie-low on the OR input in the partition and a tie-high on the NAND input at the top, so that the gate passes the base's data. For 0x00010302, bit 0 turns to zero and bit 1 to one.

The change follows the flow of release 1.3.1: a patch of ``REVISION_VALUE`` in the RTL, an edit script on the released database, scratch routing of the touched nets, and a sign-off configuration whose ``[frozen]`` table starts from the previous release's final DEF.

Telling releases apart
----------------------

Software reads ``REVISION`` at the top station (hop 0, address 0x06), or at any partition station (address 0x44), which answers the same value. An answer with status 1 comes from release 1.3.1 or later, and its data gives the release (0x00010301 for release 1.3.1). An answer with status 3 comes from release 1.3 or earlier, which have no such register. ``ID`` at 0x05 reads 0x4B484452 in every release, so it cannot tell the releases apart. A write to ``REVISION`` answers with status 3 and changes nothing. The field layout is given in the Koyukuk-HDR interface specification, section Register ring.

Power
-----

Each partition's static IR drop is held to 1.0% of the supply and the top's grid to 2.0%, so that the two add up to at most 3%. A partition draws its current on the centre column of its M6 supply pins, 73.791 um from its west edge. Over each partition the top's grid has a band of M7 straps on that column, tied to every M6 pin, and dense M8 straps, and its M9 straps are aligned so that both rails pass next to every column. It is fed from bumps on M9 in columns 12 um either side of each partition's centre column. Under the spine's own cells the M1 rails of each supply reach an M3 strap every 7.2 um, and each M3 strap reaches the M8 straps through one-row stacks. The top's drop is 1.42% on VDD and 1.344% on VSS (run top-18), worst at a clock buffer of the header bus at the spine's west end, and a partition's is 0.59% (run part-10). The partition IR runs draw the assumed macro power (4 mW per 256x128, 2 mW per 128x64 and 0.5 mW per 64x28) plus the Liberty's own clock-pin energy, which is carried as margin.

The store meets the idle-power limit whatever its sources drive on their data lines while valid is low. The ingress holds its lines at zero behind their port buffers while ``ing_valid`` is low, and the top passes each pipe's payload lines to its partition only while ``payN_ready`` is high, so idle data switches only the 2,642 port buffers of these lines. With random data on the idle lines the store idles at 13.4% of its full-load standard-cell power (7.90 of 58.90 mW), against the specification's limit of 15%, and at 11.7% with the lines held (``make check-idle-power`` on runs part-10 and top-19, typical corner). The ring's ``ring_i_data`` is left random in both runs, at 100 MHz.

A partition has no such gate of its own: it sees its payload lines as the top drives them. Inside the release 1.1 store, whose top passed the lines ungated, each partition idled at 22.6% to 25.3% of its own full load with random idle lines; behind the top's gates it idles at 7.6% to 8.6%.
