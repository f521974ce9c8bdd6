Idle power of the whole store (part-8 to part-10, top-6 to top-17)
==================================================================

The idle-power check had judged one partition alone, with its ports taken from the testbench's dump. It now reads the top's routed netlist with the partition's routed netlist linked under each of ``u_part0`` to ``u_part7``, the top's SPEF and the partition's SPEF under each instance path, and gives every register of both levels the activity of its RTL register. Everything else is propagated from the registers and the top's ports. The limit of 15% is judged on the whole store with held idle lines.

The run used the final netlists and SPEF of part-8 and top-6 from the last sign-off run, with the RTL at the change to four top scan chains. The testbench's workload run (seed 1) was run twice, once with random data on lines whose valid is low and once with those lines held from the end of the workload window (``+hold_idle_data``). Power is at the typical corner. The whole check took about a minute and a half after the testbench was built, which takes about four and a half minutes with three threads.

::

   registers: top, 5773 in the netlist, 5773 with activity from the dump, 0.00% without
   registers: u_part0, 5991 in the netlist, 5991 with activity from the dump, 0.00% without
   cells: 240592 standard cells and 48 macros
   workload, random run: annotated pins 58717 of 876804 (6.7%), the rest propagated
   standard cells, full load: 61.568 mW (estimate)
   standard cells, idle with lines held: 7.956 mW (estimate)
   standard cells, idle with random data on lines whose valid is low: 18.080 mW, 29.4% of full load (not judged)
   macros, assumed: 148.0 mW; typical view, full load 166.040 mW, idle 165.930 mW (not counted)
   idle over full load: 12.9%, limit 15%
   IDLE POWER PASS

Results
-------

=====================================  ==================  ==================
Measure                                partition alone     whole store
=====================================  ==================  ==================
standard cells, full load              5.730 mW            61.568 mW
idle, lines held                       0.461 mW, 8.0%      7.956 mW, 12.9%
idle, random lines                     1.329 mW, 23.2%     18.080 mW, 29.4%
macros at the assumed power            18.5 mW             148.0 mW
=====================================  ==================  ==================

Each partition inside the store idles at 7.9% to 8.9% of its own full load with the lines held, close to the 8.0% of the partition alone. The top idles at 25.5% of its own full load, and its cells are 27.2% of the store's full-load power but 53.6% of its idle power.

By group, in uW and as a share of the store's full-load standard-cell power:

======================  ==========  ================  ================  ================
Group                   Level       Full load         Idle, held        Idle, random
======================  ==========  ================  ================  ================
clock tree              top         3,624 (5.9%)      2,741 (4.5%)      2,741 (4.5%)
clock tree              partitions  10,370 (16.8%)    2,352 (3.8%)      2,352 (3.8%)
clock gates             top         179 (0.3%)        82 (0.1%)         82 (0.1%)
clock gates             partitions  1,088 (1.8%)      131 (0.2%)        131 (0.2%)
SRAM clock buffers      partitions  895 (1.5%)        895 (1.5%)        895 (1.5%)
flops                   top         3,419 (5.6%)      1,314 (2.1%)      1,482 (2.4%)
flops                   partitions  14,792 (24.0%)    265 (0.4%)        890 (1.4%)
input and hold buffers  top         1,762 (2.9%)      53 (0.1%)         2,651 (4.3%)
input and hold buffers  partitions  6,753 (11.0%)     4 (0.0%)          6,321 (10.3%)
logic                   top         7,762 (12.6%)     76 (0.1%)         495 (0.8%)
logic                   partitions  10,923 (17.7%)    42 (0.1%)         42 (0.1%)
======================  ==========  ================  ================  ================

Cause of the top's idle share
-----------------------------

Every one of the top's 97 clock gates is closed in the idle window, so the top's idle power is its clock tree above those gates and its ungated registers. The spine's trunk and branch buffers (about 1.26 mW) and the leaf buffers of registers without a gate (about 0.81 mW) run at every edge, as do the buffers into the top's 97 clock gates (about 0.59 mW) and into the partitions' clock pins (0.09 mW). Of the top's 5,773 registers, 1,011 have no clock gate and draw about 1.3 uW each in idle: 367 in ``u_handle_grants``, 233 in ``u_count_router``, 199 in ``u_top_registers``, 91 in ``u_free_merge``, 74 in ``u_copy_sequencer`` and 47 others, ring and reset synchronizers included. The partitions' own coarse gates near the root leave them at 8%.

The store meets the limit with 2.1 points to spare, so nothing was changed. The margin would come from gates on the top's ungated register groups (the handle grants, the count router's remaining registers and the top's register file, enabled by their valid, grant or ring access), which stop about 800 registers and their leaf buffers. From the figures above that is worth about 1.5 mW of the 7.96 mW, or about 2.4 points of the ratio, an estimate that no run has checked. Random idle lines are not helped by gating: their cost is in the input and hold buffers of both levels, and the integration notes now require held lines.

Not checked
-----------

* Only the typical corner was analysed, and the macros have a typical view only. All figures are estimates.
* One seed of the workload. Combinational activity is propagated from the registers and ports, so glitches are not counted.
* The netlists are those of part-8 and top-6. The top's netlist has 34 scan ports and the RTL 36 since the change to four top chains, so the SDC's names of ``scan_in[34]``, ``scan_in[35]`` and their outputs match nothing. The testbench holds scan at 0 and every port of the netlist has activity from the dump, so the figures are not affected. The new netlists have not been analysed.
* ``ring_i_data`` is random at 100 MHz in both runs, since the testbench's ring noise is not held.

The check was seen to fail on a limit of 12% (``idle over full load: 12.9%, limit 12%``), on a missing top SPEF, on the partition's SPEF read under seven of the eight instances (25,091 drivers with loads and no parasitics), on activity files without ``u_part7``'s registers, and on the ports read under the scope of ``u_part3`` (2,682 input ports without activity).

On the final netlists
---------------------

The check ran again on part-9 and top-13, whose partition pins had moved off the spine corners, and on part-10 and top-17, whose coarse clock gates are sized before the tree is built and whose ports all have buffers. Both have 36 scan ports at the netlist and the RTL::

   part-9, top-13:   standard cells, full load: 63.595 mW (estimate)
                     standard cells, idle with lines held: 9.317 mW (estimate)
                     idle over full load: 14.7%, limit 15%
   part-10, top-17:  standard cells, full load: 59.783 mW (estimate)
                     standard cells, idle with lines held: 7.567 mW (estimate)
                     standard cells, idle with random data on lines whose valid is low: 17.592 mW, 29.4% of full load (not judged)
                     idle over full load: 12.7%, limit 15%
                     IDLE POWER PASS

===========================  ==============  ==============  ===============
Idle with lines held, uW     part-8, top-6   part-9, top-13  part-10, top-17
===========================  ==============  ==============  ===============
clock tree, top              2,741           3,665           2,699
clock tree, partitions       2,352           2,784           2,073
flops, top                   1,314           1,308           1,323
everything else              1,549           1,560           1,472
store, idle over full load   12.9%           14.7%           12.7%
===========================  ==============  ==============  ===============

In part-9 the partition's tree came out with 695 buffers and seven to nine levels (302 to 310 ps at SS) in place of part-8's 608 and seven (264 to 275 ps), and the top's tree, which is balanced on the partitions' mean register arrival, grew from 688 to 1,200 cells to delay the top's own registers by as much. The store kept 0.3 points below the limit. The cause was the partition's three coarse clock gates, which went into the tree builder as ICGx1 and headed branches of over a thousand registers: the builder made the branches below them deep and then took every other branch as deep to balance them. Sized to ICGx8DC before the tree is built, they give 374 buffers, six levels and 261 to 281 ps. The top's tree falls to 648 cells in top-14 and 656 in top-17, its mean ``clk`` arrival from 546 to 470 ps at SS, and the store idles at 12.2% in top-14 and 12.7% in top-17.

The top's own cells still draw more in idle than the eight partitions together (4.17 of 7.57 mW), with 2.70 mW in its clock tree and 1.32 mW in its ungated registers. The gates on the top's ungated register groups described above were not made.
