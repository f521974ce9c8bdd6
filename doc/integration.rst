Integration notes
=================

Koyukuk-HDR is delivered as the top level ``khdr_top`` with eight instances of the hardened partition ``khdr_part``. The router carries two such stores, each a separate instance of ``khdr_top``. The ports, registers and behaviour at the boundary are given in the Koyukuk-HDR interface specification, and the port budgets in the Koyukuk-HDR port budgets.

Views
-----

``make`` builds every view from the checkout, into ``build/``.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Built by
   * - GDS
     - ``build/part/final/khdr_part.gds``, ``build/top/final/khdr_top.gds``
     - ``make part-route``, ``make top-route``
   * - LEF abstract
     - ``build/part/final/khdr_part.lef``
     - ``make part-abstract``
   * - Liberty, SS, TT and FF
     - ``build/part/final/khdr_part_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - ``make part-abstract``
   * - Netlist
     - ``build/part/final/khdr_part.v``, ``build/top/final/khdr_top.v``
     - the final stages
   * - SPEF
     - ``build/part/final/khdr_part.spef``, ``build/top/final/khdr_top.spef``
     - the final stages
   * - SDC
     - ``constraints/khdr_part/``, ``constraints/khdr_top/``
     - committed

Each corner's Liberty view of the partition is written in a session of its own, with only that corner loaded, from the partition's constraints without a driving cell on the clock port, because a view written with several corners loaded takes the slow corner's clock-to-output and hides hold misses at the top. The SRAM macros have only a typical Liberty view, so every timing figure that rests on them is an estimate, and the views derate them by 10%.

Partition
---------

.. image:: figures/part_placed.png
   :width: 400

The partition placed in its own frame (run part-8, drawn by ``make readme-picture``): the two banks' SRAM pairs facing across their channels, the label table and count table along the north edge, and the M6 supply straps that are its supply pins.

The partition is a 147.6 x 123.0 um rectangle, routed on M1 to M6, with its supply pins on its M6 straps. In its own frame the spine pins (header bus, count, credit, grant and free links, ring, clocks, resets and scan) sit on the north edge and the payload and egress pins on the south edge. The north row of the top is the partition mirrored about the x axis, so one constraint set serves all eight instances.

Its registers' mean ``clk`` arrival lies 234 ps behind its ``clk`` pin at SS and 130 ps at FF, and their mean ``ring_clk`` arrival 114 ps behind its ``ring_clk`` pin at SS (run part-8, timed alone from its final netlist and parasitics). The top's tree is balanced against the partition's mean register arrival, which it measures on the partition's final netlist and parasitics.

Top
---

The mean ``clk`` arrival at the top's registers, and within 13 ps at every partition's registers, is 487 ps after the ``clk`` port at SS and 302 ps at FF, and the mean ``ring_clk`` arrival 414 ps at SS and 255 ps at FF (flat timing of run top-6). The port budgets count from these mean arrivals, so the chip's tree must be balanced to them.

Clocks, resets and test
-----------------------

``clk`` (1.06 GHz) and ``ring_clk`` (100 MHz) are asynchronous, and every crossing passes a two-flop synchronizer or a held request and acknowledge. The resets may be asserted at any time. With both clocks running, ``rst_n`` must stay low for at least 40 ns and ``ring_rst_n`` for at least 20 ns. The payload sources and the buffer manager must be reset with the core reset, and the lookup stage need not be.

Scan shift runs at 100 MHz with ``test_mode`` and ``scan_en`` at 1. The top has 34 chains: chains 0 and 1 are the top's own, and chains 2 + 4N to 5 + 4N are partition N's. Chain 1 and each partition's last chain hold the ``ring_clk`` flops and shift on ``ring_clk``. Every scan flop has an inverting output, so each chain inverts once per flop.

Power
-----

Each partition's static IR drop is held to 1.0% of the supply and the top's grid to 2.0%, so that the two add up to at most 3%. A partition draws its current on the centre column of its M6 supply pins, 73.791 um from its west edge. Over each partition the top's grid has a band of M7 straps on that column, tied to every M6 pin, and dense M8 straps, and its M9 straps are aligned so that both rails pass next to every column. It is fed from bumps on M9 in columns 12 um either side of each partition's centre column. The partition IR runs draw the assumed macro power (4 mW per 256x128, 2 mW per 128x64 and 0.5 mW per 64x28) plus the Liberty's own clock-pin energy, which is carried as margin.

The idle-power limit holds only if the lookup stage and the eight payload sources hold their data lines steady while their valid is low. The lines below must keep any steady value from the cycle after the last transfer until the next transfer, because the input and hold buffers behind them, in the top and in every partition, switch with every change of a line whether or not it is valid.

==================  ==========================================================================================
Valid               Lines held while valid is low
==================  ==========================================================================================
``ing_valid``       ``ing_kind``, ``ing_data``, ``ing_pipe``, ``ing_neighbor``, ``ing_last``, ``ing_pointer``,
                    ``ing_length``
``payN_valid``      ``payN_data``, ``payN_sop``, ``payN_eop``, ``payN_empty``, ``payN_offset``, ``payN_tag``
==================  ==========================================================================================

With the lines held, the store idles at 12.9% of its full-load standard-cell power, and with random data on them at 29.4%, against the specification's limit of 15% (``make check-idle-power`` on runs part-8 and top-6, typical corner). The ring's ``ring_i_data`` was left random in both runs, at 100 MHz.
