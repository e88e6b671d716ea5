Top level on a taller strip
===========================

The top of ``runs/top_route.rst`` passed global routing with no overflow
but not detailed routing: the first pass left 80,091 violations, four times
the partition's count per cell (6,599 for 22,512 cells). These runs take the
same RTL (``85f50d0``) and the signed-off partition's views through a
changed floorplan and tree stage, and route the earlier global-route
database once more to reach a routed top and its GDS.

What changed
------------

Four causes were read from the earlier runs, and each has its change:

.. list-table::
   :header-rows: 1

   * - Cause
     - Change
   * - Each landing pair blocks M1 to M4 over 28 um of the 54.54 um strip,
       so in the centre columns about 1,430 horizontal tracks served 1,750
       crossing nets, and global routing only closed with no layer reserve.
     - The strip is 42 rows (11.34 um) taller, which gives the macro
       columns 43% more horizontal tracks; global routing keeps a reserve
       of 0.10 on M2 and 0.05 on M3 for pin access.
   * - Hold repair strung 12,780 BUFx2 cells (about 15 ps each at the fast
       corner), 6,023 chains of them on scan inputs, since the platform bars
       the HB delay cells with its other weak cells.
     - Hold repair in the top's stages may use the HB delay cells.
   * - The landing macros' read clocks sat on leaves 45 to 140 ps ahead of
       the registers' mean, against which the write ports' ready budget
       counts (setup -127 ps at global routing).
     - Each read clock moves to the net of its ungated tree, within 40 um,
       whose arrival is nearest the registers' mean.
   * - Shift-mode hold repair on the global routes was followed by an
       incremental global route that ran for over three hours.
     - The shift stage (scan_clk trunk, the bus mux's delay chain and hold
       repair) now runs between the tree and global routing, on placement
       estimates.

The trim step of the tree hook divided by a step that is measured only when
a common delay is needed; with the partitions already within 10 ps on
average it stopped the first run (``integer value too large``), and it now
puts one cell at a time until the step is known.

Floorplan and tree
------------------

.. code-block:: text

   outline: cells 8177.6 um2, macros 3745.3 um2, die 387.072 x 196.020 um,
            strip 65.880 um, own area 25709.3 um2, utilization 46.4%

The starting utilization of the top's own area is 46.4%, against the
specification's 56%.

The tree stage put the partitions' registers at 416.6 to 426.0 ps against
429.4 ps for the top's own (slow corner, placement parasitics). One trim
cell each then took ports 4 to 7 to 448 ps, 19 ps late, within the 100 ps
allowed across the hierarchy. The sixteen read clocks landed at 424 to
435 ps, the write clocks at 337 to 372 ps against a target of 349 ps.

.. list-table:: Top after the tree, placement parasitics
   :header-rows: 1

   * - Run
     - core_clk setup, slow (ps) / failing
     - core_clk hold, fast (ps) / failing
     - Hold cells
     - Cells
   * - earlier top (``runs/top_route.rst``)
     - -115.7 / 83 after repair, -121.7 / 372 in the report
     - -26.4 / 200
     - 12,780 BUFx2
     - 66,214
   * - taller strip
     - -19.6 / 9
     - -46.7 / 96
     - 7,313 HB4xp67
     - 60,843

The hold left is at the landing macros' read addresses, whose clock now
comes later. The addresses are also the ends of the ready inputs' setup
paths, so repair stopped where a further cell would cost setup.

Shift mode ahead of global routing
----------------------------------

The shift stage now runs on the tree's database. The scan_clk trunk put the
partitions at 627 to 637 ps against 553 ps for the top's registers; the hook
delays only an early side, so the partitions stay 79 ps late and repair
covers the paths between them. The bus mux's chain took one cell, then 26,
and left the bus registers at 657 ps, 104 ps after the core registers.

In its first run, hold repair found 1,627 failing endpoints (the worst
-1,448.5 ps, the bus bridge's acknowledge synchronizer before the chain) and
inserted 1,902 cells. Global routing on that database then overflowed on
the vertical layers and stopped after its 50 rounds (2 h 20 min):

.. code-block:: text

   [ERROR GRT-0116] Global routing finished with congestion.

A run of two rounds with the congestion allowed showed where:

.. code-block:: text

   M3              933704        393312           42.12%             0 /  3 / 22374
   M5              804700        138446           17.20%             0 /  8 / 18694
   M7             1126890        510883           45.34%             0 /  4 / 14237
   Total          4869445       1886347           38.74%            20 / 15 / 70622

Every one of the 1,152 ``p*_rx_data`` nets had a hold cell on it. In shift
mode these inputs reach only the capture flops' D pins, which scan_en holds
off, but the partition's timing view cannot carry that case analysis, so it
asks for hold against scan_clk at the partition's 630 ps. Repair met it
with cells in the strip, the only rows the top has, and each link input
then ran from its south pin over the partition to the strip and back. The
same cause explains the three-hour incremental route of the earlier shift
stage. The top's repair now leaves the link data inputs out of shift-mode
hold, as it leaves out the link outputs in both modes; sign-off still
reports them (see below).

The second run found 475 failing endpoints and inserted 432 cells, and two
rounds of global routing then ended with no overflow:

.. code-block:: text

   M2              612923        263253           42.95%             0 /  0 /  0
   M3              933704        362784           38.85%             0 /  0 /  0
   M4              781028        311090           39.83%             0 /  0 /  0
   M7             1126890         24222            2.15%             0 /  0 /  0
   Total          4869445       1298897           26.67%             0 /  0 /  0

Global routing
--------------

The global-route stage (50 rounds allowed, the reserve of 0.10 on M2 and
0.05 on M3 in place) closed in its initial routing, 52 s against 29 minutes
for the earlier top, and stayed clear after repair (492 buffers on 254 nets
for slew and capacitance, then two setup passes):

.. code-block:: text

   M2              612923        265740           43.36%             0 /  0 /  0
   M3              933704        364422           39.03%             0 /  0 /  0
   M4              781028        313105           40.09%             0 /  0 /  0
   M6              610200        219168           35.92%             0 /  0 /  0
   Total          4869445       1300027           26.70%             0 /  0 /  0

.. list-table:: Top at global routing, global-route parasitics, both corners loaded
   :header-rows: 1

   * - Run
     - core_clk setup, slow (ps) / failing
     - core_clk hold, fast (ps) / failing
     - hclk setup, slow (ps)
     - Cells, area
   * - earlier top
     - -127.1 / 165
     - -63.1 / 1,125
     - +649
     - 66,214 after the tree
   * - taller strip
     - -48.5 / 231
     - -30.4 / 88
     - -24.0 (1 endpoint)
     - 62,914, 10,268 um2

core_clk reaches its sinks at 199.6 to 561.8 ps at the slow corner (the
minimum is the partitions' pins), under the 595 ps cap.

Detailed routing, one pass
--------------------------

The top's detailed routing now stops after its first pass. It ran on both
global-route databases, the earlier one (54.54 um strip, scripts of
``98e9ef6``, 9 threads) and the taller strip's (12 threads):

.. list-table:: First pass of detailed routing
   :header-rows: 1

   * - Strip
     - Stage time
     - Violations (router)
     - Markers in the report
     - Markers in the two busiest half-partition columns
   * - 54.54 um
     - 103 min, beside two other runs
     - 80,091
     - 49,632
     - 9,837 and 6,102
   * - 65.88 um
     - 73 min
     - 38,474
     - 35,144
     - 4,774 and 3,417

The first pass on the earlier strip gave the same count as in
``runs/top_route.rst``. On the taller strip the centre columns no longer
stand out: every half-partition column holds 1,237 to 4,774 markers, most of
them M2 end-of-line keep-outs and shorts, the residue that later passes
clear on the partition (6,599 after its first pass, none after its sixth).
No second pass was run, since the sign-off run had to fit the day.

.. code-block:: text

   6737 Lef58EolKeepOut M2        1931 Short M4
   4147 Short M2                  1881 Lef58SpacingEndOfLine M2
   3646 Recheck M2                1742 Metal Spacing M4
   2313 Recheck M3                1636 Short M3
   2001 Metal Spacing M3          1570 Lef58EolKeepOut M4

.. list-table:: Routed top, extraction, flow report (both corners loaded)
   :header-rows: 1

   * - Strip
     - core_clk setup, slow (ps) / failing
     - core_clk hold, fast (ps) / failing
     - hclk setup, slow (ps)
   * - 54.54 um
     - -168.6 / 311
     - -73.0 / 1,105
     - +644.6
   * - 65.88 um
     - -67.0 / 140
     - -35.5 / 279
     - -2.5 (1 endpoint)

Sign-off of the routed top
--------------------------

``signoff run signoff/permuter.toml`` ran in full on both routed tops
(``-D top=`` the build folder of each). The run on the 54.54 um strip ended
SIGNOFF FAIL with 19 checks passing. Three of its failures came from the
configuration or the simulation model rather than the layout:

- structure: the AHB-Lite inputs that the register map does not decode
  (``haddr[31:12]``, ``hburst``, ``hprot``, ``htrans[0]``, ``hwdata[31:5]``),
  bits 31:16 of each routing-list token and read-data bits 31:26, which no
  register reaches, are now listed with their reasons;
- crossings: the scan inputs into the partitions in functional mode are
  listed as static;
- gatesim: every run failed from each random start at 0 ns, on an assertion
  of ``recv_fifo`` (``u_port6``), since the partition simulated as its RTL,
  whose assertions a random start fires before the reset has acted. The
  runs from all ones passed. For the second run the partition's routed
  netlist was named as the ``model`` of its ``[[macro]]`` entry. The
  committed configuration no longer names it, since the design check wants
  the file before any build, and CI starts from a clean checkout; the miss
  stays listed.

The functional constraints also bound the idle scan ports at the tester's
period instead of a core period: ``scan_out[19]``, 390 um from the east
partitions' chain ends, read -254 ps against a bound that nothing samples
in functional mode.

.. list-table:: Sign-off of the routed top (slack in ps)
   :header-rows: 1

   * - Item
     - 54.54 um strip
     - 65.88 um strip
   * - setup, func, SS
     - -168.7 (315 endpoints)
     - -67.0 (273)
   * - hold, func, FF
     - -73.0 (1,091)
     - -27.4 (169)
   * - hold, shift, SS
     - -453 (3,632)
     - -133 (199)
   * - TX window at the pins, SS setup / hold
     - -10.6 / -13.3
     - -10.6 / -13.3
   * - IR drop, VDD / VSS
     - 7.47% / 10.63%
     - 6.59% / 11.64%
   * - shorts found by the wiring trace
     - 1,914
     - 1,858
   * - verdict
     - SIGNOFF FAIL, 19 checks passed
     - SIGNOFF FAIL, 22 checks passed (gatesim 20 of 20 with the netlist model)

.. list-table:: Own checks on the routed top (``make own-checks CHECKS_STAGE=final``)
   :header-rows: 1

   * - Check
     - 54.54 um strip
     - 65.88 um strip
   * - utilization after routing (56% target)
     - 67.0%
     - 54.9%
   * - core_clk insertion, every sink, and skew
     - 380.7 to 617.8 ps, 237.2 ps
     - 396.4 to 575.6 ps, 179.2 ps
   * - lane tables, TX offset / RX spread, SS
     - 3.8 / 51.3 ps, every port
     - 3.8 / 51.3 ps, every port
   * - flat timing, func SS setup / hold
     - -168.6 / -103.2
     - -55.1 / -129.3
   * - flat timing, func FF hold
     - -73.0
     - -73.4
   * - flat timing, shift SS hold
     - -490.0
     - -51.2
   * - reset simulation (RTL, synthesized and final netlists)
     - pass
     - pass
   * - scan shift
     - partition pass (3 chains); top fails: chains 4 to 27 stop at the
       partitions' scan_in pins, which the tracing script does not follow
     - as on the 54.54 um strip

Not run or not checked
----------------------

No second pass of detailed routing and no repair after routing
(``eco-permuter``) ran on either top. The scan-shift simulation of the top
did not run, since the tracing script stops at the partitions. The sign-off
run on the taller strip named the partition's routed netlist as its
simulation model, which the committed configuration leaves out. The lane
tables and flat timing rest on the partition's extraction and the top's,
read together in sta; the landing macros' timing is from their
typical-only views in every run, so those paths are estimates.
