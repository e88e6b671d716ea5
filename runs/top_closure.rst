Top closure on the rebuilt partition
====================================

The top was built again on the partition rebuilt with the rule 3 change
(``runs/link_port_rebuild.rst``), with the stage scripts of ``a8d6942``,
stage by stage in a folder of its own, the partition entering as the views
written one corner a session from its signed-off routed database. Global
routing ended with no overflow, core_clk setup -81.3 ps (294 endpoints) and
hold -27.5 ps (52 endpoints) on the global routes, 63,001 cells, die
387.072 x 196.56 um (the strip of ``runs/top_strip.rst``, 42 rows taller
than the specification's 56% gives).

The worst setup path there runs from the write port's ready input
(``wr6_ready``, 500 ps of input delay from the registers' mean) through two
hold buffers and four gates to the enable of a landing buffer's clock gate;
the worst hold paths run from the same ready inputs to the landing macros'
read addresses, which need 50 ps of hold. Repair cannot take both, since
the same short path is setup-critical through its clock gate and
hold-critical at the macro.

Detailed routing
----------------

The route stage ran the router with 12 threads on this global routing:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Elapsed (min)
     - CPU (h:mm)
   * - 0
     - 30,155
     - 44
     - 6:20
   * - 1
     - 6,944
     - 59
     - 7:50
   * - 2
     - 5,369
     - 45
     - 5:21
   * - 3
     - 986
     - 57
     - 3:59
   * - 4
     - 638
     - 53
     - 1:58
   * - 5
     - 404
     - 49
     - 1:20

From the fourth pass on the router kept one to three cores busy. Pass 6
was under way (394 violations at 40%) when the run had to be stopped; this
router writes nothing until it ends, so none of its work was kept (the route stage now writes a database after each pass, below).
Twelve threads gave no gain over ten (``runs/top_route_passes.rst``, 49,
68 and 46 minutes for the same passes on the earlier global routes): the
router's windows near the landing pairs set the pace of each pass.

Repair after routing: the router's incremental mode
----------------------------------------------------

Reading the router's source (``FlexDR::main``): when nets arrive with wires
of their own, the router runs its first three passes in its incremental
mode, which is meant to route only the nets without wires. The repair stage
was tried on the routed partition with that in mind: hold repair in the
functional mode with a margin of 12 ps added 780 buffers; the nets of every
new, resized or moved cell lost their wires; and the guides of the 22,042
nets that kept their wires were cleared, so that only the changed nets had
guides (11,030 of them). The router's first pass (three threads) still
reported 273,138 violations at 30% and 609,817 at 90%, and after it 1,379
nets had pins that their wiring did not reach. The earlier trial, with
every guide kept, had reported 626,918 at 90% of the first pass
(``runs/link_port_rebuild.rst``). So on this build the router does not
carry a routed database on, and no repair after routing can add or move
cells.

Repair after routing: flavor swaps
----------------------------------

The three threshold-voltage flavors of each kit cell (R, L and SL) have the
same outline, pins and pin shapes in the kit's LEF; they differ only in the
implant layers (``RVTN``/``RVTP`` against ``SLVTN``/``SLVTP`` in the
obstructions). A swap between them therefore keeps every wire and the
extraction. The new ``swap`` stage (``flow/scripts/swap.tcl``) extracts the
routed database, then along each failing setup path moves each
combinational cell one flavor faster (R to L, L to SL) where hold through
the cell keeps 10 ps, while the SLVT share stays under 30% (the
specification allows 32%), and along each failing hold path moves cells to
R where setup through the cell keeps 30 ps. Sequential cells, clock gates,
cells on clock nets and cells that are not to be touched keep their flavor.

The stage was tried on the signed-off partition's routed database with
forced targets (every setup path under 300 ps and every hold path under
15 ps, three passes each): 4,401 cells changed flavor (4,087 for setup, 314
for hold), core_clk setup at SS went from +39.6 to +128.5 ps, core_clk hold
at FF stayed at +3.5 ps, and the partition's SLVT share went from 6.8% to
12.9%. An earlier version that moved each cell straight to SL made 2,931
swaps for +127.8 ps. The trial
database was not kept; the partition's sign-off stands on its own route.

Snapshots of the route
----------------------

The router writes a database after each pass (its ``snapshot`` debug
output); how a route goes on from one is in "Routing on from a pass's
database" below. The route stage now does so, into
``route_passes/drt_iterN.odb`` beside the stage's database. Tried on the
partition's global routes with three threads and three passes, it wrote a
database after each pass (6,542, 867 and 585 violations, the same counts as
the partition's own route), each 35 MB, and each read back with all 22,814
signal nets wired.

The TX window through the partition's view, tried again
--------------------------------------------------------

``signoff run signoff/permuter.toml --only slack`` (sign-off 1.6d) was run
on the recorded top of ``runs/top_grid.rst`` with the rebuilt partition's
views, one corner a session each. The window at the top's pins still misses
only there: output setup -8.5 ps and output hold -12.3 ps at SS (1,152
endpoints each), -1.3 and -3.9 ps at TT, for the same cause (the view
carries the partition's tx_clk tree as separate arcs to the data pins and
to ``tx_fclk``, so the derate falls on all of it). The ``tool:`` row stands,
with these figures added.

The swap stage on the top's global routes
-----------------------------------------

To learn how far swaps reach on the top before its route ends, the swap
stage was run (three threads) on the top's global-route database with the
global routes' estimates in place of the extraction. It changed 225 cells
(204 and 19 in two setup passes, 2 for hold). core_clk setup at SS kept its
worst slack, -81.3 ps, while its failing endpoints fell from 294 to 185 and
their total from -5,297 to -2,936 ps; core_clk hold at FF went from -27.5 to
-30.4 ps (59 endpoints). The SLVT share went from 8.3% to 8.4% of the top's
cells. The trial database was not kept.

The worst paths show why:

- Setup: ``wr6_ready`` (500 ps of input delay from the registers' mean, the
  specification's budget for the write ports) runs through its port buffer,
  two hold buffers and four gates to the enable of landing buffer 6's clock
  gate. Every cell after the port buffer is already SLVT, so no swap is
  left. The two hold buffers (about 50 ps) sit on the net that the ready
  input shares with the landing macros' read addresses.
- Hold: ``wr2_ready`` to ``u_landing2.u_sram.u_high/raddr_in[0]``. At FF the
  macro's read clock arrives at 326.4 ps, 67.7 ps after the registers' mean
  (258.7 ps) from which the input's budget counts, and the macro needs
  50 ps of hold, so the path lacks 30.4 ps; its cells are already SLVT, and
  every one of them is also on a setup path of the same ready input.

On the same global routes (estimates, both corners), the registers' mean
core_clk arrival is 466.8 ps at SS and 273.3 ps at FF, midway between early
and late. The sixteen landing macros' read clocks, which the tree stage
hangs on the leaf nearest the mean, arrive 2.1 to 49.2 ps after it at SS and
-0.1 to 32.5 ps after it at FF (``u_landing2.u_sram.u_high`` the latest);
their write clocks arrive 46.7 to 122.8 ps ahead of it at SS, the stage's
target being 80 ps. The leaves were chosen on placement estimates at the
tree stage, and global routing moved them later.

Both ends of the ready inputs' window are therefore set by where the
landing macros' read clocks sit against the registers' mean, and by hold
buffers placed on the shared part of the ready nets; swaps cannot close
either, and a next top build has to move the read clocks and put the hold
delay on the macro branches alone.

Where the first pass's violations sit
-------------------------------------

The route's length is set by its first three passes, each over the whole
die, and by the windows that still hold violations after them. The
recorded top's first-pass report (``route.drc.rpt`` of the route stage on
the global routes of ``e818d4d``, 29,739 markers, the latest report of a
top route that was kept) was binned by position:

.. list-table::
   :header-rows: 1

   * - Band (y, um; the die is 196.02 um tall)
     - Markers
   * - north edge, 176 to 196
     - 13,868 (47%)
   * - strip, 150 to 176
     - 5,118
   * - above the partitions' north edge, 130 to 150
     - 10,740 (36%)
   * - over the partitions, below 130
     - 13

By type: M2 end-of-line keep-out 6,402, M2 recheck 3,526, M4 end-of-line
keep-out 2,098, M2 shorts 2,089, M3 recheck 2,065, M4 shorts 1,780, M4
spacing 1,709. Within 5 um of the write ports' pin groups on the north edge
sit 7,588 of the north band's markers (wr6 1,621, wr2 1,258, wr3 1,098),
whose 160 pins each (128 data, 29 address, valid and ready) stand within
18.6 um on M3 and M5, right above the landing pairs. A next top build has
two causes to work on before its route: the write ports' pin groups, which
the specification does not fix in width, spread over the span of their
landing pair; and the band above the partitions' north edge, where the
partitions' core-side pins meet the strip's logic.

A build against the first pass's causes
---------------------------------------

The top was built again from its floorplan on the rebuilt partition's
views, stage by stage in folders of their own, with three changes aimed at
the first pass's markers and one at the ready inputs (the stage scripts of
``a9085bd``):

- each write port's 160 pins spread over 30 um of the north edge instead of
  18.6 um (``write_pin_span``);
- the scan chains stitched again by clock leaf once the tree is built
  (``reorder_chains`` in ``flow/permuter/cts.tcl``): each chain keeps its
  registers and its last register, and takes the rest a leaf at a time,
  nearest leaf next. Placement had stitched them in serpentine order before
  the tree, and on the earlier build's tree database 5,893 hold cells and
  buffers fed scan inputs alone. The chains of the new build keep their lengths (4,686,
  4,686, 4,684 and 149 registers), and of the 14,201 pairs of consecutive
  registers, those on one leaf rose from 2,479 to 12,547. ``scripts/scan_chains.py`` traced all
  28 chains end to end on the restitched trial database, with no fault;
- at the tree stage, hold repair mends the registers first with the landing
  macros' inputs set aside, and the macros' inputs after;
- the placement margin over the densest feasible spread went from 0.10 to
  0.04 (target density 0.536 to 0.476).

.. list-table:: The top at global routing (slow-corner setup, fast-corner hold, both corners loaded)
   :header-rows: 1

   * - Build
     - Cells after the tree
     - Cells at global routing
     - core_clk setup, ps (endpoints)
     - core_clk hold, ps (endpoints)
     - Overflow
   * - scripts of ``a8d6942`` (the earlier build above)
     - 60,921
     - 63,003
     - -81.3 (294)
     - -27.5 (52)
     - 0
   * - the first three changes, margin 0.10
     - 55,849
     - 58,118
     - -82.6 (160)
     - -38.1 (99)
     - 0
   * - all four (``a9085bd``)
     - 55,596
     - 58,681
     - -32.6 (40)
     - -38.2 (81)
     - 0

Cell utilization by 4 um band of the die's height moved little: 0.47 to
0.51 in the 16 um under the north edge (0.51 to 0.57 before), 0.52 to 0.57
over the 16 um above the partitions, where the top's registers that face
the partitions sit (5,000 of them), and 0.25 to 0.28 in the strip between,
which the landing pairs share. The route stage (12 threads) on the
``a9085bd`` build left 29,429 violations after the first pass (37 minutes;
30,155 before), 7,238 after the second (56 minutes), 5,461 after the
third (39 minutes), 1,309 after the fourth (51 minutes), 838 after the
fifth (43 minutes), 664 after the sixth (44 minutes), and 637 and 583
after the seventh and eighth: a course no
faster than before (986, 638 and 404 after the earlier build's fourth to
sixth passes), so the first pass's count does not follow the scan hold
cells or the pin groups' width. Its route had not ended when this was
written; each pass's database is kept in the run's folder.

The worst setup path at global routing still runs from a ready input to a
landing buffer's clock-gate enable (``wr2_ready``, -32.6 ps), through a
hold cell that the shift-mode stage put on the ready input's net: in shift
mode the same gates carry the ready input to the landing macros' read
addresses, which need 50 ps of hold. Repairing the macros' inputs after the
registers in the shift stage too (``d9a31d9``) did not move it on a trial
from the same tree database (-36.4 ps, 41 endpoints), since the delay that
the macros need sits ahead of the gates that the two paths share.

Routing on from a pass's database
---------------------------------

Reading the router's source (``FlexDR::main``): when nets arrive with
wires, its first three passes run in the incremental mode, which routes
only nets without wires; from the fourth pass on it repairs violations as
usual. So a route can go on from the database of an earlier pass, at the
cost of those three passes.

On the partition, from the database after its second pass (867 violations,
``route_passes/drt_iter1.odb`` of the snapshot trial), the router with three
threads gave 768, 768 and 768 violations in its three incremental passes
(12, 12 and 9 minutes) and 27 after the fourth (the partition's own route:
24 after its fourth pass, 0 after its fifth).

The router also has a stepped mode (``detailed_route -single_step_dr``, then
one ``drt::step_dr`` call a pass with the pass's parameters, then
``drt::step_end``). From the same database, one incremental pass (11
minutes, 768 violations) and the router's schedule from its fourth pass on
gave 36 violations after 12 minutes and 0 after one more minute: the route
ended clean after 24 minutes instead of the three incremental passes' 33
before the first repair. The router's standalone check (``drt::check_drc``)
over the west third of the partition read 70 markers on that database and
71 on the signed-off partition's own route, for which the router also
reported 0; the deck's DRC passes the latter in the partition's sign-off,
so that check counts rules that neither the router nor the deck holds
against this layout.

The route stage now routes on from such a database when it is given one
(``make build/flow/permuter/route.odb
PERMUTER_ROUTE_FROM=build/flow/permuter/route_passes/drt_iterN.odb``): it
runs the stepped mode, one incremental pass and then the router's own
schedule from pass N + 1, and writes its database at the end (the stepped
mode writes none between passes). Run so on the partition from the same
database (three threads, the route script of ``b2bf805``), the stage
reported 768 violations after the incremental pass, 36 after pass 3 and 0
after pass 4, and ended with fill and reports in 30 minutes; its route
report is empty, and on the global-route estimates core_clk reads +51.5 ps
setup (SS) and +5.4 ps hold (FF). Run again with the route script of
``883aa68`` (four threads), which also has each pass write its
violations' report, it gave the same 768, 36 and 0 in 30 minutes and
wrote ``route.drc.rpt-1.rpt`` (the 36 violations after pass 3) and
``route.drc.rpt-2.rpt`` (empty). A route that a stop cuts short thus
loses only the pass under way and the one incremental pass that starts the
next run.

The top after three passes, taken as routed
-------------------------------------------

To read the routed top's timing and clocks before its route ends, the
database that the route wrote after its fourth pass (pass 3, 1,309
violations) was taken through the stages after the route, in a folder of
its own: ``route_snapshot`` (antennas and fill; the antenna check found 0
net and 0 pin violations), the grid mesh, ``swap``, ``final`` and the GDS.
Its wiring is not clean, so these are the figures of a route 1,309
violations short of the end, not of a sign-off database.

- Extracted, before swaps, core_clk setup read -58.2 ps (49 endpoints) at
  SS and hold -35.2 ps (96) at FF. The swap stage changed 163 cells and
  left setup at -37.3 ps (15 endpoints) and hold at -30.7 ps (89). Its
  summary lines had first read -117.0 and -119.6 ps: the link outputs'
  window, which reads that short only with both corners in one session;
  the top's swap hook now leaves the window out, as repair does
  (``3f15810``), and gave the same 163 swaps.
- The worst setup path runs from a partition's output, through five SLVT
  gates and two wire buffers, to the enable of a send stage's clock gate
  (``g_stage[7].u_control.u_store.u_gate.u_icg``), whose clock pin sits
  ahead of its own branch (at 288 ps at SS); every cell on it is SLVT
  already.
- The hold misses are the write ports' ready inputs at the landing macros'
  read addresses (``wr2_ready``, ``wr3_ready``, ``wr6_ready``; -30.0 ps at
  ``u_landing2.u_sram.u_high/raddr_in[3]``). The same path has +29.6 ps of
  setup at SS, so the ready input's window at the macros is about as wide
  as the path's spread between the corners, and moving the read clocks
  would trade one miss for the other.
- ``make check-clocks`` on this database (flat, extracted, SS): core_clk
  reaches its 25,490 sinks of both levels at 398.9 to 507.3 ps, within the
  595 ps cap, with a skew of 108.5 ps against the 100 ps limit (188.3 ps on
  the recorded top). The earliest are the partitions' registers, the latest
  an ingress entry of the packer (``u_packer.g_ingress[1]``).
- ``make check-flat-timing`` on this database with the signed-off
  partition (both netlists and extractions): func core_clk setup -27.6 ps
  (16 endpoints) at SS; hold -38.5 ps (569) at SS and -34.0 ps (616) at
  FF; shift-mode hold -75.1 ps (98) at SS and -39.2 ps (952) at FF. Of the
  616 hold misses at FF, 546 run from a partition's register to the top:
  the landing macros' write data (230) and the frame address registers
  beside them. The worst, ``u_port4/u_recv_fifo.rd_data[88]`` to
  ``u_landing4.u_sram.u_low/wdata_in[60]``, reads -34.0 ps flat and +36.2 ps
  in the top's own timing, where the partition is its fast timing view: the
  view's arc from ``core_clk`` to ``recv_data[60]`` is 161 to 189 ps (the
  table at the pin's load), while the flat path takes 131 ps from the
  partition's clock pin to its output pin. The view holds one delay table a
  arc, so the top's hold checks and hold repair see the partition's outputs
  up to about 60 ps later than they are. Hold at the top must be judged
  and repaired against flat timing (or the view's arcs derated early by
  what this comparison gives); the top's own run cannot see it.

Changes tried for the next build, to global routing
----------------------------------------------------

Three changes answering the pass-3 database's figures were tried from the
floorplan of the same netlist and partition views, each to global routing
(four to six threads, beside the route):

.. list-table::
   :header-rows: 1

   * - Trial
     - Change from ``a9085bd``
     - Tree stage
     - Global routing, core_clk setup / hold (view-based)
   * - P
     - partitions aimed 30 ps after the top's estimated mean
       (``partition_clock_offset``); write clocks hung 130 ps ahead of the
       mean instead of 80; hold repair with the partitions' view arcs
       derated early to 0.7 (``view_hold_derate``)
     - partitions at 437.2 to 450.3 ps against the top's 416.7; 817 hold
       cells
     - -69.6 ps (56) / -34.8 ps (65), 60,181 cells
   * - Q
     - as P, with the write clocks hung only on nets of the tree builder's
       own buffers that clock no clock gate
     - 4,357 endpoints failing hold before repair, which stopped after 29
       cells (stopped at the shift stage)
     - not reached
   * - R
     - the hold derate alone
     - 957 hold cells (22 in ``a9085bd``); setup -64.9 ps (7), as in
       ``a9085bd``
     - -31.8 ps (43) / -38.7 ps (83), 60,908 cells

In P the worst setup path was again a ready input into a landing buffer's
clock-gate enable, 37 ps worse than in ``a9085bd``: one write clock had
been hung on that gate's balance chain, whose clock pin then read 159 ps of
slew. In Q the write clocks, kept off the balance chains, could only find
nets 130 ps ahead high in the tree, and their long wires to the macros
moved whole subtrees. A write clock well ahead of the registers needs a tap
buffer of its own at the upper net; that was not built. The partitions'
offset trades the skew across the levels against the partitions' outputs
into the top's clock-gate enables, the worst setup path of the pass-3
database; it stays in the scripts at 0 ps. The hold derate alone (R) put
957 hold cells on the partitions' outputs at the tree stage and left setup
and the view-based hold at global routing as in ``a9085bd``, for 2,227 more
cells; whether it closes the flat hold misses shows only on a routed top.
The committed scripts keep it (``view_hold_derate 0.7``), with the write
clocks 80 ps ahead and no partition offset.

Repair after routing, tried again on the partition
--------------------------------------------------

The earlier trial on the routed partition (above) ran the routed path of
``flow/scripts/eco.tcl`` as it then stood, with setup repair ahead of hold
repair, and unwired 11,030 nets, a third of the block. Three more trials ran on the signed-off partition's
final database (``build/flow/link_port/final.odb``, its extraction read at
both corners), each with the routed path of ``flow/scripts/eco.tcl``
written out in a trial script: filler cells removed, hold repair only (no
setup repair), the unchanged cells locked around the detailed placement,
the wires of every net on a new, resized or moved cell destroyed, the
incremental global route, then the router in its normal mode (four
threads). Each trial reported how many nets kept wires and guides.

.. list-table::
   :header-rows: 1

   * - Trial
     - Repair
     - Cells changed, nets unwired
     - Router's violations after each pass
   * - E1
     - both modes' constraints, hold margin 15 ps: 845 buffers
     - 1,863, 3,686
     - 2,305, 235, 226, 146, 144, 143, 141, 137, 136 (stopped)
   * - E2
     - as E1, the guides of the nets that kept their wires kept as well
       (E1 cleared them)
     - 1,863, 3,686
     - 796 at 30% of the first pass, against 880 in E1 (stopped)
   * - E3
     - functional constraints, hold margin 10 ps: 443 buffers
     - 443, 885
     - 712, 97, 92, 0

E3 routed clean in four passes: 37.5 minutes of routing, 47.5 minutes for
the whole stage, with four threads. Its first two passes took 13 minutes
each over the whole block, as long as a pass of the partition's own route.
Whether the guides of the wired nets are kept or cleared made little
difference (E2 against E1). E1 stalled at about 140 violations, half of
them between clock nets, which keep their double-spacing rule, and the
supply rails on M2. In every trial the repair's targets were the transmit
data outputs, which read -130.7 ps of hold with both corners loaded in one
session (the window that the flow's own repair leaves out), so the trials
measure the router carrying a routed database with new cells on it; they
are not a repair that the partition needs, and their databases were not
kept. So the router does carry a routed database on when the change is
a few hundred hold buffers. The first trial on the routed partition, 17
shift-mode buffers with the repair stage of ``1127f94`` (setup repair
ahead of hold repair, on the route stage's database), had still routed the
whole block again (626,918 violations at 90% of its first pass,
``runs/link_port_rebuild.rst``); what sets that run apart from E3 was not
established. Since setup repair resizes cells and each
resized cell's nets lose their wires, the routed path of ``eco.tcl`` now
repairs hold only unless ``eco_setup`` is set; setup after routing stays
with the swap stage. The stage has not yet run on the routed top, whose
passes take 40 to 50 minutes each.

Routing on from pass 7 of the top
---------------------------------

The top's route of the ``a9085bd`` build had been stopped during its pass
8, leaving the database of pass 7 (583 violations,
``route_passes/drt_iter7.odb``). The route stage was run on from it in the
stepped mode with 12 threads, four times, in a folder of its own, with the
route script of the working tree between ``94fd73b`` and ``fc8f9f5``:

.. list-table::
   :header-rows: 1

   * - Run
     - Input
     - Course
   * - 1
     - pass 7's database as written
     - pin access 3 minutes (no standard-cell pin without an access point);
       the incremental pass stopped with DRT-1231 (a pin without an access
       point) at ``u_packer.g_slot[70].u_slot.q[11]$_DFF_P_/D`` 21 minutes
       in, at 635 violations and 70% of the pass
   * - 2
     - the same, with that cell's four nets unwired
     - the incremental pass stopped with DRT-1231 at
       ``u_packer.g_slot[16].u_slot.q[10]$_DFF_P_/SE`` 40 minutes in, at
       1,004 violations and 90%; the stage unwired that cell's five nets in
       its input and ended, as it now does
   * - 3
     - the same, and every net of the 1,144 cells in a box of 22 by 23 um
       around the two cells (x 326 to 348 um, y 174 to 197 um) unwired,
       1,546 nets
     - the incremental pass ended after 58 minutes with 5,969 violations;
       the next pass (pass 8 of the schedule) stopped with DRT-1231 at
       ``u_packer.result_slot_b[30]$_DFFE_PP_/SI`` about 16 minutes in

The three cells are scan flops (``SDFHx1``) at (334.9, 184.7), (337.9,
180.9) and (339.7, 152.0) um, all within 5 um of x = 338.7 um, where ports 6
and 7 meet, east of ``u_landing6.u_sram.u_high`` (which ends at x = 335.0
um). A fourth run, from pass 7's database with only the three cells' 15
nets unwired (route script of ``fc8f9f5``, which answers the error in
every pass), ended its incremental pass after 62 minutes with 1,342
violations, and pass 8 stopped with DRT-1231 about 35 minutes in (1,120
violations at 40%), at ``u_packer.g_stage[1].u_hold1.q[45]$_DFF_P_/D``,
another scan flop, at (232.3, 179.6) um within port 4's span; the stage
unwired its nets in the input and ended. So the cells are not in one
place: three of the four sit 12 to 17 um below the north edge, where the
write ports' pins come in. The same cells had been routed by passes 0 to 7
of the run that wrote the database, without that error. What the router finds missing there was
not found: each cell had its preferred access points in the database, and
the pin access step reported none missing. The stepped run wrote no
snapshot after its incremental pass, and its first violations' report
comes only after the pass after it, so no report of where the 583
violations sit was obtained. Unwiring the box cost more than it gave: the
incremental pass then routed 1,546 nets into the densest corner of the
strip and left ten times the violations of pass 7.

So on the top, routing on from a pass's database, which routed the
partition clean from its pass 1, stops on DRT-1231 at cells that its
earlier passes had routed (four runs, four cells), and each stop costs the
pass under way. The
route stage now answers the error in every stepped pass as in the first
one: it unwires the named cell's nets in the input database and ends, to
be run again on that input. The top's best routed database stays pass 7's
(583 violations).

The cause of the DRT-1231 stops
-------------------------------

The router raises DRT-1231 while it sets up a window: a wire end of a net
that lies inside the window and on a pin of that net makes it take the
pin into the window, and it then stops if none of that pin's access points
lies inside the window. Read on pass 7's database, the four pins had such
a wire end, each on a global routing cell line (570 database units
apart), which is where the router's windows have their edges:

.. list-table::
   :header-rows: 1

   * - Pin
     - Wire end (database units)
     - Preferred access point
   * - ``u_packer.g_slot[70].u_slot.q[11]$_DFF_P_/D``
     - M2 (335160, 184797), on the cell line x = 588 x 570
     - M2 (335169, 184797), 9 units east of the line
   * - ``u_packer.g_slot[16].u_slot.q[10]$_DFF_P_/SE``
     - M2 (339150, 180945), x = 595 x 570
     - M1 (338157, 180945), 993 units west
   * - ``u_packer.result_slot_b[30]$_DFFE_PP_/SI``
     - M2 (340290, 152163), x = 597 x 570
     - M2 (340209, 152127), 81 units west
   * - ``u_packer.g_stage[1].u_hold1.q[45]$_DFF_P_/D``
     - M2 (232560, 179703), x = 408 x 570
     - M2 (232569, 179667), 9 units east

The first, for instance: the net's M2 wire runs east to the pin as two
pieces, 334953 to 335160 and 335160 to 335169, split where a window of
an earlier pass ended. The pin's M2 shape spans 335138 to 335290, so a
window of the incremental pass whose east edge is x = 335160 holds the
wire end on the pin but not the access point at 335169. Why the run that
wrote the database did not stop at the same cuts in its own passes was not
established. In the detailed router's source, a wire end is taken as a
connection to the pin under it only when the end has no extension, and
each of the four cut points is stored in the database as a path point
with an extension of 0. The four cells' preferred access points were
the same before and after the resumed run's pin access, so the pins'
access did not change.

``flow/scripts/cut_points.py`` lists the nets with a wire point on a cell
line that lies on one of the net's own pin shapes and is not that pin's
preferred access point. On pass 7's database it found 160 such points on
159 nets (63,804 wired nets, 2,080,559 path points read in 50 s): 67 on M2
at standard-cell pins, among them all four pins above, 32 on M4 at the
landing macros' pins and 61 on M5 at the partitions' pins. The route stage, routing on, and the repair stage,
on a routed database, now take those nets' wires off before the router
starts (``flow/scripts/cut_points.tcl``), so that they are routed afresh.
The script was seen to fail on a database without wires (the top's global
route database).

Routing on from pass 7 with the cut points unwired
--------------------------------------------------

The route stage of ``a3e8565`` (the cut-point unwiring inline in
``route.tcl``, as ``cut_points.tcl`` now has it) was run on from pass 7's
database as written, with 12 threads, in the folder of the ``a9085bd``
build:

.. list-table::
   :header-rows: 1

   * - Step
     - Minutes
     - Violations after it
   * - cut points: 159 nets unwired
     - 1
     -
   * - pin access
     - 9
     -
   * - incremental pass
     - 50.3
     - 1,754
   * - pass 8
     - 101.8
     - 575
   * - pass 9
     - 60.3
     - 398

No pass stopped with DRT-1231, where each of the four runs before had
stopped within its first two passes. The stop file, made during pass 9,
ended the run after it (3 hours 41 minutes in all). In passes 8 and 9 the
last tenth of the windows took 27.9 and 27.1 minutes. The stage's database
after pass 9 with its fill removed (``remove_fillers``; 62,396 cells, as
pass 7's database holds) is the input of the next run, as
``route_passes/drt_iter9.odb``; the route stage now writes that database
itself when a stepped run ends. Pass 8's violations by rule and layer
(router's table): metal spacing 189 (70 on M2, 52 on M4, 47 on M3),
end-of-line keep-out 176, shorts 109, cut spacing 40 (V3 to V6), end of
line 35, rechecks 26. Its report puts 477 of the 575 in one 10 by 10 um
square, x 340 to 350 um and y 180 to 190 um, near the north edge where
ports 6 and 7 meet, and 42 more in the square east of it; 313 of the 575
name a clock net. That square holds 323 cells at 68.6% of its area: 89 of
the packer's slot registers (``SDFHx1``), 24 of its slot clock gates
(``ICGx2``), 45 buffers of those gates' trees and 39 balance buffers of
core_clk (50 of the square's cells are ``BUFx12f``); 61 slots have cells
there. The tree
builder gives the top levels of every tree a rule of twice the spacing,
each gate's own tree included: 377 nets on this top, 364 of them below a
clock gate, 265 of those under 20 um and 184 under 5 um. 135 such nets
have their pins' centre in the 25 by 14 um around the square, and the nets
that the square's violations name most are those gates' trees:
``clknet_0_u_packer.g_slot[*].u_slot.gated_clk`` 165 times,
``clknet_1_0__leaf_...`` 59 times, the gated clocks themselves 49 times,
and the rails 43 times.

On nets of a few um, twice the spacing buys nothing against coupling, and
there it takes the tracks that the router lacks. The top now keeps the
rule on its trunk only (``flow/scripts/clock_ndr.tcl``, setting
``gated_tree_ndr 0`` in the top's settings): its tree stage takes the rule
off every net below a clock gate, and the route stage, routing on from a
database built before, does the same and routes those nets afresh. On
pass 7's database that is 364 nets, leaving 13 with the rule (``core_clock``,
``bus_clock``, their roots, the two halves of ``core_clock_regs`` and the
five delay nets ahead of the partitions' trunk). The partition keeps the
rule as built. The tree stage with the change, run on the ``a9085bd``
build's placement with the scripts of ``6db6edd``, took the rule off the
same 364 nets; its global routes have no overflow, as before (28.41%
against 28.45% of the resources used), with core_clk -28.1 ps setup and
-36.1 ps hold on them (the build read -32.6 and -38.2 ps with the
scripts of ``a9085bd``, whose hold repair differs from these in its
derate on the partitions' views). No route was run on it.

Pass 9's report holds 398 violations, 368 of them in the same square and
13 in the one north of it; 217 name a clock net.

Routing on from pass 9 with the trunk-only rule
-----------------------------------------------

The route stage of ``6db6edd`` was run on from pass 9's database
(``route_passes/drt_iter9.odb`` above), 12 threads, same folder, with the
stop file made during pass 10:

.. list-table::
   :header-rows: 1

   * - Step
     - Minutes
     - Violations after it
   * - cut points: 109 nets unwired; clock rule: 364 nets off the rule,
       all unwired
     - 2
     -
   * - incremental pass
     - 27.1
     - 1,321 (213 shorts and 231 end-of-line keep-outs on M4)
   * - pass 10
     - 31.6
     - 332

Pass 10 took half the time of pass 9 with the same schedule row type, and
left 332 violations against pass 9's 398. Their report puts 73 in the
square of before (368 after pass 9) and 51, 30 and 26 in the squares
east and west of it, along the same band (y 180 to 190 um); by rule, 141
are shorts on M4, 43 cut spacing on V3 and V4, 35 end-of-line keep-outs
on M4; 243 name a clock net, and the slot gates' tree roots
(``clknet_0_u_packer.g_slot[*].u_slot.gated_clk``) 136 times, so the
rerouted tree nets have not yet settled. The stage wrote pass 10's
database (``route_passes/drt_iter10.odb``, before fill) for the next run on.
