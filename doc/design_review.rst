Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan, each working concrete cases through it. Rows R16 to R22 come from a reading of the signed-off design as it would be handed to chip integration, row R23 from the top's whole sign-off run after their closure, row R24 from the idle power of the released design with random data on its idle lines, row R25 from the hand-over of the released layouts as the frozen base for changes in metal, row R26 from a driver that reads stores of release 1.3 and of a later metal revision, and rows R27 and R28 from bursts of count operations on one home and from the supply path between the levels. Each row gives the failing case that was shown, its severity, the change made to the plan, the test or run that covers it, and where that cover stands.

.. list-table::
   :header-rows: 1
   :widths: 5 25 7 25 20 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - R1
     - The first latency table skipped the label table's sampling edge and the bank write register, so a header write ended at edge 9, and a reserved spine register made it 10, against a limit of 9.
     - serious
     - Beat 0 leaves one edge after acceptance, the bus is one trunk with one mid-spine register, and the table lists every register and ends at edge 7.
     - Header latency script (every copy, all eight pipes, at most 9 edges); placed timing of the trunk's longest hop.
     - Latency check: 768 copies, worst 8 edges (6 and 7 with the bus free). Flat timing of the routed levels: the header bus keeps 142 ps of setup slack at SS.
   * - R2
     - A copy dropped for a zero BitString was invisible, so the payload source kept sending its payload and every later copy on that pipe took the previous copy's payload, and the pointer was freed early.
     - serious
     - The payload tag is the pointer, a dropped copy still reaches its partition as a discard entry that consumes its payload and sends a decrement, SET counts copy transfers, and a mismatched payload is consumed and counted.
     - Bench run ``test=directed``: a dropped copy followed by copies on the same pipe, a packet whose copies are all dropped, a mismatched tag, and no pointer freed before its last payload beat.
     - ``test=directed`` passes.
   * - R3
     - A station needs two ring cycles or more for a core-domain access and the ring has no ready, so frames could be lost.
     - minor
     - The master keeps one frame in the ring, and the addressed station holds it until the access completes.
     - Bench run ``test=ring``: back-to-back label writes and counter reads to one station and to neighbouring stations.
     - ``test=ring`` passes.
   * - R4
     - With a registered ready and synchronous resets, a transfer was retired at the edge at which the receiving register reset, and ring frames just after the ring reset were lost without trace.
     - serious
     - Every ready is forced low as soon as its reset asserts and rises one edge after release at the earliest, and the interface specification states the window after the ring reset in which frames may be lost.
     - Bench runs ``test=core_reset`` (reset asserted at several points within a cycle with ingress and payload transfers in flight) and ``test=ring_reset`` (a frame in each of the first seven ring cycles after release).
     - ``test=core_reset`` and ``test=ring_reset`` pass.
   * - R5
     - A core reset shorter than a ring cycle, falling between the acknowledge's synchronizer stages, let the station answer cleared data with good status.
     - serious
     - Each ring station synchronizes ``rst_n`` into ``ring_clk`` itself and answers status 2 for any access during which it is seen.
     - Bench run ``test=ring_core_reset``: ``rst_n`` at its minimum length in each core cycle of one ring access.
     - ``test=ring_core_reset`` passes.
   * - R6
     - The top's grant FIFO is shallow, so a freed handle could not be returned, the free waited for the next packet, and at the end of a burst the pointer was never freed.
     - serious
     - Each home keeps a free list of its 128 handles and feeds the top's FIFO as credits allow, and a free waits only for its own link's credit.
     - Bench run ``test=grant_fifo``; the count message model with a one-entry grant FIFO and stopping ingress, checked for deadlock (``make model``).
     - ``test=grant_fifo`` passes; both models pass, and the message model without the fix deadlocks.
   * - R7
     - A clock gate enabled only by valid stays closed during reset, so the joiner's control outputs stayed unknown.
     - minor
     - Each clock gate's enable includes its domain's reset.
     - Four-state simulation from an unknown start, every control output known after reset.
     - Four-state check passes. The mutant that drops the reset term from the lookup stage's gate survives, because nothing reads those registers while their reset valid is 0.
   * - R8
     - About 1,000 to 1,200 east-west wires cross the spine's widest section on M2, M4 and M6, about 45 um of routing, far more than a 12 um channel.
     - serious
     - The spine is sized from its wiring at about 60 um, the 12 um limit applies between partitions and to the die edge, the trunk no longer doubles back, and the first die is about 660 x 335 um.
     - Top floorplan with the partition abstracts and their pin order, taken to global route with no overflow in the spine; the floorplan check in CI.
     - Routed top (top-3): no overflow after repair, 2 tracks in the first global route at a partition's ring-pin corner; the route stage now fails on any spine overflow.
   * - R9
     - Taps, hold buffers on about 670 macro inputs, scan flops and repair take a 143 x 119 um outline from 54% to about 58 to 62% placed utilization.
     - serious
     - The outline is sized from placed area, about 150 x 125 um, and set again from the first placed run.
     - Floorplan check in CI on the placed partition; the utilization figure of sign-off on the routed one.
     - Floorplan check passes at 53.9% placed in 147.6 x 123.0 um; 57.2% routed at sign-off (part-8), with the clock tree and the hold buffers, those of the payload inputs included.
   * - R10
     - Sign-off adds the assumed macro power to the Liberty's own clock-pin energy (about 2.85 mW a pin at 1.06 GHz), so IR runs drew about twice the assumed macro power.
     - minor
     - The project states what its IR runs draw for each macro, and either removes the Liberty energy in run-time copies of the views or carries it as margin.
     - A partition layout run with macro power per instance against the assumption and IR drop at most 1.0%; the top with its feed points at most 2.0%.
     - Partition: 0.59% at sign-off (part-8), each macro drawing the assumed power plus its Liberty clock-pin energy as margin (6.99 mW per 256x128). Top grid: 1.65% on VDD and 1.89% on VSS against 2.0% in the top's whole sign-off run (top-6), each partition drawing its own run's 44.8 mW.
   * - R11
     - A queue entry is a few tens of bits, so the whole accepted depth range moves the partition by only 3 to 4%, although the requirements say that depth sets most of the area.
     - minor
     - None to the plan: the depth is set within 16 to 48 to come nearest 22,000 cells, and if no depth comes within 10% the planned size is corrected from the measured count, with nothing added or removed for size.
     - First synthesis, cells by module at depth 32 (Koyukuk-HDR specification, section Sizing).
     - Done: 15,648 cells at depth 32, depth set to 48 (16,674 cells) and the planned size corrected.
   * - R12
     - The partitions' reset synchronizers release up to a cycle apart from the top's.
     - serious
     - The top's credit and grant counts start at zero, and each partition hands them out only after its own reset has ended and its count entries are cleared.
     - Bench runs ``test=both_resets`` and ``test=core_reset``, released at a random phase, sending in the first cycle that ``ing_ready`` allows.
     - ``test=both_resets`` and ``test=core_reset`` pass.
   * - R13
     - The lookup stage has sent beats 0 and 1 and copy 1 of 3 when ``rst_n`` pulses, and only the payload sources and the buffer manager are reset with the core. After the release it offers copies 2 and 3 with no header. A sequencer that took them would queue discard entries with a reset-value handle and pointer and send a stray SET, their payloads would never come, and the pipe would hang.
     - serious
     - None to the design. The ingress expects beat 0 after the core reset and ignores any other kind, counting it in ``INGRESS_ERRORS``. The interface specification now says that the lookup stage need not be reset with the core.
     - Bench run ``test=core_reset``, which ends with the lookup stage kept out of the reset and the packet cut after one to four of its transfers, with the next one held on the port or offered after release, then later packets, a full copy queue on every pipe, and every counter at rest.
     - ``test=core_reset`` passes.
   * - R14
     - The synchronized reset asserted asynchronously into the synchronous reset logic of ordinary flops. A reset falling near a clock edge could clear some registers of a transfer before the edge and others after it (a ring station's label-write request with a half-cleared address, which the core then writes into the label table), and static timing could not check those paths.
     - serious
     - Two stages without a clear after each reset synchronizer, so a domain's reset asserts on the second edge after the raw reset falls and releases on the fourth after it rises. The minimum core reset is now 40 ns, because each station sees ``rst_n`` two ``ring_clk`` edges later than before.
     - The reset check (``make check-resets``), which runs the bench's four reset runs with a checker in every reset synchronizer that fails when its output changes between edges of its clock. Bench runs ``test=core_reset``, ``test=ring_reset``, ``test=both_resets`` and ``test=ring_core_reset`` with the new windows and minimum lengths.
     - The reset check and all bench runs pass. The top's crossing check then found the raw reset, through ``ing_ready``, in the ingress's own state, so the ingress now reads its registered ready; the crossing check of both levels passes.
   * - R15
     - The payload and free budgets leave 443 ps after the clock edge at the ``clk`` pin, and the egress 488 ps. A tree of about 300 ps to the east partitions leaves about 140 ps for the partition's tree, the register and the output driver. Inputs may change at the edge, so about 290 payload inputs per partition need hold delay matching that latency, which the area estimate did not count.
     - serious
     - Port budgets count from the mean clock arrival at the registers of the level being timed, and integration balances the chip's tree to the top's insertion delay, which the integration notes give. The top's tree is balanced on the partitions' mean register arrival, taken from their final netlist and parasitics. The revised partition budget lets the payload inputs change 10 ps before the mean arrival, so the partition holds them itself, and those hold buffers are in its area.
     - Flat timing of both routed levels with every partition's parasitics, at SS and FF in both modes, with slack per port group and each partition's mean arrival against the top's; sign-off's check that port registers lie within 30 ps of the mean.
     - Flat timing meets: the payload inputs keep 21.2 ps of hold at FF (-4.9 ps under the first budget), the worst setup is +23.5 ps at SS, and the partitions' mean arrival lies 0.5 to 10.1 ps before the top's at SS.
   * - R16
     - The top's scan chain 0 held its 5,687 ``clk`` flops, about three times a partition chain (1,969), so it alone set the shift time of every pattern: 56.9 us at 100 MHz.
     - moderate
     - The top has four chains (``TOP_SCAN_CHAINS``, 36 chains in all): three for ``clk``, each a band of the spine by height walked east along its south half and back along its north half, and one for ``ring_clk``. Each chain holds one clock, so none needs a lockup latch. The constraints' chain lists, the interface specification and the integration notes follow.
     - Scan shift simulation through all 36 chains of the top and the four of the partition at 10 ns (``make check-scan``), which now also fails when a top chain is longer than the longest partition chain.
     - Fails on release 1.4 (runs part-16 and top-23): every chain shifts, but the top's ``clk`` chains hold 2,312 flops against a partition's 2,099, 23.1 us a pattern, since the free merge's eight-entry FIFOs added 1,216 ``clk`` flops at the top and the locked constraints fix its four chains (pending list). It passed on runs part-10 to part-15 and top-17 to top-22, with top chains of up to 1,896 flops.
   * - R17
     - Five mutants of the top's draw (and five of the partition's) survived sign-off. Each changes only a register, a memory pin or a reset synchronizer edge that no port shows, such as a header SRAM enable held at 1 or a core reset released on the third edge, and the sign-off bench may not reach inside the design.
     - minor
     - None to the design. Checkers bound into the RTL hold each stated behaviour at its wrapper or register (memory enables low with no access, release on the fourth edge, read-bank load, lookup gate and valid under reset, grant order). Each catchable survivor is a fault of its level's sign-off configuration. Two lookup stage mutants are proved equal outside reset for resets of two edges or more, and one partition mutant unreachable, by unbounded proofs.
     - ``make check-internal`` (twelve testbench runs with the checkers), the sign-off ``faults`` check (five faults at the top, four at the partition), ``make prove-mutants`` (six tasks).
     - Sign-off's counts stay 27 of 30 and 18 of 20 at each level. The internal checks catch 0 of the ten survivors before and 9 after, and the tenth is proved unreachable. All pass on runs part-10, top-17 and top-18.
   * - R18
     - The top's global-route guard had been loosened to let two spine gcell edges go over the 30% routing reserve, because the ring hop and the free links leave a partition's corner side by side. With the repair buffers at the block pins gone (R20), nine gcells beside the partitions' corners went over the reserve at the first route and five after repair.
     - moderate
     - The partition's ring and free pins keep 10 um off the spine edge's corners and stand two slots apart, and the guard is back to no spine gcell over the reserve.
     - The top's global route stage, which fails on any spine gcell over the reserve after repair, and on any gcell over the whole capacity.
     - Runs top-13 to top-17: no gcell over the reserve at the first route or after repair (top-6: one after repair; the run before the pins moved: five). Run top-18, with denser M3 straps (R23): one at the first route and none after repair. Run top-19: none at the first route or after repair.
   * - R19
     - The idle-power limit is the store's, but the check measured one partition (8.0%). The top's spine tree runs down to its 97 clock gates in idle, 1,011 of its 5,773 registers have no gate, and random data on idle input lines toggles the input and hold buffers of both levels.
     - moderate
     - Idle power is judged on the whole store: the top's netlist with the partition's under every instance, both levels' parasitics and every register's activity from the workload run. The interface specification and the integration notes require the lookup stage and the payload sources to hold their data lines while valid is low. The coarse clock gates of both levels take the strongest gate cell before the tree is built.
     - ``make check-idle-power`` (whole store, held lines judged, random lines reported).
     - Passes on runs part-10 and top-18: the store idles at 12.1% of full load with held lines (limit 15%) and at 29.3% with random lines (not judged); on top-17 at 12.7% and 29.4%. On part-8 and top-6 it was 12.9%. On part-9 and top-13 it rose to 14.7%, because the partition's coarse clock gates went into the tree builder as its weakest gate cell and both levels' trees grew deep; those gates now take the strongest gate cell before the tree is built (run record Idle power of the whole store). The held-line requirement was replaced by R24, which gates the lines inside the store and judges the random-line figure.
   * - R20
     - The top grew from 16,123 synthesized cells to 41,712 routed: 12,548 repeaters (about 7,000 of them cures against switching neighbours on every net into or over a partition, which no limit asks for), 7,328 hold buffers (a 15 ps margin on every path, and padding of ends that already met it), 4,969 port buffers and 688 clock cells.
     - moderate
     - The layout tool's cures for nets into or over blocks and its hold padding are turned off. The hold margin is 5 ps, with the input ports' minimum delay lowered by 30 ps on ``clk`` and 40 ps on ``ring_clk`` during repair to stand for the earlier reference of flat timing at FF, and the routed repair gives setup slack beyond 15 ps back for area.
     - Cells by class from the final netlist (``make report-cells``) and flat timing of both levels at SS and FF in both modes.
     - Run top-17: 32,550 routed cells (hold buffers 4,533, repeaters 6,502, port buffers 5,018, clock 656); flat timing met at +20.6 ps setup at SS and +5.1 ps hold at FF. Run top-18: 32,716 (hold buffers 4,847, repeaters 6,468, port buffers 5,018, clock 605); flat timing meets at +20.6 ps and +2.9 ps.
   * - R21
     - The CI script named the four tools, and the top's layout stages called commands and options that only the layout tool has.
     - minor
     - The check that the tools are installed is ``tools/installed.sh``, and the layout tool's own commands of the top's stages are procedures in ``tools/layout_hooks.tcl``, which the top's settings source.
     - A search of the checkout outside ``tools/`` for the four tools' names and for the layout tool's own commands.
     - Neither finds anything outside ``tools/``. ``tools/installed.sh`` was seen to fail with a reduced ``PATH``.
   * - R22
     - The port budgets gave flat slack per port group over all eight instances together, so a context where the one constraint set fails could hide behind a better one.
     - minor
     - Flat timing also reports each group's worst instance and the worst of the south row against the mirrored north row.
     - Flat timing of both levels (``make flat-timing``), which fails when a group is timed in fewer than all eight instances.
     - Runs part-10 with top-17 and with top-18: every group meets in every instance, the rows within a few ps on most groups (Koyukuk-HDR port budgets, section Flat slack in every context).
   * - R23
     - After the closure of R16 to R22 the top's whole sign-off run (top-17) read a static IR drop of 2.051% on VSS against the top grid's 2.0% share, 14.4 mV over the dense logic of the ingress and the copy sequencer at the spine's west end (VDD 1.94%). Of the 14.4 mV the cells' M1 rails held 6.7 mV, on their way to M3 straps 10.8 um apart, and the one-row stacks from M3 to M8 about 5 mV.
     - moderate
     - The top's M3 straps stand 7.2 um apart for each supply, so that the rails are two thirds as long and the stacks half as many again.
     - The ``ir`` check of the top's whole sign-off run, on both supplies against the 2.0% share, and the global route stage's guard on the spine's routing reserve.
     - Run top-18: VDD 1.20%, VSS 1.23%, and no spine gcell over the reserve after repair (one at the first route). A build with the straps 5.4 um apart put two spine gcells over the reserve after repair and stopped (run record Top rails and the VSS drop at the spine's west end).
   * - R24
     - With random data on the ingress and payload lines while their valid is low, the store idled at 29.3% of full load (17.41 of 59.48 mW, runs part-10 and top-18) against 15%, and met the limit only if every upstream source held its lines. 8.86 mW of it was in the port buffers and the hold buffers behind them: 6.19 mW on the partitions' payload inputs and 2.67 mW at the top, on the payload and ingress lines.
     - serious
     - The top passes each pipe's payload lines to its partition through a gate on the partition's registered ready, and the ingress holds its lines at zero while ``ing_valid`` is low. The nets from the port buffers to these gates are kept, so that the hold buffers that repair adds sit behind the gates. The payload inputs take no hold offset at the top, and the other inputs 10 ps in place of 30 and 40, as flat timing showed them 29 to 37 ps of surplus hold. The top's event counters, its ring read register and the handle grants' index registers and FIFO entries are clock-gated on their events, writes and accesses.
     - The idle-power check, which judges the random-line figure against 15% and reports the held-line figure beside it. The testbench's runs, header latency, four-state, reset, internal, scan and proof checks and the mutant counts for function.
     - Runs part-10 and top-19: the store idles at 13.4% of full load with random lines (7.90 of 58.90 mW) and 11.7% with held lines, against 29.3% and 12.1% in release 1.1, and full load fell from 59.48 to 58.90 mW. The testbench's runs, latency, four-state, reset, internal, scan and proof checks pass. Sign-off's mutant counts are 27 of 30 and 18 of 20 in the partition and 26 of 30 and 18 of 20 at the top, where the rewritten counters moved one draw onto a counter bit that changes only after 2^26 packets; a proof answers it (run record Idle power with random data on the idle lines).
   * - R25
     - Release 1.2's layouts held no spare cell. A change needed after the masks are made, such as the read-only revision register planned for the ring stations (0x06 at the top, 0x44 in each partition), would then take every layer again: new cells mean new base layers.
     - serious
     - Both levels carry spare cells in their base layers, in clusters of a planned mix (inverters and buffers of two strengths, NAND and NOR of two to four inputs, AOI, OAI, XOR, XNOR, an AO22 as the 2:1 multiplexer, tie cells and two scan flops), on tiles that cover the standard-cell area and denser beside the ring stations and their register blocks, the event counters, the count unit, the copy sequencer and the payload gates. The cluster beside each ring station holds a pack for two changes of the size of the revision register. Inputs are tied, outputs open, gates and ties kept through repair, the tree, routing and fill; the spare flops stand outside the scan chains. They are placed once the design's cells are legalized, so that no cell of the design moves for them.
     - The cluster report (``make check-spares``), which fails when a register lies beyond the stated reach from every cluster (40 um in the partition, 60 um at the top), and the whole sign-off runs of both levels with the spares, with flat timing, scan, idle power and the fresh-clone rebuild of the release commit.
     - Release 1.4 (runs part-16 and top-23): 329 and 579 spare cells (1.25% and 1.60% of the levels' cells), none in use, no register farther than 35.9 um from a cluster in the partition and 55.2 um at the top. ``make check-spares`` was seen to fail on a partition whose spares had no supply yet, with a reach of 30 um, and on release 1.2's partition. Release 1.3.1 made its change in metal through release 1.3's spares (run records Spare cells for changes in metal, and Release 1.3.1, a revision register made in metal).
   * - R26
     - A driver reads a store of release 1.3 and one of a later metal revision and cannot tell them apart, because both read ``ID`` as 0x4B484452 and no register gives the release.
     - moderate
     - The read-only ``REVISION`` register at 0x06 in the top station and 0x44 in each partition station reads the release (0x00010301 for release 1.3.1, made in metal on release 1.3, and 0x00010400 for release 1.4, in the RTL), and release 1.3 answers status 3 at both addresses. A write to it answers status 3 and changes nothing.
     - The testbench's reads of ``REVISION`` at all nine stations (the value, a write answered with status 3, and the value unchanged after it) and its probes of unused addresses, and the whole sign-off runs of both levels.
     - Release 1.4 (layouts part-16 and top-23); release 1.3.1 was signed off at both levels on its change in metal (run record Release 1.3.1, a revision register made in metal)
   * - R27
     - Each home's ``co_`` link held four credits against a round trip of six cycles (the router's output register, the count unit's pin register, its input buffer, the take, the ``co_credit`` register, the router's credit register and its counter), so a home took at most four operations in six cycles. Eighty discarded copies of one packet, alternating pipes 0 and 1 with their payloads consumed a cycle apart, freed the pointer 55 cycles after the last payload beat against 32, and 352 discarded copies, 44 on each pipe, 243 cycles after. The ``pf_`` link had the same four credits against a six-cycle round trip, and sixteen frees of one home left at gaps of 1, 1, 1 and 3 cycles.
     - serious
     - ``OPERATION_BUFFER_DEPTH`` and ``FREE_FIFO_DEPTH`` are 8, and the count unit's free queue holds eight, so both links carry one operation or free a cycle. The ``cd_``, ``hg_`` and ``cr_`` links were checked against their rates and keep their depths.
     - The rate cases at the end of the testbench's count-protocol run (the discard bursts of 20 to 352 copies and the sixteen frees of one home), which fail on the depths of four. The hand-out proof, which now checks that every ``co_`` credit is kept when an operation is taken in a hand-out edge.
     - Release 1.4 (layouts part-16 and top-23)
   * - R28
     - A partition's IR run fed every point of its M6 supply pins, while the top ties to them only through its M7 band on the partition's centre column, so the drop along the pins from cells and macros up to 70 um east and west of the band was in neither run. Fed at the band alone, the partition dropped 7.62% on VDD and 6.67% on VSS against its 1.0% share.
     - serious
     - The top's grid adds an M7 pair every 10.8 um across each partition, tied to every M6 pin it crosses, and the partition's IR run is fed only at those crossings, as the top's grid stage writes them.
     - The ``ir`` check of the partition's whole sign-off run, fed at the crossings, and sign-off's ``rebuilt`` check of the top, which compares the partition's committed feed points with the top's grid.
     - Release 1.4 (layouts part-16 and top-23)
