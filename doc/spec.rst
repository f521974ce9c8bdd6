Koyukuk-HDR specification
=========================

Koyukuk-HDR is the per-copy header store of a router's traffic manager for BIER multicast. It stores each packet's 64-byte BIER header once, and for every copy sends a rewritten header on the copy's egress pipe, followed by the copy's payload, at one 256-bit beat per cycle per pipe (about 270 Gb/s at 1.06 GHz). It also keeps a reference count per payload and frees the payload pointer to the buffer manager when the last copy has left. The block is built in ASAP7 for 1.06 GHz at the slow corner (SS, 0.63 V, 100 C).

The design has two levels. Eight instances of one hardened egress partition (``khdr_part``), one per egress pipe, each hold a header store, a copy queue, an egress joiner and the reference counts of 128 payload handles. The top level (``khdr_top``) holds the ingress, the copy sequencer, the header bus, the count router, the free merge and the top's register ring station. The ports, registers and the outcome of every meeting of requests are given in the Koyukuk-HDR interface specification. This document gives the structure, the timing and the physical plan.

Data flow
---------

1. Ingress. The lookup stage sends each packet's header as two beats (beat 0 with the encapsulation and BIER fixed fields, payload pointer and length; beat 1 with the 256-bit BitString), then one copy transfer per copy with its forwarding bit mask, pipe and neighbor. A skid buffer behind a registered ``ing_ready`` takes the transfers.
2. Payload handle. On beat 0 the top takes a payload handle, {home[2:0], index[6:0]}, from a small grant FIFO per partition, choosing the home round-robin among those with a handle waiting. Each home keeps its own free list of its 128 handle indices and feeds the top's FIFO as credits allow.
3. Copy sequencer. For each copy the new BitString is the remaining BitString AND the mask, and the mask's bits are then cleared from the remaining BitString. A copy whose new BitString is zero goes to its partition as a discard entry, because its payload source still delivers one payload for it. Every copy transfer takes one copy-queue credit of its partition. The header bus carries one copy every two cycles.
4. Header bus. One 256-bit trunk runs east along the spine, registered at the west end and once at mid-spine. Each partition has its own select line. Beat 0 leaves one edge after the copy is accepted, with neighbor, handle, entry kind and pointer, and beat 1 (the new BitString) follows on the next edge.
5. Partition receive. The partition registers the bus at its pins, reads the 64x28 label table with the neighbor from that register, merges the label into bits 255:228 of beat 0, and writes the two beats into a slot in two consecutive cycles.
6. Header store. 256 slots of 64 bytes. Bank 0 holds the even slots and bank 1 the odd ones, and each bank is two 256x128 macros side by side (256 bits a row, two rows a slot). A read-bank register takes the bank of each read at the edge of the read, holds it at every other edge, and selects the bank whose data egress takes. The slot allocator writes into the bank that egress will not read in those two cycles, and egress defers a read by one cycle where it would meet a write in progress. A slot is taken only against a queue credit, so at most ``COPY_QUEUE_DEPTH`` slots are in use and each bank always has at least 80 free.
7. Copy queue. A FIFO of ``COPY_QUEUE_DEPTH`` entries {kind, slot, handle, pointer}. An entry is freed, and its credit returned to the top, once its copy has finished and its decrement has left on ``cd_``, which waits for a decrement credit.
8. Egress joiner. It reads the head copy's header while the previous copy's payload is still leaving, sends the two header beats, and then the payload realigned by a byte shifter so that the payload bytes follow the header with no gap. Payloads are paired with copies by their tag, the payload pointer.
9. Counts. Each finished copy sends a decrement for its handle to the top. When the last copy transfer of a packet is accepted, the sequencer sends SET with the number of copy transfers, the pointer and the length. The count router delivers one operation a cycle to each home, merging decrements of one handle that arrive in the same cycle.
10. Count unit. The home's 128x64 two-port table holds {count, set flag, pointer, length} per handle. Each operation is read in one cycle and written in the next, and the result is forwarded to an operation on the same handle in the following cycle. A count of zero with the set flag frees the pointer (``pf_``) and returns the handle index to the free list.
11. Free merge. The top queues the frees of the eight homes and presents one a cycle on ``free_``.
12. Register ring. A 64-bit ring in the ``ring_clk`` domain passes through the top's station and the eight partitions' stations. A station reaches the core domain through a request and acknowledge handshake. The registers of each station are given in the Koyukuk-HDR interface specification, section Register ring. Every station also answers a read of the read-only ``REVISION`` (0x06 at the top, 0x44 in a partition) with the release, because ``ID`` is the same in every release.

Every link between the top and a partition is registered at both ends and uses credits, so no combinational path crosses a partition edge.

Header latency
--------------

The limit is 9 ``clk`` edges from acceptance of a copy at ``ing_`` to the write of its header in the farthest partition, for a copy whose partition holds a credit.

====  ==============================================================
Edge  Event
====  ==============================================================
0     copy accepted at ``ing_``, its partition holding a credit
1     beat 0 in the west bus register, new BitString computed
2     beat 0 in the mid-spine register, beat 1 in the west register
3     beat 0 in the partition's input register
4     label table samples the neighbor
5     merged beat 0 in the bank's write register
6     beat 0 written
7     beat 1 written
====  ==============================================================

Partitions west of mid-spine (pipes 0, 1, 4 and 5) take the bus from the west register, one edge earlier. The longest registered hop on the trunk is about 330 um, which a buffered route on M4 or M6 crosses in well under half a period at SS, so no further spine register is planned.

Memories
--------

==============  ===========================  =========  =======================
Use             Macro                        Per part   Wrapper
==============  ===========================  =========  =======================
header store    fakeram_256x128              4          ``khdr_sram_256x128``
counts          fakeregfile_128x64 (1R, 1W)  1          ``khdr_rf_128x64``
labels          fakeram7_64x28               1          ``khdr_sram_64x28``
==============  ===========================  =========  =======================

The kit ships no usable simulation model of fakeregfile_128x64 or fakeram7_64x28, so the project has its own models of all three macros. In them a write returns the row's old contents on the read port, and a read of the two-port table at the edge that writes the same row returns the old row. Each macro has only a typical Liberty view, so timing derates those instances by 10%. Figures that rest on these views are estimates.

Clock gates (``khdr_clock_gate``, the kit's ICGx1 with its test enable on ``test_mode``), synchronizers (``khdr_sync``) and reset synchronizers (``khdr_reset_sync``) are wrappers too.

Clocks and modes
----------------

==============  ============================  ===============  ==============
Clock           Source                        ``func``         ``shift``
==============  ============================  ===============  ==============
``clk``         west edge, spine tree         0.943 ns         10 ns
``ring_clk``    east edge, own small tree     10 ns            10 ns
==============  ============================  ===============  ==============

``ring_clk`` is asynchronous to ``clk``. Uncertainty is 30 ps for setup and 8 ps for hold in every mode, at the SS and FF corners, with 5% on-chip variation on cells and nets. In mode ``func`` both ``test_mode`` and ``scan_en`` are 0, and in ``shift`` both are 1.

The top's ``clk`` tree runs along the spine and feeds each partition's ``clk`` pin and the top's own registers. Its latency to the partition pins is balanced against the partitions' internal insertion delay. SRAM clock pins hang on the register tree. Wide registers are clock-gated by their valid, and the SRAM enables are low when idle, because standard-cell power with no copies in flight must stay under 15% of full load. In each partition three coarse gates sit near the root of the tree: one stops the egress joiner and the copy queue while the queue is empty and its credit links are idle, one stops the receive stages after the pin register and the slot allocator between copies, and one stops the count unit and its handle list while no operation, free, credit or clear is under way. The finer gates hang below them. At the top, each event counter is clocked only on its event, the ring read register only on an access, and each handle-grant index register and FIFO entry only when it is written. Each gate that drives other gates takes the strongest gate cell before the tree is built, because a weak one at the head of a large branch makes the tree builder take the whole tree deeper to balance it. Every gate enable comes from a register: the pin registers stay on the main clock, and their outputs, or a partition's registered link valid, open the gates.

Idle power is the standard-cell power of the whole store, the top's own cells and its eight partitions, over 800 cycles with no copy in flight, against its power over the sustained workload. Both are taken on the routed netlists of both levels with their parasitics at the typical corner, and every register takes the activity of its RTL register in the testbench's workload run. The limit is judged with random data on the ingress and payload lines while their valid is low, since the upstream sources may drive them. The figure with the lines held is reported beside it. The macros are left out of the ratio and reported at the assumed power given under Power (148 mW for the store).

The ingress and payload data lines are held at zero inside the store while they carry no transfer. The ingress gates its lines with ``ing_valid``, and the top passes each pipe's payload lines to its partition only while the partition's registered ready (``payN_ready``) is high, which is the only time that the partition takes a beat. The port buffers are then the only cells that switch with idle data, and the hold buffers that the lines need are placed behind the gates. With random data on the idle lines the store idles at 13.4% of full load (7.90 of 58.90 mW), and at 11.7% with the lines held (``make check-idle-power`` on runs part-10 and top-19). Release 1.1, whose lines passed ungated, idled at 29.3% with random lines and 12.1% with held lines.

In idle the top's own cells draw 4.50 mW with random lines, of which 1.00 mW are the port buffers of the ingress and payload lines and 2.69 mW the spine's clock tree, against 3.40 mW for the eight partitions together. The spine's clock tree runs in idle down to the top's clock gates and the partitions' clock pins, and 539 of the top's 5,773 registers have no clock gate, most of them control registers of the count router, the free merge, the handle grants and the copy sequencer. A partition inside the store idles at about 8% of its own full load, and the top at 29%.

Clock-domain crossings are the ring stations' request and acknowledge, each through a two-flop synchronizer, with the frame fields held stable as qualified data, and the reset synchronizers.

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain, and either may be asserted at any time. Every domain that a reset clears, in each level, takes it through its own reset synchronizer (``khdr_reset_sync``), so no synchronized reset crosses the die. Each ring station also takes ``rst_n`` into ``ring_clk`` through one of its own. The raw reset clears the synchronizer's first two stages at once, and they release on the second edge after it rises. Two more stages without a clear follow, and the domain's reset is taken from the last one, so it asserts on the second clock edge after the raw reset falls and releases on the fourth after it rises. The domain's registers are cleared from the third edge and run again from the fifth. ``test_mode`` bypasses the synchronizers.

The two plain stages make every path from a domain's reset an ordinary timed path. A reset that asserted asynchronously into the synchronous reset logic of the domain's flops could reach some registers of a transfer before a clock edge and others after it (a ring station's label-write request with a half-cleared address, which the core would then write into the label table), and static timing cannot check that. The ASAP7 scan flop has no asynchronous reset, so every register is reset synchronously from its domain's reset, and only the synchronizers' first two stages take the raw reset.

Every ready output is a register ANDed with the raw reset, so it falls as soon as the reset asserts, and no transfer is taken in the two edges before the registers clear. A clock gate's enable includes its domain's reset, so gated registers are reset too. After the core reset each partition clears its 128 count entries and then hands out its handles and credits. The top's credit and grant counts start at zero, so the top never sends to a partition that is still in reset.

The effect of each reset and the windows in which transfers and frames are lost are given in the Koyukuk-HDR interface specification, section Resets. The minimum lengths follow from the ring stations.

The core reset must be seen by the ring side of every station before the core domain can act on a request that the station raised earlier. Otherwise the released core domain would perform the access and acknowledge it, and the station would answer status 1 with a count that the reset had cleared. The ring side sees ``rst_n`` through four ``ring_clk`` stages, the two plain stages of its reset synchronizer and the two flops that resample the synchronizer's output for the frame logic, so ``rst_n`` must stay low for four ``ring_clk`` cycles, 40 ns. The station has then seen the reset by the time ``rst_n`` rises. Where the fall meets a sampling window it sees the reset one ``ring_clk`` cycle later, at most 10 ns after the rise. An acknowledge from the released core domain rises eight ``clk`` cycles (7.5 ns) after the rise at the earliest and then crosses two more ``ring_clk`` edges to the frame logic, so it always comes too late and such a request is answered with status 2.

The ring reset needs no such margin. Its synchronizers' first stages clear at once, so even a short pulse clears the ring domain for two edges, and the core side of each station drops a request within three ``clk`` cycles of seeing it fall. Its length is set for test mode, where the synchronizers are bypassed and the ring registers must sample ``ring_rst_n`` at a ``ring_clk`` edge. Two ``ring_clk`` cycles, 20 ns, cover one whole cycle at any phase.

Scan
----

Each partition has four scan chains and the top four. Flops are replaced by scan flops after the floorplan and stitched by placement after global placement. Each chain holds the flops of one clock, so no chain changes clock and none needs a lockup latch. The last chain of each level holds its ``ring_clk`` flops, and the ``clk`` flops are shared out evenly over the others. No top chain is to be longer than a partition chain, so that the longest chain, and with it the shift time of a pattern, is a partition's. In release 1.4 the top's ``clk`` chains hold 2,312 flops against a partition's 2,099, and the scan check fails on this rule (Koyukuk-HDR release note, Known weaknesses and listed misses). The top's ``clk`` chains each take a band of the spine by height, running east along the band's south half and back along its north half, so that both ends lie near the scan pins on the west edge. The ASAP7 scan flop has only an inverted output, so chains invert. The spare flops (see Floorplan) are scan flop masters with every input tied low, and stand outside the chains; the scan checks count them apart.

Floorplan
---------

Partition. A rectangle of width to height 6:5 at 54% utilization, counting cells, taps and macros in the placed design. The first outline is about 150 x 125 um and is set again from the first placed run. In its own frame the spine edge is north and the outer edge south. Each bank's two SRAMs face each other across a channel, pins inward, one bank on the west side and one on the east side, with the bank's write and read registers in its channel. The receive logic, label table and count table sit along the north edge, and the copy queue, joiner and shifter along the south edge. Signals use M1 to M6. The power grid has M1 rails and M5 and M6 straps, with macro grids over the SRAMs, and the partition's supply pins are its M6 straps.

Top. Two rows of four partitions around a central spine, with channels of at most 12 um between partitions and between a partition and the die edge. The spine is sized from its wiring: the bus trunk, the count, credit, grant and free links, the ring and the scan chains come to about 1,000 to 1,200 east-west wires in the widest section, about 45 um of routing on M4 and M6 at the usual routing derate, so the spine is about 60 um tall with the top's logic. The spine of the frozen outline is 55.89 um, and a netlist whose cells would ask for more keeps it, with its cells packed denser. The south row (pipes 0 to 3, west to east) is placed R0 and the north row (pipes 4 to 7, west to east) is mirrored about the x axis, so that every partition's spine edge faces the spine. Ingress, the sequencer and the west bus register sit at the west end of the spine, the count router in the middle, and the free merge and the top's ring station at the east end. Each pipe's payload and egress pins sit on the die edge beside its partition's outer edge. Signals use M1 to M7, and M8 and M9 carry power only. Over each partition the top's M7 carries a band of supply straps on the partition's centre column and a pair every 10.8 um out to the ends of its M6 supply pins, tied to every pin that it crosses.

Spare cells. Both levels keep spare cells in their base layers, so that a change found after the masks are made can be made in the metal layers alone. The placement stage places them once the design's own cells are legalized, on free sites, and no cell of the design moves for them, so that the clock tree and the repairs after it see the design's placement as it would be without spares. Legalized together with the design, they changed where the legalizer put the partition's own cells, and the tree builder made a tree one level deeper from those places (442 clock buffers against 374; with the spares taken out again before the tree it was still 442), which cost the store 1.7 mW at full load.

The spares stand in clusters. Tiles cover the standard-cell area, 42 um square in the partition and, at the top, 60 um wide and as tall as the spine from its lower edge; each tile whose rows are at least 30% free takes a cluster at the mean place of its registers (9 tiles in the partition, the 11 in the spine at the top). More clusters stand beside the logic most likely to change, each at the mean place of its cells: in the partition beside the ring station with its register block, the event counters and the count unit, and at the top beside the ring station with its register block, the event counters, the copy sequencer and each pipe's payload gates in the outer channels. Where a register is still farther than 5 um inside the stated reach from every cluster, one more cluster stands beside it. The reach is 40 um in the partition and 60 um at the top, Manhattan, from a register's centre to the centre of its nearest cluster: about half a tile across and, at the top, half the spine's height. A cluster's cells lie in rows up to 16.2 um wide: a standard cluster, 12.2 um of cells, in one row, and a station cluster in two. Stacked three rows high in rows 5.4 um wide, one cluster's tie net took a vertical track over the top's routing reserve where the header bus crosses the spine beside ``u_part0``.

Each cluster holds one standard mix, enough for one small change of function, such as a gate or two in front of a register or a new register bit:

========================  =======  ============================================================================================
Cells (RVT)               Count    For
========================  =======  ============================================================================================
INVx1, INVx3              2, 1     inversions, a multiplexer's select, and a driver of two strengths
BUFx2, BUFx4              1, 1     a repeater or a fanout split of two strengths
NAND2x1, NAND3x1          2, 1     decodes and AND-OR logic
NAND4xp75                 1        a four-input decode (the kit has four-input NAND and NOR at the xp strengths only)
NOR2x1, NOR3x1, NOR4xp75  2, 1, 1  decodes and OR terms
AOI21x1, AOI22x1          1, 1     an and-or term in one cell
OAI21x1, OAI22x1          1, 1     an or-and term in one cell
XOR2x1, XNOR2x1           1, 1     a compare or a parity bit
AO22x1                    1        a 2:1 multiplexer, with one of the inverters on its select (the kit has no multiplexer cell)
TIEHIx1, TIELOx1          1, 1     a new constant
SDFHx1                    2        new register bits, of the scan flop master that the design's flops use
========================  =======  ============================================================================================

The cluster beside each ring station and its register block also holds a station pack, sized for two changes of the size of a read-only revision register at the station's address (0x06 at the top, 0x44 in the partition): for each, an 8-bit address decode of two NOR4xp75 over the address bits with an INVx1 on each of the two bits that are one, and an AND2x2 of the two, and nine OR2x2 that OR the decode into the address-known term and into up to eight read-data bits that are one in the revision. The pack is 4 INVx1, 4 NOR4xp75, 2 AND2x2 and 18 OR2x2.

The pack's decode assumes true register outputs, but the kit's scan flops give only an inverted output (QN), so a decode made in metal takes a NAND4xp75 and a NAND2x1 of the standard mix over the inverted outputs and one NOR4xp75 of the mix, with no inverter, and each gate comes from the cluster nearest to the cells that it joins (Koyukuk-HDR integration notes, section Spare cells and changes in metal).

Each cluster, and each station pack, has a tie-low cell of its own whose net holds every spare input; outputs are open. The spares are RVT, as most of the design's cells are, for the least leakage. The gates, the tie cells and the tie nets are ``dont_touch``, so that repair, the clock tree, routing and fill leave them; the spare flops are not, because a kept flop stops the tree builder, and with clock and data tied low they are no sink of the tree and stand outside the scan chains. The partition holds 329 spare cells in 12 clusters (42.2 um2, 1.25% of its 26,246 cells) and the top 579 in 22 clusters (75.0 um2, 1.60% of its 36,113 cells), in release 1.4. ``make check-spares`` reports each cluster's place, contents and the registers nearest to it on both routed levels, and fails when a register lies beyond the reach from every cluster.

Power
-----

Static IR drop is at most 3% of the supply per rail, shared as 1.0% inside a partition and 2.0% in the top's grid. A partition's share is measured with its supply fed only where the top's M7 straps cross its M6 pins, and the top's with each partition's current drawn at the middle of its M6 pins. Macro power is taken as 4 mW per 256x128, 2 mW per 128x64 and 0.5 mW per 64x28. Cells use RVT and LVT first, with SLVT at most 28% of cells.

Sizing
------

``COPY_QUEUE_DEPTH`` in ``khdr_pkg`` sizes the copy queue, and the partition is instantiated without a parameter override. The requirements plan 32 entries, accept 16 to 48, and plan about 22,000 cells per partition. The depth is set to the value in that range whose partition comes nearest 22,000 cells at the first synthesis.

The first synthesis (SS, RVT and LVT first, registers kept under their own names) gave these cells by unit. The coarse clock gates added later took the partition to 16,047 cells, the count unit to 2,697. Macros count as one cell each, and scan flops, taps and repair come later.

==========================  ========  ========
Unit                        Depth 32  Depth 48
==========================  ========  ========
partition level                  731       724
``u_copy_queue``               2,737     3,825
``u_core_reset``                   6         6
``u_count_unit``               3,430     3,450
``u_egress_joiner``            5,636     5,571
``u_header_store``               288       289
``u_label_table``                136       135
``u_part_registers``             819       780
``u_receive``                  1,454     1,453
``u_ring_reset``                   6         6
``u_ring_station``               353       388
``u_slot_allocator``              52        47
total                         15,648    16,674
==========================  ========  ========

A queue entry costs about 68 cells, so the whole accepted range moves the partition by about 2,200 cells, and no depth comes within 10% of 22,000. The depth is therefore 48, the nearest, and the planned size of the partition is corrected to about 17,000 cells (16,674 at the first synthesis). Nothing was added or removed for size. At depth 48 each bank still has at least 80 free slots, because at most 48 of its 128 slots are in use.

The top's own logic came to 15,609 cells at its first synthesis, against the planned 14,000, most of it in the count router (4,765) and the free merge (2,980), whose link buffers the specification sizes.

Verification
------------

The self-checking testbench of the top checks every port against the reference model in twelve runs: the sustained workload, three random runs, the directed cases (ending with 2^17 stray payloads on every pipe, so that each partition's ``MISMATCHES`` counter passes bit 17 before it is read back), ring accesses, each reset alone and together at its minimum length, a core reset across ring accesses, the grant FIFO, and the count protocol's counterexamples followed by the count links' rate cases (bursts of 20 to 352 discarded copies of one handle freed within 32 cycles of their last payload beat, and sixteen frees of one home on consecutive cycles). The project's own checks add the header latency, a four-state run after reset, an edge check on every reset synchronizer, checkers inside the design for the behaviour that no port shows, proofs for three surviving mutants, scan shifts through every chain of both levels, idle power and the SLVT share. The testbench covers 100% of the RTL's lines and branches.

Sign-off draws 30 mutants over all modules and 20 in control logic at each level, and runs the partition's in partition 0 of the same testbench. In the whole sign-off runs of part-10 and top-19 the testbench catches 27 and 18 in the partition and 26 and 18 at the top. The top caught 27 of 30 up to release 1.1; the rewritten event counters of the top registers moved one draw onto a counter's bit 26, which changes only after 2^26 packets. With the ``REVISION`` register in the RTL, the top's draw takes bit 17 of a partition's mismatch counter in place of a caught mutant, and the directed run's flood catches it. In release 1.4 the testbench catches 27 and 18 in the partition and 26 and 18 at the top. The survivors change nothing that a port of the top shows in a run of the testbench, so they are answered by checks inside the design.

The internal check (``make check-internal``) binds checkers into the RTL and runs the twelve testbench runs with them. It fails a run on any of these:

* a macro enable or write enable that is 1 in a cycle with no access requested, at each wrapper of all three macro kinds and at the header store, label table and count table that use them;
* a synchronized reset that is not released exactly at the fourth edge after its raw reset rises, or that asserts at any edge but the second after the raw reset falls, in every reset synchronizer of both clocks;
* a clock gate enable of the receive stages or the count unit that is 0 at an edge in reset, or a valid register of those units that is not 0 after such an edge;
* a read-bank register that is not loaded at a read or changes at any other edge;
* a grant of any index but the lowest free one in a home.

.. list-table::
   :header-rows: 1
   :widths: 30 14 40 16

   * - Survivor
     - Draw
     - Why no port of the top shows it
     - Caught by
   * - lookup stage's clock gate without its reset term
     - top 13
     - the pin register's valid is cleared by the reset and empties the stage one edge later
     - internal check, and proved
   * - lookup stage's valid without its reset
     - top 103
     - as above
     - internal check, and proved
   * - read-bank register loaded at every edge
     - top 19, partition 7
     - the read data is used only at the edge after a read, when both forms hold the same bank
     - internal check
   * - a header SRAM's enable held at 1
     - top 22
     - the data is used only after a read was asked for, so only power changes
     - internal check
   * - core reset synchronizer's first stage held at 1
     - top 101
     - the partition is released one edge early and grants nothing until its count table is cleared
     - internal check
   * - count unit's buffer gates without their reset term
     - partition 20
     - an entry is always written before it is read
     - internal check
   * - grant search that skips index 32
     - partition 23
     - handles are granted in another order, and no handle index leaves the top
     - internal check
   * - ``pf_valid`` without its reset
     - partition 106
     - the top's free merge is in reset at that edge
     - internal check
   * - hand-out credit lost at a take
     - partition 102
     - with eight credits the first operation is taken in the sixth edge of the hand-out, and the seven credits left still carry one operation a cycle
     - proved
   * - packet counter's increment with bit 26 stuck at 0
     - top 9
     - the counter reaches bit 26 only after 2^26 packets
     - proved

Each survivor that the internal check catches is a fault of the sign-off configuration of its level, a patch that must fail the internal check while the unchanged design passes it. The runs are recorded in the run record Internal checks of the surviving mutants.

Four survivors are answered by ``make prove-mutants``, each proof unbounded (abc pdr) and from any start state:

* The two lookup stage mutants give the receive stage's outputs unchanged at every edge outside reset, each valid output always and each field with its valid, for every reset of two edges or more, which the stated minimum length of a core reset covers. The proof assumes the header bus protocol (beat 1 only at the edge after a beat 0 that is not discarded) and takes the lookup label and the allocated slot as free inputs. With resets of one edge the valid mutant fails it.
* Every credit of the ``co_`` link is in exactly one place at each edge outside reset (not yet handed out, on its way to the top, held by the top, on its way back as an operation, or in the count unit's pin register or buffer), with the top registering the link at its end as the interface states and operations taken in hand-out edges. The count table's read data and the grant and free credits are free inputs. The hand-out mutant, which ends the hand-out a credit early at such a take, fails it, and sign-off's fault list runs it with that mutant applied.
* Each of the top's five event counters adds exactly its registered event at every edge outside reset, whatever its count. The counter mutant fails it at once from a count of 2^26 - 1, and sign-off's fault list runs it with that mutant applied.

RTL freeze
----------

The RTL of both levels is frozen at commit ``56ac005``, after the changes that the first full pass called for: the two plain stages of each reset synchronizer and the ingress's registered ready. The outlines at the freeze are 147.6 x 123.0 um for the partition and 650.2 x 325.9 um for the die. After the freeze an RTL change needs a reason from a report, a review or a failing test, and coverage runs on every landing.

One RTL change has been made since the freeze, at commit ``9e81a47``: the top has four scan chains in place of two (``TOP_SCAN_CHAINS``), so that no top chain is longer than a partition chain (design review R16). It widens ``scan_in`` and ``scan_out`` from 34 to 36 bits and changes no function. The die-area goals of the locked limits, 18,200 um2 for the partition and 212,000 um2 for the top, hold the outlines of the freeze.

Release 1.4 changes the RTL twice more, each for a failing test. The read-only ``REVISION`` register, made in metal in release 1.3.1, is part of the RTL and reads 0x00010400 (design review R26). ``OPERATION_BUFFER_DEPTH`` and ``FREE_FIFO_DEPTH`` are 8 and the count unit's free queue holds eight, so that the ``co_`` and ``pf_`` links carry one operation or free a cycle (design review R27). The partition synthesizes to 17,121 cells and the top to 20,247, against planned sizes of 17,000 and 14,000 that sign-off lets a netlist exceed by half. Both levels keep the outlines of the freeze.
