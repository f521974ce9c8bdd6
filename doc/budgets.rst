Port budgets
============

The partition is built once and placed eight times, so one constraint set must hold for every copy, the mirrored north row included. Each port delay is counted from the mean clock arrival at the registers of the level that is being timed (the SDC takes it from ``at_mean_arrival``). The top's ``clk`` tree is balanced so that the mean arrival at each partition's registers equals the mean arrival at the top's own registers, which makes a partition budget and the top's share of the same path add up to one period. Mirroring about the x axis keeps every pin's x coordinate, so the north row sees the same spine routes and the same channel as the south row.

This is the first budget, derived from the top's port budgets, which are the specification's limits, and from the floorplan, before any flat timing. It is revised once from the first flat timing with extracted parasitics, and both tables are kept here.

Top budgets
-----------

These are the specification's limits at the die edge, in ps, against the mean arrival at the top's registers.

=============================  =========  =============  ==============
Ports                          Clock      Input max/min  Output max/min
=============================  =========  =============  ==============
``ing_*``                      ``clk``    380 / 0        380 / 0
``payN_*``                     ``clk``    470 / 0        470 / 0
``egrN_*``                     ``clk``                   425 / 0
``free_*``                     ``clk``    470 / 0        470 / 0
``ring_i_*``, ``ring_o_*``     ring_clk   4000 / 0       4000 / 0
``scan_in``, ``scan_out``      ``clk``    380 / 0        380 / 0
ring chains of ``scan_*``      ring_clk   4000 / 0       4000 / 0
=============================  =========  =============  ==============

The scan ports sit on the west edge with the ingress and take its budget. The top's chain 3 and the last chain of each partition (chains 7, 11 and so on to 35) hold the ``ring_clk`` flops and take the ring's budget. In mode ``func`` the scan outputs are not timed for setup, since the tester reads them in ``shift`` only.

Derivation
----------

The core period is 943 ps, and 30 ps of setup uncertainty leaves 913 ps for every register-to-register path. Every partition port is registered beside its pin, so the partition's share of a path is a port buffer, a few um of wire and the setup time of one register, or the clock-to-output of one register and a port buffer.

Spine links (``hb_``, ``co_``, ``cd_``, ``hg_``, ``pf_``, ``cr_``) are registered at both ends. The partition keeps 333 ps, and the top gets 580 ps, which must hold the clock-to-output of the top's register (about 65 ps at SS), the longest registered hop and the difference between the two levels' mean arrivals. The header bus reaches the west partitions from the west register and the east partitions from the mid-spine register, so its longest hop is about 330 um: from either register to the far end of the pin row of the second partition east of it. A route of that length, buffered on M4 or M6 every 110 um or so, takes about 210 ps at SS, which leaves the top about 280 ps of margin for its longer credit and count links. The minimum input delay is 20 ps, below the clock-to-output of any register at FF.

Payload and egress ports cross only the channel between the outer edge and the die edge, at most 12 um, with the top's port buffer. The partition budget is the top's budget plus 50 ps: 30 ps for that route and buffer at SS, and 20 ps for the difference between the two levels' mean arrivals. The minimum input delay is 10 ps, the top's port buffer at FF.

The register ring runs at 10 ns. Every hop between stations is registered at both ends and keeps the top's 4 ns each way, which leaves the partition about 6 ns.

The resets are asserted asynchronously and released through synchronizers. They have no budget, and every path from them is bounded to one core period (943 ps) with no hold check. Crossings between ``clk`` and ``ring_clk`` pass a synchronizer or a held handshake and are bounded the same way.

Every input is driven by a ``BUFx4_ASAP7_75t_R`` (a repeater of the top), and every output drives 5 fF (the top's buffer beside the pin and a few um of wire). The top's own ports drive 10 fF.

First partition budget
----------------------

In ps, against the mean arrival at the partition's registers, the same in modes ``func`` and ``shift``.

=========================  ===========  ========  =============  ==============  ================
Group                      Edge         Clock     Input max/min  Output max/min  Partition share
=========================  ===========  ========  =============  ==============  ================
Header bus ``hb_*``        north        ``clk``   580 / 20                       333
Count operations ``co_*``  north        ``clk``   580 / 20       580 / 0         333
Decrements ``cd_*``        north        ``clk``   580 / 20       580 / 0         333
Grants ``hg_*``            north        ``clk``   580 / 20       580 / 0         333
Frees ``pf_*``             north        ``clk``   580 / 20       580 / 0         333
Credits ``cr_valid``       north        ``clk``                  580 / 0         333
Ring ``ring_i_*``          north        ring_clk  4000 / 20                      5970
Ring ``ring_o_*``          north        ring_clk                 4000 / 0        5970
Scan chains 0 to 2         north        ``clk``   580 / 20       580 / 0         333
Scan chain 3               north        ring_clk  4000 / 20      4000 / 0        5970
Payload ``pay_*``          south        ``clk``   520 / 10       520 / 0         393
Egress ``egr_*``           south        ``clk``                  475 / 0         438
Resets                     north        both      bound 943                      
=========================  ===========  ========  =============  ==============  ================

Flat slack under the first budget
---------------------------------

The first flat timing ran on the routed top (run top-3) with the eight routed partitions' netlists and extracted parasitics, each corner and mode in a session of its own. Slack in ps by partition port group, in mode ``func``; mode ``shift`` gave the same or better.

=========  ==================  ==================
Group      SS setup, in / out  FF hold, in / out
=========  ==================  ==================
``hb_``    142.4 /             85.0 /
``co_``    187.2 / 289.0       75.4 / 56.6
``cd_``    188.2 / 144.4       89.0 / 45.7
``hg_``    204.3 / 366.4       98.6 / 36.8
``pf_``    207.4 / 137.2       84.7 / 40.7
``cr_``    / 214.4             / 44.8
``pay_``   57.1 / 35.2         -4.9 / 78.8
``egr_``   / 44.8              / 68.5
ring       8,276.7 / 5,350.7   122.9 / 117.1
=========  ==================  ==================

The worst flat setup slack is +9.1 ps at SS. Hold at FF misses on two paths: ``payN_valid`` into the partition's payload skid gate (-4.9 ps, where the partition's own view gives it about 14 ps more) and ``free_ready`` into the free merge's output register (-11.2 ps), a path of the top alone. The spine groups keep 140 to 370 ps of setup slack, so their share can move to the payload and egress groups, whose margin is 35 to 57 ps.

Revised partition budget
------------------------

The budget was revised once, from that flat run. Only the payload inputs change. Their hold check missed by 4.9 ps in flat timing, against about 9 ps in the partition's own run, because the top's buffer beside the die pin and the partition's register land a few ps apart in the flat tree, which the partition's view cannot show. The minimum input delay of ``pay_*`` is therefore lowered from 10 ps to -10 ps, so that the partition itself holds its payload inputs by 20 ps more than before: the 14 ps between the two runs and about 5 ps that flat timing of a hardened block usually reads worse than the block alone. The hold buffers for the 293 payload inputs are part of the partition's area from this revision on.

The spine groups keep 140 to 370 ps of setup slack and 37 to 99 ps of hold slack, and the payload and egress outputs 35 to 45 ps of setup slack, so their budgets stay as they were. The ``free_ready`` hold miss is a path of the top alone and is taken up by the top's clock tree, not by a budget.

=========================  ===========  ========  =============  ==============  ================
Group                      Edge         Clock     Input max/min  Output max/min  Partition share
=========================  ===========  ========  =============  ==============  ================
Header bus ``hb_*``        north        ``clk``   580 / 20                       333
Count operations ``co_*``  north        ``clk``   580 / 20       580 / 0         333
Decrements ``cd_*``        north        ``clk``   580 / 20       580 / 0         333
Grants ``hg_*``            north        ``clk``   580 / 20       580 / 0         333
Frees ``pf_*``             north        ``clk``   580 / 20       580 / 0         333
Credits ``cr_valid``       north        ``clk``                  580 / 0         333
Ring ``ring_i_*``          north        ring_clk  4000 / 20                      5970
Ring ``ring_o_*``          north        ring_clk                 4000 / 0        5970
Scan chains 0 to 2         north        ``clk``   580 / 20       580 / 0         333
Scan chain 3               north        ring_clk  4000 / 20      4000 / 0        5970
Payload ``pay_*``          south        ``clk``   520 / -10      520 / 0         393
Egress ``egr_*``           south        ``clk``                  475 / 0         438
Resets                     north        both      bound 943                      
=========================  ===========  ========  =============  ==============  ================

The partition's constraint set holds this revision.

Flat slack under the revised budget
-----------------------------------

Flat timing ran again on the partition closed to the revised budget (run part-8) and the routed top (run top-6), whose tree is balanced on the partitions' mean register arrival. Slack in ps by partition port group, in mode ``func``. Mode ``shift`` gave the same hold and over 9 ns of setup slack on every group.

=========  ==================  ==================
Group      SS setup, in / out  FF hold, in / out
=========  ==================  ==================
``hb_``    177.1 /             62.0 /
``co_``    207.7 / 235.5       61.3 / 64.1
``cd_``    223.2 / 156.3       79.2 / 46.1
``hg_``    287.8 / 220.9       67.9 / 57.5
``pf_``    170.8 / 121.4       84.4 / 40.6
``cr_``    / 206.5             / 54.3
``pay_``   62.5 / 69.1         21.3 / 44.1
``egr_``   / 142.0             / 39.7
ring       8,360.7 / 5,352.3   132.4 / 115.2
=========  ==================  ==================

Flat timing meets in both modes at both corners. The worst setup slack is +23.5 ps at SS, on a path inside a partition, and the worst hold slack +12.4 ps at FF. The payload inputs, which missed hold by 4.9 ps under the first budget, keep 21.3 ps.

Flat slack in every context
---------------------------

The tables above give the worst slack of each port group over all eight instances. To show that the one constraint set holds in every context, flat timing also reports each group's worst instance and the worst slack of the south row (``u_part0`` to ``u_part3``, placed R0) against the mirrored north row (``u_part4`` to ``u_part7``, placed MX). These figures are from flat timing of runs part-16 and top-23 (release 1.4) under the revised budget, in mode ``func``, in ps.

========  =====  ===============  ===========  ===================  ==============  ===========  ===============
Group     Pins   SS setup, worst  instance     south / north        FF hold, worst  instance     south / north
========  =====  ===============  ===========  ===================  ==============  ===========  ===============
``hb_``   in     126.1            u_part7      128.2 / 126.1        68.3            u_part0      68.3 / 72.0
``co_``   in     227.4            u_part3      227.4 / 251.7        54.3            u_part5      54.3 / 54.3
``co_``   out    307.3            u_part7      350.5 / 307.3        31.4            u_part1      31.4 / 35.6
``cd_``   in     229.9            u_part7      230.9 / 229.9        62.7            u_part5      67.3 / 62.7
``cd_``   out    124.1            u_part7      191.6 / 124.1        18.6            u_part5      21.1 / 18.6
``hg_``   in     251.4            u_part4      337.4 / 251.4        65.4            u_part1      65.4 / 67.9
``hg_``   out    295.7            u_part3      295.7 / 327.7        23.3            u_part6      25.6 / 23.3
``pf_``   in     194.8            u_part5      233.0 / 194.8        78.0            u_part7      101.8 / 78.0
``pf_``   out    136.0            u_part0      136.0 / 165.3        12.8            u_part7      14.4 / 12.8
``cr_``   out    180.4            u_part3      180.4 / 247.5        60.7            u_part5      65.8 / 60.7
``pay_``  in     15.0             u_part0      15.0 / 67.4          22.6            u_part3      22.6 / 27.6
``pay_``  out    15.0             u_part0      15.0 / 61.3          65.7            u_part4      66.6 / 65.7
``egr_``  out    161.1            u_part3      161.1 / 165.7        31.8            u_part1      31.8 / 32.1
ring      in     8,531.9          u_part4      8,697.9 / 8,531.9    120.3           u_part3      120.3 / 120.7
ring      out    5,366.0          u_part7      8,531.9 / 5,366.0    100.7           u_part7      120.3 / 100.7
========  =====  ===============  ===========  ===================  ==============  ===========  ===============

Every group meets in every instance at both corners. The rows differ most in setup on the grants into the partitions, the decrements out of them and the copy credits (``hg_`` in, ``cd_`` and ``cr_`` out), by 67 to 86 ps, with at least 124 ps left. The least setup slack at a partition pin is 15.0 ps, on the reset's bound through the top's payload gates into ``u_part0``'s payload inputs, then 126.1 ps on the header bus. The least hold slack at a partition pin is 12.8 ps, on the free links out of the partitions, and 18.6 ps on the decrements out of them. Over all paths the worst setup slack is +15.0 ps at SS, on that reset path, and the worst hold slack +10.5 ps at FF. Mode ``shift`` gives the same hold and over 600 ps of setup slack.
