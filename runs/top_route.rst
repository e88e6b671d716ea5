Top level: congestion, clock tree and constraints
=================================================

These runs take the top from the placed database of the committed RTL
(aa84f2c, synthesized again) through global routing and a first clock tree,
on the partition's placed views. The die is 387.072 x 182.25 um with a
51.03 um strip. Global routing was run with no layer adjustment and three
congestion iterations, so that the overflow counts track capacity alone.

Congestion
----------

The placed top reproduced the last placement: core_clk -221 ps over 513
endpoints, 27.4% of the placer's tiles overflowed. Global routing ended
with 33,548 overflow, 93% of it horizontal:

.. code-block:: text

   M2    523943   280629   53.56%   9 / 0 / 9328
   M4    575953   353066   61.30%   9 / 1 / 15887
   M6    477312   317886   66.60%   7 / 0 / 5867
   Total 3387798 1597044   47.14%  28 / 16 / 33548

The congestion map puts all of the horizontal overflow in three columns,
the receive halves of ports 3, 4 and 5, where the landing macros stand.
Counted in half-partition columns from the west, the horizontal overflow
was 68, 801, 7,181, 14,678 and 8,334 in the receive halves of ports 1 to 5
and at most 2 in every transmit half. The macros block M1 to M4 over 28 um
of the strip's 51 um, so a column through a landing pair has M2 and M4 only
in the two gaps above and below the pair, about 1,430 horizontal tracks
against 2,320 elsewhere (global routing's own capacity per column). The
number of nets whose pins span a vertical cut, at each half-partition
boundary from the west:

.. code-block:: text

   793 1139 1265 1240 1381 1412 1746 1775 2032 1976 1848 1723 1125 1043 419

Between ports 3 and 5 more nets cross than the macro columns have tracks,
so no placement of this RTL routes in the strip. The largest crossings are
the 1,152-bit counts bus from the route counter into both the packer and
the offset controller, the 208-bit control broadcast and the packer's send
buses, which the restructured RTL narrows. Holding the macro columns at
80% use with this RTL would need a strip of about 75 um (38% top
utilization). The strip was not grown, since the restructured RTL below
removes the excess at the specification's 56%.

A first version of the restructured RTL (the counts read out serially,
one send stage and one control stage for each port, the control frame sent
a beat at a time) was synthesized before it was committed and taken through
the same floorplan and global placement. It has 48,012 cells against
45,190, and the outline grew to 387.072 x 185.76 um for its cell area. The
wiring across the strip fell by a third at the centre, and the horizontal
overflow went with it:

.. list-table:: Global routing of the top, no layer adjustment
   :header-rows: 1

   * - RTL
     - Strip
     - Nets across the busiest cut
     - Tiles overflowed in placement
     - Overflow M2 / M4 / M6
     - Vertical overflow
   * - committed (aa84f2c)
     - 51.03 um
     - 2,032
     - 27.4%
     - 9,328 / 15,887 / 5,867
     - 2,448
   * - restructured, first version
     - 54.54 um
     - 1,444
     - 22.2%
     - 35 / 182 / 45
     - 1,840

Usage of the horizontal layers fell to 40%, 36% and 40%, so the strip is
left at its utilization height. What overflowed then was the eight
``p*_link_rst_n`` nets, treated in the next section.

The floorplan now places each clock mux at its functional clock pin (the
placer had left ``u_core_mux`` 146 um east of ``core_clk``), which took the
overflow to 30,709 on the next global placement, and spreads each write
port over its landing pair with the low data word above the low macro and
the high word above the high one, since each word leaves its macro's outer
edge. The second change was measured only with the restructured RTL.
Moving the pairs within their receive halves, or flush with either edge of
the strip, cannot add tracks to a macro column, and the write-port and
partition pins above and below the pairs need the gaps for their vias, so
the pairs stay centred. The grid now keeps the top's supply pins on M9
alone, where the floorplan check wants them, since pdngen had also put in
them every rail and strap end at the die edge (the check went from two
misses to none).

Link resets across the partitions
---------------------------------

Each ``p*_link_rst_n`` pin sits on the south edge under its partition's
``link_rst_n`` pin, and the same net feeds the top's reset synchronizer for
that port in the strip, so it must cross 130 um of partition. The global
router gave it no track there. Every one of the eight nets overflowed by
one in each of 230 gcells, on M3 or M5, which the partition obstructs.

The cause is a rule of the global router. Over a block that obstructs the
layer just beneath the router's top layer, it also closes the top layer,
since a wire there could not come down. The top routes to M7 and the
partitions obstruct M1 to M6, so M7 was closed over 71% of the die. The
gcell grid written by the router shows it: over a partition every M7 track
of a gcell is taken by blockage (9 of 9), as on M6, and it stays so with
the power grid taken out, while the abstract has no M7 obstruction. The
lift of 0.54 um, the pin layer and the macro extension do not enter this
rule. Pins on M7 would meet the same closed layer, and a macro extension
only widens the obstructions.

The global-route hook of the top (``flow/permuter/global_route.tcl``) now
gives the router M2 to M8 with M8 at no capacity (adjustment 1.0), so that
M7 is no longer its top layer. M7 then stays open over the partitions, no
wire is put on M8, and detailed routing keeps M2 to M7. Each reset net now
crosses on M7 (131 to 146 um of M7 a net). In the 0.54 um between the die
edge and a partition there are no supply shapes near these pins but the M7
straps, so the M5 to M7 vias have room there. Detailed routing was not run.

.. code-block:: text

   before   M7   Vertical    472296    472296   0.00%
   after    M7   Vertical    991866    991866   0.00%
            M8   Horizontal 1446174         0  100.00%

.. list-table:: Global routing of the placed top, committed RTL, three congestion iterations
   :header-rows: 1

   * - Router range
     - M7 tracks
     - Link reset gcells overflowed
     - Vertical overflow (M3 / M5 / M7)
     - Total overflow
   * - M2 to M7
     - 472,296
     - 1,846
     - 1,847 / 523 / 29
     - 30,747
   * - M2 to M8, M8 at no capacity
     - 991,866
     - 5
     - 54 / 65 / 24
     - 29,266

The five gcells left are in the strip over the receive half of port 5,
6 um above the partition, where ``p5_link_rst_n`` shares each gcell's
horizontal tracks with 31 to 35 other nets. The committed RTL overflows
there whatever the reset does.

Constraints of the flow's combined pass
---------------------------------------

With test_mode free, the combined SDC stacked the tester's 3 ns output
delay onto the functional 909 ps bound of ``p*_link_rst_req`` and
``scan_out*``, and the reset synchronizers' test bypass carried
``core_rst_n`` and the link resets into the D logic of every register under
the 909 ps reset bound. None of these paths is timed by either sign-off
mode. The link requests and the scan ports now keep only one bound in the
combined pass, and the reset ports are bounded only at the synchronizers'
clear pins, the partitions' reset pins and the link requests. The func and
shift modes read as before (check_setup gives the same counts).

.. list-table:: Path delay group of the combined pass, placed top
   :header-rows: 1

   * - SDC
     - Endpoints
     - Failing
     - WNS (ps)
     - TNS (ps)
   * - before
     - 3,843
     - 3,509
     - -2,977 (``p7_link_rst_req``)
     - -895,262
   * - after
     - 98
     - 3
     - -132 (``u_port0/core_rst_n``)
     - -182

The three that remain are real. The partition's view asks for
``core_rst_n`` 646 ps before the clock for its own reset distribution,
which leaves 263 ps from the top's pin at the north centre to the
partition pins of ports 0, 1 and 7.

Clock tree
----------

The partition's first tree gave 179 ps of core_clk insertion at the slow
corner and 104 ps at the fast one. For these runs the views were given
those figures as the core_clk pin's clock-tree path. With the stock tree
builder the partitions' pins shared core_clk with the mode mux, and its
latency balancing put 20 BUFx12f cells ahead of the partition branch to
match the mux's subtree without counting the partitions' own insertion:

.. list-table:: core_clk insertion (ps), placement parasitics
   :header-rows: 1

   * - Tree
     - Corner
     - Top registers (min / mean / max)
     - Partition registers
   * - stock, one tree for all sinks
     - slow
     - 472 / 526 / 602
     - 600 to 677
   * - partition trunk, then balanced
     - slow
     - 359 / 413 / 489
     - 403 to 425
   * - partition trunk, then balanced
     - fast
     - 205 / 242 / 285
     - 247 to 259

In the hook ``flow/permuter/cts.tcl`` the partitions' core_clk pins leave
the net before the tree is built. Once the register tree stands, a trunk
from the core_clk pin (a root, one driver for each half of the row and one
leaf for each pair of partitions) reaches all eight pins within 7 ps of
each other. Delay cells then go ahead of the trunk root, or ahead of the
mode mux when the partitions are late, until the mean of the partitions'
registers is within 10 ps of the top's, and each partition still early
gets a trim of its own. The trunk gave 330 to 337 ps at the partitions'
registers against 417 ps at the top's, and four delay cells (77 ps) then
brought them to 403 to 425 ps against 413 ps.

The landing macros' clock pins leave the tree in the same way and join the
leaf of the register tree nearest them afterwards, which put them at 353 to
469 ps. Two of them landed on a delay chain that the tree builder had put
ahead of a clock gate, which the reconnection took for a leaf. hclk reached
its 151 registers at 111 to 114 ps. The widest spread left is inside the
top's own register tree (130 ps), which the tree builder balances against
its clock gates by 86 delay buffers ahead of the gates. Across the levels
it leaves at most 86 ps between a top register and a partition's, and
every sink stays under 595 ps.

Clock tree of the committed RTL
-------------------------------

The committed RTL (synthesized from the same sources as for the runs
above) was placed again with the present floorplan and grid and taken
through the generic clock-tree stage with the top's hook. The partition
views were given the partition's newest core_clk insertion (242.1 ps slow,
140.8 ps fast, the mean at its global route) as the core_clk pin's
clock-tree path. The stage has no call after the tree yet, so it ran from a
copy with ``level_after_tree`` added ahead of its timing section. The figures
are at placement parasitics, after the tree and before repair.

.. code-block:: text

   clock tree: top registers at 437.5 ps, partition registers 392.2 to 401.3 ps
   clock tree: 1 delay cells ahead of core_clk_trunk_root/A, 24.3 ps each
   clock tree: u_port0/core_clk registers at 439.7 ps, top registers at 434.1 ps, 0 trim cells
   clock tree: u_port7/core_clk registers at 430.5 ps, top registers at 434.1 ps, 0 trim cells

.. list-table:: Insertion after the tree, committed RTL (ps)
   :header-rows: 1

   * - Clock
     - Corner
     - Top registers (mean / max)
     - Partition pins
     - Partition registers
   * - core_clk
     - slow
     - 434 / 504
     - 188 to 198
     - 430 to 440
   * - core_clk
     - fast
     - 255 / 318
     - 122 to 131
     - 263 to 271
   * - hclk
     - slow
     - 117 / 118
     -
     -

Every sink is under 595 ps, and the latest top sink is 74 ps after the
earliest partition register. Eight delay buffers (159 ps) stand ahead of
the register tree, put there by the tree builder to balance its gated
branches, which is most of the top's insertion.

.. list-table:: Timing after the tree, before repair
   :header-rows: 1

   * - Clock
     - Setup WNS, slow (ps)
     - Failing
     - Hold WNS, fast (ps)
     - Failing
   * - core_clk
     - -403
     - 976
     - -202
     - 7,134
   * - hclk
     - +607
     - 0
     - -12
     - 6
   * - p*_tx_fclk (each port)
     - -90
     - 144
     - +42
     - 0
   * - scan_clk
     - +2,145
     - 0
     - -311
     - 8,929

The worst setup path runs from ``u_landing7.recv_release`` to the
partition pin ``u_port7/recv_release`` through a buffered wire whose last
segment reaches the pin with a 944 ps slew, so the view asks 286 ps of
setup. Repair must split that wire. The worst hold paths end at the landing
macros' write data, whose clock pins are on leaves at 315 ps (fast) while
the partition's launch is counted from its pin (115 ps) plus the view's
54 ps clock to output. The views were written from the placed partition,
so their arcs hold none of its own insertion, and the top's hold figures
against the partitions are pessimistic by about 140 ps until the routed
views exist. The scan_clk hold misses (311 ps at worst) are the same partition to
landing paths in shift. They start at the partitions' own scan_clk pins,
which hang on scan_clk at 131 ps outside the trunk, while the top's
registers and macros see scan_clk through the core_clk tree at about
450 ps. The hook must give those pins the trunk's delay in test mode, or
repair must buffer the paths. The forwarded-clock window
(-90 ps at each port) also rests on the placed views.

Timing repair after the tree (``repair_timing -setup`` over 2,120
endpoints) printed its first line and nothing more in 12 minutes, and was
stopped, as in the earlier run.

Global routing of the tree, with the hook's layer range and the strip
adjustments (M2 0.30 to M7 0.10), was stopped after 35 minutes. The router
had taken the double-spacing rule off 105 clock nets one at a time
(GRT-0273), restarting its congestion iterations after each, which it
does only while overflow stays, so the committed RTL does not pass global
routing at the top whatever the tree. The generic stage, which routes
without allowing congestion, will stop there with GRT-0116.

Restructured RTL to the clock tree
----------------------------------

The committed restructured RTL (de412d2) was synthesized and taken through
the stages with the partition's views written from its routed database
(the LEF is unchanged, the core_clk pin now carries 187 to 236 ps of
clock-tree path at the slow corner). It has 48,189 cells (10,811 um2),
and the outline stays 387.072 x 185.76 um with a 54.54 um strip at 55.9%
utilization. Global placement ended with 40.8% of its tiles overflowed.

.. list-table:: Stage times, restructured RTL
   :header-rows: 1

   * - Stage
     - Seconds
   * - synthesis
     - 134
   * - floorplan / grid / global placement / placement
     - 29 / 87 / 146 / 76
   * - clock tree, without repair
     - about 420

The hook's trunk and one delay cell (24 ps) ahead of it put the partitions'
registers at 423 to 432 ps against 429 ps for the top's own, at the slow
corner with placement parasitics:

.. code-block:: text

   clock      corner  sinks      min     mean      max
   core_clk   slow   14138    187.4    429.0    534.7
   core_clk   fast   14138    122.8    252.1    318.2
   hclk       slow     151    111.1    112.1    113.2

The minimum is the partitions' pins, whose registers see the view's
insertion on top of it. Every sink is under 595 ps. The clock pins of
``u_landing6`` joined a delay chain ahead of a clock gate again.

Hold repair after the tree found 11,035 failing endpoints and made no
step in 9 minutes, and setup repair had not finished a pass in 12 minutes
in the earlier runs, so the top's settings now skip timing repair at the
clock tree and at global routing. The slack after the tree is therefore
before repair:

.. list-table:: Timing after the tree, no repair
   :header-rows: 1

   * - Clock
     - Setup WNS, slow (ps)
     - Failing
     - Hold WNS, fast (ps)
     - Failing
   * - core_clk
     - -362
     - 599
     - -99
     - 4,836
   * - hclk
     - +655
     - 0
     - -11
     - 7
   * - p*_tx_fclk (each port)
     - -171
     - 144
     - -124
     - 144
   * - scan_clk
     - +2,284
     - 0
     - -142
     - 7,162

The worst setup paths start at the core reset synchronizer's last stage
and end at the landing write-address registers of ports 5 and 7, through
the chain of wire buffers that placement's design repair put on the reset
net across the strip. The register tree itself spends 160 ps on seven
delay buffers ahead of its root, which the tree builder adds to balance
its gated branches. The worst core_clk hold paths run from the partitions into the
landing macros' write data, as before, now 99 ps short with the routed
views' insertion.

Clock tree with the functional constraints
------------------------------------------

The stages after placement now read the functional constraints
(``permuter.common.sdc`` and ``permuter.func.sdc``) in place of the combined
file. With scan_clk on the same tree through the mode muxes, the combined
pass gave every register pair a second clock relation, and hold repair over
11,035 endpoints made no step in nine minutes. With the functional
constraints alone it inserted 8,500 buffers in four minutes. Shift-mode
timing is left to the sign-off run. The same placed database
(``build/pd_top/flow/permuter/place.odb`` of the RTL of 85f50d0) was taken
through the tree four times, and each run showed one more cause.

Three things in the tree were the cause of most hold misses:

- The tree builder balances the clock gates' branches against the
  ungated registers only coarsely. A packer register behind its gate was
  clocked at 206 ps at the fast corner and the next register of its scan
  chain, on the ungated tree, at 286 ps (hold -64 ps on that SI pin). The
  top's hook now measures the registers behind each of the 182 clock gates
  against the mean of all registers under the mode mux, and puts a chain of
  delay cells ahead of each gate whose registers are more than 10 ps early
  (54 gates and 77 cells in the first round, 56 and 56 in the second).
- The generic step hung each landing macro's clock pins on the nearest
  leaf, which for four macros was a net in the tree builder's delay chain.
  Data from a partition reaches a macro about 30 ps after the registers'
  clock at the fast corner, and the macro asks for 50 ps of hold. Each
  write clock now moves to the net of the ungated tree within 40 um whose
  arrival comes nearest 80 ps (slow corner) before the registers' mean. The
  sixteen write clocks landed at 347 to 375 ps against a target of 360 ps.
  The read clocks stay on their leaves.
- A first version of that move chose among all leaves by arrival alone.
  It put all sixteen write clocks on one leaf behind a clock gate, which
  would have gated the macros, and hold went to -1,455 ps. It was stopped,
  and the move now keeps to the macro's own ungated tree.

Setup repair is held to two passes over each failing endpoint. Those two
passes rebuffered the core reset's distribution, whose chain of wire
buffers across the strip had made the worst path (-362 ps into the landing
write addresses). Hold repair that reaches its budget of 15% more buffers
now leaves the rest to the reports, where it used to stop the stage.

.. list-table:: Timing after the tree, slow corner setup and fast corner hold, placement parasitics
   :header-rows: 1

   * - Run
     - core_clk setup WNS (ps) / failing
     - core_clk hold WNS (ps) / failing
     - Hold buffers
     - Cells
   * - no repair, combined constraints (earlier)
     - -362 / 599
     - -99 / 4,836
     - 0
     - 53,330
   * - hold repair only
     - -382 / 685
     - -57 / 1,496
     - 8,517 (budget reached)
     - 61,974
   * - two setup passes, then hold repair
     - -167 / 396
     - -35 / 154
     - 6,001
     - 66,704

The last run went on to global routing. Its worst setup paths now start at
the write ports' ready inputs (``wr2_ready`` and ``wr5_ready``, -167 ps into
the landing macros and their write-address registers), whose input delay
leaves about half the cycle. Each port's ``p*_tx_data`` paths read -171 ps
(setup) and -124 ps (hold) against ``p*_tx_fclk`` in the flow's session,
which loads both corners and so mixes a generated clock's latencies. The
nets from the partitions' pins to those ports are kept out of repair.
The tree's core_clk insertion at the slow corner is 207 to 542 ps over
14,138 sinks, the minimum being the partitions' pins, under the 595 ps cap.

Global routing after the tree
-----------------------------

The die-wide tie net was found through the router's warning (``Net
_42058_ has a large fanout of 1055 terminals``): one TIEHI cell fed the
1,024 write-mask pins of the sixteen landing macros and the reset
synchronizers' constant pins. The top's global-route hook now gives each
constant pin a tie cell of its own (``repair_tie_fanout``), 1,054 TIEHI and
6 TIELO cells.

With the stock 50 congestion iterations the router spent 80 s to three
minutes an iteration, by the load of the other runs. After all 50, in 2 h
40 min, overflow remained: the router began taking the clock nets'
non-default rules off one net at a time and starting its iterations again,
and the run was stopped. A second run read the overflow after two
iterations, with the congestion allowed and the clock nets' non-default
rules taken off (the router otherwise loops on disabling them one net at a
time):

.. code-block:: text

   M2    368973   190056   51.51%   4 / 0 / 1303
   M4    523020   277350   53.03%   5 / 0 / 2680
   M6    444768   261027   58.69%   6 / 0 / 2362
   Total 3313065 1268385   38.28%  17 / 6 / 6359

All but 166 of the overflow lies in the strip over the receive halves of
ports 3 and 4 (963 and 4,490 in 24 um columns at x = 169 to 193 um and
218 to 242 um), where the landing pairs take M2 and M4 from the strip and
the packer's east-west buses cross. The earlier measurement of the same
RTL (35 / 182 / 45 horizontal) had no layer adjustment, no hold buffers and
the single tie net, and the hook's adjustments now take 30% of M2 and 10%
of M4 and M6. How many of the tree stage's 6,001 hold buffers stand in
those two columns was not counted.

The same database, routed the same way with only the adjustments changed,
shows how much of the overflow is the hook's reserve rather than the
wiring:

.. list-table:: Global routing of the top after the tree, two iterations, by layer adjustment
   :header-rows: 1

   * - Adjustments (M2 / M3 / M4 / M5 / M6 / M7)
     - Overflow M2 / M4 / M6
     - Vertical overflow
     - Total
   * - 0.30 / 0.20 / 0.10 / 0.15 / 0.10 / 0.10 (the hook's)
     - 1,303 / 2,680 / 2,362
     - 14
     - 6,359
   * - 0.15 / 0.10 / 0 / 0.05 / 0 / 0.05
     - 127 / 295 / 617
     - 4
     - 1,043
   * - none
     - 37 / 274 / 228
     - 2
     - 541

With no reserve the strip's horizontal layers are 41 to 45% used on
average, so the overflow is local to the two centre columns. The next run
should keep a smaller reserve and be judged by detailed routing, which was
not reached here; whether detailed routing finds the pin access that the
reserve was meant to keep is not known.

Top on the signed-off partition
-------------------------------

The top was taken again from its floorplan with the views of the
partition that signed off (48.384 x 129.6 um, one row pitch shorter than
before), the committed RTL of 85f50d0 and the scripts of this commit. The
outline is 387.072 x 184.68 um with a 54.54 um strip at 55.9% of the top's
own area. The stages up to the tree ran through ``make``; from global
routing on they were run one by one with the same scripts and
environment (``flow/stage.sh``), since the stamps of the earlier stages had
been taken before the last edits to the top's settings, which act from
the tree on.

The tree balanced the partitions to the top's registers through one
24.3 ps and one 17.4 ps delay cell ahead of the trunk, and two rounds of
gate balancing added 105 and 68 delay cells. At the slow corner with
placement parasitics the core_clk sinks lie at 222.7 to 563.5 ps (the
minimum being the partitions' pins) and hclk at 111.5 to 113.4 ps. Setup
repair (two passes) and hold repair (1,144 buffers) left:

.. list-table:: Top after the tree, placement parasitics
   :header-rows: 1

   * - Clock
     - Setup WNS, slow (ps) / failing
     - Hold WNS, fast (ps) / failing
   * - core_clk
     - -121.7 / 372
     - -26.4 / 200
   * - hclk
     - +649 / 0
     - +10.1 / 0
   * - p*_tx_fclk (each port)
     - +874 / 0
     - -127.3 / 144

The forwarded-clock figures are those of the flow's session with both
corners loaded (see above). The run gave 66,214 cells (10,263 um2), of
which 27.1% LVT, 65.5% RVT and 7.4% SLVT.

Where the top's logic lies
~~~~~~~~~~~~~~~~~~~~~~~~~~

The cell area of the placed top, summed in 10 um columns by the first
name of each cell's hierarchy, shows the packer's cells at x = 240 to
350 um, east of the centre, and not at the centre between the landing
pairs of ports 3 and 4 (x = 173 to 238 um) as the plan has it. The route
counter sits at the centre beside the ingress pins (x = 150 to 245 um), the
offset controller at the west end and each port's send and control
stages over their partitions. Global routing's guides crossing a vertical
cut were counted at x = 100, 150, 181, 205, 230, 260 and 300 um: 995,
1,175, 1,408, 1,752, 1,606, 1,387 and 1,036 nets. At x = 230 um, through the
low macro of port 4, the strip has M2 and M4 only above and below the
pair. The ingress data (row1_tdata) and the packer's lanes back west both
cross there, which is where the overflow stood.

A region for the packer's 3,755 cells between the landing pairs of ports
2 and 5 (x = 144.4 to 266.8 um) was tried once. Global placement kept the
other cells out of it (3,635 filler instances in the top-level region),
and detailed placement then failed (DPL-0036), so the region was dropped.

Global routing without a reserve
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the tree-stage database of the earlier top, with the congestion
allowed and 20 rounds, the layer adjustments decided whether the overflow
cleared:

.. list-table:: Global routing after the tree, 20 rounds
   :header-rows: 1

   * - Adjustments
     - Overflow left
     - Time
   * - none below M8
     - 0 (cleared in the 15th round)
     - 815 s
   * - M2 0.10, M3 0.05
     - 509 (10 horizontal gcells)
     - 1,211 s

The top's hook now keeps every track below M8 (M8 stays at no capacity),
and the stage's own 50 rounds, with the clock nets' non-default rules in
place, cleared the overflow in 15 on the earlier top and in 29 on the top
of the signed-off partition (29 minutes):

.. code-block:: text

   M2    557966   267904   48.01%   0 / 0 / 0
   M3    803841   376832   46.88%   0 / 0 / 0
   M4    623832   261093   41.85%   0 / 0 / 0
   M5    659901   129323   19.60%   0 / 0 / 0
   M6    507144   212794   41.96%   0 / 0 / 0
   M7   1024917    27170    2.65%   0 / 0 / 0
   Total 4177601 1275116   30.52%   0 / 0 / 0

Repair at global routing
~~~~~~~~~~~~~~~~~~~~~~~~

Hold repair at global routing found 5,423 failing endpoints (4,302 once the
forwarded-clock data ports were left out) and had not finished its first
round after 23 and 12 minutes. A stack sample showed why: each hold
buffer (``RepairHold::makeHoldDelay``) updated its parasitics through
incremental global routing (``GlobalRouter::updateDirtyRoutes``), and
each update ran FastRoute over the whole grid (``getOverflow2D``). The
top's settings now leave hold repair out at global routing, and hold is
read again after routing. Setup repair (two passes) and design repair
there take minutes. The input-port buffering that the partition's run
added stopped on the top (ODB-0370), since it tried to take the
partitions' ``link_rst_n`` pins off their port nets; a fixed instance now
stays on the port's net. On the signed-off partition's views, design
repair at global routing then stopped on ``u_port7/ctrl_rx_ready``
(RSZ-3006), since the tree stage had fixed the partitions themselves along
with the link output nets. The top's global-route hook now frees the
partitions for the length of each repair call, and the link output nets
stay fixed.

The forwarded-clock window through the partition's view
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With one corner loaded, as sign-off reads it, the window at ``p3``'s pins
on the global-route database came out at -10.7 ps (setup) and -13.3 ps
(hold) at the slow corner and +1.0 / -0.1 ps at the fast one, against
+4.1 / +1.9 ps and +10.6 / +9.9 ps in the partition's own sign-off run.
The path report gives the cause:

.. code-block:: text

   setup   data   u_port3/tx_clk -> tx_data[1]    299.38   (late, x 1.05)
           clock  u_port3/tx_clk -> tx_fclk       269.72   (early, x 0.95)
   hold    data   u_port3/tx_clk -> tx_data[135]  265.90   (early, x 0.95)
           clock  u_port3/tx_clk -> tx_fclk       298.11   (late, x 1.05)

The view's arcs run from the partition's tx_clk pin through its whole
tx_clk tree, and the top's 5% derate applies to each arc whole. Inside the
partition the tree up to the leaf that drives both the launch flops and
the forwarded-clock cells is common to both paths, and clock reconvergence
pessimism removal takes the derate off it; in the view it is counted
twice, about 14 ps on each side of the window. The top's nets from the
partition pins to the ports are fixed and a few microns long, so the top
has nothing to repair here. A lower derate on the partition instances
would also take it off the core-side arcs, whose clock paths do diverge
at the partition's pin, so none was set.

Detailed routing
~~~~~~~~~~~~~~~~

Detailed routing of the global-route database started with 14 threads and
the stage's 64 iterations at most. Pin access took five minutes. The
first pass reached 30% of the die after 7 minutes with 19,126 violations,
70% after 27 minutes with 40,498, 80% after 53 minutes with 54,747 and 90%
after 58 minutes; the last tenth was still running after 76 minutes, when
the run was stopped with the session. Its database was not written,
so no violation report by type exists. The partition, with 22,512 cells,
took 60 minutes for all of its detailed routing with 6 threads; the top
carries 73,528 nets in a strip of about 21,000 um2, and with no layer
reserve global routing left M2 at 48% and M3 at 47% on average, more in
the centre columns. Whether later passes converge, and how long they
take, is not known. A layer reserve (even 0.1 on M2) kept global routing
from closing in 20 rounds, so the next attempt must lower the demand in
the centre columns rather than the reserve: place the packer between the
centre's landing pairs, as the plan has it, by a means that detailed
placement accepts, or widen the strip over ports 3 and 4.

Detailed routing and hold ahead of it
-------------------------------------

The detailed router ran again on the same global-route database, now with
10 threads and no other change, until its first pass ended. It took 69
minutes (pin access included) and left 80,091 violations, two thirds of
them on M2 and M3, mostly shorts and end-of-line keep-outs:

.. code-block:: text

   Viol/Layer     M1     M2    V2     M3    V3     M4    V4    M5   V5   M6  V6  M7
   CutSpcTbl       0      0     0      0  1687      0  1228     0  178    0  41   0
   EOL             0   3141     0   1768     0   1319     0   193    0   54   0   4
   Metal Spacing  29   2296     0   4075     0   2553     0   454    0  164   0   8
   Recheck        15   4563     0   3069     0   1080     0   510    0  199   0  40
   Short           0  11219   709   4849    96   4745   120   635   31  709   7  15
   eolKeepOut      0  13756     0   5804     0   7326     0  1104    0  285   0  12

The second pass had reached 20% after 9 minutes, the pace of the first, and
was stopped. At that rate the router's 64 passes cannot end within a
working day, and the stage writes its database only at the end. The
top's settings therefore stop detailed routing after two passes, so that
extraction, GDS and sign-off run on a routed if unclean database, and the
router's violations are reported. The cause is the demand at the centre
columns described above; it is the next thing to lower.

The bounded run (13 threads, scripts of 98e9ef6) repeated the first pass,
80,091 violations after about 70 minutes, and the second pass then took
about 110 minutes and left 44,736:

.. code-block:: text

   Viol/Layer     M1    M2   V2    M3    V3    M4   V4   M5   V5   M6  V6  M7
   CutSpcTbl       0     0    0     0  1183     0  965    0  116    0  42   0
   EOL             0  1692    0  1105     0  1040    0  174    0   67   0   6
   Metal Spacing  18  1327    0  2618     0  1626    0  274    0  118   0  13
   Recheck         5   617    0   428     0    55    0    0    0    0   0   0
   Short           0  5821  351  2742    67  3807   42  347   20  459   4  10
   eolKeepOut      0  6583    0  3589     0  6063    0  938    0  384   0  18

The setting was 2, which the router counts from 0, so a third pass began
and was stopped for lack of time; the database and
the violation report are written only when the stage ends, so neither
exists. The setting is now 1, for two passes. M4 now carries as many
violations as M3, so the remaining demand is not on the lowest layers
alone.

Shift-mode hold at the top
~~~~~~~~~~~~~~~~~~~~~~~~~~

The shift-mode paths of the global-route database were read with one
corner loaded. Every link input failed hold by up to 751 ps at the fast
corner (``p7_rx_data[61]`` into ``u_port7``): the partitions' ``scan_clk``
pins hung on the port's net, 390 um of unbuffered wire with a slew of
2.95 ns at ``u_port7``, since the tree stage reads the functional
constraints alone, where ``scan_clk`` is held idle. In shift mode both
ends of these paths are clocked from ``scan_clk``, the top's registers
through the core mode mux and its tree. A second miss came out once that
was mended: the bus registers, on hclk's short tree, clocked about 450 ps
ahead of the core registers in shift mode, and every crossing between the
two failed hold (``u_bridge.u_ack_sync`` by 454 ps).

The stage ``hold_shift`` (``flow/scripts/eco.tcl`` with the hook
``flow/permuter/hold_shift.tcl``) builds a trunk for the ``scan_clk`` pins
in the shape of core_clk's (a feed at the pin, a root, a driver for each
half of the row, a leaf for each pair) and balances it against the
registers under the core mux, and puts a delay chain on the bus mux's scan
input. On the global-route database, with placement estimates at the slow
corner:

.. list-table:: Shift mode, scan_clk arrival at the slow corner (ps)
   :header-rows: 1

   * - Registers
     - Before
     - After
   * - top, under the core mux
     - 621.8
     - 621.8
   * - partitions (pin arrival plus the view's 300.7 ps insertion)
     - about 1,300 at the far end
     - 611.9 to 621.4 (2 delay cells ahead of the trunk's root)
   * - top, under the bus mux
     - about 170
     - 619.4 (24 delay cells)

Hold repair in shift mode then found 1,715 failing endpoints, the worst at
-74.5 ps, and left -23.7 ps after 2,316 buffers. The incremental global
route that must follow (``global_route -end_incremental``) was still
maze-routing the dirty nets after 25 minutes on one thread (it was stopped
after three and a half hours), so the hold
stages were left out of the chain to detailed routing for now (they stand
in ``flow/flow.mk`` as ``hold_shift-permuter`` and ``hold_func-permuter``)
and the routed top below has neither the trunk nor the repair.

What limits setup after the tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Of the 165 failing core_clk endpoints at global routing, 143 start at a
``wr*_ready`` input, whose 500 ps budget counts from the registers' mean
arrival (529.5 ps at the slow corner). Their ends are mostly the landing
write-port address registers (90 of ``u_landing*.wr_addr``), the landing
macros' read pins (37) and the head registers (9). The other 22 start at
the reset synchronizers, the partitions' ``ctrl_rx_tag`` outputs,
``row1_tvalid`` and the landing buffers' empty flags, the worst at
-102.6 ps (``g_port_reset[7]`` to ``g_monitor[7].idle``). The RTL already takes ``wr_ready`` only to pick between
two addresses prepared from registers, and the logic after the pin is six
gates (316 ps on ``wr5_ready``). The ends of these paths are clocked early
instead: the landing macros' read clocks sit on tree leaves at 391 to
485 ps and the address registers at about 440 ps, 45 to 140 ps ahead of the
mean, while registers behind clock gates arrive later than the ungated
ones. The macros' read data has over 500 ps to spare, so moving each read
clock later, as the write clocks were moved earlier, and bringing the
ungated leaves up to the gated branches, are the next changes to the tree.

Not run or not checked
----------------------

The top on the signed-off partition has no clean routed database, no GDS,
no views and no full sign-off run. Only the checks of ``signoff run
signoff/permuter.toml --only lock,design,bench,coverage,mutants`` ran on it
(all passed; rtl and equiv need the final database). Functional hold was
not repaired after the tree stage, the hold stages did not reach detailed
routing, and flat timing and the own checks were not run on a routed top.
The post-route ECO (``eco-permuter``, the same script on the extraction)
was tried only on the partition's routed database, where repair with and
without estimated parasitics took about a minute for 480 buffers; it has
not run on the top.

The earlier runs above used the stage scripts of commit e9a76aa except the
generic global-route script, which there ran without the port-buffer step
and the slew and capacitance margins that the partition's run added later,
and with two congestion iterations and the congestion allowed. The views
that earlier top was balanced to are those of the partition's first routed
database (74e6009).
