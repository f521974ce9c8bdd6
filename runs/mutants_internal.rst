Internal checks of the surviving mutants
========================================

The whole sign-off runs of the top (top-6) and the partition (part-8) left five mutants alive in each draw::

   top        all      27 of 30 caught (1 others proved equivalent, 1 set aside)
   top        control  18 of 20 caught (0 others proved equivalent)
   partition  all      27 of 30 caught (3 others proved equivalent)
   partition  control  18 of 20 caught (1 others proved equivalent)

Each survivor changes a register, a memory pin or a synchronizer edge that no port of the top shows, and the sign-off bench may not reach inside the design, so no change to the bench could catch them. The reset check, until now the only check inside the design, passes with each of the top's five applied.

Checkers bound into the RTL now hold those places to their stated behaviour (Koyukuk-HDR specification, section Verification), and ``make check-internal`` runs the twelve testbench runs with them. Each survivor is written as a patch in ``tests/faults`` and named as a fault of the sign-off configuration of its level, with a line that the check prints. The two lookup stage mutants are also proved equal at the receive stage's outputs outside reset, and the partition's mutant 103, which no check catches, is proved unreachable, both by ``make prove-mutants``.

Runs
----

``make check-internal`` on the design passes all twelve runs in 19 s on four threads. The fault runs (``signoff run signoff/khdr_top.toml --only faults --out build/signoff/top_faults -j 4``, and the same for the partition) gave::

   top:  PASS  faults       5 of 5 items passed, 62 s
     lookup_gate_without_reset      the command exited with 2 and printed 'u_lookup_stage_gate_check: clock gate enable is'
     reset_sync_first_stage_stuck   the command exited with 2 and printed 'u_release_check: rst_n_sync is 1 after 3 edges with rst_n high'
     header_sram_enable_stuck       the command exited with 2 and printed 'u_high.u_enable_check: enable is 1 with no access requested'
     read_bank_every_edge           the command exited with 2 and printed 'u_read_bank_check: read-bank register changed'
     lookup_valid_without_reset     the command exited with 2 and printed 'u_lookup_stage_valid_check: valid is'
   partition:  PASS  faults       4 of 4 items passed, 43 s
     count_buffer_gate_without_reset  the command exited with 2 and printed 'u_buffer0_gate_check: clock gate enable is'
     grant_skips_index_32             the command exited with 2 and printed 'u_grant_order_check: granted index 33'
     free_valid_without_reset         the command exited with 2 and printed 'u_free_valid_check: valid is'
     read_bank_every_edge             the command exited with 2 and printed 'u_read_bank_check: read-bank register changed'

``make prove-mutants`` ran its six tasks in 84 s::

   pass receive_reset lookup_gate (PASS as expected)
   pass receive_reset lookup_valid (PASS as expected)
   pass receive_reset lookup_valid_short (FAIL as expected)
   pass receive_reset lookup_valid_reach (PASS as expected)
   pass count_handout registered (PASS as expected)
   pass count_handout credit_same_cycle (FAIL as expected)
   PROOFS PASS

The receive tasks prove the two lookup stage mutants for resets of two edges or more, show the valid mutant failing with one-edge resets, and reach a push and a write after reset. The count unit task proves that no edge outside reset both takes an operation and hands out a credit while the top registers the ``co_`` link at its end, and shows such an edge at step 266 (after the table clear) when the top uses a credit in the cycle in which it leaves.

After these changes ``signoff run signoff/khdr_top.toml --only design,bench --out build/signoff/top_bench_chk -j 4`` passed design (14 of 14 items) and bench (16 of 16 items, 65 s).

Results
-------

Sign-off's own counts do not move, because its mutants are simulated on a netlist without the checkers.

.. list-table::
   :header-rows: 1

   * - Draw
     - Sign-off bench
     - Survivors
     - Internal checks, before
     - Internal checks, after
     - Proved equivalent in use
   * - top, all modules
     - 27 of 30
     - 13, 19, 22
     - 0 of 3
     - 3 of 3
     - 13
   * - top, control
     - 18 of 20
     - 102, 104
     - 0 of 2
     - 2 of 2
     - 104
   * - partition, all modules
     - 27 of 30
     - 7, 20, 23
     - 0 of 3
     - 3 of 3
     - none
   * - partition, control
     - 18 of 20
     - 103, 106
     - 0 of 2
     - 1 of 2
     - 103

Before this change the reset check was the only check inside the design, and it passes with each of the ten applied.

Open and unchecked
------------------

Partition mutant 103 loses a hand-out credit when an operation is taken in the same edge. The hand-out lasts four edges after the count table is cleared, and the first operation can be taken no sooner than five edges after the first credit, because the credit link is registered at both ends. No testbench run takes an operation during the hand-out, so no check catches it and it has no fault. The proof covers the count unit alone, with the count table's read data and the grant and free credits as free inputs.

The patches change the RTL text, so each applies to every instance where the draw changed one (all eight partitions, all four 256x128 wrappers, all four buffer gates of the count unit). The checks run on the RTL in four states. Mutants 13, 20, 104 and 106 fail first on unknown values at the first reset. Of the runs looked at, 13 and 20 also fail on known values in the workload run, 104 in the core reset and both resets runs, and 106 in the both resets run only.

The receive proof covers the receive stage with the partition's receive clock gate, not the whole partition. It takes the lookup label and the allocated slot as free inputs and assumes the header bus protocol. Its first attempts failed twice. Yosys closed a loop through the clock gate's latch, so the proof models the latch as a register of the solver's global clock that follows the enable while the clock is low. A beat 1 after reset with no beat 0 then wrote with a slot register left from the start state, which the header bus never sends, and the protocol became an assumption. Mutant 102 is not proved and changes the release edge, which the stated behaviour fixes.
