Koyukuk-HDR interface specification
===================================

Koyukuk-HDR stores the BIER header of each multicast packet once and issues one rewritten header per copy, each on the egress pipe that the copy names, followed by the copy's payload. This document gives every port and register of the top level (``khdr_top``) and of the egress partition (``khdr_part``), the order of events wherever two requests can meet on one address or resource, and the rules that a testbench needs to check the design against a model.

Conventions
-----------

All widths are in bits. A 256-bit beat carries 32 bytes, byte 0 in bits 255:248 and byte 31 in bits 7:0, so the first byte on the wire is the most significant. Every port of the core clock domain is sampled and driven on the rising edge of ``clk``, and every ring port on the rising edge of ``ring_clk``.

A valid/ready interface transfers one item at each rising edge at which both valid and ready are 1. The sender holds its item stable while valid is 1 and ready is 0. While valid is 0 the item's lines may carry any value. The ingress and free interfaces are valid/ready, and each payload interface is valid/ready. Egress has no ready: the receiver must take one beat at every edge at which valid is 1.

Sizes
-----

================================  ==========  ===========================================
Parameter                         Value       Meaning
================================  ==========  ===========================================
``COPY_QUEUE_DEPTH``              48          copy queue entries per partition (accepted range 16 to 48)
``NUM_PIPES``                     8           egress pipes, one partition each
handles per home                  128         payload handles whose count a partition keeps
slots per partition               256         64-byte header slots, even ones in bank 0
``GRANT_FIFO_DEPTH``              4           handles that the top holds per home
``DECREMENT_BUFFER_DEPTH``        4           decrements that the top buffers per partition
``OPERATION_BUFFER_DEPTH``        8           count operations that a partition buffers
``FREE_FIFO_DEPTH``               8           frees that the top buffers per home
copy transfers per packet         1 to 4095   more than 4095 is not allowed
================================  ==========  ===========================================

Top-level ports
---------------

=========================  =====  =====  ==================================================
Port                       Dir    Width  Description
=========================  =====  =====  ==================================================
``clk``                    in     1      core clock, 1.06 GHz in function, 100 MHz in scan shift
``rst_n``                  in     1      core reset, active low, asynchronous assertion
``ring_clk``               in     1      register ring clock, 100 MHz, asynchronous to ``clk``
``ring_rst_n``             in     1      ring reset, active low, asynchronous assertion
``test_mode``              in     1      1 in scan test, 0 in function
``scan_en``                in     1      scan shift enable
``scan_in``                in     36     scan chain inputs (see Scan)
``scan_out``               out    36     scan chain outputs
``ing_valid``              in     1      ingress transfer valid
``ing_ready``              out    1      ingress ready
``ing_kind``               in     2      0 header beat 0, 1 header beat 1, 2 copy, 3 not used
``ing_data``               in     256    beat 0, the BitString, or the copy's forwarding bit mask
``ing_pipe``               in     3      egress pipe of a copy
``ing_neighbor``           in     6      neighbor of a copy, which selects its label
``ing_last``               in     1      marks the last copy of a packet
``ing_pointer``            in     24     payload pointer, with beat 0
``ing_length``             in     14     payload length in bytes, with beat 0
``payN_valid``             in     1      payload beat valid for pipe N (N = 0 to 7)
``payN_ready``             out    1      payload ready
``payN_data``              in     256    payload beat
``payN_sop``               in     1      first beat of a payload
``payN_eop``               in     1      last beat of a payload
``payN_empty``             in     5      unused bytes at the end of the last beat
``payN_offset``            in     5      unused bytes at the start of the first beat
``payN_tag``               in     24     payload pointer, read with the first beat
``egrN_valid``             out    1      egress beat valid for pipe N
``egrN_data``              out    256    egress beat
``egrN_sop``               out    1      first beat of a copy
``egrN_eop``               out    1      last beat of a copy
``egrN_empty``             out    5      unused bytes at the end of the last beat
``free_valid``             out    1      a payload pointer is free
``free_ready``             in     1      the buffer manager takes the free
``free_pointer``           out    24     freed payload pointer
``free_length``            out    14     its payload length
``ring_i_valid``           in     1      ring frame in
``ring_i_data``            in     64     ring frame in
``ring_o_valid``           out    1      ring frame out
``ring_o_data``            out    64     ring frame out
=========================  =====  =====  ==================================================

Ingress
-------

A packet arrives as header beat 0, header beat 1 and then one copy transfer for each copy, the last with ``ing_last`` = 1. The fields that each kind carries are below. Fields that a kind does not use are ignored.

==========  ====================================================================================
Kind        Fields read
==========  ====================================================================================
beat 0      ``ing_data`` (encapsulation and BIER fixed fields), ``ing_pointer``, ``ing_length``
beat 1      ``ing_data`` (the 256-bit BitString)
copy        ``ing_data`` (forwarding bit mask), ``ing_pipe``, ``ing_neighbor``, ``ing_last``
==========  ====================================================================================

Bits 255:228 of beat 0 are the label field, which each copy's header carries with the label of its neighbor in place of the received value. The other bits of beat 0 are sent unchanged.

For each copy the top computes the copy's BitString as the remaining BitString AND the mask, and then clears those bits from the remaining BitString. The remaining BitString starts as beat 1. A copy whose BitString is zero is a discarded copy: no header is sent for it, but its pipe still receives its payload and consumes it (see Payload). Every copy transfer, sent or discarded, counts toward the packet's reference count.

A discarded copy holds the header bus for two cycles, as a sent copy does. The last copy of a packet also waits until the previous packet's SET has been taken by the count router.

A transfer whose kind is not the one expected (beat 0 at the start of a packet and after the core reset, then beat 1, then copies until one with ``ing_last`` = 1) is accepted and ignored, and counts in the register ``INGRESS_ERRORS``. Kind 3 is never expected.

``ing_ready`` is a register output, ANDed with ``rst_n``. It does not depend on the current transfer's fields. It can be low while the top waits for a payload handle (needed before beat 0 is used), for a copy-queue credit of a copy's pipe, or for the header bus, which takes one copy every two cycles. With every credit free and a handle waiting, the top accepts a copy of a packet at least every second cycle, so the longest gap between two accepted copies of one packet is two cycles.

Egress
------

Each pipe sends its copies in the order in which their copy transfers were accepted at ingress, discarded copies left out. A copy is two header beats followed by its payload:

=========  ========================================================================
Beat       Contents
=========  ========================================================================
1          beat 0 of the packet, with bits 255:228 replaced by the neighbor's label; ``egrN_sop`` = 1
2          the copy's BitString
3 and on   the payload bytes, packed from byte 0 of beat 3 with no gap; ``egrN_eop`` = 1 on the last
=========  ========================================================================

With L payload bytes the copy has 2 + ceil(L / 32) beats, and ``egrN_empty`` on the last beat is (32 - L mod 32) mod 32. ``egrN_empty`` is 0 on every other beat, and the unused bytes of the last beat are 0. The header beats of a copy may leave while the payload of the same copy has not yet arrived.

While a pipe holds a queued copy and its payload source offers that copy's payload, the pipe sends one beat at every edge: there is no idle cycle between the two header beats, between the header and the payload, within the payload, or between the last beat of one copy and the first of the next.

Payload
-------

The payload source of pipe N sends one payload for every copy transfer accepted at ingress with ``ing_pipe`` = N, discarded copies included, in the order of acceptance. The first beat (``payN_sop`` = 1) carries the copy's payload pointer on ``payN_tag`` and the number of unused leading bytes on ``payN_offset``. The last beat (``payN_eop`` = 1) carries the number of unused trailing bytes on ``payN_empty``. A one-beat payload has both; its valid bytes run from byte ``offset`` to byte 31 - ``empty``, and ``offset`` + ``empty`` is at most 31. A payload has at least one byte.

The partition pairs the payload at the head of its input with the copy at the head of its queue:

* The tag equals the copy's pointer, and the copy is sent: its payload follows its header on egress.
* The tag equals the copy's pointer, and the copy is discarded: the payload is consumed and not sent.
* The tag differs: the payload is consumed and not sent, the register ``MISMATCHES`` counts it, and the copy waits for the next payload.

A payload that is not sent is consumed when the partition pairs it with the copy at the head of its queue or, for a discarded copy, when its last beat is taken if that comes later. Pairing can come long after the payload's beats were taken, for example while the copy waits at ingress behind another pipe's full queue.

``payN_ready`` is a register output, ANDed with ``rst_n``. It is 0 while the partition's copy queue holds no entry. An entry is freed when its copy's decrement leaves on ``cd_``, which waits for a decrement credit, and its credit is returned on ``cr_valid`` in the next cycle, so ``payN_ready`` can stay 1 after every copy of the pipe has finished. It is also 0, with ``payN_valid`` at 1, while the partition holds two payload beats that egress has not taken (for example while egress sends a copy's header beats), and it can fall for a cycle while ``payN_valid`` is 0. The partition takes the first beat after an end of payload, or after the core reset, as the first beat of the next payload, so ``payN_sop`` is not checked.

Frees
-----

When every copy transfer of a packet has finished, the packet's payload pointer and length are presented on ``free_valid``, ``free_pointer`` and ``free_length``. A copy finishes when the last beat of its egress copy leaves, or, for a discarded copy, when its payload has been consumed. Each pointer is freed exactly once, and never before the last beat of its last copy's payload has been consumed. Frees from different packets may leave in any order. With no other traffic and ``free_ready`` held at 1, the free is presented at most 32 ``clk`` cycles after the last beat of the packet's last copy has left egress or, where that copy was discarded, after its payload's last beat was taken.

Register ring
-------------

The ring carries 64-bit frames in the ``ring_clk`` domain from ``ring_i`` through the top's station and the stations of partitions 0 to 7 to ``ring_o``. Each station is one register stage. A frame has these fields:

=======  ===========  ===================================================================
Bits     Field        Meaning
=======  ===========  ===================================================================
63:60    hop          stations still to pass; 0 addresses the station that receives it
59       write        1 write, 0 read
58:57    status       0 request, 1 done, 2 reset error, 3 address error
56:48    reserved     passed unchanged
47:40    address      register address within the station
39:32    reserved     passed unchanged
31:0     data         write data, or read data in the answer
=======  ===========  ===================================================================

A station that receives a frame with status 0 and hop 0 performs the access, holds the frame until the access is complete, and then sends it on with the status set and, for a read, the data replaced. A station passes every other frame one ``ring_clk`` cycle later, with hop reduced by one where the status is 0. The top's station is at hop 0 and the station of pipe N at hop N + 1. A frame that leaves ``ring_o`` with status 0 addressed no station.

The ring master keeps one frame in the ring at a time. A station whose core domain has been out of reset for at least ten ``ring_clk`` cycles sends an access frame that is alone in the ring on at most five ``ring_clk`` cycles after the frame reaches it. A frame that reaches a station at or before the edge at which the station sends a held frame on is lost, and a frame that arrives after that edge is handled.

Top station registers (hop 0). All are read-only. ``ID`` and ``REVISION`` are constants, and the others are 32-bit counters that wrap and are cleared by the core reset. ``PACKETS``, ``COPIES`` and ``DISCARDS`` count a transfer when the copy sequencer takes it from the ingress buffer, which holds at most two transfers, so they can trail ``ing_`` by two transfers for as long as the sequencer waits (for a handle, a credit or room for a SET). The other counters trail their port events by at most three ``clk`` cycles, and ``DISCARDED`` and ``MISMATCHES`` count a payload when it is consumed (see Payload). Every counter is exact once traffic has stopped for 64 ``clk`` cycles.

=======  ===================  ==========================================================
Addr     Name                 Contents
=======  ===================  ==========================================================
0x00     ``PACKETS``          beat 0 transfers used
0x01     ``COPIES``           copy transfers used
0x02     ``DISCARDS``         copy transfers whose BitString was zero
0x03     ``FREES``            frees taken on the free interface
0x04     ``INGRESS_ERRORS``   transfers ignored for an unexpected kind
0x05     ``ID``               reads 0x4B484452
0x06     ``REVISION``         release, reads 0x00010400 in release 1.4
=======  ===================  ==========================================================

Partition station registers (hop N + 1). Labels are read and written in bits 27:0, and read 0 in bits 31:28. Counters are 32-bit, wrap, are cleared by the core reset and are read-only. ``REVISION`` is a read-only constant, the same as at the top station.

===========  ===================  ==========================================================
Addr         Name                 Contents
===========  ===================  ==========================================================
0x00-0x3F    ``LABEL``            label of neighbor 0 to 63, read and write; not reset
0x40         ``SENT``             copies whose last egress beat has left
0x41         ``DISCARDED``        discarded copies whose payload was consumed
0x42         ``MISMATCHES``       payloads consumed for a tag that differed
0x43         ``FREES``            frees sent by this home
0x44         ``REVISION``         release, reads 0x00010400 in release 1.4
===========  ===================  ==========================================================

A write to a read-only register, or any access to another address, answers with status 3 and changes nothing. A write answer and a status 3 answer carry the request's data field unchanged. Label writes ignore bits 31:28. A label read or write answers with status 1 after the table has been accessed. A label table's contents are unknown after power-up until written.

``REVISION`` gives the release of the store in three fields:

=======  ==============  ==================
Bits     Field           Release 1.4
=======  ==============  ==================
31:16    major release   1
15:8     minor release   4
7:0      metal revision  0
=======  ==============  ==================

Release 1.3 has no ``REVISION`` register and answers status 3 to reads and writes at 0x06 and 0x44, as at any unused address. ``ID`` reads 0x4B484452 in every release, so it cannot tell the releases apart. Software reads ``REVISION`` at the top station (hop 0), or at any other station. An answer with status 1 means release 1.3.1 or later, and its data gives the release. An answer with status 3 means release 1.3 or earlier.

Scan
----

``scan_in`` and ``scan_out`` carry 36 chains. Chains 0 to 3 are the top's own, and chains 4 + 4N to 7 + 4N are the four chains of partition N. Chain 3 and the last chain of each partition hold the ``ring_clk`` flops and shift on ``ring_clk``, and the others shift on ``clk``. Scan shift runs with ``test_mode`` = 1 and ``scan_en`` = 1 at 100 MHz on both clocks. With ``test_mode`` = 1 the reset synchronizers are bypassed, so ``rst_n`` and ``ring_rst_n`` act directly.

Resets
------

Each reset clears its own domain only, and either may be asserted at any time. Every domain takes its reset through a reset synchronizer of its own, which passes both edges of the raw reset to the domain's registers on rising edges of the domain's clock. The edges are counted from the raw reset's change, and each event can come one edge later where that change falls within the sampling window of an edge.

=======================================  ===============================  ===============================
Event                                    Core domain                      Ring domain
=======================================  ===============================  ===============================
registers cleared                        third ``clk`` edge after         third ``ring_clk`` edge after
                                         ``rst_n`` falls                  ``ring_rst_n`` falls
registers running again                  fifth ``clk`` edge after         fifth ``ring_clk`` edge after
                                         ``rst_n`` rises                  ``ring_rst_n`` rises
=======================================  ===============================  ===============================

The core reset (``rst_n``) drops every packet, copy, count and free in flight, clears all counters and all link credits, and leaves the label tables as they were. The payload sources and the buffer manager must be reset with it, because the payloads and pointers of dropped packets are lost. The lookup stage need not be. It may offer the rest of a packet that the reset cut off (beat 1 or copy transfers) after the reset, and since the ingress then expects beat 0, those transfers are accepted, ignored and counted in ``INGRESS_ERRORS``.

``ing_ready`` and every ``payN_ready`` are 0 from the moment ``rst_n`` is 0, so no transfer is taken in the edges before the registers are cleared. Egress can go on sending the copy in progress until then, and every valid output of the core domain is 0 from the edge at which the registers are cleared. The buffer manager, in reset with the core, takes no free in those edges. After the registers run again, each partition clears its 128 count entries (128 cycles) and only then hands out its handles and copy-queue credits, so ``ing_ready`` first rises at the 138th ``clk`` edge after ``rst_n`` rises, one edge later where the rise falls within a sampling window.

The ring side of each station takes ``rst_n`` through a synchronizer of its own and resamples it for its frame logic. It answers every frame for the station with status 2 from the fifth ``ring_clk`` edge after ``rst_n`` falls to the sixth after it rises, one edge later at each end where ``rst_n`` changes within a sampling window. Such a frame is not held, and it leaves the station one ``ring_clk`` cycle after it arrives, as a passing frame does.

The ring reset (``ring_rst_n``) clears the ring stations' frame registers and handshakes. It leaves traffic, counters and label tables untouched. The stations pass frames as usual until their registers are cleared, and ``ring_o_valid`` is 0 from that edge on. A frame that is in the ring when the registers are cleared is lost, and a label write that it carried may or may not have been done. A frame that arrives while ``ring_rst_n`` is 0, or at one of the first five ``ring_clk`` edges after it rises, may be lost. A frame that arrives at the sixth edge or later is handled.

Minimum lengths, with both clocks running: ``rst_n`` must stay 0 for at least 40 ns (four ``ring_clk`` cycles) and ``ring_rst_n`` for at least 20 ns (two ``ring_clk`` cycles). The two resets may overlap in any way. ``ring_clk`` may be stopped while ``ring_rst_n`` is held at 0, because the core domain does not need it. The ring then works once ``ring_clk`` runs and ``ring_rst_n`` has been held at 0 for its minimum length with it running.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - SET and decrements on one handle
     - Applied in the order in which they reach the home. Decrements that arrive before SET make the count negative. The free is sent once the count is zero and SET has been applied, whichever comes last.
   * - Decrements from several pipes in one cycle
     - Decrements of one handle that reach the top's count router in the same cycle are merged into one operation. A copy to all eight pipes can land eight decrements in one cycle; the handle still frees exactly once.
   * - Operations on one handle in consecutive cycles
     - The home forwards each result to the next operation on the same handle, so back-to-back operations see each other's result.
   * - Label write against a lookup
     - The lookup has priority and the ring write waits for a free cycle. A copy whose lookup takes place after the write reads the new label; one whose lookup takes place before reads the old label. A copy accepted at ingress after the write's answer has left ``ring_o`` always carries the new label.
   * - Header write against an egress read
     - The slot allocator writes a header into the bank that egress is not reading, and egress defers a read by one cycle when it would meet a write. Neither the order nor the contents on egress change.
   * - Free against a grant in one home
     - A handle index freed at one edge can be granted from the next edge on. A handle is never granted while in use.
   * - Ring access against a core reset
     - An access overlapped by a core reset answers with status 2, and a write may or may not have been done. A reset that begins less than five ``ring_clk`` cycles before the answer leaves may instead let it leave with status 1 and the data read before the reset. A read never returns data cleared by the reset with status 1. A frame that reaches the station while the station answers status 2 (see Resets) leaves it with status 2 one ``ring_clk`` cycle after it arrives, as a passing frame does.
   * - Ring access against a ring reset
     - The frame may be lost (see Resets).
   * - Two frames at one station
     - The later frame is lost if it reaches the station at or before the edge at which the station sends the earlier frame on, and handled if it arrives after that edge.

Header latency
--------------

A copy accepted at ingress at edge 0 while its pipe's partition holds a copy-queue credit has both beats of its header written into the header store by edge 7 in the farthest partition and by edge 6 in partitions west of mid-spine. The limit is 9 edges. A copy that waits at the ingress for a credit or for the header bus adds those cycles.

Partition ports
---------------

Every partition port is registered beside its pin. Every link between the top and a partition is registered at both ends and uses credits, not a ready. The top's credit counters start at zero after the core reset, and a partition hands out its credits only after its own reset has ended and its count entries are cleared. A credit line returns one credit for each cycle in which it is 1, and can be 1 for several cycles in a row.

=================================  ======  =====  ==================================================
Port                               Dir     Width  Description
=================================  ======  =====  ==================================================
``clk``, ``rst_n``                 in      1      core clock and reset
``ring_clk``, ``ring_rst_n``       in      1      ring clock and reset
``test_mode``, ``scan_en``         in      1      test controls
``scan_in``, ``scan_out``          in/out  4      the partition's four chains
``hb_valid``                       in      1      header bus beat for this partition (its own select line)
``hb_first``                       in      1      1 on beat 0, which carries the control fields
``hb_discard``                     in      1      with beat 0: a discarded copy, no beat 1 follows
``hb_neighbor``                    in      6      with beat 0: neighbor
``hb_handle``                      in      10     with beat 0: payload handle {home, index}
``hb_pointer``                     in      24     with beat 0: payload pointer
``hb_data``                        in      256    beat 0 of the packet, or the copy's BitString
``cr_valid``                       out     1      one copy-queue entry is free
``cd_valid``                       out     1      decrement of one handle
``cd_handle``                      out     10     handle to decrement
``cd_credit``                      in      1      the top has taken one decrement
``co_valid``                       in      1      count operation for this home
``co_set``                         in      1      1 SET, 0 decrement
``co_index``                       in      7      handle index within this home
``co_amount``                      in      12     copy transfers for SET (1 to 4095), decrements merged (1 to 8)
``co_pointer``                     in      24     with SET: payload pointer
``co_length``                      in      14     with SET: payload length
``co_credit``                      out     1      the partition has taken one count operation
``hg_valid``                       out     1      handle grant
``hg_index``                       out     7      granted handle index
``hg_credit``                      in      1      the top has used one granted handle
``pf_valid``                       out     1      free of one payload
``pf_pointer``                     out     24     freed pointer
``pf_length``                      out     14     freed length
``pf_credit``                      in      1      the top has passed on one free
``ring_i_valid``, ``ring_i_data``  in      1, 64  ring frame from the previous station
``ring_o_valid``, ``ring_o_data``  out     1, 64  ring frame to the next station
``pay_*``                          in/out         as ``payN_*`` at the top
``egr_*``                          out            as ``egrN_*`` at the top
=================================  ======  =====  ==================================================

Header bus. A sent copy is two consecutive beats: beat 0 with ``hb_first`` = 1 and the control fields, then beat 1 with the BitString. A discarded copy is beat 0 alone, with ``hb_discard`` = 1. The top never sends more copies to a partition than it holds credits for, so the partition takes every beat.

Counts. Each partition is the home of 128 handles and keeps, for each, a signed count, a set flag, the pointer and the length. SET adds the number of copy transfers, sets the flag and stores pointer and length. A decrement subtracts its amount. When the count is zero and the flag is 1 the entry is cleared, the free is sent on ``pf_`` and the index returns to the home's free list. Each copy transfer produces exactly one decrement on its pipe's ``cd_``, when its last egress beat leaves or when its discarded payload has been consumed. SET is sent when the last copy transfer of the packet is accepted.

Grants. A home grants the lowest free index whenever it holds a grant credit. On beat 0 the top takes a handle from the grant FIFO of a home chosen round-robin among those with a handle waiting: with a handle waiting in every home, home N + 1 follows home N, and home 0 follows home 7. The first packet after the core reset takes a handle of home 0.

Count order. The count router passes the operations for each home from the SET buffer and the eight decrement buffers in round-robin order, so an operation at the head of its buffer waits for at most one operation from each other buffer for the same home.
