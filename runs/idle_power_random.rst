Idle power with random data on the idle lines (part-10, top-18 to top-19)
=========================================================================

Release 1.1 met the idle-power limit only while the lookup stage and the payload sources held their data lines while valid was low. With the testbench's random data on those lines the store idled at 17.41 of 59.48 mW, 29.3% of full load, against 15% (runs part-10 and top-18, typical corner). The limit is now judged on that figure, and the design meets it by itself: 7.90 of 58.90 mW, 13.4% (part-10 and top-19).

Where the idle power went
-------------------------

The idle-power check now gives, by level and port group, the power of each input line's port buffer, hold buffers and repeaters up to the line's first gate or register. On part-10 and top-18, in uW with random idle lines, with the cell counts of the eight partitions together:

==========================  ========================  ========================  ==================
Lines                       port buffers              hold buffers              repeaters
==========================  ========================  ========================  ==================
partitions, ``pay_*``       2,336 cells, 1,196        10,984 cells, 4,987       none
top, ``payN_*``             2,344 cells, 1,013        1,304 cells, 542          none
top, ``ing_*``              303 cells, 315            1,814 cells, 781          9 cells, 9
top, ``ring_i_*``           65 cells, 9               35 cells, 2               16 cells, 3
==========================  ========================  ========================  ==================

The other input groups draw under 2 uW each in idle, since the top's header bus and link registers hold their lines. ``ring_i_*`` is random at 100 MHz in both of the check's runs. The flops of the partitions' payload pin registers drew 0.63 mW more with random lines than with held ones, from their data pins alone, and the ingress's entry multiplexers 0.56 mW.

What asks for the hold buffers was read at FF on the same databases with the new hold-cause script (``make report-hold-causes``), which splits the delay that each line needs into the budget's minimum input delay, the pin register's clock arrival against the mean arrival that the constraints count from, the top's repair offset, the derate of the clock paths (the reference register's early launch and the pin register's late capture) and the register's own requirement net of its port buffer. Means in ps over the lines that need delay:

=======================  ============  =====  ======  =====  ======  ======  ========
Lines                    hold buffers  need   budget  clock  offset  derate  register
=======================  ============  =====  ======  =====  ======  ======  ========
partition ``pay_data``   1,232         36.6   10.0    -0.6   0       26.0    1.2
partition ``hb_data``    556           3.2    -20.0   -0.6   0       24.6    -0.8
top ``ing_data``         1,699         43.6   0       -1.9   30.0    41.0    -25.6
top ``ring_i_data``      35            21.8   0       -0.3   40.0    35.2    -53.1
top ``payN_data``        1,098         1.3    0       -127   30.0    31.9    66.8
=======================  ============  =====  ======  =====  ======  ======  ========

The clock paths' derate asks for the largest part everywhere. The pin registers' clocks arrive within about 2 ps of the mean at both levels, so no pin register asks for delay by a late clock. The top's payload lines end at the partition view's pins, whose hold time holds the partition's own tree, so their clock and register columns are large and cancel. At the top the 30 ps offset makes up two thirds of the ingress lines' need. On the top's payload lines only 130 of 2,048 lines needed any delay, at most 2 ps, and only with the offset, yet the repair had put 1,098 hold buffers there, because it ran on estimated parasitics with its margins. The partition's payload lines keep about 30 ps of hold slack at FF beyond what they need, and its header bus lines 31 ps; the partition was not rebuilt in this release, and that margin stays.

The fix
-------

All three parts were made together (Koyukuk-HDR design review, R24):

* The top passes each pipe's payload lines to its partition through an AND with the partition's ``payN_ready``, a register output, which is high at every edge at which the partition can take a beat. The ingress holds its lines at zero while ``ing_valid`` is low.
* The nets from each gated port to its port buffer, and from the buffer to its gate, are kept as they are, so that repair puts the hold buffers behind the gate. The payload inputs take no hold offset at the top, and the others 10 ps in place of 30 and 40 ps, as described below.
* The top's five event counters are each clocked only on their event, the ring read register only on an access, and each handle-grant index register and FIFO entry only when written (46 clock gates). Of the top's 5,773 registers 539 now have no clock gate, against 1,011.

The first build with the gates (top-19a) stopped at global route with three spine gcells over the routing reserve after repair, vertical, at x = 76 um, where the first partitions' header bus wires cross the spine. The placer had spread the ingress from x = 30 to 120 um (20 to 60 um before). Holding the ingress at the spine's west end, short of those pins at 47 um (top-19b), left one gcell, horizontal, at the spine's south edge at x = 160 um, where the count router had spread west along the header bus trunk; its first route had three more in the count router at x = 312 um. Two trial builds, in scratch copies at four threads, then took one further change each: the count router's cells a site apart in placement (top-19c), and a routability target of 0.7 in place of 0.8 (top-19d). Both routed globally with no congested gcell, at the first route or after repair, and top-19c was kept because it acts on the count router alone. Repair and global route of top-19c at four threads gave the same slack as the six-thread build of the same scripts.

The routed build top-19e met timing, but 60 ingress lines had their hold buffers in front of the port buffer, on the net from the port, where they switched with idle data (145 uW). That net is now kept too (top-19f). The whole sign-off run of top-19f failed on three counts besides the record's moved figures. The payload gates open on ``payN_ready``, which carries ``rst_n``, so the raw reset now reaches the partitions' payload pins; the crossing is listed in the top's configuration with its reason (see below). The die had grown to 212,433 um2 against the goal of 212,000, because the floorplan sized the spine from every cell of the top's netlist, and the 2,336 payload gates (204 um2), which stand beside their partition pins on the outer edges, made it three rows taller. The spine is now sized from the cells that stand in it, and the die is 211,906 um2 again. The levels check had found an earlier partition run under the build folder first; the partition's release run on the new RTL is the only one there now.

With the spine sized without the payload gates (top-19g) the die was 211,906 um2 and global route had no congested gcell, but the clock tree builder made 698 buffers where top-19f had 589, from sinks placed within a few um of the same places, and the store's full-load power rose to 59.60 mW, above release 1.1's 59.48 mW (idle with random lines 13.4%). Flat timing of top-19f had meanwhile shown that the top's hold offsets left 29 to 37 ps of hold on the inputs that took them (ingress 30.4 ps, ``free_ready`` 29.2, ``ring_i_data`` 37.1, scan inputs 32.3), now that flat timing reads the parasitics before the constraints as sign-off does. Both offsets are now 10 ps (top-19h), and those inputs keep 6.8 to 26.9 ps in flat timing. Top-19h has 866 fewer cells than top-19g, mostly hold buffers on the ingress lines, and its placement and tree are those of top-19g; the store's full load fell to 58.90 mW. Its sign-off run failed hold by 0.25 ps at FF on one scan path in the count router (``g_operation[5].index_q[6]`` to ``credits_q[16]``), which the routed repair had read at +5.3 ps on its own extraction. The routed repair now holds paths to 8 ps in place of 5, which added 123 hold buffers, and top-19 is the result.

Results
-------

``make check-idle-power`` on part-10 and top-19, typical corner::

   standard cells, full load: 58.902 mW (estimate)
   standard cells, idle with lines held: 6.904 mW, 11.7% of full load (not judged)
   standard cells, idle with random data on lines whose valid is low: 7.904 mW (estimate)
   idle with random lines over full load: 13.4%, limit 15%
   IDLE POWER PASS

In uW, release 1.1 (part-10, top-18) against this release (part-10, top-19):

=======================  ==========  =================  =================  =================  =================  =================  =================
Group                    Level       full, release 1.1  full, now          idle held, 1.1     idle held, now     idle random, 1.1   idle random, now
=======================  ==========  =================  =================  =================  =================  =================  =================
clock tree               top         3,121              3,554              2,378              2,686              2,378              2,686
clock tree               partitions  8,270              8,270              2,073              2,073              2,073              2,073
clock gates              top         181                188                89                 109                89                 109
clock gates              partitions  1,235              1,235              131                131                131                131
SRAM clock buffers       partitions  894                894                894                894                894                894
flops                    top         3,393              2,877              1,303              684                1,470              684
flops                    partitions  14,735             14,705             263                263                888                263
input and hold buffers   top         1,790              762                15                 12                 2,673              1,012
input and hold buffers   partitions  7,479              7,091              5                  5                  6,186              5
logic                    top         7,348              8,294              31                 13                 592                13
logic                    partitions  11,035             11,032             34                 34                 34                 34
store                                59,482             58,902             7,215              6,904              17,408             7,904
=======================  ==========  =================  =================  =================  =================  =================  =================

The check counts a line's cells as input and hold buffers only up to its first gate, so the top's payload and ingress gates and the hold buffers behind them now count as logic. In idle with random lines the top's own cells draw 4.50 mW, of which 1.00 mW are the port buffers of the gated lines (779 uW on the payload lines, 221 uW on the ingress lines) and 2.69 mW the clock tree, and the eight partitions 3.40 mW together. The top's clock gates take 0.62 mW off its flops in idle, but its clock tree, at 698 buffers against release 1.1's 605, draws 0.31 mW more; in top-19f, with 589 buffers, it drew 0.34 mW less than release 1.1's, and the store idled at 12.4%. The partitions' full-load power fell by 0.42 mW, since their payload lines no longer switch while the partition is not ready.

On top-19 the hold-cause script finds no hold buffer between an ingress or payload port and its gate. With the repair's 10 ps offset the ingress lines still ask for delay behind their gates, mostly for the clock paths' derate (38.8 ps), and the payload lines for none at the top.

Flat timing across part-10 and top-19 meets at both corners in both modes: setup +20.6 ps at SS, inside every partition as before, and hold +8.1 ps at FF (+2.9 on top-18). The payload inputs' worst flat setup slack at a partition pin rose from 26.4 to about 48 ps at SS, since the top's hold buffers are gone from them.

Release bars and a fresh clone
------------------------------

The release bars passed at both levels for release 1.2 (commit ``d3d9aff``): SIGNOFF PASS khdr_part with 30 checks, the record compared (part-10, on partition inputs that are those of the release commit), and SIGNOFF PASS khdr_top with 31 checks, the record compared (top-19). A fresh clone of ``d3d9aff`` with an empty HOME then ran ``make -j2 signoff`` (exit 0, 78 minutes) and ``make handoff HANDOFF_RUN=top-19`` (exit 0, clean tree), against the README's figures:

=====================================  ===========================  ===========================
Figure                                 README (working build)       fresh clone
=====================================  ===========================  ===========================
partition sign-off                     SIGNOFF PASS                 SIGNOFF PASS, 29 checks
top sign-off                           SIGNOFF PASS                 SIGNOFF PASS, 30 checks
flat timing, SS setup / FF hold        +20.6 / +8.1 ps              +20.6 / +8.1 ps
idle power, random / held lines        13.4% / 11.7%                13.4% (judged)
scan shift                             36 and 4 chains              36 and 4 chains pass
SLVT share, partition / top            0.8% / 1.3%                  0.8% / 1.3%
hand-off SDC comparisons               ten, at most 0.001 ps        ten, at most 0.001 ps
=====================================  ===========================  ===========================

The synthesized and final netlists, the SPEF files, the partition's SS Liberty view and the final DEFs of both levels are byte for byte those of the working build. The GDS files and the TT and FF views were not compared.

Not checked
-----------

* Only the typical corner was analysed, with one seed of the workload, and glitches are not counted. All figures are estimates.
* The raw reset now reaches the partitions' payload pins through the gates, since ``payN_ready`` carries ``rst_n``. Sign-off's crossing check lists this as a crossing taken on its reason alone: a beat that a partition takes at the edge at which ``rst_n`` falls may hold zeros or unsettled bits, and is cleared with the domain two edges later.
* Each ingress data line now has two hold chains, one behind its gate into the skid register and one behind the head register's multiplexer, where release 1.1 had one before the fork. They switch only with transfers.
* The partition was not rebuilt, so its payload lines keep their port buffers and hold buffers and its 30 ps of surplus hold slack at FF.
