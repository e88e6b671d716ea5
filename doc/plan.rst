Expert-dispatch permuter
========================

The permuter moves the rows of a mixture-of-experts layer from this chiplet to
the chiplets that hold their experts, and lands the rows that the other eight
chiplets of the package send here. It is one top level, ``permuter``, which
holds eight copies of one hardened partition, ``link_port``. Each copy owns
one die-to-die link. The core logic runs on ``core_clk`` at 1.1 GHz, 10% above
the link word rate, so that the core side never limits a link.

The design is built in ASAP7. Ports and registers are specified in the
interface document (Expert-dispatch permuter: interface).

Sizes and names
---------------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``EXPERTS``
     - 8 (accepted 4 to 16)
     - experts per chiplet
   * - chiplets
     - 9
     - one permuter each, numbered 0 to 8
   * - ports
     - 8
     - port p connects to chiplet (ID + 1 + p) mod 9
   * - flit
     - 128 bits
     - 16 bytes, the unit of every buffer and write port
   * - frame
     - 8 flits
     - 128 bytes, the unit of link addresses and credits
   * - row
     - 256 flits
     - 4 KB, 32 frames, one token's activation
   * - send buffer
     - 128 flits
     - per port, two fakeregfile_128x64 side by side
   * - landing buffer
     - 64 flits (8 frames)
     - per port, two fakeregfile_64x64 side by side

An expert ID is eight bits. Bits 7:4 are the chiplet (0 to 8) and bits 3:0
the expert within it (0 to ``EXPERTS`` - 1). An ID whose chiplet field is
above 8 or whose expert field is ``EXPERTS`` or more is invalid. A chiplet c
other than this one is reached through port (c - ID - 1) mod 9.

Batches
-------

A batch runs in two phases. Every chiplet of the package runs the same batch
sequence, and each batch has a 2-bit tag, the batch number mod 4. The tag
starts at 0 after a core reset and advances by one when a batch ends, whether
it ended cleanly or in error.

Before the first batch, and whenever software has changed a setting, software
writes ``CTRL.APPLY``. The core copies every setting that it uses (chiplet ID,
interrupt routing aside) at the next batch boundary and only then. After a
core reset the routing list is not accepted (``route_tready`` low) until the
first apply has been taken. An AHB reset changes neither the core's copy nor
the batch in flight, and issues no apply.

Phase 1: counts and offsets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The routing list arrives on the 64-bit routing stream. Each beat carries two
tokens: bits 31:0 the even token and bits 63:32 the odd one. In each half,
bits 7:0 are the first expert ID (A), bits 15:8 the second (B), and bits
31:16 are ignored. A half whose A field is 8'hFF holds no token; only the odd
half of the last beat may be empty. Every token has two choices, so a B field
of 8'hFF is an invalid ID like any other. ``route_tlast`` marks the last beat.

The route counter keeps 9 x ``EXPERTS`` counts of 16 bits, one for each
chiplet and expert, and counts the tokens of the batch (T). Each token adds
one to the count of A and one to the count of B. An invalid ID is not counted
and sets ``STATUS.BAD_ID``. Where B equals A, B is ignored. A batch holds at
most 65,535 tokens, so no count overflows. The counts of this chiplet's own
experts are counted too, because the responder needs them.

After the last beat, and once every send buffer is empty and every port holds
all eight data credits again (see Batch end), the offset controller sends each
peer a COUNTS control frame. The frame to chiplet c carries, for each of c's
experts e, the count of this chiplet's tokens that chose (c, e).

Every chiplet is also a responder. It waits until it holds COUNTS of the
current tag from all eight peers, its own routing list of that tag has been
counted, and every landing buffer and receive FIFO is empty. It then computes,
for each expert e of its own, and each source chiplet s in the order 0 to 8:

.. code-block:: text

   total(e)     = sum over s of count(s, e)
   base(e)      = sum over e' < e of total(e')
   offset(s, e) = 32 * (base(e) + sum over s' < s of count(s', e))

where count(s, e) is the count that source s sent (its own routing list for
s = ID). Offsets are frame addresses of 26 bits. At most 9 x 2 x 65,535
rows reach one chiplet in a batch, 37.7 million frames, which 26 bits hold.
It sends each source s other than itself an OFFSETS frame with offset(s, e)
for every e. offset(ID, e), base(e) and total(e) are published in registers
for the host, which places local copies itself. The expected number of remote
frames, 32 x the sum of count(s, e) over s other than ID, is kept for the
receive-complete check.

The requester loads the OFFSETS frame of port p into that port's offset
table. Once all eight have arrived, phase 2 opens.

Phase 2: rows
~~~~~~~~~~~~~

Rows arrive on two 128-bit lanes. Lane 0 carries the rows of the even tokens
(0, 2, 4 and so on) and lane 1 those of the odd tokens, in routing-list
order, so that a batch of T tokens has ceil(T/2) rows on lane 0 and floor(T/2)
on lane 1. Every token of the list has one row, even one with no remote copy.
A row is 256 beats. Its first beat's ``tuser`` gives the token's IDs (A in
bits 7:0 and B in 15:8) and must repeat the IDs of the token's routing-list
entry. ``tuser`` of later beats is ignored. ``tlast`` must
be set on beat 255 exactly; the packer counts beats itself and sets
``STATUS.ROW_LENGTH`` where ``tlast`` differs.

Each copy of a row goes to one expert. A copy to this chiplet, or to an
invalid ID, is not sent. The packer takes row starts in token order: lane 1
starts row n only after lane 0 has started row n, and lane 0 starts row n+1
only after lane 1 has started row n. A lane takes up to five beats of a row
before that row starts. At each row start the packer numbers each remote
copy with the slot of its expert, the count of earlier copies of this batch to
the same chiplet and expert. Slots therefore follow routing-list order
whatever the link stalls are. The copy's frame address is

.. code-block:: text

   row_base = offset(e) + 32 * slot
   frame address = row_base + frame index (0 to 31)

and its flits land at flit address 8 x frame address + flit index. A copy whose
slot reaches the count that was sent for its expert is dropped and sets
``STATUS.OVER_COUNT``, since its address would belong to another source.

A row with copies on two ports is written into both send buffers. A row whose
two copies go to two experts on one remote chiplet is written once, and its
port sends every frame twice, first to A's address and then to B's. A send
buffer takes one row at a time. When both lanes want one port, the later row
in token order waits. A lane moves one beat per cycle while each port that
it writes has room.

Batch end
~~~~~~~~~

On the sending side phase 2 ends when all T rows have been taken from the
lanes. On the receiving side it ends when the frames released at the eight
write ports reach the expected number of remote frames, which raises
``STATUS.RECV_DONE`` and its interrupt. The batch ends when both have
happened. ``STATUS.BATCH_DONE`` and its interrupt follow and the tag
advances.

The next batch's COUNTS are sent only once every send buffer is empty, no
descriptor is waiting, and every port holds all eight data credits. Its
OFFSETS are sent only once every landing buffer is empty (see Phase 1). No
address of the next batch can then be handed out while a frame of this batch
still waits in any landing buffer.

Batch errors
~~~~~~~~~~~~

A batch ends in error when any port's link is reset during it, when a port
detects a CRC or framing error, or when an ABORT control frame of the current
tag arrives. A link reset fails the batch in which the core first sees the
link go down, and no other. The offset controller then:

1. sets ``STATUS.BATCH_ERROR`` and its interrupt;
2. sends ABORT with the current tag on every port whose link is up, or comes
   up before the batch ends, once its control credit allows, so that every
   chiplet of the package ends the batch
   with an error and none waits for offsets that will never come;
3. stops opening new copies: rows in progress finish on the ports that are
   still up, and every later row of the batch is taken from its lane and
   discarded, so that the host's streams stay aligned with the next batch;
4. ends the batch once all T rows have been taken (or at once, if the batch
   is still in phase 1 and T is not yet known, once the routing list has been
   counted and its rows taken) and the send buffers have drained.

An ABORT whose tag is not the current one is ignored. The tag then advances as
after a clean batch, so every chiplet restarts at the same tag. Rows that had
landed in an aborted batch are not valid.

Rules from the protocol model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The message and landing models (``make model``) found that the rules above
deadlock or hand out an address twice unless the following also hold. They
are part of this specification.

1. OFFSETS also wait until every write-port output register is empty, since
   a flit kept on offer across a link reset still holds its address.
2. An ABORT with the next tag is kept, and that batch ends in error as soon as
   it starts.
3. An ABORT is never skipped for want of a control credit. It waits for the
   credit, and COUNTS or OFFSETS of the failed batch that still wait for it
   are dropped in its favour.
4. A batch that failed ends only once every peer has been heard from, with a
   COUNTS, OFFSETS or ABORT of the current tag or a COUNTS or ABORT of the
   next, so that no two chiplets drift two tags apart.
5. COUNTS, OFFSETS and ABORT with the previous tag are ignored.
6. Every chiplet of the package is core reset together, since a core reset
   restarts the tag at 0.
7. A flit kept on offer across a link reset is written out when taken, but
   counts neither in the release count nor in RECEIVED_FRAMES.

A data frame counts toward RECEIVED_FRAMES only with the current tag. A
reset of a link, or an ABORT, while a chiplet waits for its first apply fails
batch 0. After a CRC error the port's credits stop, so software or the PHY
must reset that link before the batch can end.

Link word and frames
--------------------

A link word is 144 bits per link cycle in each direction, eight lanes of 18
bits in lane order. For lane l, word bits 18l+15 to 18l carry payload bits
16l+15 to 16l, and word bits 18l+17 and 18l+16 carry sideband bits 2l+1 and
2l. The 128 payload bits carry one flit each link cycle.

.. list-table:: Sideband bits (16 per word)
   :header-rows: 1

   * - Bits
     - Field
     - Scrambled
     - In CRC
   * - 0
     - frame start, set in word 0 of every frame
     - no
     - no
   * - 4:1
     - release count: landing frames released, mod 16
     - no
     - no
   * - 5
     - control toggle: flips when the control mailbox is freed
     - no
     - no
   * - 15:6
     - slice k of the frame's 80-bit header and CRC in word k
     - yes
     - header bits only

A frame is eight words, numbered 0 to 7, with no gap between frames. Idle
frames fill every slot that has nothing else. The 80 bits
V = {CRC[31:0], H[47:0]} are sent as slice k = V[10k+9:10k] in word k, so the
header fills words 0 to 3 and bits 7:0 of word 4, and the CRC bits 1:0 of word
4 and words 5 to 7.

.. list-table:: Header H
   :header-rows: 1

   * - Bits
     - Field
   * - 1:0
     - kind: 0 idle, 1 data, 2 control, 3 reserved
   * - 3:2
     - batch tag
   * - 29:4
     - frame address (data frames), else 0
   * - 31:30
     - control kind: 0 COUNTS, 1 OFFSETS, 2 ABORT (control frames), else 0
   * - 47:32
     - 0

A data frame carries eight flits of one row, flit k in word k. A control frame
carries entry i (i < ``EXPERTS``) in payload bits 32i+25 to 32i of the frame,
counting payload bit 128k+j as bit j of word k's flit. COUNTS entries use bits
15:0 of each entry. All unused payload bits are 0. ABORT carries no entries.
Idle frames carry a zero payload and tag 0, and the receiver ignores an idle
frame's tag.

CRC-32
~~~~~~

The CRC is CRC-32 with the IEEE 802.3 polynomial 0x04C11DB7, initial value
0xFFFFFFFF, no reflection and a final inversion. It runs over eight 138-bit
blocks, most significant bit first, where block k is {slice bits, flit k} of
word k before scrambling, with every slice bit that holds a CRC bit taken as
0. The CRC thus covers the payload and the header, and not the frame start,
release count or control toggle, so that a release can join the very next
word.

Scrambler
~~~~~~~~~

An additive scrambler is reseeded at every frame start, so the receiver needs
no lock. The keystream is the output of a 31-bit Fibonacci register
(x^31 + x^28 + 1) seeded with all ones: at each step the output bit is
s[30] xor s[27], and s becomes {s[29:0], output}. Keystream bit i (i from 0)
is the output of step i. Bit j (137 down to 0) of the 138 bits {slice, flit}
of word k is xored with keystream bit 138k + 137 - j. Frame start, release
count and control toggle are not scrambled. The CRC is computed before
scrambling and checked after descrambling.

Receiving
~~~~~~~~~

The receiver is aligned by frame start. After ``p{p}_link_rst_n`` rises, the
receiver takes words from the third rx_fclk edge on, so a peer sends only idle
frames before then. It discards words until the first word with frame start
set, which is word 0. From then a frame
start must appear exactly every eight words. A frame start in another word or
missing in word 0 is a framing error, treated as a CRC error. The receiver
folds one word into the CRC each link cycle and has the verdict one link cycle
after word 7.

The receiver takes a new release count or control toggle only when two
successive words agree on it, so a single bit error in those fields costs
nothing. Counts and toggles are taken from every word, idle frames included,
and whatever the frame's CRC.

A data frame's flits are written into the landing buffer as they arrive, and
the frame is released to the write port only once its CRC has checked. A frame
that fails its CRC never leaves the landing buffer. The port counts the error,
raises its interrupt and drops every later frame until its link reset, so its
credits stop. A stopped receiver still checks every frame. Each error counts
in PORT_STATUS, raises the interrupt and fails the batch then running. A
control frame is placed in the control mailbox only if its CRC checks.

Credits
~~~~~~~

One data credit is one landing frame, eight per port. The sender counts data
frames launched mod 16 and may start a data frame while fewer than eight are
unreleased, that is launched minus the latest release count mod 16 is below 8.
The receiver counts frames released from its landing buffer (the last flit of
the frame taken at the write port) mod 16 and sends the count in every word.

The control mailbox holds one frame, with one control credit. The sender
flips its control parity when it launches a control frame, and may launch the
next one when the toggle that it receives equals its parity. The receiver
flips its toggle when the core takes the mailbox.

Transmit order
~~~~~~~~~~~~~~

At each frame slot the transmitter picks, in this order: a pending control
frame with its credit; the next data frame of the current row, when its eight
flits are in the send buffer and a data credit is free; an idle frame. A row's
frames go in order, each twice for a row with two copies on this chiplet (A's
address, then B's), and the send buffer frees the frame's flits after its last
copy is read. Because the CRC leaves in words 4 to 7 and covers them, the
transmitter reads each frame at least five link cycles ahead of its launch.
The release count and control toggle join at the last stage before the launch
flops.

A port holds one COUNTS or OFFSETS and one ABORT for the control credit. The
ABORT is launched first when the held frame has its tag, and that frame is
then dropped (rule 3). A held frame of an earlier batch is launched before
the ABORT.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
   * - ``core_clk``
     - chip PLL, north edge
     - 0.909 ns
   * - ``p{p}_tx_clk``
     - PHY transmit PLL, south edge
     - 1.000 ns
   * - ``p{p}_tx_fclk``
     - forwarded from tx_clk, output with the TX data
     - 1.000 ns
   * - ``p{p}_rx_fclk``
     - forwarded with the RX data
     - 0.9998 ns (1.0 GHz + 200 ppm)
   * - ``hclk``
     - fabric
     - 2.000 ns
   * - ``scan_clk``
     - tester
     - 10.0 ns

The functional clocks are mutually asynchronous. Every domain root has a clock
mux that selects ``scan_clk`` while ``test_mode`` is high. The forwarded clock
and its data are launched by the same tx_clk edge.

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum length
   * - ``core_rst_n``
     - every domain of the top and of all eight ports, hclk aside, and
       requests a link reset of every port
     - 16 core_clk cycles, with every functional clock running
   * - ``p{p}_link_rst_n``
     - port p in every domain: its partition, its landing buffer, its packer
       state and the core's view of its link
     - 16 cycles of the port's tx_clk, with tx_clk and rx_fclk running
   * - ``hresetn``
     - the AHB-Lite slave and the configuration registers
     - 2 hclk cycles

``core_rst_n`` and each ``p{p}_link_rst_n`` are asserted asynchronously and
released through a reset synchronizer in each domain that they clear; every
other flop resets synchronously from its domain's synchronized reset, so it
maps to a scan flop. Registers that are not cleared by a synchronized reset
take it only through a register of their own clock, so that all of them see
the reset at one edge. The AHB-Lite slave sees the core reset through one
such flop, and each port's landing buffer and control stage see the link
reset through the port's registered link state. A port's domains are held in
reset while either of them is asserted, so both sides of every FIFO between
two of its domains are reset together. ``p{p}_link_rst_req`` is high from ``core_rst_n`` falling until the
core leaves reset, and the PHY resets both ends of every link. The PHY begins
its answer to ``p{p}_link_rst_req`` before the request falls. A link reset
that begins while the core is in reset does not fail batch 0.

A link reset alone, synchronized into core_clk, also resets that port's
landing buffer (frames, frame table and release count), its control mailbox
and toggle, its offset table and descriptors, and the packer's state for the
port, which drops the rest of any row that it was writing there. Each of the
port's write-port output registers is kept out of the link reset: a flit on
offer, or loaded at the first core_clk edge after ``p{p}_link_rst_n``
falls, stays on offer until it is taken, and the frames behind it are
discarded. A link reset during a batch ends the batch in error.

``hresetn`` is used directly as the synchronous reset of the AHB-Lite slave.
It returns the registers to their reset values and changes nothing in the
core. An access in the first cycle after ``hresetn`` rises is served.

No port accepts a transfer while the logic behind it is in reset. While the
core is in reset, AHB reads of core status and writes of CTRL return an ERROR
response (interface, section "Registers", gives the hclk edges).

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - Clocks
   * - func
     - 0
     - 0
     - all functional clocks
   * - shift
     - 1
     - 1
     - scan_clk through every clock mux

Each scan chain stays inside one clock tree, so shift needs no lockup latch.
A partition has one chain for each of its domains (core, tx and rx).

Latency and throughput
----------------------

.. list-table::
   :header-rows: 1

   * - Requirement
     - Limit
     - Plan
   * - ingress
     - two rows per 256 core cycles
     - one beat per lane per cycle while no port is offered more than one
       row per 256 link cycles
   * - link
     - 128 bits per link cycle per port, each way
     - one flit every link cycle, framing in the sideband
   * - RX pins to landing-buffer write
     - 12 core cycles
     - capture, descramble and deframe (3 link cycles), pointer
       synchronizer (2 to 3 core cycles), FIFO read and landing write
       (3 to 4 core cycles), about 9 in all
   * - landing release to credit on TX pins
     - 12 core cycles
     - Gray release count (1 core cycle), synchronizer into tx_clk
       (2 to 3 link cycles), credit field at the last stage and launch
       flop (2 link cycles), about 6 in all
   * - CRC-32 check
     - one link cycle
     - one 138-bit update per link cycle

A lane writes 1.1 flits per ns and a link sends 1.0, so a port that is offered
rows back to back holds its lane to 281.6 core cycles per row (256 x 1.1) once
its send buffer has filled, after about five rows. The ingress figure is
therefore measured with consecutive row pairs alternating between two disjoint
sets of four remote chiplets, which offers each link 0.55 flit per link cycle.

The credit loop holds 64 flits, 64 ns at line rate. At the 12-cycle limits the
two blocks take about 50 ns of it, so line rate holds while the PHY and
channel take at most 7 ns each way.

Cell counts
-----------

The partition was planned at about 23,000 cells and holds 22,443 in its
routed layout. The top level's own logic was planned at about 18,000 cells,
and that first estimate was low. The flow's flat synthesis of the current RTL
gives the top 48,202 cells, and its routed top holds 60,561.
The estimate left out storage that the design needs at the top, and the send
and control stages that were later placed beside each partition for timing
and routing. The route counts and the packer's slots (9 x ``EXPERTS``
registers of 16 bits each), the landing buffers, and those stages hold 9,882
of the 14,251 flip-flops. With the
logic that loads, steps and reads them, there are about 2.4 other cells for
every flip-flop.

The table gives the units of the top as ``scripts/unit_sizes.py`` measures
them on the RTL of ``36c95b9``, which is the current RTL. The script synthesizes the top with the flow's
settings but keeps each unit whole, so that no logic is optimized across the
ports of a unit. Its sum is 52,396 cells and 7,469 um2, 8.8% and 4.5% above
the flat netlist's 48,178 standard cells and 7,147 um2, so the shares are the
figures to carry. Flip-flops are counted by register name in the flat
netlist. Areas are Liberty areas before the scan swap, without the macros.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Cells
     - Flip-flops
     - Area (um2)
     - Share
   * - ``packer``
     - 1
     - 10,473
     - 3,673
     - 1,693
     - 20.0%
   * - ``landing_buffer``
     - 8
     - 9,976 (1,247 each)
     - 3,136
     - 1,495
     - 19.0%
   * - ``route_counter``
     - 1
     - 8,571
     - 1,374
     - 1,091
     - 16.4%
   * - ``control_stage``
     - 8
     - 8,040 (1,004 to 1,006 each)
     - 3,042
     - 1,249
     - 15.3%
   * - ``offset_controller``
     - 1
     - 6,564
     - 1,239
     - 845
     - 12.5%
   * - ``send_stage``
     - 8
     - 6,248 (781 each)
     - 1,400
     - 778
     - 11.9%
   * - ``status_bridge``
     - 1
     - 1,119
     - 89
     - 132
     - 2.1%
   * - ``ahb_regs``
     - 1
     - 700
     - 150
     - 95
     - 1.3%
   * - ``port_monitor``
     - 8
     - 624 (78 each)
     - 128
     - 78
     - 1.2%
   * - reset synchronizers, clock muxes and the top's own gates
     - 12
     - 81
     - 20
     - 12
     - 0.2%
   * - total
     -
     - 52,396
     - 14,251
     - 7,469
     - 100%

.. list-table::
   :header-rows: 1

   * - Unit
     - What takes the cells
   * - ``packer``
     - 72 slot registers of 16 bits (1,152 flip-flops), each behind its own
       clock gate, read through a 72-way select and written back plus one.
       Each lane also holds a two-entry ingress queue, three 130-bit stages
       and a 128-bit output register (1,556 flip-flops for both lanes).
   * - ``landing_buffer``
     - 392 flip-flops each, mostly the table of eight 26-bit frame addresses,
       read through an 8-way select into the write address, and the 128-bit
       data register of the write port. The 64 flits are held in the two
       macros.
   * - ``route_counter``
     - 72 counters of 16 bits (1,152 flip-flops), each with its own adder for
       a step of 0 to 2, and the read port's 72-way 16-bit select. Each beat's
       four IDs are decoded into 72 selects.
   * - ``control_stage``
     - 380 flip-flops a port: the outgoing control frame as eight 26-bit
       entries shifted in one a cycle (208), and the store of eight 16-bit
       COUNTS (128), read one a cycle onto the 16-bit chain.
   * - ``offset_controller``
     - The published totals, bases and local offsets (three tables of eight
       21-bit entries, 504 flip-flops), eight 21-bit running sums with their
       adders, the 128-bit row of fetched counts, the responder's 8-way
       selects and the 26-bit compare of received against expected frames.
   * - ``send_stage``
     - 175 flip-flops a port: the lane's 128-bit flit behind a 2:1 lane
       select, and the row descriptor with its two 16-bit slots.
   * - ``status_bridge``
     - The 32-bit read select over the 36 core registers.
   * - ``ahb_regs``
     - The AHB-Lite decode and state machine, the configuration registers,
       and the 26 significant bits of the core's read value with their
       two-stage synchronizer.

The route counts, the packer's slots, the offset controller's tables and sums
and each control stage's frame and store grow in proportion to ``EXPERTS``.

The routed top of ``de86ff4`` (run record "Top with its ports buffered ahead
of global routing") keeps 48,150 of the synthesized cells. The flow added
5,318 hold buffers, 3,303 clock-tree cells (buffers and dummy loads of the
tree, and the trunks with their balance cells), 2,635 buffers from design
and timing repair, 1,060 tie
cells (1,024 of them on the write masks of the landing macros, one for each
pin) and 95 port buffers. These figures come from ``scripts/unit_sizes.py
--routed`` on the final netlist of that top.

Floorplan
---------

The outline follows from the synthesized areas, the utilization targets (62%
in the partition, 56% in the top's own area), an outline of about 2:1 and
partitions that abut in a row along the south edge.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Partition
     - Top
   * - cells after the scan swap
     - 3,209 um2
     - 8,185 um2 (48,202 cells, RTL of ``8225c52``)
   * - macros
     - 562 um2 (2 x 8.36 x 33.6 um)
     - 3,745 um2 (16 x 8.36 x 28.0 um)
   * - area needed at the target utilization
     - 6,082 um2 at 62%
     - 21,303 um2 at 56%

The width was fixed at the first synthesis of the top, whose 68,849 cells
took 9,559 um2 after the scan swap and needed 23,757 um2 at 56%. The total of
about 74,900 um2 at 2:1 gave a width of 387 um, so each partition is one
eighth of it, 112 x 0.432 = 48.384 um wide. The pitch of 0.432 um is a
multiple of both the placement site (0.054 um) and the M5 track pitch
(0.048 um), so every copy lands on the same tracks. The partition's
height follows from its area at 62%, rounded up to an even number of rows:
its core is 47.304 x 129.06 um and its die 48.384 x 130.14 um. The top's
strip above the partitions takes the rest
of the top's area. The top needs 21,303 um2 at 56%, which gives a strip of
54.54 um and a die of 387.072 x 185.22 um (71,694 um2), about 2.1:1. That is
194 um2 above the specification's die-area goal of 71,500 um2, because the
partition rebuilt with the rule 3 change is two rows taller. That cell area is the one that the floorplan stage reads from
the flow's netlist (run record "Top level on a taller strip"). The flow recomputes the strip
from the current synthesis (``flow/outline.tcl``), and it is never lower than
31.32 um, which holds the 28 um landing macros with their halo.

The strip at 56% does not route. Each landing pair blocks M1 to M4 over 28 um
of its height, so in the columns of the centre pairs every east-west wire
between the ports' logic and the ingress pins must pass in the two gaps
beside the pair. At 54.54 um those gaps hold about 1,430 horizontal tracks
for 1,750 crossing nets. The first pass of detailed routing then left 80,091
violations, four times the partition's count per cell. The top's floorplan
therefore adds 42 rows (11.34 um) to the strip, which gives the macro columns
43% more east-west tracks. The die grows by 6%, to 387.072 x 196.56 um, and
the top's starting utilization falls to 46.4% against the specification's
56%, a departure that stands in the sign-off's list of open items.

The partition carries its 293 link pins on M5 along its south edge in lane
order, TX lanes 0 to 7 on the west half with tx_clk and tx_fclk between lanes
3 and 4, RX lanes 0 to 7 on the east half with rx_fclk at their centre, and
the two link resets between the groups. Its core-side buses leave on the
north edge in data-flow order. Both send-buffer macros sit on its west edge,
mirrored so that their pins face east. The launch and capture flops of the
link bits are placed by the flow in the 15 rows along the south edge, each
under its own pin.

The top places each port's landing-buffer pair in the strip above that
port's RX half, with the port's write-port pins straight above on the north
edge. The ingress pins and core_clk are at the centre of the north edge, and
the AHB-Lite, interrupt and test pins at its west end. Each link pin of the
top lies directly under the partition pin that it feeds.

Partition budgets
~~~~~~~~~~~~~~~~~

The link pins of a partition abut the top's south pins, so they keep the
top's budgets: RX data 350 to 500 ps after rx_fclk at the pin, and TX data
within ±30 ps of tx_fclk. The top keeps 40% of the core period (364 ps) for
its side of every core-side bus of the partition, in both directions:

.. list-table::
   :header-rows: 1

   * - Item at the slow corner
     - Into the partition
     - Out of it
   * - skew between the levels
     - 100 ps
     - 100 ps
   * - top flip-flop clock to output
     - 96 ps
     -
   * - wire and two buffers over at most 100 um
     - 110 ps
     - 110 ps
   * - setup of the top's flip-flop or landing SRAM
     -
     - 23 to 45 ps
   * - total
     - 306 ps
     - 233 to 255 ps

The partition keeps the remaining 545 ps less the setup uncertainty. Hold at
the boundary is repaired at the top against the partition's views.

Power grid
----------

The partition's grid ends on M6, where the top's M7 straps (0.544 um, one
pair every 10.8 um) join its pins. M8 and M9 carry no signals at the top, so
each is a mesh of both rails: 1.6 um straps, one pair every 5.4 um, which
covers 59% of each layer. The package's micro-bumps stand on a 50 um grid for
each rail, the rails 25 um apart both ways. The first VDD bump stands at
(28.5, 8) um, which gives VDD 32 bumps and VSS 28 on the 387.072 x 196.56 um
die (an origin at 25 um gives VSS only 21). VDD's eight columns then reach
the landing pairs at both ends of the strip, and its top row (y = 158 um)
runs through the landing macros. Each bump's 16 um pad feeds the M9 straps
of its own rail that run under it.

The static drop is shared out as 1% inside the partition and 2% at the top.
The top draws 369 mW at TT in the workload, about 16 mA a bump. Each landing
macro draws 7.6 mW by its typical-only Liberty view (the specification
budgets 1.5 mW), about 11 mA a rail, which enters through its 18 M4 rails
of each net. The strip's own M5 straps cross each macro once a rail, so each
macro has a grid of its own with six M5 straps a rail, joined to its M4
rails and to the strip's M6 straps. These straps stop 2 um short of the
macro's pin edge, so that the pins keep their access.
