Mutant survivors
================

``signoff run`` draws 50 mutants of the RTL at each level (30 over all of
it, 20 in its control logic) and runs the bench's listed runs against each.
The figures below come from ``signoff run signoff/link_port.toml --only
lock,design,bench,coverage,mutants`` and the same for ``permuter``, on the
RTL and bench of commit 31d82d4 (``runs/rule3_abort.rst``).

.. list-table::
   :header-rows: 1

   * - Level
     - All
     - Control
     - Lines / branches
     - Bench time on the RTL
   * - link_port
     - 28 of 30 (93.3%)
     - 15 of 20 (75%)
     - 100% / 100%
     - 23.4 s
   * - permuter
     - 26 of 30 (86.7%)
     - 17 of 20 (85%)
     - 99.6% / 99.4%
     - 28.6 s

The stress run now pauses both row lanes twice in the second half of every
row of one batch, a frame apart, for 150 core cycles, longer than the links
take to send every complete frame. Each send buffer then runs empty past
half a row at an even and at an odd frame count. This catches the mutant
that flips bit 4 of the send buffer's read pointer in its Gray-to-binary
conversion: with fewer than 8 flits held at an even frame count of 16 or
more, the fill count wraps and ``write_ready`` stays low, so the row stalls
for good. The mutated RTL (one line changed) hung to the watchdog in
``test=stress`` with seeds 8, 28, 48 and 68, and the design passed with the
same seeds.

The rule 3 change moved the draw in ``port_control``. Its first run left
three survivors there. The one that reloads the held frame's kind from the
offered kind is caught by the protocol case in which every peer keeps the
failed batch's ABORT in its mailbox, so that each port holds the next
COUNTS while the top offers OFFSETS. The copy with it fails with seeds 10
and 11, where the held COUNTS leaves as OFFSETS.

No port-visible difference could be found for the other 14 survivors, nor
for ``tx_lane.sv:55``, a survivor of the draw before that change. Each
was also built by hand (applied to every port where it named one) and
passed the ten listed runs and eight more (``test=protocol`` and
``test=errors``, four seeds each) or ten more seeds, which agrees with the
reasons below.

.. list-table:: Survivors without a test
   :header-rows: 1

   * - Mutant
     - Why the ports cannot show it
   * - ``tx_framer.sv:164``, ``ctrl_sent`` loses its reset
     - During reset ``slot`` is forced to 1 and ``request_go`` is 0 from
       the second edge, so lines 183 to 185 clear ``ctrl_sent`` by the
       third edge. Any reset of three tx_clk cycles or more hides it; the
       minimum is 16.
   * - ``clock_mux.sv:11``, RX mux select inverter stuck
     - With ``test_mode`` low nothing changes. With it high the RX clock
       becomes rx_fclk OR scan_clk, which differs only with rx_fclk running
       in test mode, where no port behaviour is defined.
   * - ``rx_lane.sv:124``, CRC state updated without ``word_valid``
     - ``word_valid`` is low only before the first frame start, while
       ``word_index`` is 0, so the CRC state is loaded with its start value
       at the first valid word either way.
   * - ``recv_fifo.sv:42``, entry 1 kept through reset
     - An entry is read out only after its write has crossed, and the
       landing buffer uses the receive data only with ``recv_valid``.
   * - ``recv_fifo.sv:80``, ``recv_empty`` stuck at 1
     - The flag only gates the responder. A peer sends its next COUNTS only
       once all its data credits are home, so every receive FIFO is already
       empty there; only a peer that broke the credit rule would differ.
   * - ``send_buffer.sv:72``, ``empty`` ignores ``write_valid``
     - ``empty`` falls a cycle late at a row's first flit, but the row's
       descriptor arrives in the same cycle and already holds the
       transmitter busy.
   * - ``control_stage.sv:129``, COUNTS test inverted (port 0)
     - Differs only while the responder holds; no COUNTS can reach the port
       before our OFFSETS to that chiplet have left. OFFSETS and ABORT are
       taken at the end of the hold instead of at once, with the same
       results, and no latency is set for freeing the mailbox.
   * - ``send_buffer.sv:62``, fill count misses a write (port 5)
     - Ready falls one flit later; the fill peaks at 119 of 128 flits
       instead of 118.
   * - ``fakeregfile_128x64.v:23``, read enable stuck at 1
     - Read data is used only in data frames, and every such cycle follows
       a cycle with the read enable high.
   * - ``async_fifo.sv:39``, write enable stuck at 1 (port 4)
     - Only the slot at the write pointer is rewritten, and it never holds
       an unread descriptor, since the FIFO never holds more than 3 of its
       4 entries.
   * - ``offset_controller.sv:699``, batch error ignored in BASE_ADD
     - Differs only if the error rises in the one cycle the engine spends
       in BASE_ADD for expert 5. The expert bases after an exchange cut
       short by an error are undefined, so no check can be written.
   * - ``packer.sv:544``, ``rows_done`` loses its reset term
     - ``opened`` and ``rows_pending`` are cleared by the same reset, so
       ``rows_done`` is 0 from the second reset edge.
   * - ``port_control.sv:248``, the held frame's tag reloaded from the
       offered tag while it is held
     - The offered tag changes only when a batch ends, and no COUNTS or
       OFFSETS is still held then. A peer answers with its OFFSETS only
       after taking the permuter's COUNTS, which frees the credit, and the
       batch then still needs at least one row of 256 cycles. A held frame
       of a failed batch is dropped whatever its tag.
   * - ``port_control.sv:253``, ``abort_drop`` stuck at 1 (port 0)
     - It differs only when the held frame's tag is not the abort's, which
       needs a frame held across a batch end (row above).
   * - ``tx_lane.sv:55``, ``stage_index`` loses its reset
     - In reset ``block_index`` is held at 7 and ``tx_data`` at 0, so
       ``stage_index`` reaches its reset value after four edges.

The specification did not say what EXPERT_BASE, LOCAL_OFFSET and
EXPERT_TOTAL hold after an exchange cut short by a batch error, where the
design leaves a mix of the old and the new exchange. The interface now
states that they are undefined until the next exchange completes, so this
mutant has no defined behaviour to test against.
