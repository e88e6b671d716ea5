Mutant survivors
================

``signoff run`` draws 50 mutants of the RTL at each level (30 over all of
it, 20 in its control logic) and runs the bench's listed runs against each.
A survivor is answered with a test wherever its effect can reach a port of
the level in some mode, test mode included, and otherwise with the lines
that hide it.

The figures come from ``signoff run signoff/link_port.toml --only
lock,design,bench,coverage,mutants`` and the same for ``permuter``. The
earlier runs are on the RTL and bench of ``31d82d4`` (run record "ABORT
ahead of a held control frame"). The later ones are on ``f4ac4e5``, run
from an export of that commit with ``-j 2`` (``--out build/mutants_tb/lp``
and ``build/mutants_tb/top``), since the checkout then also held another
change to the bench that was not yet committed. The RTL is the same in
both. The draw did not move with the bench change, so each later run judged
the same 50 mutants as the earlier one.

.. list-table::
   :header-rows: 1

   * - Level
     - Commit
     - All
     - Control
     - Lines / branches
     - Bench time on the RTL
   * - link_port
     - 31d82d4
     - 28 of 30 (93.3%)
     - 15 of 20 (75%)
     - 100% / 100%
     - 23.4 s, nine runs
   * - link_port
     - f4ac4e5
     - 29 of 30 (96.7%)
     - 16 of 20 (80%)
     - 100% / 100%
     - 26.2 s, ten runs
   * - permuter
     - 31d82d4
     - 26 of 30 (86.7%)
     - 17 of 20 (85%)
     - 99.6% / 99.4%
     - 28.6 s, ten runs
   * - permuter
     - f4ac4e5
     - 26 of 30 (86.7%)
     - 18 of 20 (90%)
     - 99.6% / 99.4%
     - 28.1 s, ten runs
   * - permuter
     - f8745e7
     - 26 of 30 (86.7%)
     - 18 of 20 (90%)
     - 99.6% / 99.4%
     - 55 s, twelve runs

Three survivors now have a test: the RX clock mux in test mode and the held
frame's tag at the partition, and the held frame's drop flag at the top.
The other eleven are hidden at the ports by the lines given below. The
mutant checks took 2,093 s (partition) and 2,395 s (top) on two cores.
The run on ``f8745e7`` (``make bench``, RTL with the top-level mends of
``8225c52``) drew the same six survivors at the top, the offset controller's
at line 713, which was line 699 before the mends, and its mutant check took
1,041 s.

Earlier tests
-------------

The stress run pauses both row lanes twice in the second half of every row
of one batch, a frame apart, for 150 core cycles, longer than the links
take to send every complete frame. Each send buffer then runs empty past
half a row at an even and at an odd frame count. This catches the mutant
that flips bit 4 of the send buffer's read pointer in its Gray-to-binary
conversion, which hung to the watchdog in ``test=stress`` with seeds 8, 28,
48 and 68.

The protocol run keeps the failed batch's ABORT in every peer's mailbox,
so that each port holds the next COUNTS while the top offers OFFSETS. This
catches the mutant that reloads the held frame's kind from the offered
kind: the held COUNTS leaves as OFFSETS with seeds 10 and 11.

RX clock root in test mode
--------------------------

``clock_mux.sv:11`` (link_port) ties the input of the RX mux's select
inverter to 0. With ``test_mode`` high the RX root then carries rx_fclk OR
scan_clk, where the plan puts every domain root on scan_clk. The stress
run's earlier pulses park every bench clock, the peers' forwarded clocks
included, so such a root saw no edge either and the mutant survived.

rx_fclk comes from the peer chiplet and keeps running while only this
chiplet is under test. The stress run now ends with a pulse between batches
in which only this chiplet's clocks (core_clk, hclk and every tx_clk) are
parked and ``test_mode`` stays high for 4.5 ns. Every receiver misses three
to five words of the peers' idle frames, so its next frame start is out of
place. Each port must then report a framing error and stop (PORT_STATUS
bits 9 and 8 set and a count above 0) until its link reset. The bench then
resets every link, expects PORT_STATUS at 0x100 again, and runs the failed
batch, the next one and a clean one with every register checked. The next
batch fails as well, because the peers have taken the permuter's ABORT and
moved on before the link resets, so the resets fail that batch at their
end (run record "Reset sweep: one link reset failing two batches"). The
first version of the case expected it clean and failed on the design.

.. code-block:: text

   $ permuter_tb +test=stress +seed=8                 design
   BENCH PASS
   $ permuter_tb +test=stress +seed=8                 RX select inverter input at 0, every port
   ERROR 13612.524 ns: PORT_STATUS[0] reads 0x00000100 after test_mode with its peer's clock running
   ERROR 14630.524 ns: PORT_STATUS[1] reads 0x00000100 after test_mode with its peer's clock running
   BENCH FAIL: 20 errors

Held OFFSETS across a batch end
-------------------------------

``port_control.sv:248`` (link_port) reloads the held frame's tag from the
offered tag in every cycle without a take. ``port_control.sv:253``
(permuter, port 0) keeps ``abort_drop`` at 1, so that every ABORT drops the
held frame. Both differ only while a partition holds a COUNTS or OFFSETS of
an earlier batch, a case that the interface covers: an ABORT is launched
after a held frame of another tag. The earlier record took this state to
be unreachable, because a peer frees its mailbox before it answers.
However, the specification sets no time for freeing the mailbox, and the
top itself keeps a COUNTS there while its responder is busy. A peer may
therefore answer a COUNTS that is still in its mailbox and free it later,
and the bench's peers can now do so (``answer_held``).

In the new rule 3 case of the protocol run, seven of the eight peers answer
the permuter's COUNTS in this way and free their mailboxes only after the
permuter has ended the batch. Only the eighth sends rows to this chiplet,
so the batch ends cleanly while seven partitions still hold its OFFSETS.
That peer then aborts the next batch. Each held OFFSETS must reach its peer
with its own tag, and the ABORT of the next batch must follow it. With
either mutant the partition drops the OFFSETS (the reloaded tag equals the
abort's), the peer never leaves the batch, and the run hangs.

.. code-block:: text

   $ permuter_tb +test=protocol +seed=10              abort_drop kept at 1, u_port0 only
   9098.222 ns: peer 4 aborts batch 8 while every other partition holds the OFFSETS of batch 7
   ERROR 11270.222 ns: the OFFSETS of batch 7 held across its end never reached peer 0
   ERROR 13270.222 ns: no ABORT of batch 8 followed the held OFFSETS to peer 0
   BENCH FAIL: watchdog

The partition's run list now takes ``+test=protocol +seed=10`` as well,
since the held-frame logic is the partition's. The aborting peer is drawn
from the seed, and seed 10 draws port 4. A seed that draws port 0 leaves
the port-0 mutant to the other seven ports, so the listed seed matters for
that one.

Checks by hand
--------------

Each mutant was applied to a copy of the committed RTL under
``build/mutants_tb/`` (the one-line change that the tool's log names, by a
script in ``build/mutants_tb/patches/``), and the bench of ``f4ac4e5`` was
built on it with the checkout's Verilator options. The port-0 mutant went
into a copy of ``link_port`` that only ``u_port0`` instantiates. The design
passed the ten listed runs, and also ``test=stress`` with seeds 18, 28, 38
and 48 and ``test=protocol`` with seeds 11, 21, 22 and 23. The RX mux
mutant failed only ``test=stress``, and the two held-frame mutants failed
only ``test=protocol``. The eleven survivors below were applied in the same
way, to every port where the tool named one, and each passed the ten listed
runs.

Survivors without a test
------------------------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why the ports cannot show it
   * - ``tx_framer.sv:164``, ``ctrl_sent`` loses its reset (link_port)
     - In reset ``slot`` is 1 from the first edge (line 81), and
       ``request_sync`` and ``ctrl_ack`` are 0 (``sync_bit.sv`` line 15,
       line 167), so ``request_go`` (line 134) is 0 and lines 183 to 185
       clear ``ctrl_sent`` at the second edge. The shortest reset of the
       tx domain is 16 tx_clk cycles for a link reset and about 14 for a
       core reset of 16 core cycles. In test mode the reset pin reaches the
       flops directly (``reset_sync.sv`` line 19), and the specification
       sets no port behaviour there.
   * - ``rx_lane.sv:124``, CRC state updated without ``word_valid``
       (link_port)
     - ``word_valid`` (line 82) is low only while ``aligned`` is 0, and
       then ``capture_index`` (line 59) and so ``word_index`` are 0. The
       first valid word has index 0 as well, and line 108 starts it from
       0xFFFFFFFF whatever the state held. The state is read only by
       ``check`` (line 123) and ``check_ok`` at word 7 of an aligned frame.
       The two are equivalent in every mode.
   * - ``recv_fifo.sv:42``, entry 1 kept through reset (link_port)
     - Entry 1 holds a stale value only until its first write after the
       reset. ``rd_data`` (line 91) shows the entry at ``rd_bin``, which
       reaches 1 only after entry 0 has been read, at least two core cycles
       (the synchronizer of line 68) after entry 0 was written. The
       deframer writes a data frame's eight flits on consecutive link
       cycles and never part of a frame (``rx_deframer.sv`` lines 68 and
       74), so entry 1 has been written a link cycle after entry 0. Even
       the partition's ``recv_data`` is unchanged. In shift mode the gate
       is open (``test_enable`` is ``scan_en``).
   * - ``recv_fifo.sv:80``, ``rd_empty`` stuck at 1 (link_port)
     - Line 88 clears ``rd_empty`` only when the synchronized write pointer
       is two or more entries ahead of the read pointer. The read side takes
       an entry in every cycle that one is there (lines 92 to 94), and
       core_clk (0.909 ns) is faster than rx_fclk (0.9998 ns), so the
       synchronized pointer gains at most one entry a core cycle. With the
       specified clocks, or with scan_clk in every domain, ``recv_empty``
       is therefore 1 in the design too.
   * - ``send_buffer.sv:72``, ``empty`` ignores ``write_valid`` (link_port)
     - ``empty`` falls a cycle late at a row's first flit. The packer
       raises a row's descriptor and its first flit in the same cycle
       (``packer.sv`` line 411, ``send_stage.sv`` lines 42 and 43), so
       ``capture_valid`` (``port_control.sv`` line 126) already holds
       ``idle_now`` (line 173) low, and later ``row_used`` and the
       transmitter's ``idle`` keep it low to the row's last frame. Only a
       flit offered ahead of its descriptor would move ``send_idle``, and
       then by one cycle, for which the interface sets no latency.
   * - ``control_stage.sv:129``, COUNTS test inverted (permuter, port 0)
     - It differs only while the responder holds (``hold_seen``, line
       110). The responder starts once every port has stored this batch's
       COUNTS (``offset_controller.sv`` line 504), so a COUNTS taken during
       the hold belongs to the next batch and comes from a peer that
       already has this chiplet's OFFSETS. Its store was read for the last
       time just before those OFFSETS were sent, so taking it early changes
       no offset. An OFFSETS or ABORT is taken when the hold ends instead
       of at once. The loaded table, or the batch error, then follows later
       with the same outcome, and the specification sets no time for taking
       a control frame.
   * - ``send_buffer.sv:62``, fill count misses the input register
       (permuter, port 5)
     - ``write_ready`` (line 71) falls one flit later. The packer keeps at
       most 8 flits in flight after it falls, so the fill stays at most 121
       of 128 flits and no flit is lost. An earlier check saw 119 instead
       of 118. ``empty`` can read 1 for a cycle with a flit in the input
       register, but only mid-row, where the transmitter's ``idle`` is low.
   * - ``fakeregfile_128x64.v:23``, read enable stuck at 1 (permuter,
       port 5)
     - Read data is used only in data frames (``tx_framer.sv`` line 278),
       and every flit of a data frame is read with the enable high in the
       cycle before (line 259), so the extra reads change ``rdata`` only
       while nothing uses it.
   * - ``async_fifo.sv:39``, write enable stuck at 1 (permuter, port 4)
     - Only the slot at the write pointer is rewritten. Rows are accepted
       only while two descriptors fit (``port_control.sv`` lines 151 and
       157, counting the pipeline), so the FIFO never holds more than 3 of
       its 4 entries and that slot never holds one that the reader can
       still take.
   * - ``offset_controller.sv:713``, batch error ignored in BASE_ADD
       (permuter)
     - It differs only if the error rises in the one cycle that the engine
       spends in BASE_ADD for expert 5, since line 545 moves it to
       ENGINE_ABORT at the next edge. EXPERT_BASE is undefined after an
       exchange cut short by a batch error, and the next completed exchange
       loads every entry.
   * - ``packer.sv:544``, ``rows_done`` loses its reset term (permuter)
     - ``opened`` is cleared at the first reset edge (line 529), so
       ``rows_done`` (line 547) is 0 from the second. Every reset of the
       core lasts at least 16 cycles.

``tx_lane.sv:55`` (``stage_index`` loses its reset), a survivor of an
earlier draw, is hidden in the same way: in reset ``block_index`` is held at
7 and ``tx_data`` at 0, so ``stage_index`` reaches its reset value after
four edges.

What was not checked
--------------------

The tool's own draw was not repeated with another seed. The by-hand checks
use the listed seeds and the few extra ones above, so a survivor's reason is
an argument from the lines and not a proof. ``recv_fifo.sv:80`` rests on
the clock ratio: a core clock slower than rx_fclk, outside the
specification, would let ``recv_empty`` fall.
