Partition to GDS
================

The partition was taken from placement through the clock tree, a hold pass in
shift mode, global and detailed routing, fill, extraction and streaming with
the stage scripts in ``flow/scripts`` (commit e9a76aa, six
threads). Its views were then written from the routed database, one corner a
session. The first routed run (74e6009) is the reference in the tables below.

Global route overflow
---------------------

A rerun with the first version of the input port buffers ended global routing
with 3,090 overflow, where 74e6009 had reached none:

.. code-block:: text

   M3    216170   154789   71.61%   1 / 15 / 1136
   M4    166773    45411   27.23%  10 /  1 / 398
   M5    152964    53281   34.83%   1 / 15 / 1107
   Total 753273   319197   42.37%  24 / 33 / 3090

Placement had not changed. The buffers were inserted after the clock tree,
before any hold repair, and a port counted as bare when any of its loads was
not a ``BUF*`` cell. At that point almost every port still drove logic
directly, so 537 buffers were placed on the pins and piled up along the north
edge, where the send and control buses enter. Every congested edge in the
report lists ``*_buffered`` nets at y = 121 to 131 um.

The buffers now go in during global routing, after its repair, inside the
incremental pass, and a port counts as bare only when a load is neither a
buffer nor an inverter by its Liberty function. Nine ports were buffered
(``core_rst_n``, ``ctrl_rx_ready``, ``ctrl_tx_valid``, ``recv_release``,
``send_data[98]``, ``[108]`` to ``[110]`` and ``test_mode``). Global routing
then ended with no overflow at 35.2% usage.

Names in the netlist
--------------------

Yosys stopped on ``final.v`` (``Failed to detect width for identifier
\tx_fclk_match3``) because the clock-tree scripts gave 25 instances and nets
one name: the forwarded-clock chain, the transmit and receive leaf buffers and
the domain delay buffers. The nets now take ``_out`` or ``_branch`` suffixes,
and every stage report fails when a net shares its name with an instance. On
the 74e6009 database that check stopped with ``25 nets share their name with
an instance``. A second clash came out once Yosys could read the netlist: the
forwarded clock's first net kept the port's name after the chain moved the
port, so in Verilog it merged with ``tx_fclk`` and gave a loop and two drivers.
The final stage now renames any net that keeps the name of a port it no longer
reaches.

Transmit window
---------------

At 74e6009 the word missed the window on all 144 bits (setup -35.7 ps at SS)
while hold kept +22.8 ps. With one corner loaded, the sum of setup and hold
slack for a single bit averaged -0.7 ps at SS, so no choice of forwarded-clock
delay could close it, and the spread of 11 ps between bits came on top. The
window lost its 40 ps to three terms:

* the 5% derates on the paths below the common point (leaf, flop, inverter,
  buffer and the forwarded clock's own chain), about 24 ps;
* the rising word at the pin follows the slow falling QN of ``SDFHx1`` and a
  slow rising inverter, about 17 ps more than the falling word;
* the spread between bits, of which the flop's clock to QN was 6.7 ps.

Trials on the routed database, with one corner and placement parasitics,
gave the following window (setup plus hold slack, worst bits):

.. list-table::
   :header-rows: 1

   * - Change at SS
     - Window (ps)
   * - 74e6009 as routed
     - -13.8
   * - port buffer removed, ``INVx4_SL`` drives the pin
     - -13.7
   * - launch flop ``SDFHx1_SL``
     - -10.0
   * - launch flop ``SDFHx4_SL``
     - -4.9
   * - and SLVT leaf buffers
     - -2.4
   * - and the port buffer removed
     - -1.5
   * - and a two-buffer forwarded-clock chain
     - +6.5

The stronger SLVT flop has a faster and more even clock to QN, and the
shorter paths lose less to derate. The clock-tree hook now swaps the 144
launch flops to ``SDFHx4_ASAP7_75t_SL``, removes the buffer between the
inverter and the pin, makes the inverter ``INVx4``, builds the transmit and
receive leaves from ``BUFx6f_ASAP7_75t_SL`` and follows the forwarding buffer
with ``BUFx2`` and ``BUFx6f`` (SLVT). The faster flop broke hold on the scan
path from each launch flop to the next flop's SI (-6.9 ps at FF), which repair
could not reach through the fixed flop output, so each launch flop now feeds
its scan load through a ``BUFx2_ASAP7_75t_R`` of its own.

Routed, the window held at the slow corner but its centre had moved by a few
ps: setup +7.1 ps and hold -0.1 ps. The final stage therefore swaps the data
inverters to ``INVx4_ASAP7_75t_L``, which has the same outline and pins and
needs no new wiring. Figures with one corner loaded, read from the final
SPEF:

.. list-table::
   :header-rows: 1

   * - Corner
     - 74e6009 setup / hold (ps)
     - Routed, SLVT inverter (ps)
     - Final, LVT inverter (ps)
   * - SS
     - -35.7 / +22.8
     - +7.1 / -0.1
     - +4.4 / +1.9
   * - TT
     - -18.7 / +22.3
     - +10.6 / +5.7
     - +9.1 / +6.9
   * - FF
     - -9.3 / +22.0
     - +12.1 / +9.1
     - +11.1 / +9.8

The flow's own stage reports still show about -135 ps for ``tx_fclk``,
because they load both corners in one session and the generated clock then
mixes their latencies. Only the single-corner figures count.

Reset removal in shift mode
---------------------------

``link_rst_n`` reached the reset synchronizers 56.7 ps too early for removal
against scan_clk at SS. The flow's combined constraints keep the reset ports
to their functional bound, so no stage repaired that check. A new stage
between the clock tree and global routing reads the shift-mode constraints
alone and repairs hold and removal. For the reset ports it adds 20 ps to the
hold margin, since the placement estimate is their last repair before
extraction. It found 9 endpoints and added 10 buffers; the worst removal slack
then read +16.1 ps with the extra 20 ps in place.

Slew
----

Seven output ports driven by ``INVx1`` (``recv_addr[*]``) reached 0.370 ns of
slew at SS against 0.32 ns. Repair during global routing now keeps a 20% slew
and 10% capacitance margin.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 74e6009
     - e9a76aa
   * - Global route overflow
     - 0 (rerun: 3,090)
     - 0, 35.2% usage
   * - Detailed route violations
     - 0
     - 0 (50 min)
   * - Placed cells, utilization
     - 22,848, 67.6%
     - 22,712, 67%
   * - core_clk setup SS, flow report
     - +67.5 ps
     - +39.6 ps
   * - Hold FF, flow report
     - +2.3 ps
     - +2.9 ps
   * - TX window SS, setup / hold
     - -35.7 / +22.8 ps
     - +4.4 / +1.9 ps
   * - Removal, shift SS
     - -56.7 ps
     - +69.5 ps (FF +26.5 ps)
   * - Bare input ports
     - 9
     - 0
   * - Slew over 0.32 ns at SS
     - 7 pins
     - 0
   * - Nets partly extracted
     - 25
     - 0

``signoff run signoff/link_port.toml --record`` on this database ended
SIGNOFF FAIL with 26 checks passed and one failed. Lock, placement, grid,
macros, size, structure, design, crossings, parasitics, electrical, equiv,
corners, slack (setup +4.4 ps and hold +1.9 ps worst, both on the TX
window at SS), bench, lvs, coverage (100% / 100%), routing, exceptions,
constrained, clocks, sdc, drc, mutants (90% and 80%, 27 of 30 and 16 of
20), gatesim, power (27.9 mW) and ir passed; antenna, frozen, rebuilt,
levels, goals, faults and record had nothing to judge, and the run wrote
its figures to ``runs/signoff.csv``. Rtl failed: 131 of 4,529 registers
(``u_tx_lane.stage[*]`` and others) have next states that differ from the
RTL, and 89 registers of the netlist have no partner. Those 89 are already
unnamed in the synthesized netlist (``_35284_`` onwards, in the tx_clock
domain), and equiv between the synthesized and routed netlists passed, so
the difference arises in synthesis. Its cause was not found, and the item
stands in ``signoff/pending``.

The TX window closes by 1.9 ps at SS. That margin rests on the flow's
extraction, which matched sign-off's to 0.1 ps here, and on the typical-only
SRAM views, which do not touch these paths. Hold in shift mode on the
launch flops' scan buffers and the removal margin were repaired on placement
parasitics only. The permuter flow has no shift-mode hold stage yet.

Synthesis without read registers
--------------------------------

The 89 unnamed registers came from one Yosys step. The lane's first stage
takes ``block ^ KEYSTREAM[138*block_index +: 138]``, which Yosys turns into
an 8 x 138 ROM. ``memory_dff`` then pulled the framer's block counter into
the ROM's read port as its address register, and ``memory_map`` made one
flop for each of the 93 distinct keystream columns:

.. code-block:: text

   Checking read port address ...: merged address FF to cell.
   Extracted data FF from read port 0 of ...: $rdreg[0]

The netlist's ``u_tx_lane.stage[*]`` then computed ``block ^ column``
against flops that have no partner in the RTL, so rtl could not match the
stage. Four of the 93 columns equal a counter bit or a constant, which is
why a few stage bits passed, and one equals the XOR of two counter bits,
which rtl reported as the one register that differs. Synthesis of
``tx_lane`` alone with the same steps, with and without ``-nordff``, gave
these figures (the slack is from sta on the mapped netlist before
placement):

.. list-table:: tx_lane's read register, synthesis alone
   :header-rows: 1

   * - SYNTH_ARGS
     - Flops
     - Unnamed flops
     - Area
     - Worst slack into the first stage
   * - ``-noabc``
     - 4,600
     - 93
     - 3,443 um2
     - 667 ps
   * - ``-noabc -nordff``
     - 4,507
     - 0
     - 3,413 um2
     - 588 ps

No other memory of the partition has a read register, so every other
flop is the same. The partition's ``config.mk`` now passes ``-nordff``,
and the partition was taken through the whole flow again with the
scripts of e9a76aa (the top's global-route changes that followed do not
act on the partition's netlist, whose input nets carry no fixed instance).
The cell area fell by 30 um2, so the outline came out one row pitch
shorter, 48.384 x 129.6 um, at 61.9% of the core at the start.

.. list-table:: Partition with -nordff, flow reports
   :header-rows: 1

   * - Figure
     - Before (e9a76aa)
     - After
   * - Synthesized cells
     - 20,392
     - 20,205
   * - Placed cells after routing, utilization
     - 22,712, 67%
     - 22,512, 68%
   * - Core setup SS / hold FF
     - +39.6 / +2.9 ps
     - +37.2 / +3.7 ps
   * - Detailed routing violations
     - 0
     - 0
   * - core_clk insertion SS (min / mean / max)
     - not kept
     - 221.7 / 235.3 / 253.3 ps

``signoff run signoff/link_port.toml --record`` on the new database ended
SIGNOFF PASS, with 27 checks passed and frozen, antenna, rebuilt, levels,
goals, faults and record not applicable. Rtl passed: the 96 CRC state
registers that its proof could not settle rest on 20,000 random cycles,
as its note says. The slack check gave the TX window at +4.1 / +8.7 /
+10.6 ps (setup, SS / TT / FF) and +1.9 / +7.0 / +9.9 ps (hold), and
removal in shift mode +62.7 ps at SS. Mutants caught 90% and 80% (27 of
30, 16 of 20) with the same seven survivors as before, coverage was 100%
of 481 lines and 197 branches, power 27.4 mW at TT (an estimate, with
typical-only SRAM views) and IR drop 0.60% per rail. The run wrote its
figures to ``runs/signoff.csv``. A first run of the same database, made
while ``signoff/pending`` still held the rtl row, was stopped once rtl had
reported that nothing failed under that row; the row was removed and the
run made again.
