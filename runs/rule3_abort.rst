ABORT ahead of a held control frame
===================================

Rule 3 of the plan (Rules from the protocol model) lets an ABORT wait for a
peer's control credit and drops the failed batch's COUNTS or OFFSETS that
still wait for it. On the RTL of ``744d6db`` the bench's case of this rule
failed:

.. code-block:: text

   $ permuter_tb +test=protocol +rule=3 +seed=10
   2705.187 ns: peer 1 aborts batch 2 while peer 0 holds the control credit
   ERROR 3161.064 ns: peer 0: control frame of kind 1 and tag 2 where the ABORT of tag 2 was due
   BENCH FAIL: 1 errors

Peer 0 kept the permuter's COUNTS in its mailbox, so the OFFSETS for it
waited for the control credit. ``port_control`` had already taken that
frame into its request register and toggled the request into tx_clk, and it
kept ``ctrl_tx_ready`` low until ``tx_framer`` acknowledged the frame. The
ABORT therefore waited behind the OFFSETS in the top's control stage, and
the peer received the OFFSETS first when the credit came back.

Change
------

``port_control`` now takes an ABORT on a request toggle of its own
(``abort_request``, with ``abort_tag``), also while a COUNTS or OFFSETS is
held. With it, it registers whether the held frame has the abort's tag
(``abort_drop``) and the value of the frame request toggle at that moment
(``held_request``). ``tx_framer`` launches the abort first when the held
frame has its tag, and at that launch sets its acknowledge to
``held_request``, which retires the held frame unsent. A held frame of
another batch goes out before the abort, as in the message model. The abort
is acknowledged at its launch, since its tag is then in the header register
and its payload is zero.

The three fields are written with the abort toggle and stay until its
acknowledge, so they are stable whenever tx_clk reads them. ``tx_framer``
compares ``held_request`` with its own acknowledge and not with the
synchronised request, because the held frame's toggle may not have crossed
yet when the abort arrives. ``ctrl_tx_ready`` stays a register. While a
frame is held it rises only for an ABORT that was on offer a cycle before,
so a COUNTS or OFFSETS is never taken into a busy request register. The
partition's ports keep their names, and ``doc/interface.rst`` states the new
ready rule and that a frame on offer may change only into an ABORT. The
offset controller and the Murphi model are unchanged, since the rule itself
is the same.

The rule 3 case now runs in the listed protocol run. The bench's peers also
fail on a COUNTS or OFFSETS that arrives after the ABORT of its tag. A
second case (``31d82d4``) keeps the failed batch's ABORT in every peer's
mailbox into the next batch, so each partition holds that batch's COUNTS
while the responder already offers OFFSETS.

Tests
-----

.. list-table::
   :header-rows: 1

   * - Run
     - ``744d6db``
     - ``b78926a`` and ``31d82d4``
   * - ``+test=protocol +rule=3``, seed 10
     - FAIL, 1 error
     - PASS
   * - ``+test=protocol +rule=3``, seeds 11 to 13 and 21 to 26
     - not run
     - PASS
   * - ``+test=protocol`` (all rules), seeds 10, 11 and 21 to 26
     - PASS at seed 10 as recorded, without the rule 3 cases
     - PASS
   * - the ten listed runs of ``design.json``
     - PASS as recorded
     - PASS, 32 s at four runs in parallel
   * - copy whose ABORT never drops the held frame
     -
     - FAIL: ``control frame of kind 1 and tag 2 where the ABORT of tag 2 was due``
   * - copy whose ABORT goes first but does not retire the held frame
     -
     - FAIL: ``control frame of kind 1 and tag 2 after the ABORT of that tag``
   * - copy that reloads the held frame's kind from the offered kind
     -
     - FAIL (``31d82d4``): the held COUNTS leaves as OFFSETS
   * - ``make rx-latency``
     - 7.30 cycles as recorded
     - 7.30 cycles, BENCH PASS
   * - TX launch proof and its faulted copy
     - PASS, FAIL as recorded
     - PASS, FAIL (14 minutes)

Sign-off
--------

``signoff run signoff/NAME.toml -j 4 --only
lock,design,bench,coverage,mutants`` at each level:

.. list-table::
   :header-rows: 1

   * - Level and bench
     - Lines / branches
     - Mutants, all
     - Mutants, control
     - Survivors in the changed lines
   * - link_port, before (``80eb4f1``, ``runs/mutants.rst``)
     - 100% / 100%
     - 28 of 30 (93.3%)
     - 16 of 20 (80%)
     -
   * - link_port, ``b78926a``
     - 100% / 100%
     - 28 of 30 (93.3%)
     - 15 of 20 (75%)
     - ``port_control.sv:248``, held tag reloaded from the offered tag
   * - link_port, ``31d82d4``
     - 100% / 100%
     - 28 of 30 (93.3%)
     - 15 of 20 (75%)
     - the same
   * - permuter, before (``80eb4f1``)
     - 99.5% / 99.4%
     - 26 of 30 (86.7%)
     - 17 of 20 (85%)
     -
   * - permuter, ``b78926a``
     - 99.6% / 99.4%
     - 26 of 30 (86.7%)
     - 16 of 20 (80%)
     - ``port_control.sv:248`` (held kind reloaded, port 6) and ``:253``
       (``abort_drop`` stuck at 1, port 0)
   * - permuter, ``31d82d4``
     - 99.6% / 99.4%
     - 26 of 30 (86.7%)
     - 17 of 20 (85%)
     - ``port_control.sv:253``; the held kind is caught by the new case
       (``test=protocol,seed=10``)

Every run passed lock, design, bench (15 of 15 items at the partition, 31 of
31 at the top), coverage and mutants, and ends SIGNOFF PARTIAL as ``--only``
leaves the other checks out. The bench takes 23.4 s at the partition and
28.6 s at the top on the RTL, against 21.0 and 26.3 s before the second
case. The two survivors are explained in ``runs/mutants.rst``: both need a
COUNTS or OFFSETS that is still held when its batch ends, which cannot
happen under the specification's inputs.

Not run
-------

The crossing check needs the final netlist, so the new toggle and its held
fields (listed in ``signoff/link_port.toml``) are judged only once the
partition is built again. Synthesis, the flow, gate-level simulation,
equivalence and the partition's timing were not run. The partition's
routed database and its SIGNOFF PASS are of the RTL before this change.

Twelve further seeds of ``test=reset_sweep`` (11 to 18 and 21 to 24) were
run beside the listed one. Seeds 14, 15, 16 and 21 fail with 23 to 27
errors, in which batch 1 after the sweep's resets ends with BATCH_ERROR and
its exchange registers still hold batch 0's values. The output is the same on ``744d6db``, so these
failures do not come from this change. They are listed in ``make
bench-misses`` and in ``signoff/pending``. Their causes, one in the offset
controller and one in the bench's peers, are given in the record "Reset
sweep: one link reset failing two batches".
