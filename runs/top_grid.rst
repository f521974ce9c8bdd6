Top grid for the partitions' centre columns (top-5)
===================================================

The top's static IR drop was 5.03% on VDD and 3.95% on VSS against its 2.0% share, worst at the centre of ``u_part4`` and ``u_part3``. The drop analysis draws each partition's current at the middle of every one of its M6 supply pins, so each partition sinks its 46.3 mW on one column at x = 73.791 um in its own frame. The old grid reached that column only along the 0.288 um M6 pins, from M9 straps 4 to 5 um away, and the nearest bumps were 18.6 um (VDD) and 13.1 um (VSS) from it. Of the 35.2 mV at ``u_part4``, about 9 mV was the last few microns of M6 and the rest was spreading in M8 and M9, which have 0.4 ohm a square. In the old run's current map the M6 pins carried up to 1.5 mA into the column, while the M9 straps over the partition carried tens of microamperes, since the bumps fed two VDD straps in every six.

The grid now brings both rails to the column. Over each partition a band of sixteen 0.544 um M7 straps, alternating VDD and VSS, is centred on the column and tied to every M6 pin, and 2.0 um M8 straps at a 6.0 um pitch replace the core's M8 straps. The M9 straps are 2.0 um wide at 1/26 of the partition column pitch, aligned so that a VDD strap lies just west of each column and a VSS strap just east of it. The bumps keep 72 for each rail, 36 to 40 um apart, in columns that straddle each partition's centre column at 12 um.

With the partitions fixed, the dense logic at the spine's west end (60.5, 159.6) became the worst point at 2.76% on VDD and 3.21% on VSS. Each via of the one-row M3 to M8 stacks had one cut, since the 0.34 um cut pitch used above M6 allows one cut across a 0.09 um strap, so a stack was about 57 ohm. The M3 straps are now 0.234 um wide with cuts at a 0.078 um pitch, which gives three cuts on each layer with the stack still one row tall.

=====================================  ==============  ==============
Measure                                top-3           top-5
=====================================  ==============  ==============
IR drop, VDD                           5.03%           1.79%
IR drop, VSS                           3.95%           2.06%
worst partition drop, VDD / VSS        35.2 / 27.6 mV  7.1 / 7.9 mV
setup at SS after global route (ps)    +10.3           -4.0
setup at SS routed (ps)                +36.5           +14.0
hold at FF routed (ps)                 +8.9            +12.4
hold buffers at global route           9,634           9,231
spine overflow after repair            0               0
router violations                      0               0
top cells                              50,204          47,596
=====================================  ==============  ==============

Sign-off of top-5 on ir, grid, routing, placement and macros passes all but VSS drop:

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       7 of 7 items passed
   FAIL  ir           1 of 2 items passed
           fail drop/VSS: 2.0583 % (at most 2), 14.4 mV at clkbuf_leaf_15_clk (64.098, 162.54)
   PASS  routing      6 of 6 items passed

VDD is worst at the south die edge below ``u_part1``'s centre column (12.5 mV). VSS is still worst under the dense logic at the spine's west end, which lies about 20 um from the nearest VSS bump column. Two ways of cutting the stack resistance further were built and both overflowed one spine gcell after repair, so the global route stage stopped: stacks two rows tall, and 0.306 um M3 straps with four cuts. The VSS miss stays open.

The global-route miss of 4.0 ps is on ``rst_n`` into the ring station's core reset synchronizer, and repair closed it before routing. A first build with one-cut stacks gave -13.9 ps at global route and +16.9 ps routed, so these figures move by 10 to 20 ps between builds of similar grids. The IR runs draw 46.28 mW for each partition, the figure of its own sign-off run, given as the partition's macro power because that run's report is not in this build. DRC was not run on the new grid, and the whole sign-off run of the top has not been made.
