Koyukuk-HDR release 1.2
=======================

Release 1.2 is the store at commit ``d3d9aff``: the top ``khdr_top`` with eight instances of the hardened partition ``khdr_part``, in ASAP7 at 1.06 GHz. Both levels are signed off. Against release 1.1 it meets the idle-power limit with random data on the ingress and payload lines while their valid is low, which the store must now do by itself, where release 1.1 met it only while the chip's sources held those lines (Koyukuk-HDR design review, R24). The partition's layout is that of release 1.1 (run part-10); the top is laid out again (run top-19).

What changed
------------

* The top passes each pipe's payload lines to its partition through an AND with the partition's ``payN_ready``, and the ingress holds its lines at zero while ``ing_valid`` is low. The hold buffers that these lines need are placed behind the gates, since the nets from each port to its buffer and from the buffer to its gate are kept as they are.
* The top's five event counters, its ring read register and the handle grants' index registers and FIFO entries are clock-gated on their events, accesses and writes (46 gates). Of the top's 5,773 registers 539 have no clock gate, against 1,011.
* The top's repair takes no hold offset on the payload inputs and 10 ps on its other inputs, in place of 30 ps on ``clk`` and 40 ps on ``ring_clk``, which flat timing showed to be 29 to 37 ps more than needed.
* The top's routed repair holds paths to 8 ps in place of 5 ps, since sign-off's extraction read one scan path 5.5 ps shorter at FF than the repair's own.
* The top's placement holds the ingress at the spine's west end and places the count router's cells a site apart, and the spine is sized from the cells that stand in it, without the payload gates on the outer edges.
* The idle-power check judges the figure with random idle lines against 15% and reports the held-line figure beside it, with the power of every input line's port buffer, hold buffers and repeaters by port group. A new script (``make report-hold-causes``) gives what asks for the hold delay on each input line. Flat timing reads the parasitics before and after the constraints, as sign-off does.
* The interface specification allows any value on a valid/ready item's lines while valid is 0, and the integration notes no longer ask the chip to hold them.

Figures before and after
------------------------

Standard-cell power of the whole store at the typical corner, in mW (``make check-idle-power``; estimates):

======================================  ===================  ===================
Measure                                 release 1.1          release 1.2
======================================  ===================  ===================
full load                               59.48                58.90
idle, random data on the idle lines     17.41 (29.3%)        7.90 (13.4%)
idle, lines held                        7.22 (12.1%)         6.90 (11.7%)
top's own cells: full / idle random     15.83 / 7.20         15.68 / 4.50
eight partitions: full / idle random    43.65 / 10.21        43.23 / 3.40
======================================  ===================  ===================

By class, with random idle lines, the top's flops fell from 1.47 to 0.68 mW and the input lines' port and hold buffers of both levels from 8.86 to 1.02 mW; the top's clock tree rose from 2.38 to 2.69 mW, with 701 clock cells against 605 (run record Idle power with random data on the idle lines).

==================================  ====================  ====================
Top (sign-off runs)                 top-18                top-19
==================================  ====================  ====================
setup slack, SS                     +24.6 ps              +29.8 ps
hold slack, FF                      +3.2 ps               +2.7 ps
static IR drop, VDD / VSS           1.42% / 1.344%        1.178% / 1.340%
power (with the assumed macros)     371.7 mW              369.9 mW
synthesized cells                   15,743                18,135
routed cells                        32,716                32,811
hold buffers                        4,847                 1,918
clock cells                         605                   701
die area                            211,906 um2           211,906 um2
SLVT share of cells                 4.5%                  1.3%
flat timing, SS setup / FF hold     +20.6 / +2.9 ps       +20.6 / +8.1 ps
==================================  ====================  ====================

Sign-off
--------

=====================================================  ============================================
Run                                                    Verdict
=====================================================  ============================================
partition, release bars (``--release``)                SIGNOFF PASS khdr_part: 30 passed, the record compared (part-10)
top, whole sign-off run with ``--record``              SIGNOFF PASS khdr_top: 30 passed (top-19)
top, release bars (``--release``)                      SIGNOFF PASS khdr_top: 31 passed, the record compared (top-19)
flat timing, SS and FF, modes ``func`` and ``shift``   FLAT TIMING PASS in all four, worst setup +20.6 ps at SS, worst hold +8.1 ps at FF
project checks                                         pass: header latency, four-state after reset, reset synchronizer edges, internal checks, mutant proofs, scan shift on 36 and 4 chains, SLVT share, idle power
``make signoff`` and ``make handoff`` from a clone     exit 0 (a clone of ``d3d9aff`` with an empty HOME, 78 minutes): SIGNOFF PASS khdr_part and khdr_top, every project check passed, netlists, SPEF, the partition's SS view and the final DEFs equal to the working build's, ten SDC comparisons passed
=====================================================  ============================================

The runs are part-10 and top-19 (runs table). Their records are Idle power with random data on the idle lines, and, for the partition, those of release 1.1.

Views
-----

``make handoff HANDOFF_RUN=NAME`` writes the views into ``build/handoff`` with a manifest of every file, its run, commit and checksum (Koyukuk-HDR integration notes, section Hand-off views):

* the partition's LEF abstract and its Liberty views at SS, TT and FF;
* the final database, DEF, netlist, SPEF and GDS of the partition and of the top;
* the committed constraint sets of both levels, and standalone SDC for each level, mode and corner (partition at SS, TT and FF, top at SS and FF), each checked against the committed constraints to 1 ps on every endpoint;
* the slack tables of that check.

The budget history is the Koyukuk-HDR port budgets: the first and the revised partition budget, and flat slack under each, by port group and by instance.

Estimates
---------

The SRAM macros have a typical Liberty view only, derated by 10% at SS and FF, and no layout (they are empty cells in both GDS files). Every figure that rests on them is an estimate: the partition's Liberty views and every path through a macro, the power figures and the static IR drop (which assume 4 mW per 256x128, 2 mW per 128x64 and 0.5 mW per 64x28 macro), and idle power.

Known weaknesses and listed misses
----------------------------------

Nothing is waived, and ``signoff/pending`` is empty. The weaknesses are written down where they are measured:

* Listed miss: sign-off's mutant counts at the top are 26 of 30 and 18 of 20, against 27 of 30 in release 1.1, which this release was to keep. The top registers' event counters were rewritten for their clock gates, and the draw, which follows each expression's text, moved from a caught mutant of the access error onto bit 26 of the packet counter's increment. That bit changes only after 2^26 packets, which no run of the locked testbench reaches. An unbounded proof (``make prove-mutants``) shows every counter adding exactly its event from any start state and fails with that mutant, and the top's fault list runs it. The partition keeps 27 of 30 and 18 of 20. The other survivors are those of release 1.1, answered by internal checks and proofs.
* The raw core reset reaches the partitions' payload pins through the top's payload gates, since ``payN_ready`` carries ``rst_n``. A beat that a partition takes on its registered ready at the edge at which ``rst_n`` falls may hold zeros or unsettled bits, and is cleared with the domain; sign-off's crossing check takes this on its reason alone. The testbench's reset runs, each in mid-traffic, pass.
* The top's clock tree came out with 701 clock cells against 605 in top-18, from the tree builder's clustering of nearly the same sinks, and draws 2.69 mW of the store's 7.90 mW in idle with random lines. A build whose spine was three rows taller (top-19f) had 589 and idled at 12.4%.
* Idle power is an estimate at the typical corner, with one seed of the workload and without glitches. The partitions have no payload gates of their own, so a partition used outside this top sees whatever drives its payload lines; its payload lines keep 10,984 hold buffers in the eight partitions, about 30 ps of hold slack at FF beyond what sign-off needs.
* Each ingress data line has two hold chains behind its gate, one into the skid register and one behind the head register's multiplexer, where release 1.1 had one before the fork.
* The top's routed repair keeps an 8 ps hold margin on its own paths, since sign-off read one path 5.5 ps shorter than the repair had; sign-off's hold slack on the top is +2.7 ps and flat timing's worst hold slack +8.1 ps. The repair's hold offsets are 10 ps on the top's inputs, sized on one flat run; the ring's inputs keep 6.8 ps in flat timing.
* The top's ``ring_clk`` tree is not balanced on the partitions' ring registers, which arrive 4 to 13 ps before the top's.
* IR figures, power and every path through the SRAM macros rest on their typical-only views and the assumed macro power, and are estimates. The top's static IR drop (1.178% on VDD and 1.340% on VSS against 2.0%) rests on the assumed bump map.
* The standalone SDC restates the reset bounds only for paths that start at a port. The top has no standalone SDC at TT.
* Sign-off's DRC judges no marker in the 14 to 17 rules that stock blocks break too, and runs on a sample of windows.

Earlier releases
----------------

Release 1.1 (commit ``410b01b``) had the same partition and met the idle-power limit only with held idle lines (12.1%; 29.3% with random lines). Release 1.0 (commit ``4fc9837``) left the top's static IR drop on VSS open at 2.051% against 2.0%.
