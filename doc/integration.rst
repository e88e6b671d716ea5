Expert-dispatch permuter: integration
=====================================

The permuter is placed as one hard block, ``permuter``, with its south edge
against the die-to-die PHYs. It holds eight copies of the hardened partition
``link_port`` in a row along that edge, one for each link, and a strip above
them with the landing buffers and the core logic. Its function is specified
in the plan (Expert-dispatch permuter), and its ports and registers in the
interface (Expert-dispatch permuter: interface).

The block is not signed off. The partition passes its sign-off, while the
top is routed clean but still open on timing, clock insertion and skew,
slew and die area (see Open items). Unless a table names another run,
figures come from the signed-off partition (flow of commit ``685433c``, run
record "Partition to GDS", section "Synthesis without read registers") and
from the routed top on the current RTL (flow of ``de86ff4``, run
record "Top with its ports buffered ahead of global routing"). The scan chain table comes from the
earlier recorded top (stage scripts of ``e818d4d``, run record "Top power
grid and routing reserve"). Every Liberty view rests on the typical-only
SRAM views, and its figures are estimates.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die of ``permuter``
     - 387.072 x 196.56 um, origin at the south-west corner
   * - partition ``u_port{p}``
     - 48.384 x 130.14 um at (48.384 p, 0.54) um, orientation R0
   * - landing pair of port p
     - two fakeregfile_64x64 (8.36 x 28.0 um) from y = 149.376 to 177.376 um,
       back to back at x = 48.384 p + 36.288 um
   * - signal routing
     - M2 to M6 inside the partitions, M2 to M7 in the strip
   * - power grid
     - partitions to M6, top straps on M7, a mesh of both rails on M8 and M9
   * - pins
     - M5 on the south edge, M3 and M5 in turn on the north edge

The abstract (LEF) obstructs M1 to M9 over the whole outline, and no chip
wiring may cross the block. Its supply pins are the M9 straps of VDD and
VSS. Both GDS files hold the fakeregfile cells empty, since the kit has no
layout for them.

South edge
----------

Each port's 293 link pins stand on M5 along the south edge under its own
partition. Every bus runs in bit order from west to east. Lane l of a port
holds bits 18l to 18l+17, its payload in bits 18l to 18l+15 and its sideband
pair in 18l+16 and 18l+17 (plan, section "Link word and frames"). The pins of port p are those of port 0 shifted east by 48.384 p um.
Each top pin lies directly under the partition pin that it feeds, joined by a
0.54 um stub.

.. list-table:: Port 0 (pin centres, M5, 0.024 x 0.192 um)
   :header-rows: 1

   * - Pins
     - x (um)
   * - ``p0_tx_data[17:0]``, TX lane 0
     - 0.636 to 3.324
   * - ``p0_tx_data[35:18]``, TX lane 1
     - 3.468 to 6.156
   * - ``p0_tx_data[53:36]``, TX lane 2
     - 6.300 to 8.988
   * - ``p0_tx_data[71:54]``, TX lane 3
     - 9.132 to 11.820
   * - ``p0_tx_clk``
     - 11.964
   * - ``p0_tx_fclk``
     - 12.156
   * - ``p0_tx_data[89:72]``, TX lane 4
     - 12.300 to 14.988
   * - ``p0_tx_data[107:90]``, TX lane 5
     - 15.132 to 17.820
   * - ``p0_tx_data[125:108]``, TX lane 6
     - 17.964 to 20.652
   * - ``p0_tx_data[143:126]``, TX lane 7
     - 20.844 to 23.436
   * - ``p0_link_rst_n``
     - 24.012
   * - ``p0_link_rst_req``
     - 24.492
   * - ``p0_rx_data[17:0]``, RX lane 0
     - 24.876 to 27.564
   * - ``p0_rx_data[35:18]``, RX lane 1
     - 27.756 to 30.444
   * - ``p0_rx_data[53:36]``, RX lane 2
     - 30.588 to 33.276
   * - ``p0_rx_data[71:54]``, RX lane 3
     - 33.468 to 36.156
   * - ``p0_rx_fclk``
     - 36.300
   * - ``p0_rx_data[89:72]``, RX lane 4
     - 36.492 to 39.180
   * - ``p0_rx_data[107:90]``, RX lane 5
     - 39.324 to 42.060
   * - ``p0_rx_data[125:108]``, RX lane 6
     - 42.204 to 44.892
   * - ``p0_rx_data[143:126]``, RX lane 7
     - 45.036 to 47.772

North edge
----------

The north edge carries, from west to east, the AHB-Lite and test pins, the
write port of each port above its landing pair, and the ingress streams with
``core_clk`` and ``core_rst_n`` at the centre. Each write port spans its
landing pair, with the low data word over the low macro and the high word
over the high one.

.. list-table:: North-edge groups (pin centres, M3 and M5 in turn)
   :header-rows: 1

   * - Group
     - Pins
     - x (um)
   * - AHB-Lite
     - ``hclk`` (3.825), ``hresetn`` (7.260), ``hsel``, ``haddr``, ``htrans``,
       ``hwrite``, ``hsize``, ``hburst``, ``hprot``, ``hwdata``, ``hready``,
       ``hreadyout``, ``hrdata``, ``hresp``, ``irq``
     - 1.020 to 10.233
   * - Test
     - ``scan_clk`` (10.332), ``scan_en``, ``scan_in[27:0]``,
       ``scan_out[27:0]``, ``test_mode``
     - 10.332 to 14.940
   * - Write port 0 to 7
     - ``wr{p}_data[63:0]``, ``wr{p}_valid``, ``wr{p}_ready``,
       ``wr{p}_addr[28:0]``, ``wr{p}_data[127:64]``
     - see below
   * - Routing list
     - ``route_tdata``, ``route_tlast``, ``route_tready``, ``route_tvalid``
     - 191.532 to 196.812
   * - Row lane 0
     - ``row0_*``
     - 196.893 to 208.593
   * - Core clock and reset
     - ``core_clk``, ``core_rst_n``
     - 208.668, 208.737
   * - Row lane 1
     - ``row1_*``
     - 208.812 to 220.476

.. list-table:: Write ports (x in um)
   :header-rows: 1

   * - Port
     - ``wr{p}_data[63:0]``
     - ``wr{p}_valid`` to ``wr{p}_addr[28]``
     - ``wr{p}_data[127:64]``
   * - 0
     - 26.988 to 34.389
     - 34.524 to 38.076
     - 38.169 to 45.612
   * - 1
     - 75.372 to 82.881
     - 82.908 to 86.460
     - 86.553 to 93.996
   * - 2
     - 123.756 to 131.517
     - 131.532 to 134.844
     - 134.937 to 142.380
   * - 3
     - 172.188 to 179.649
     - 180.012 to 183.324
     - 183.429 to 190.956
   * - 4
     - 221.100 to 228.717
     - 228.732 to 232.188
     - 232.281 to 239.724
   * - 5
     - 268.908 to 276.309
     - 276.444 to 279.996
     - 280.089 to 287.532
   * - 6
     - 317.292 to 324.693
     - 324.828 to 328.380
     - 328.473 to 335.916
   * - 7
     - 365.676 to 373.077
     - 373.212 to 376.764
     - 376.857 to 384.300

Clocks
------

The functional clocks are mutually asynchronous, and every crossing between
them is bounded in the block's own constraints. Every domain root has a clock
mux that passes ``scan_clk`` while ``test_mode`` is high. Each
``p{p}_tx_fclk`` is a buffered copy of ``p{p}_tx_clk`` that leaves with the
TX word launched on the same edge. The chip defines it at the block's pin
as a generated clock of ``p{p}_tx_clk`` (divide by 1, positive sense).

Insertion was measured flat from each clock pin to every register of both
levels, at SS on the extracted top of the current RTL (``make
check-clocks``, run record "Top with its ports buffered ahead of global routing").

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Registers
     - Insertion at SS
     - Skew
     - Limits (insertion, skew)
   * - ``core_clk``
     - north, 208.668 um
     - 0.909 ns
     - 25,515
     - 451.7 to 605.8 ps
     - 154.1 ps
     - 595 ps, 100 ps
   * - ``hclk``
     - north, 3.825 um
     - 2.000 ns
     - 152
     - 146.2 to 157.4 ps
     - 11.2 ps
     - 350 ps, 80 ps
   * - ``p{p}_tx_clk``
     - south, 48.384 p + 11.964 um
     - 1.000 ns
     - 1,088
     - 212.3 to 249.8 ps
     - 37.4 ps
     - 350 ps, 80 ps
   * - ``p{p}_rx_fclk``
     - south, 48.384 p + 36.300 um
     - 0.9998 ns
     - 2,006
     - 206.2 to 233.0 ps
     - 26.8 ps
     - 350 ps, 80 ps
   * - ``scan_clk``
     - north, 10.332 um
     - 10 ns
     - every scan register
     - not measured
     -
     -

The eight link clocks of each kind gave the same figures. The ``core_clk``
insertion and skew across the two levels are open (see Open items).

Resets
------

The resets, what each clears and its minimum length are specified in the
plan, section "Resets" under "Clocks, resets and modes". ``core_rst_n`` and
every ``p{p}_link_rst_n`` are asserted asynchronously and released through a
synchronizer in each domain. Their only timing is the block's bound of one
core period from the pin, with no hold check. ``hresetn`` is released on an
``hclk`` edge and is timed as an AHB-Lite input.

At power-up the chip asserts ``core_rst_n`` with every functional clock
running, for at least the plan's minimum length. While the core is in reset
the block drives every ``p{p}_link_rst_req`` high, and the PHY must answer by
resetting both ends of each link through ``p{p}_link_rst_n``. The PHY
begins its answer to ``p{p}_link_rst_req`` before the request falls. A link
reset that begins while the core is in reset does not fail batch 0. The chip
needs no sequence of its own between the core and link resets.
After a core reset the routing list is not accepted until software has
written ``CTRL.APPLY`` (plan, section "Batches"). ``hresetn`` is independent
of the others. While the core is in reset, AHB reads of core registers and
writes of CTRL end with an ERROR response (interface, section "Registers"),
so software applies again once the core is up. A link reset may
come from the PHY at any time, and it ends a running batch in error (plan,
section "Batch errors").

Scan
----

Scan shifts with ``test_mode`` and ``scan_en`` high on ``scan_clk`` at
100 MHz, the constraints' 10 ns period. In shift every port has an input and
output delay of 30% of that period against the mean arrival of
``scan_clk``. Each chain stays inside one clock tree and needs no lockup
latch. The scan flops have only an inverted output, and a chain with an odd
number of registers inverts from ``scan_in`` to ``scan_out``. The chains were traced
end to end and shifted in simulation on the recorded top (``make
check-scan-shift``, SCAN SHIFT PASS for all 28 chains).

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bit
     - Registers on the chain
     - Count
     - Inverting
   * - 0, 1, 2
     - the top's ``core_clk`` registers
     - 4,686, 4,686, 4,684
     - no
   * - 3
     - the top's ``hclk`` registers
     - 149
     - yes
   * - 4 + p
     - ``u_port{p}``, its ``core_clk`` chain (partition chain 0)
     - 1,414
     - no
   * - 12 + p
     - ``u_port{p}``, its ``tx_clk`` chain (partition chain 1)
     - 1,081
     - yes
   * - 20 + p
     - ``u_port{p}``, its ``rx_fclk`` chain (partition chain 2)
     - 2,004
     - no

The longest chain takes 4,686 shift cycles, 46.9 us at 100 MHz.

Power
-----

The block is fed from its own micro-bumps. Each rail's bumps stand on a
50 um grid, the two rails 25 um apart both ways, and each 16 um pad feeds the
M9 straps of its own rail that run under it.

.. list-table::
   :header-rows: 1

   * - Rail
     - Bumps
     - Columns x rows
     - First bump (centre)
   * - VDD
     - 32
     - 8 x 4
     - (28.5, 8) um
   * - VSS
     - 28
     - 7 x 4
     - (53.5, 33) um

The partitions' grids end on M6, where the top's M7 straps (0.544 um, one
pair every 10.8 um) join them. M8 and M9 are a mesh of both rails with
1.6 um straps, one pair every 5.4 um, and each landing macro has six M5
straps a rail of its own. The plan derives the grid and the bump origin in
its section "Power grid".

The static drop budget is 3% a rail, shared as 1% inside the partition and
2% at the top. The sign-off's IR check takes the power of the workload at TT,
344 mW for the whole block with the partitions, and feeds each bump at its
pad. That power is an estimate, because each landing macro draws what its
typical-only view gives, 6.05 to 6.07 mW, about four times the 1.5 mW that
the specification budgets; nothing is added to it.

.. list-table::
   :header-rows: 1

   * - Level
     - Static drop
     - Limit
     - Run
   * - ``link_port``
     - VDD 0.52% (3.65 mV), VSS 0.47% (3.30 mV)
     - 1%
     - ``signoff run`` link_port, ir, on the partition rebuilt with the rule 3
       RTL
   * - ``permuter``
     - VDD 1.56%, VSS 1.91%
     - 2%
     - ``signoff run`` permuter, ir, on the top of the current RTL with the
       committed bumps
   * - both levels added
     - VDD 1.01% (7.09 mV), VSS 1.08% (7.59 mV), worst at ``u_port0``
     - none of its own
     - ``make ir-levels`` on the two runs above

The levels' drops add. ``make ir-levels`` (``scripts/ir_levels.py``) takes
the top's drop at each partition's supply node, the voltage that the top's
solver gives the partition instance (3.89 to 3.90 mV on VDD and 4.85 to
4.86 mV on VSS over the eight copies), and adds the partition's own worst
drop from its sign-off run. The solver gives one node an instance, so the
top's figure is that node's and not the worst over the partition's M6
straps. The top's run used the partition's layout from before the rule 3
change; it has not been run again on the rebuilt partition.

Timing views
------------

The partition's views are written by the flow (``make views-link_port``) and
the top's by ``make handoff``, each from the level's routed database and
SPEF, one corner a session (SS at 0.63 V and 100 C, TT at 0.70 V and 25 C,
FF at 0.77 V and 0 C). The SDC of the views holds both modes with
``test_mode`` and ``scan_en`` free, and leaves out the driving cells, loads
and derates, which the chip applies itself. It also leaves out the forwarded
clocks, so that each view carries ``p{p}_tx_clk`` to ``p{p}_tx_fclk`` as an
arc through which the chip's own generated clock traces its master. The 10%
derate of the typical-only SRAM views is not in the views either, and the
chip's OCV applies to each arc as a whole.

A view cannot show the block's clock muxes. In functional mode the chip
therefore holds ``scan_clk`` idle at the block's pin, and in shift mode it
holds the functional clocks idle, as the top's own constraints do for its
partitions. The mode constraints of each level (``func`` and ``shift``, each
read after the ``common`` file) give the port budgets that the block was
built to. Their port delays count from the mean clock arrival at the level's
registers (``at_mean_arrival``), which the sign-off command's SDC library
provides. They are read where that library is installed.

The TX window must not be judged through a view. Read through the
partition's view, the top's window misses by 10.6 ps (setup) and 13.2 ps
(hold) at SS, while the partition's own sign-off gives +4.1 and +1.9 ps and
flat timing of both levels +4.8 and +2.3 ps; with the rebuilt partition's
views on the same top, the view reads -8.5 and -12.3 ps (run record "Top
closure on the rebuilt partition"). The view turns the partition's
``tx_clk`` tree into one arc to each data pin and one to ``tx_fclk``, so the
top's 5% derate lengthens one and shortens the other over the whole tree,
where a flat analysis takes the shared tree off as common path. The block's
own views behave the same way at the chip. The window is therefore taken
from the lane tables or from flat timing, in which each level's netlist is
read, ``permuter`` is linked, each ``u_port{p}`` gets ``link_port.spef``
(``read_spef -path``) and the top gets ``permuter.spef``
(``make check-flat-timing``).

Hold must not be judged through a view either. Each arc of a view holds one
delay table, that of the block's slowest path between its pins, and the
fast-corner view uses it for hold too. From ``core_clk`` to
``recv_data[60]`` the partition's fast view gives 161 to 189 ps over the
table's loads, where the flat path takes 131 ps, so a check through the
view sees the output up to about 60 ps late. On the top's database after
route pass 3 of the ``a9085bd`` build, 546 hold paths from the partitions'
registers missed by up to 34.0 ps at FF in flat timing and passed in the
top's own timing (run record "Top closure on the rebuilt partition"). The
top's hold repair therefore reads the partitions' arcs early at 0.7
(``view_hold_derate``), and its hold is judged in flat timing; a chip that
places the top through its views should do the same with the top's own
outputs.

Lane tables
-----------

``make check-lanes`` times the extracted top flat at SS, TT and FF. For every
bit of every port it writes the TX offset at the pins against
``p{p}_tx_fclk`` (late against late, early against early) and the RX data
delay less the clock insertion at the bit's capture flop, and it records the
commit and the sha256 of both databases beside the tables. ``make handoff``
copies the tables only when those match the databases that it hands off.

The figures below come from ``make check-lanes`` at commit ``1a9d203`` on
the routed top of the current RTL and the signed-off partition (run record
"Top on the mended RTL"), on the top's first final database, whose wiring
differs from the final one only by the router's patches. The eight copies
share one layout and one extraction, and their tables agree.

.. list-table:: Worst TX offset (window ±30 ps) and RX spread (limit 60 ps)
   :header-rows: 1

   * - Port
     - TX, SS
     - TX, TT
     - TX, FF
     - RX, SS
     - RX, TT
     - RX, FF
   * - 0
     - 4.2 ps
     - 3.5 ps
     - 3.0 ps
     - 32.0 ps
     - 22.6 ps
     - 17.4 ps
   * - 1
     - 4.2 ps
     - 3.5 ps
     - 3.0 ps
     - 32.0 ps
     - 22.6 ps
     - 17.4 ps
   * - 2
     - 4.2 ps
     - 3.5 ps
     - 3.0 ps
     - 32.0 ps
     - 22.6 ps
     - 17.4 ps
   * - 3
     - 4.2 ps
     - 3.5 ps
     - 3.0 ps
     - 32.0 ps
     - 22.6 ps
     - 17.4 ps
   * - 4
     - 4.2 ps
     - 3.5 ps
     - 3.0 ps
     - 32.0 ps
     - 22.6 ps
     - 17.4 ps
   * - 5
     - 4.2 ps
     - 3.5 ps
     - 3.0 ps
     - 32.0 ps
     - 22.6 ps
     - 17.4 ps
   * - 6
     - 4.2 ps
     - 3.5 ps
     - 3.0 ps
     - 32.0 ps
     - 22.6 ps
     - 17.4 ps
   * - 7
     - 4.2 ps
     - 3.5 ps
     - 3.0 ps
     - 32.0 ps
     - 22.6 ps
     - 17.4 ps

Hand-off files
--------------

``make handoff`` reads both levels from ``$(FLOW_BUILD)`` and the lane tables
from the checks' folder, and writes ``build/handoff/`` (``HANDOFF_DIR``).
It stops before writing anything when an input is missing, older than its
database, or when the lane tables come from other databases.

.. list-table::
   :header-rows: 1

   * - File (in ``link_port/`` and ``permuter/``)
     - Contents
   * - ``LEVEL.gds``
     - layout, the top's with the partitions' layout in it
   * - ``LEVEL.lef``
     - abstract
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - timing views (estimates)
   * - ``LEVEL.v``
     - netlist, without taps, fill and decaps
   * - ``LEVEL.spef``
     - parasitics, read at every corner
   * - ``LEVEL.common.sdc``, ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - constraints by mode
   * - ``LEVEL.views.sdc``
     - the constraints that the views were written from
   * - ``permuter/lanes/CORNER/``
     - lane tables, their summary and their source

``manifest.txt`` lists every file with its level, corner, mode, size and
sha256, the commit and whether the working tree differed from it, and the
sha256 of both databases. The platform's extraction rules hold one RC
corner, so each level has one SPEF for all three corners, and no SPEF of a
single corner is written.

Open items
----------

The block's open items follow with their figures. Each one that a check
measures stands as a row of the sign-off's pending list.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Target
   * - top ``core_clk`` setup at SS, hold at FF and at SS
     - -115.1 ps, -42.6 ps and -34.1 ps after the swap stage, the hold
       misses at the landing macros' read addresses behind the write ports'
       ready inputs; in flat timing -115.1 ps setup, -45.5 ps hold at FF and
       -48.4 ps at SS
     - 0
   * - top hold and reset removal in shift mode at SS
     - -74.0 ps at scan inputs, -17.4 ps at the link resets'
       synchronizers; in flat timing -122.3 ps hold
     - 0
   * - TX window through the partition's view at SS
     - -8.5 ps setup, -12.3 ps hold (flat, every bit within 4.2 ps)
     - 0
   * - ``core_clk`` insertion and skew across the levels
     - up to 605.8 ps, skew 154.1 ps
     - 595 ps, 100 ps
   * - data slew
     - over 0.32 ns on 84 pins at SS on 13 nets of the top's logic and the
       scan clock's port net, worst 0.428 ns
     - 0.32 ns
   * - top starting utilization and die area
     - 46.4% and 76,083 um2, with the strip 42 rows taller to route, and
       71,694 um2 at 56% with the rebuilt partition; no outline at 56% has
       routed (run record "Top outline at the specification's 56%")
     - 56%, 71,500 um2
   * - clock slew and port-register skew
     - over 60 ps on 11 register clock pins at TT (worst 81.5 ps); core_clk
       port registers up to 84.6 ps from the mean at SS
     - 60 ps, 45.45 ps
   * - mutant survivors
     - 5 of 50 in the partition and 6 of 50 at the top, above both bars,
       each hidden at the ports by the lines that the run record "Mutant
       survivors" gives
     - a test for each survivor
   * - the top from a clean checkout
     - ``make all`` has not been run end to end; the top on the current RTL
       ran by make to global routing and stage by stage after it
     - one run
