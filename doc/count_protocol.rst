Count protocol
==============

Every payload handle has a home partition, which keeps the handle's count, set flag, pointer and length in its count table. The copy sequencer sends SET to the home when the last copy transfer of a packet is accepted, and each copy transfer produces one decrement from its pipe's partition when it finishes. The count router at the top carries both to the home, and the home frees the pointer on ``pf_`` and returns the handle index to its free list when the count reaches zero with the set flag 1. The messages, widths and credits are given in the Koyukuk-HDR interface specification, section Partition ports. This section gives the count unit's pipeline, the rules that the interface leaves to the design, and the two Murphi models that check the protocol and the pipeline.

Count unit pipeline
-------------------

An operation that the partition's ``co_`` pin register holds after edge 0 moves through the unit as follows, when nothing stalls it.

====  ==================================================================================
Edge  Event
====  ==================================================================================
1     operation written into the input buffer (eight entries)
2     operation taken into the read stage, ``co_credit`` set for it
3     table read data registered, operation in the update stage
4     table row written, free queued, index back in the free list, result kept for forwarding
5     earliest ``pf_valid`` for the free, earliest ``hg_valid`` granting the freed index
====  ==================================================================================

The update stage adds the operation's amount to the count that it read (SET adds the number of copy transfers, a decrement subtracts the number of decrements merged). SET also sets the flag and stores the pointer and length. A result with count zero and the flag set is written as an all-zero row, and its pointer and length enter the free queue.

Rules of the design
-------------------

Table access. The table is read one edge after an operation is taken and written one edge later. An operation taken one edge after another on the same index has its address sampled at the edge at which the first is written. The design takes the read data in that case as unknown (the simulation model of the macro returns the old row), and the update stage uses the previous operation's result instead. Whether the indices match is registered when the second operation enters the update stage. Operations two or more edges apart read the table normally.

Taking an operation. A free cannot wait in the update stage, so an operation is taken only while the free queue's occupancy plus the operations in the read and update stages is less than the queue's depth of eight. With the queue holding at most five frees, operations are taken at one a cycle.

Credits. After the core reset the partition holds four ``cd_``, eight ``pf_`` and four ``hg_`` credits. It clears its 128 table rows, one a cycle, and then hands out eight ``co_`` credits, one a cycle, and starts granting. An operation taken during the hand-out delays the rest of it by a cycle, so that ``co_credit`` carries one credit a cycle. A partition keeps every decrement until it holds a ``cd_`` credit, and never drops one.

Each link's credits cover its round trip at its rate. A credit's round trip runs from the cycle in which it is used to the first cycle in which it can be used again, through every register on the way out and back:

.. list-table::
   :header-rows: 1
   :widths: 8 8 56 14 10

   * - Link
     - Credits
     - Round trip
     - Rate
     - Needs
   * - ``co_``
     - 8
     - 6 cycles: router output register, unit pin register, input buffer and take, ``co_credit``, router credit register, credit counter
     - 1 a cycle
     - 6
   * - ``pf_``
     - 8
     - 6 cycles: ``pf_valid``, merge pin register, FIFO and pop, ``pf_credit``, unit credit register, credit counter
     - 1 a cycle
     - 6
   * - ``cd_``
     - 4
     - 7 cycles: ``cd_valid``, router pin register, buffer, pop, ``cd_credit``, queue credit register, credit counter (5 for a merged decrement)
     - 1 in 2
     - 3.5
   * - ``hg_``
     - 4
     - 7 cycles at the least: ``hg_valid``, grant pin register, FIFO, handle register, ``hg_credit``, list credit register, credit counter
     - 1 in 4
     - 1.75
   * - ``cr_``
     - 48
     - 11 cycles at the least (12 east of mid-spine), for a discarded copy whose payload is waiting
     - 1 in 2
     - 6

A pipe finishes at most one copy every two cycles, since a sent copy takes at least three beats and a discarded one is paired every second cycle, and a packet takes at least four cycles at ingress, so ``cd_``, ``hg_`` and ``cr_`` hold more credits than their round trips need.

Merge and decrement credits. Decrements of one handle that reach the count router in the same cycle become one operation in the buffer of the lowest-numbered pipe among them, and the other pipes get their credits back at once. A pipe can thereby earn two credits in one cycle (one for a popped entry, one for a merged decrement), so the router counts the credits that it owes each pipe and returns one a cycle.

SET. The last copy transfer of a packet waits at ingress until the SET buffer has room for its SET. Every packet has at least one copy transfer, so SET carries 1 to 4095.

Grants. The handle list keeps one bit per index and, for each group of 16 indices, whether any is free and the lowest free one. The group summaries are formed from the list's next value and registered with it, so a grant always takes the lowest index free in the current list. An index freed by the table write at one edge can be granted at the next edge. Grants start only after the table clear.

Models
------

Both models are in ``model/`` and run with ``make model``, which compiles each with Rumur's C output (``-O2 -mcx16``, two threads), stops a run after five minutes, and fails if either finds an error or does not finish. Idle fields are undefined, so that a read of an idle field is an error and idle contents do not multiply the states.

The message model (``count_messages.m``) has one rule per message. It holds the copy sequencer, the count router, each partition's egress and count unit, the top's grant, decrement, SET and free FIFOs, and every credit, at the smallest size at which requests collide.

=================================================================  ============
Item                                                               Size
=================================================================  ============
partitions (each an egress pipe and a home)                        2
handles per home                                                   2
copy transfers per packet, sent or discarded                       1 or 2
payload pointers in use                                            3
grant FIFO, copy queue, decrement, SET, input and free buffers     1 entry each
=================================================================  ============

The pipeline model (``count_pipeline.m``) advances one clock edge per rule. It holds the count router's same-cycle merge, its per-source buffers with round-robin arbitration, the ``co_`` link with its credits, and one home's count unit with its table, forwarding, free queue, ``pf_`` link, handle list and ``hg_`` link, with only the stalls and bypasses described above. A reference applies each operation to its own copy of each row.

==============================================  ============
Item                                            Size
==============================================  ============
decrement sources, plus the SET source          2
handles                                         2
payload pointers in use                         3
source buffer                                   2 entries
input buffer and ``co_`` credits                2
free queue                                      2 entries
top free FIFO and grant FIFO                    1 entry each
==============================================  ============

The models check these properties.

==============  =================================================================================================
Property        Check
==============  =================================================================================================
ownership       A pointer is freed exactly once, and only after every copy transfer of its packet has consumed its payload and its decrement has been applied. A handle is never granted while in use, and an operation for a free index is an error.
data            The count equals the copies set less the decrements applied (message model). Every table row equals the reference after every edge, and the free carries the packet's pointer (pipeline model).
order           SET and decrements of one handle reach the home in every order that the buffers allow, with every round-robin order in the message model, where each arbiter is a free choice.
deadlock        Ingress can stop at any point, after which everything in flight must drain. The message model fails at any state without a successor that has not drained. The pipeline model holds ``free_ready`` high and sends every decrement and SET as early as possible once ingress stops, and fails at a cycle that changes nothing before the drain.
==============  =================================================================================================

The deadlock check includes finding R6 of the design review: with the grant FIFOs full, one packet is sent and ingress stops, and the free must still come out.

Results
-------

======================  ===========  ===========  ====================  ========
Model                   States       Rules fired  Time (two threads)    Result
======================  ===========  ===========  ====================  ========
``count_messages.m``    14,290,400   63,690,128   191 s                 no error
``count_pipeline.m``    4,434,597    17,960,030   164 s                 no error
======================  ===========  ===========  ====================  ========

Counterexamples
---------------

The pipeline model found two faults in the rules as first written. Each is fixed as stated above.

.. list-table::
   :header-rows: 1
   :widths: 18 28 22 32

   * - Case
     - What failed
     - Fix
     - Test
   * - Two decrement credits in one cycle
     - Pipe 1's buffer held a decrement of handle A, which the router popped in the cycle in which decrements of handle B from pipes 0 and 1 arrived and merged into pipe 0's buffer. Pipe 1 earned two credits in that cycle, and a single credit pulse would lose one.
     - The router counts credits owed to each pipe and returns one a cycle.
     - Top testbench case, to be written. Send a one-copy packet on pipe 1 (handle A), then packets each with one copy on pipe 0 and one on pipe 1, with equal payloads released on both pipes in the same cycle. Hold ``free_ready`` low until A's home stops taking operations, so that A's decrement waits in pipe 1's buffer, then raise it. Repeat with the release of the two-copy packets shifted by 0 to 7 cycles. Expect every pointer freed exactly once, and each pipe able to send four decrements without waiting afterwards.
   * - Free queue overflow
     - The top's free FIFO of the home was full (``free_ready`` low, no ``pf_`` credit). An operation was taken while the home's free queue had one place left, and the operation taken before it freed as well, so the second free had no place.
     - An operation is taken only while the free queue's occupancy plus the operations in the read and update stages is below its depth.
     - Top testbench case, to be written. Hold ``free_ready`` low for at least 300 cycles under a stream of one-copy packets on every pipe, so that every home's top free FIFO and free queue fill, then raise it. Expect every pointer freed exactly once.
   * - Freed handle waits for the grant FIFO (plan before finding R6)
     - With the freed index put straight into the top's grant FIFO, the grant FIFOs full, one packet and then no ingress, the free never came out.
     - Each home keeps its own free list and grants as credits allow.
     - Bench run ``test=grant_fifo``.
   * - SET counts sent copies only (plan before finding R2)
     - With two copy transfers and SET of one, the free came before the second copy's decrement and payload.
     - SET counts every copy transfer, sent or discarded.
     - Bench run ``test=directed`` (a packet whose copies are all discarded, and a discarded copy followed by copies on the same pipe).

The last two rows come from versions of the message model changed back to the earlier plan. To see the pipeline model's checks fail, it was also run without forwarding (a read of an undefined row), without forwarding with the macro returning the old row (the reference frees and the unit does not), and with a take rule that never holds (no progress after ingress stopped).

What the models leave out
-------------------------

The message model gives links no latency and returns credits in the step that frees them. It does not model payload tags that differ from the copy's pointer, nor lengths, which travel with the pointer. A discarded copy is kept as a flag but counts and frees as a sent copy does, as it does in the design. Merges of two decrements are modeled, not of more.

The pipeline model has one home and two decrement sources, so merged amounts reach two, and a packet has at most one copy on each source. The router's merge of up to eight compares every pair of pipes in the same way, and the bench run ``test=directed`` sends a copy to all eight pipes with their payloads released together. Each link has one register in each direction instead of two, and the router returns a popped entry's credit in the same cycle instead of the next. Counts stay within plus or minus two, SET carries at most two, and the clear covers two rows.

Neither model covers a core reset after the start, the 13-bit range of the count, or the register ring. The pipeline model's deadlock check finds a stopped cycle that changes nothing, and would not find a loop of several states that makes no progress. After ingress stops every change moves an operation, a free or a credit forward, so no such loop is expected.
