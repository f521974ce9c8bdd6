Top clock tree balanced on the partitions' mean arrival (top-4)
===============================================================

The port budgets count from the mean clock arrival at each level's registers, so the top's ``clk`` tree must bring the mean of each partition's registers to the mean of the top's own. Flat timing of run top-3 showed the partitions' registers 30 to 43 ps early at SS and 30 to 34 ps early at FF, and the flat run now reports these arrivals for every corner.

The tree builder takes a partition's insertion delay from ``max_clock_tree_path`` in its Liberty view, which is the latest register inside (291 ps at SS). The partition's 5,913 registers average 235 ps behind the clock pin, and most of them lie near the early end (229 to 294 ps in flat timing). The whole top tree was therefore stretched so that each pin plus 291 ps met the top's registers. With the partitions' insertion ignored, the same tree reached the top's own registers at 395 ps. A second error came from the clock wire values. The placement estimate put the top's mean at 584 ps and the partition pins at 292 ps, against 518 ps and 246 ps once extracted, so a balance set on those estimates slips by about 20 ps at routing. Estimates from the extraction rules gave 528 ps and 252 ps on the same layout.

The fix has three parts. A new stage times the partition alone from its final netlist and parasitics, and writes the mean arrival at its registers counted from the loads of its clock ports (235.2 ps at SS and 130.8 ps at FF for ``clk``). The tree stage reads the view's latest-register delay from the timer with ideal clocks, and sets the difference (55.7 ps for ``clk``) as latency on the eight partitions' clock pins. The tree builder then builds that latency as skew. The tree is also built and measured on the extraction rules' estimates. Both values come from queries, so the stage follows a rebuilt partition without edits.

==========================================  =====================  =====================
Measure                                     top-3                  top-4
==========================================  =====================  =====================
top mean ``clk`` arrival, flat SS / FF      517.8 / 324.9 ps       497.2 / 310.2 ps
partitions from the top's mean, flat SS     -43.2 to -29.8 ps      -6.2 to +4.5 ps
partitions from the top's mean, flat FF     -34.1 to -29.5 ps      -10.3 to -8.3 ps
``ring_clk`` partitions, flat SS            -8.0 to -3.2 ps        -10.2 to -7.4 ps
tree path depth, ``clk``                    7 to 17                6 to 16
top alone, SS setup / FF hold               +36.5 / +8.9 ps        +53.1 / +7.1 ps
top cells                                   50,204                 39,468
flat SS setup / FF hold, worst              +9.1 / -11.2 ps        +9.1 / -5.0 ps
==========================================  =====================  =====================

Flat slack by partition port group in mode ``func``, in ps, inputs then outputs:

========  =================  =================  ==============  ==============
Group     SS setup, top-3    SS setup, top-4    FF hold, top-3  FF hold, top-4
========  =================  =================  ==============  ==============
``hb_``   142.4 /            145.1 /            85.0 /          63.4 /
``co_``   187.2 / 289.0      184.7 / 314.1      75.4 / 56.6     51.8 / 75.5
``cd_``   188.2 / 144.4      167.7 / 184.0      89.0 / 45.7     65.4 / 41.7
``hg_``   204.3 / 366.4      240.1 / 283.4      98.6 / 36.8     79.2 / 39.5
``pf_``   207.4 / 137.2      224.4 / 139.6      84.7 / 40.7     73.8 / 58.4
``cr_``   / 214.4            / 244.5            / 44.8          / 53.1
``pay_``  57.1 / 35.2        53.9 / 120.4       -4.9 / 78.8     -4.2 / 64.7
``egr_``  / 44.8             / 111.8            / 68.5          / 45.1
ring      8,276.7 / 5,350.7  8,303.4 / 5,356.8  122.9 / 117.1   127.2 / 118.1
========  =================  =================  ==============  ==============

The worst flat setup slack (+9.1 ps) is a path inside ``u_part6`` from its count table, and did not move. Mode ``shift`` gave the same hold figures.

Two hold misses remain in flat timing at FF. ``payN_valid`` into the partition's payload skid gate (-4.2 ps) is the partition's input hold side, which the revised partition budget covers. ``free_ready`` into the free merge's output register improved from -11.2 to -5.0 ps but still misses, while the top alone gives it +7.2 ps. The balance holds at SS only: the partition's own tree is 1.80 times slower at SS than at FF, against 1.60 for the top's, so at FF the partitions' registers stay 8 to 10 ps early. Flat timing takes its reference register from the mean over every register, nine tenths of them in the partitions, which moves the input delay of ``free_ready`` about 8 ps earlier than in the top alone. The routed hold margin of the top (5 ps) leaves too little for that. ``ring_clk`` was not corrected: its view's latest register is within 3 ps of its mean, and the 7 to 10 ps left are the builder's own balance of that small tree.

Not checked on this run: the sign-off timing check on the routed top (its clock latency and port skew figures), IR drop, DRC and the merged GDS. The partitions were not rebuilt, so the stage's use of a new partition's views is untested.
