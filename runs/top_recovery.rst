Top cells, spine reserve and scan chains (runs top-7 to top-17, part-9 and part-10)
===================================================================================

The top of run top-6 held 41,712 routed cells against 16,123 synthesized, its global-route guard let two spine gcell edges go over the 30% routing reserve, and its ``clk`` flops filled one scan chain of 5,687. These runs took the top to four scan chains, removed the cells that serve no limit, moved the partition's corner pins until the guard could be restored to no spine gcell over the reserve, and sized the coarse clock gates of both levels before their trees are built.

Cells by class
--------------

``make report-cells`` counts the final database's cells by class. The count leaves out fill, taps and the eight partitions, as the cell count of the runs table does.

===============  ============  ============  ============  ============
Class            top-6         top-13        top-14        top-17
===============  ============  ============  ============  ============
clock tree       688           1,200         648           656
port buffers     4,969         4,988         4,986         5,018
hold buffers     7,328         4,438         2,480         4,533
repeaters        12,548        6,538         6,535         6,502
registers        5,773         5,773         5,773         5,773
clock gates      97            97            97            97
ties             50            49            48            48
logic            10,233        9,852         9,865         9,923
scan nets        26            25            26            0
all counted      41,712        32,960        30,458        32,550
===============  ============  ============  ============  ============

Most repeaters came from one repair on the global routes: ``RSZ-9972 Found 6968 net(s) into or over blocks that need sharper edges`` and ``RSZ-0038 Inserted 7276 buffers in 7005 nets``. These are the layout tool's cures against switching neighbours on every net into or over a partition, and no limit of the specification or of sign-off asks for them. Their buffers sat at the partitions' pins and doubled as hold delay. The hold buffers came from a 15 ps margin on every path and from padding of ends that already met it (``RSZ-9495 3128 endpoints meet hold too narrowly for coupling and variation``, 5,232 buffers at the global route of top-9). The 15 ps margin stood for one case, the input ports, whose reference in flat timing is the mean arrival over all registers of both levels and lies earlier at FF than the top's own.

The cures and the padding are now off (``tools/layout_hooks.tcl``), the hold margin is 5 ps on every path, and during repair the input ports' minimum delay is lowered by 30 ps on ``clk`` and 40 ps on ``ring_clk`` (``flow/khdr_top/hold_offset.tcl``). The routed repair gives setup slack beyond 15 ps back for area. 

In top-13 the clock tree had 512 more cells than in top-6. The partition's pins had moved (below), and its tree came out with 695 buffers and 302 to 310 ps of latency at SS, against 608 and 264 to 275 ps in part-8. The top's tree, which is balanced on the partitions' mean register arrival, grew with it, and the whole store's idle power rose to 14.7% against its limit of 15%. The cause was the partition's three coarse clock gates, which went into the tree builder as ICGx1: the builder made the branches below them deep and took every other branch as deep to balance them. Each gate that drives other gates now takes ICGx8DC before the tree is built, at both levels. In part-10 the partition's tree has 374 buffers, six levels and 261 to 281 ps, and the top's tree 648 cells in top-14 and 656 in top-17. With the shorter trees the hold buffers fell to 2,480 in top-14. In top-17, whose ports all have buffers and whose input offset on ``clk`` is 30 ps (below), there are 4,533: 2,804 end at the top's data inputs, 720 at the partitions' pins and 688 at scan inputs, on shift paths between flops of different clock branches. Ordering the chains by clock branch was not tried.

Hold into the partition's SRAMs, whose clock pins hang on the tree's leaves, moved from +15.0 ps at the global route to +2.3 ps after extraction in the first part-10 route. The partition now repairs hold once more on its extracted routes, with a 10 ps margin (3 buffers, +10.6 ps).

Spine reserve
-------------

=========  ================================================  ===================  ===================
Run        Change                                            First route          After repair
=========  ================================================  ===================  ===================
top-6      (before)                                          1 gcell              1 gcell
top-7      four top scan chains                              0                    0
top-8      cures off, hold margin 5 ps, input offsets        9 gcells             5 gcells
top-9      part-9: ring and free pins off the corners        0                    0
top-10     hold padding off                                  0                    0
top-13     ring offset and mend of shorts                    0                    0
top-14     part-10, coarse gates sized before the tree       0                    0
top-15     port buffers kept                                 0                    0
top-17     every port buffered, 30 ps input offset           0                    0
=========  ================================================  ===================  ===================

Gcells are counted over the 30% reserve; none was over the whole capacity in any run. In top-8 the guard, still at two, failed. The gcells over the reserve lay in the first three gcell rows of the spine beside the corners of ``u_part0``, ``u_part2`` and ``u_part3`` (at 155.0, 330.6 to 331.7, 478.2 and 490.2 um), where the 65 wires of the ring hop and the 40 free links turn east into the spine from pins at the corner. With the repair buffers gone from those pins, the routes crowded the rows next to the edge. The partition's ring and free pins now keep 10 um off the spine edge's corners and stand two slots apart (``flow/khdr_part/settings.tcl``), and the guard fails on any spine gcell over the reserve.

Misses on the way
-----------------

top-10 applied the input offset to every scan input, the ``ring_clk`` chains' too, whose delay then counted from ``clk``, so repair saw no hold check on them. The final report of the functional mode showed ``scan_in[23]`` into ``u_part4/scan_in[3]`` at -7.2 ps. The offset now takes each port's own clock.

top-11 met at the top alone (+26.4 ps setup at SS, +5.1 ps hold at FF), but flat timing missed hold at FF by 7.3 ps from ``ring_i_data`` into the top's ring station::

   0.0  201.0 v input external delay
  20.8  222.3 v input8024/Y (BUFx2_ASAP7_75t_R)
  25.4  247.7 v u_ring_station._383_/Y (AO32x1_ASAP7_75t_R)
 246.2  clock network delay at u_ring_station.ring_o_data[40]
  -7.3  slack (VIOLATED)

The partitions' ``ring_clk`` registers lie 0 to 15 ps before the top's at FF, and outnumber them eight to one, so the flat reference for the ring inputs moves early by more than the top's repair allowed for. The ``ring_clk`` offset is 40 ps, and the ring has a 10 ns period.

top-12 stopped in the final stage on ``RCX-0577 2 faults of the layout``: the detailed route left one M2 short between two nets on the pins of one cell of the free merge's queue logic, in 17 rounds and in every round of the routed repair. The droute stage now moves each cell that carries both nets of such a short two sites aside and routes its nets again, up to three times. In top-13 one move (``u_free_merge.g_queue[3].u_fifo._130_``) cleared it, and the final check finds no violation.

The whole sign-off run of top-14 failed one item of ``electrical``: ``port_buffers: 1 ports meet logic with no buffer or pad between: ing_valid``. The placement repair had taken the port's buffer out for setup, and in earlier runs the cures at the block pins had put a buffer back by chance. The port buffers were then kept from ``buffer_ports`` on (top-15), and the same item failed again: ``ing_valid`` had never had a buffer. ``buffer_ports`` had left 32 ports without one, among them ``ing_valid``, ``ing_kind``, ``ing_last``, both resets, ``scan_en`` and the scan inputs, and in earlier runs repair buffers had stood at most of them by chance. The resize stage now buffers every port that ``buffer_ports`` left bare and keeps all 5,018 port buffers (top-16).

Flat timing of top-16 met hold at FF by 0.4 ps, from ``ing_length[10]`` into the ingress's skid register. Its external delay counted from a register at 273.4 ps, chosen near the mean arrival of both levels at every corner, against the top's registers at 303 ps. The offset on the ``clk`` inputs is therefore 30 ps (top-17), and flat hold is +5.1 ps.

Scan chains
-----------

=========  =====================================  ==============================
Run        Top chains (flops)                     Shift time a pattern, 100 MHz
=========  =====================================  ==============================
top-6      5,687 (``clk``), 74 (``ring_clk``)     56.9 us
top-17     1,896, 1,896, 1,895, 74                19.7 us (a partition's 1,969)
=========  =====================================  ==============================

``make check-scan`` shifts a pattern through all 36 chains of the top and the four of the partition at 10 ns and passes on top-13 to top-17.

Results
-------

==================================  ============  ============  ============  ============
Figure                              top-6         top-13        top-14        top-17
==================================  ============  ============  ============  ============
routed top cells                    41,712        32,960        30,458        32,550
SLVT share of the top's cells       16.0%         1.2%          1.4%          5.3%
setup at SS, top's final stage      +56.6 ps      +30.7 ps      +27.3 ps      +27.9 ps
hold at FF, top's final stage       +17.3 ps      +5.1 ps       +5.2 ps       +5.1 ps
flat setup at SS                    +23.5 ps      +23.5 ps      +18.2 ps      +20.6 ps
flat hold at FF                     +12.4 ps      +5.1 ps       +5.2 ps       +5.1 ps
top mean ``clk`` arrival, SS        487 ps        546 ps        472 ps        470 ps
store idle power, lines held        12.9%         14.7%         12.2%         12.7%
==================================  ============  ============  ============  ============

The flat worst setup path of top-17 is the recovery check of the raw ring reset into ``u_part0``'s synchronizer, at the far end of the die from the ``ring_rst_n`` pin, bounded to one core period. The flat worst hold path is the top's own, held to the 5 ps margin.
