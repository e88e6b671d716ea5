Reset sweep: one link reset failing two batches
===============================================

The bench's ``test=reset_sweep`` resets each link at one word of a data frame
in batch 0, which must end in error, and then runs batch 1, which must end
clean. On commit ``556f224`` it failed with seeds 14, 15, 16 and 21 and with
14 of the seeds 1 to 100. Batch 1 ended with BATCH_ERROR before its exchange,
so the exchange registers still held batch 0's values:

.. code-block:: text

   $ permuter_tb +test=reset_sweep +seed=14
   1561.937 ns: batch 0 (tag 0): 4 tokens, 768 frames to receive
   2230.957 ns: link 6 reset at data word 6 on the pins
   2237.853 ns: link 5 reset at data word 5 on the pins
   2548.937 ns: batch 1 (tag 1): 4 tokens, 96 frames to receive
   ERROR 3041.937 ns: batch 1: STATUS 0x00ff0706, expected done, receive done and no error
   ERROR 3581.937 ns: EXPECTED_FRAMES of batch 1: register 0x1c4 reads 0x00000300, expected 0x00000060
   BENCH FAIL: 23 errors

A probe bound into a copy of the bench printed the offset controller's phase,
tag, ``batch_error``, ``link_up``, ``link_reset`` and the control frames
taken, and each peer's batch changes. It shows two causes, one in the
permuter and one in the bench. Each failing seed has one of them, and seed 59
has both.

Permuter: a reset reported after the failed batch ended
-------------------------------------------------------

A failed batch ends once every port is drained and has had its ABORT, or is
down (``offset_controller.sv`` lines 256 to 258, through ``~link_up``).
``port_monitor`` lowers ``link_up`` at the first core_clk edge of a link
reset, but its ``link_reset`` pulse follows from ``port_up`` one edge later
(``port_monitor.sv`` line 53). The sweep takes all eight links down within
about 8 ns, before the ABORTs to the links still up have been served, so a
batch 0 that has already taken its rows ends as soon as the last link goes
down. If that is the cycle in which its ``link_up`` falls, the pulse comes in
the first cycle of batch 1, where ``error_set`` (line 224) fails it. If it is
the cycle of the pulse, line 235 carries the pulse into batch 1. The
permuter then sends ABORT of tag 1, and every peer fails batch 1 as well.
Seed 21 shows the first case and seed 96 the second (cycles counted by the
bench):

.. code-block:: text

   seed 21   2253.825 ns   the PHY resets link 3
             cycle 2480    link_up 0x08 to 0x00, ending high: batch 0 ends
             cycle 2481    link_reset 0x08 in phase 1, tag 1
             cycle 2482    batch_error high in batch 1
   seed 96   cycle 2424    link_up 0x20 to 0x00
             cycle 2425    link_reset 0x20, phase 5, ending high
             cycle 2426    phase 1, tag 1, batch_error high

The peer at the other end saw this reset in its batch 0. The plan (section
Batch errors) says that a batch ends in error when a link is reset during it,
but not which batch a reset belongs to when it is asserted before a failed
batch ends and reported after. A user would expect it to fail only the batch
in which the core first sees the link go down. Batch 1 loses nothing to it,
because its COUNTS wait until every port is up and idle. The offset
controller should therefore not end a failed batch while a port's
``link_up`` has just fallen or a ``link_reset`` is being reported:

.. code-block:: text

   always_ff @(posedge clk) begin
     if (!rst_n) begin
       link_up_before <= '0;
     end else begin
       link_up_before <= link_up;
     end
   end

   assign links_settled = (link_up_before & ~link_up) == '0 && link_reset == '0;
   assign ending = phase == PHASE_END &&
                   (batch_error ? drained_error && aborts_done && heard == '1 && links_settled : recv_done);

This holds the end of a failed batch back by at most two cycles, and only
while links go down. A clean end is unchanged. The change was first run on a
copy only, while the RTL stayed frozen but for the rule 3 change, and seeds
15, 16 and 21 stayed listed misses. It was applied in ``8225c52``, with the
other mends of the run record "Reset crossings: synchronizer outputs outside
their domains", and ``make reset-sweep`` then passed seeds 1 to 100
(``+test=failed_batch_end`` covers the same case with one directed reset).

Bench: a peer's reset after it had left batch 0
-----------------------------------------------

The first reset fails batch 0 at every peer. A peer whose rows have all gone
out, and that has the permuter's COUNTS of batch 0, ends the failed batch at
once, as rule 4 of the plan allows. At seed 14, peer 5 failed batch 0 at
2232.854 ns and entered batch 1 at 2236.853 ns, while the data word that its
reset was armed on was still in the 5 ns channel. The reset came at
2237.853 ns in the peer's batch 1, so the peer failed batch 1 and sent ABORT
of tag 1. The permuter kept it and failed batch 1 as it started (rule 2). The
permuter followed the specification here. The clean batch 1 that the test
expected rested on timing that the specification does not give.

With the bench change, committed with this record's update, a peer holds a failed batch open while a reset armed
on its data is still on the channel, as a chiplet that still waits for its
other peers would (``link_peer.sv``, ``reset_on_channel``). The reset then
lands in the peer's batch 0, as the test means it to. The sweep also fails
when an armed reset has not come by the end of batch 0, so that none is
carried into batch 1. A copy that arms port 0 on a
word 8, which never comes, fails with ``link 0 saw no data word 8 before
batch 0 ended``. An ABORT of the next tag, which a late reset leads to, is
still covered by the rule 2 case of ``test=protocol``.

Results
-------

All runs were made on copies of ``556f224`` built as ``make bench-misses``
builds the bench, with two threads (build/sweep/).

.. list-table::
   :header-rows: 1

   * - Run
     - ``556f224``
     - bench change
     - offset controller change
     - both
   * - ``test=reset_sweep``, seeds 7, 11 to 18 and 21 to 24
     - 14, 15, 16 and 21 fail
     - 15, 16 and 21 fail
     - 14 fails
     - PASS
   * - ``test=reset_sweep``, seeds 1 to 100
     - 86 pass; 4, 14, 15, 16, 21, 35, 46, 48, 59, 70, 80, 82, 84 and 96
       fail with 23 to 27 errors
     - 93 pass; 15, 16, 21, 35, 59, 70 and 96 fail
     - 92 pass; 4, 14, 46, 48, 59, 80, 82 and 84 fail
     - 100 pass
   * - the ten listed runs of ``design.json``
     - PASS
     - PASS
     - PASS
     - PASS; row pairs 256 cycles, link rate 128 bits, release to credit
       4.28 to 4.30 cycles

Not run
-------

Sign-off was not run on either change, so coverage and mutants of the new
offset-controller lines are not known. Synthesis, the four-state reset
simulation and gate-level simulation were not run with the offset controller
change. The message model holds one fault per run, so it does not cover
several link resets across a batch end.
