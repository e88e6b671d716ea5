Design review
=============

The plan was read against the requirements by reviewers who had no part in
it, working concrete cases through it. Each row gives the failing case, its
severity, the change or the reason for none, and the test or run that covers
it. Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 30 10 35 25

   * - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - The CRC covered words 4 to 7 together with their credit bits, so the
       transmitter had to build three words ahead and the credit loop grew to
       67 to 72 ns against the 64 ns that the landing buffer holds.
     - link rate
     - The CRC covers payload and header only. Frame start, release count
       and control toggle join at the last stage; the receiver takes them on
       two agreeing words. The PHY bound is 7 ns each way.
     - ``test=link_rate`` at 5 ns and 7 ns peers, release-to-credit figure,
       credit-field bit errors in ``test=errors``
   * - After a CRC error and a link reset the core side of the port kept the
       bad frame, its release count and a half-written row, so the port stayed
       dead or rows landed at wrong addresses.
     - function
     - A link reset, synchronized into core_clk, clears the port's landing
       buffer, mailbox, offset table, descriptors and packer state, and ends
       the batch in error.
     - ``test=resets``, ``test=errors``
   * - A core reset alone rewound the release counts under running peers,
       which then stopped or overfilled the landing buffers.
     - function
     - ``p{p}_link_rst_req`` is held from core reset until the core leaves
       it, so the PHY resets both ends of every link.
     - ``test=resets``
   * - The next batch's offsets could be handed out while a frame of this
       batch still waited behind a stalled write port, so the later frame
       overwrote a new row.
     - function
     - COUNTS wait for empty send buffers and all credits home, and OFFSETS
       for empty landing buffers.
     - message model (ownership invariant), write port stalled across a
       batch boundary in ``test=stress``
   * - A write in the first cycle after ``hresetn`` was lost, and an AHB
       reset in mid-batch moved the chiplet ID under the core.
     - function
     - ``hresetn`` is the synchronous reset of the AHB slave itself. The core
       keeps its own copy of every setting.
     - ``test=resets``
   * - The ingress rate was claimed for traffic that offers one link more
       than its rate.
     - sign-off figure
     - The rate holds while no port is offered more than a row per 256 link
       cycles. The workload alternates row pairs between two disjoint sets of
       four chiplets; back-to-back rows to one port run at 281.6 core cycles
       per row.
     - ``test=workload`` (row_pair_cycles), back-to-back rows and lanes
       paused mid-row in ``test=stress``
   * - A row with both experts on one remote chiplet took two write-port
       transfers for each link flit.
     - link rate
     - Such a row is stored once and each frame is sent twice, one address
       each, so every link flit is one write.
     - ``test=mix``
   * - The offsets of this chiplet's own rows were kept nowhere the host could
       read.
     - function
     - LOCAL_OFFSET, EXPERT_BASE and EXPERT_TOTAL registers.
     - ``test=mix`` reads them back
   * - 22-bit frame addresses wrapped at the largest counts.
     - function
     - 26-bit frame addresses and 29-bit write addresses.
     - largest counts in ``test=mix``
   * - The locked cell counts are twice the estimates.
     - margin
     - No change. The limit is a ceiling; the planned size is held by
       ``EXPERTS`` and the utilization targets.
     - cell count at the first synthesis
   * - The forwarded clock has no 3% setup term.
     - reading
     - No change. The ±30 ps window is the requirement's own for a
       comparison on one edge, which has no period jitter. The 10 ps margin is
       kept on both sides.
     - sign-off timing of the TX ports, TX lane table
   * - The top fell to 49.5% utilization with 1 um channels.
     - floorplan
     - Partitions abut; the outline is recomputed from the first synthesis
       and a shortfall forced by the macro height is reported.
     - floorplan check in CI
   * - Rows of two tokens to one expert could land in either order, depending
       on link stalls, and nothing told the host which row was which.
     - function
     - Lane 0 carries even tokens and lane 1 odd ones; row starts are taken
       in token order and slots are numbered then, so slot order is
       routing-list order.
     - row order with a stalled link in ``test=stress``
   * - A link reset ended the batch on two chiplets and left seven waiting
       for offsets forever.
     - function
     - A batch that ends in error sends ABORT with its tag on every port
       that is up; a chiplet that receives it ends the batch in error too, and
       all advance the tag.
     - message model (deadlock freedom), ABORT in ``test=errors``
   * - The receiving host could not tell how many rows it gets or when they
       have landed.
     - function
     - EXPERT_TOTAL and EXPECTED_FRAMES are published, and RECV_DONE with
       its interrupt is raised when the frames released at the write ports
       reach the expected number.
     - ``test=workload`` checks RECV_DONE and the counters
   * - After a batch error the remaining rows either hung the next batch or
       went to address 0.
     - function
     - No new copy is opened after an error; rows in progress finish on the
       ports that are up, later rows are taken and discarded, and the batch
       ends when all its rows have been taken.
     - ``test=errors``
   * - An AHB reset in mid-batch made the next batch start with the reset
       chiplet ID.
     - function
     - The core loads its copy only on an explicit apply, between batches;
       ``hresetn`` neither issues it nor changes the copy; after a core reset
       no routing list is taken before the first apply.
     - ``test=resets``
   * - A link reset withdrew a write-port flit that the host had not yet
       taken.
     - function
     - The write-port output register is kept out of the link reset; an
       offered flit, or one loaded at the reset's first core_clk edge, stays
       until taken and the frames behind it are dropped.
     - ``test=resets`` (stable valid across a link reset)
   * - A flit kept on offer across a link reset still held an address that
       the next batch's OFFSETS handed out again.
     - function
     - OFFSETS also wait for every write-port register to be empty (plan,
       Rules from the protocol model, rule 1).
     - message model; ``test=protocol`` (rule 1)
   * - An ABORT of the next batch, met while this batch still drained, was
       ignored, and the responder then waited for ever.
     - deadlock
     - An ABORT with the next tag is kept and fails that batch at its start
       (rule 2).
     - message model; ``test=protocol`` (rule 2)
   * - An ABORT skipped for want of a control credit left one chiplet
       waiting for offsets.
     - deadlock
     - An ABORT waits for the credit and displaces the failed batch's
       COUNTS or OFFSETS (rule 3).
     - message model; ``test=protocol`` (an ABORT that waits for a peer's
       held mailbox, and one that displaces OFFSETS already held in the
       partition for the credit)
   * - Two chiplets that ended a failed batch at different times drifted two
       tags apart, which a 2-bit tag cannot tell from two ahead.
     - deadlock
     - A failed batch ends only once every peer has been heard from (rule 4).
     - message model; ``test=protocol`` (a peer that stays silent); a
       corrupted COUNTS frame in ``test=errors`` holds the batch open until
       that link is reset
   * - A late OFFSETS of a failed batch arrived in the next one.
     - function
     - Frames of the previous tag are ignored (rule 5).
     - message model; ``test=protocol`` (rule 5); an ABORT of the previous
       tag on every port during the rows in ``test=mix``
   * - A core reset of one chiplet alone restarted its tag at 0 under
       running peers.
     - function
     - Every chiplet is core reset together (rule 6).
     - message model; ``test=resets`` restarts the bench's peers at tag 0
   * - The flit kept across a link reset was counted as a release, so the
       peer saw more credits than frames sent.
     - function
     - It is written out but not counted (rule 7).
     - both models; ``test=protocol`` (rules 1 and 7)
