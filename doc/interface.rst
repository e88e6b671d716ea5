Expert-dispatch permuter: interface
===================================

This document gives every port and register of ``permuter`` and of its
partition ``link_port``, and the outcome wherever two requests can meet on
one address or resource. The function is specified in the plan
(Expert-dispatch permuter). ``E`` stands for ``EXPERTS``.

Top-level ports
---------------

All buses are little-endian packed vectors. AXI4-Stream and valid/ready
transfers happen on a rising ``core_clk`` edge where valid and ready are both
high.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.1 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, low active
   * - ``hclk``, ``hresetn``
     - in
     - 1
     -
     - AHB-Lite clock and synchronous reset (low active)
   * - ``scan_clk``, ``test_mode``, ``scan_en``
     - in
     - 1
     -
     - scan clock, clock-mux select, shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - N
     - scan_clk
     - scan chains (``scan_out`` is 0 until chains are stitched)
   * - ``route_tvalid``, ``route_tready``, ``route_tlast``
     - in, out, in
     - 1
     - core_clk
     - routing list stream
   * - ``route_tdata``
     - in
     - 64
     - core_clk
     - two tokens per beat (plan, Phase 1)
   * - ``row0_tvalid``, ``row0_tready``, ``row0_tlast``
     - in, out, in
     - 1
     - core_clk
     - row lane 0 (even tokens)
   * - ``row0_tdata``, ``row0_tuser``
     - in
     - 128, 16
     - core_clk
     - row beat, token IDs {B, A} on the first beat
   * - ``row1_*``
     - as lane 0
     -
     - core_clk
     - row lane 1 (odd tokens)
   * - ``wr{p}_valid``, ``wr{p}_ready``
     - out, in
     - 1
     - core_clk
     - write port p, p = 0 to 7
   * - ``wr{p}_addr``, ``wr{p}_data``
     - out
     - 29, 128
     - core_clk
     - flit address (16-byte units) and data
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hburst``,
       ``hprot``, ``hwdata``, ``hready``
     - in
     - 1, 32, 2, 1, 3, 3, 4, 32, 1
     - hclk
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hrdata``, ``hresp``
     - out
     - 1, 32, 1
     - hclk
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - 1
     - hclk
     - interrupt, high from one hclk cycle after an enabled IRQ_STATUS bit
       is set until one cycle after none is
   * - ``p{p}_tx_clk``
     - in
     - 1
     -
     - PHY transmit clock of port p
   * - ``p{p}_tx_fclk``
     - out
     - 1
     -
     - forwarded transmit clock
   * - ``p{p}_tx_data``
     - out
     - 144
     - p{p}_tx_clk
     - transmit link word
   * - ``p{p}_rx_fclk``
     - in
     - 1
     -
     - forwarded receive clock
   * - ``p{p}_rx_data``
     - in
     - 144
     - p{p}_rx_fclk
     - receive link word
   * - ``p{p}_link_rst_n``
     - in
     - 1
     - async
     - link reset from the PHY, low active
   * - ``p{p}_link_rst_req``
     - out
     - 1
     - async
     - request to the PHY to reset both ends of link p

A write-port transfer writes ``wr{p}_data`` to flit address ``wr{p}_addr``,
which is {frame address, flit index}. Flits of one frame leave in flit order
and frames of one port in arrival order. Once ``wr{p}_valid`` is high, it and
the address and data stay unchanged until the transfer, also across a link
reset of port p.

Registers
---------

The AHB-Lite slave decodes ``haddr[11:0]`` and ignores the rest. Only word
accesses (``hsize`` = 2) at word addresses are served. Any other access, an
access to an address not listed, a write to a read-only register, and a write
of CTRL or a read of a core register while the core is in reset get a
two-cycle ERROR response and change nothing. The core counts as in reset for
these accesses from the second hclk rising edge after ``core_rst_n`` falls up
to the third after it rises, so an access whose address phase is sampled in
that window is refused and one sampled at the fourth edge after the rise is
served. The count is one edge more when the rise falls in the setup window of
the first synchronizer stage. A core reset drops every APPLY that the core has
not taken, and CTRL then reads 0. ``hburst`` and
``hprot`` are ignored. Configuration registers answer with no wait state;
core registers insert wait states while the value is fetched from
``core_clk``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - ID
     - RW
     - 0
     - 3:0 chiplet ID. Bits 31:4 of a write are ignored, and a write whose
       bits 3:0 are above 8 is ignored.
   * - 0x004
     - CTRL
     - RW
     - 0
     - 0 APPLY: write 1 to request an apply; reads 1 until the core has
       taken it. Other bits read 0.
   * - 0x008
     - STATUS
     - R (core)
     - 0
     - 1:0 batch tag; 4:2 phase (0 waiting for apply, 1 counting, 2
       draining, 3 exchange, 4 rows, 5 ending); 8 CONFIGURED; 9 BATCH_DONE;
       10 BATCH_ERROR; 11 RECV_DONE; 12 BAD_ID; 13 ROW_LENGTH;
       14 OVER_COUNT; 23:16 link up, one bit per port
   * - 0x00C
     - IRQ_STATUS
     - RW1C
     - 0
     - 0 batch done; 1 batch error; 2 receive done; 3 CRC or framing error
       on any port; 4 link reset on any port
   * - 0x010
     - IRQ_ENABLE
     - RW
     - 0
     - as IRQ_STATUS
   * - 0x040 + 4p
     - PORT_STATUS[p]
     - R (core)
     - 0
     - 7:0 CRC and framing errors since the last link reset, saturating at
       255; 8 link up; 9 receiver stopped after an error
   * - 0x100 + 4e
     - LOCAL_OFFSET[e]
     - R (core)
     - 0
     - 25:0 offset(ID, e) of the last exchange
   * - 0x140 + 4e
     - EXPERT_BASE[e]
     - R (core)
     - 0
     - 25:0 32 x base(e) of the last exchange
   * - 0x180 + 4e
     - EXPERT_TOTAL[e]
     - R (core)
     - 0
     - 20:0 total(e), rows to expert e from all nine sources
   * - 0x1C0
     - TOKENS
     - R (core)
     - 0
     - 16:0 tokens in the last routing list
   * - 0x1C4
     - EXPECTED_FRAMES
     - R (core)
     - 0
     - 25:0 remote frames expected by the last exchange
   * - 0x1C8
     - RECEIVED_FRAMES
     - R (core)
     - 0
     - 25:0 remote frames of the last exchange released at the write ports

BATCH_DONE and its interrupt mark the end of every batch, one that failed
too. STATUS bits 9 to 14 are cleared when the first beat of the next routing
list is taken.

An exchange ends when this chiplet has sent OFFSETS to every source, before
RECV_DONE is set. EXPECTED_FRAMES and RECEIVED_FRAMES belong to the last
exchange: RECEIVED_FRAMES restarts at 0 when an exchange starts, and both hold
their values from the batch's end until the next exchange.
LOCAL_OFFSET, EXPERT_BASE and EXPERT_TOTAL are undefined after an exchange
that a batch error cuts short, and hold the next completed exchange's values
once it ends.
Registers of index e at or above ``E`` are not listed, and reading them gets
an ERROR.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Both lanes start rows for one port
     - The row earlier in token order takes the send buffer; the other waits
       until its last beat has been written.
   * - A row with both copies on one remote chiplet
     - Written once into that port's send buffer; each frame is sent twice,
       first with A's address and then with B's.
   * - A token whose A and B are equal
     - B is ignored, in counts and rows.
   * - ID written while a batch uses it
     - The core keeps its copy until an apply is taken between batches.
   * - APPLY written during a batch, or twice before it is taken
     - One apply, taken when the current batch ends.
   * - ``hresetn`` during a batch
     - Registers return to reset values; the core's copy, the batch and
       any pending apply already passed to the core are unchanged. An APPLY
       passes to the core in the hclk cycle after its write; an ``hresetn``
       in that cycle drops it, and CTRL then reads 0. An apply carries the
       ID that the register held when APPLY was written.
   * - IRQ_STATUS write-one-to-clear in the cycle an event sets the bit
     - The bit stays set.
   * - A control frame and a data frame ready for one frame slot
     - The control frame goes first.
   * - A batch error while the COUNTS or OFFSETS of that batch waits for a
       peer's control credit
     - The ABORT takes the credit when it returns, and the waiting frame is
       never sent.
   * - Link reset of port p while ``wr{p}_valid`` is high
     - The flit stays on offer until taken, and later frames of the port
       are discarded. A flit loaded at the first core_clk edge after
       ``p{p}_link_rst_n`` falls is offered in the same way.
   * - Link reset of port p while a lane writes a row there
     - The rest of that copy is dropped; the lane continues with its other
       copy; the batch ends in error.
   * - Core reset during an AHB read of a core register
     - The read ends with an ERROR response.
   * - COUNTS of the next batch while this batch is still in phase 2
     - Taken and kept; the response waits for the responder's own list and
       empty landing buffers.

Partition ports (``link_port``)
-------------------------------

The partition's core-side ports are all on ``core_clk`` and are registered
inside the partition on one side at least. Transfers on the ``send_row_``,
``ctrl_tx_`` and ``ctrl_rx_`` handshakes happen where valid and ready are both
high. A control frame on offer keeps its kind, tag and data until it is
taken, except that a COUNTS or OFFSETS may turn into an ABORT.

The partition holds one COUNTS or OFFSETS and one ABORT for the control
credit. An ABORT is launched ahead of a held frame of its own tag, which is
then dropped and never sent, and after a held frame of another tag.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``, ``core_rst_n``, ``scan_clk``, ``test_mode``, ``scan_en``
     - in
     - 1
     - clocks, core reset and test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 3
     - chains 0 core, 1 tx, 2 rx
   * - ``send_row_valid``, ``send_row_ready``
     - in, out
     - 1
     - row descriptor handshake; ready while two descriptors fit
   * - ``send_row_tag``
     - in
     - 2
     - batch tag of the row
   * - ``send_row_expert0``, ``send_row_slot0``
     - in
     - 4, 16
     - first copy's expert and slot
   * - ``send_row_dual``, ``send_row_expert1``, ``send_row_slot1``
     - in
     - 1, 4, 16
     - second copy on the same chiplet, its expert and slot
   * - ``send_valid``, ``send_data``
     - in
     - 1, 128
     - flit written to the send buffer (no handshake)
   * - ``send_ready``
     - out
     - 1
     - at least 16 free flit entries; the packer keeps at most 8 flits in
       flight after it falls
   * - ``send_idle``
     - out
     - 1
     - send buffer and descriptor FIFO empty, transmitter idle and all eight
       data credits returned, for at least four core cycles
   * - ``recv_valid``, ``recv_data``
     - out
     - 1, 128
     - a flit of a data frame, in order (no handshake)
   * - ``recv_last``, ``recv_crc_ok``, ``recv_addr``
     - out
     - 1, 1, 26
     - with the frame's last flit: its CRC verdict and frame address
   * - ``recv_empty``
     - out
     - 1
     - the receive FIFO is empty
   * - ``recv_release``
     - in
     - 1
     - one pulse per landing frame released
   * - ``ctrl_tx_valid``, ``ctrl_tx_ready``
     - in, out
     - 1
     - control frame to send. Ready is low while an ABORT is held. While a
       COUNTS or OFFSETS is held, it rises only for an ABORT, a cycle after
       the ABORT is offered.
   * - ``ctrl_tx_kind``, ``ctrl_tx_tag``, ``ctrl_tx_data``
     - in
     - 2, 2, 26E
     - control kind, tag and entries (entry i in bits 26i+25 to 26i)
   * - ``ctrl_rx_valid``, ``ctrl_rx_ready``
     - out, in
     - 1
     - control frame received; ready frees the mailbox
   * - ``ctrl_rx_kind``, ``ctrl_rx_tag``, ``ctrl_rx_data``
     - out
     - 2, 2, 16E
     - control kind, tag and COUNTS entries (entry i in 16i+15 to 16i);
       the partition loads an OFFSETS frame into its own offset table when
       the top takes it
   * - ``stat_link_up``
     - out
     - 1
     - the port's core side is out of reset
   * - ``stat_crc_error``
     - out
     - 1
     - one pulse per CRC or framing error
   * - ``stat_rx_stopped``
     - out
     - 1
     - the receiver has stopped after an error
   * - ``tx_clk``, ``rx_fclk``
     - in
     - 1
     - link clocks
   * - ``tx_fclk``, ``tx_data``
     - out
     - 1, 144
     - forwarded clock and transmit word
   * - ``rx_data``
     - in
     - 144
     - receive word
   * - ``link_rst_n``, ``link_rst_req``
     - in, out
     - 1
     - link reset and its request
