Top power grid and routing reserve
==================================

The routed top of ``runs/top_strip.rst`` dropped 6.59% on VDD and 11.64% on
VSS in the sign-off's static IR check, against 2% at the top. Its M8 and M9
straps were one 1.6 um strap a rail under each row and column of bumps, 50 um
apart, so each bump's 16 mA ran along a single strap. The same run's first
detailed-routing pass left 38,474 violations, 17,403 of them on M2, while
global routing had M5 at 14% and M7 at 2% of their capacity.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Cause
     - Change
   * - M8 and M9 carry no signals at the top, yet held one strap a rail
       every 50 um.
     - Both layers are a mesh of both rails, 1.6 um straps with one pair
       every 5.4 um (``flow/permuter/pdn.tcl``).
   * - A bump fed the grid at one point; VSS had 21 bumps to VDD's 32.
     - Each 16 um pad feeds its rail's M9 straps under it, a point every
       1.6 um along each (``make bumps`` writes them into the sign-off
       configuration). The bump grid's origin gives VSS 28 bumps (below).
   * - Each landing macro draws 7.6 mW by its Liberty view, and only one
       thin M5 strap a rail crossed it.
     - Each landing macro has six M5 straps a rail of its own, 2 um clear
       of its pin edge.
   * - Global routing kept 0.10 of M2 and 0.05 of M3, and put most long
       wires there.
     - It keeps 0.35 of M2 and 0.25 of M3.

Mesh on the earlier routed top
------------------------------

The mesh stage (``flow/permuter/mesh_eco.py``) replaced the M8 and M9 shapes
and their vias of the routed top of ``c3664a3`` with those of the new grid
stage. It first checks that both grids agree shape for shape below M8. The
final stage, GDS and a full ``signoff run`` followed, with the bump origin
at (12, 12) um:

.. code-block:: text

   mesh-eco: VDD 188 mesh shapes removed, 3959 added, 213 pin boxes
   mesh-eco: VSS 139 mesh shapes removed, 3996 added, 216 pin boxes
   VDD  Worstcase IR drop: 2.26e-02 V   Percentage drop: 3.23 %
   VSS  Worstcase IR drop: 2.55e-02 V   Percentage drop: 3.64 %

The worst drops were at the upper landing macros (22.6 mV on VDD at port 0,
25.5 mV on VSS at port 7); away from the macros the worst was 9.9 mV (VDD)
and 15.1 mV (VSS, at the east end, 42 um from the last VSS column). That run
ended SIGNOFF FAIL with 20 checks passing: gatesim failed only on a pending
row that the assertion guards of ``runs/assertion_guards.rst`` had made
stale, and ``levels`` because the partition's sign-off report was older than
those guards.

Full run with the new grid
--------------------------

The top was run again from its grid stage on the floorplan of
``c3664a3``, with every change above (stage scripts of ``e818d4d``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Earlier run (``c3664a3``)
     - This run
   * - global route, overflow
     - 0
     - 0
   * - global route, M2 / M3 / M5 / M7 usage
     - 43.0 / 38.9 / 14.3 / 2.2%
     - 47.8 / 45.7 / 17.5 / 2.8% (of the reduced capacity)
   * - global route, core_clk setup SS / hold FF
     - -48.5 / -30.4 ps
     - -59.1 ps (276) / -34.1 ps (146)
   * - first detailed-routing pass
     - 38,474 (M2 17,403, M3 8,052, shorts 8,428), 73 min at 12 threads
     - 29,739 (M2 13,898, M3 5,351, shorts 5,574), 65 min at 6 threads
   * - final report, core_clk setup SS / hold FF
     - -67.0 / -35.5 ps
     - -67.7 ps (267) / -37.6 ps (251)
   * - cells, area
     - 62,914, 10,268 um2
     - 63,313, 10,307 um2
   * - sign-off ir, VDD / VSS
     - 6.59 / 11.64% (first VDD bump at (25, 25) um, one point a bump,
       369 mW)
     - 1.92 / 2.37% (committed bumps, 368 mW, ``--only ir``)

``signoff run signoff/permuter.toml --record`` on this top ended:

.. code-block:: text

   SIGNOFF FAIL permuter (not signed off): 21 passed; failed: levels; open: routing,
   ir, drc, lvs, slack, clocks, electrical
   FAIL  levels  fail link_port: no run of its own has judged this GDS

The partition's own sign-off run on the guarded RTL had started five minutes
before the top's and emptied its report folder, so the top's run found no
report of the partition. That run ended SIGNOFF PASS (27 checks) on the
same GDS, and ``signoff run ... --only levels`` afterwards passed. For the
same reason the top's power check counted the eight partitions at no power
(149 mW in all against 369 mW), so the full run's IR figures (2.05% and
2.50% with the first VDD bump at (18, 12) um) are too low and are not used.
Gatesim passed with the partition simulated as its RTL. Every other figure
of the run stands.

The full run was repeated on the same top, with the committed bumps, the
pending rows of ``be240f5`` and the partition's report in place, on four
cores beside a detailed route of ten threads (2 h 12 min):

.. code-block:: text

   SIGNOFF OPEN permuter (not signed off): 22 passed; open: routing, ir, drc, lvs,
   slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  levels       1 of 1 items passed
   OPEN  ir           fail drop/VSS: 2.3747 % (at most 2), 16.6 mV at u_landing0.u_sram.u_high
   OPEN  slack        fail hold/func/SS: -0.057777 ns, ... to u_landing1.g_frame[6].u_addr.q[5]$_DFF_P_/SI;
                      10 of 34102 endpoints miss
   figures: ... power_mw=368.33 ... setup_slack_ns=-0.067706 hold_slack_ns=-0.087568

Every open check is a row of ``signoff/pending``. Power now counts the
partitions (368 mW), and the IR figures equal those of the ``--only ir``
runs. The run also shows hold at SS and TT, -57.8 ps (10 endpoints) and
-44.2 ps (47), at scan inputs behind the clock gates.

Own checks
----------

``make own-checks CHECKS_STAGE=final`` on this top and the signed-off
partition (excerpts in ``runs/excerpts/``):

.. code-block:: text

   permuter   cells  67004  10414.4 um2, macros  3745.3 um2, own area  25709.3 um2:  55.1%, target 56%  FAIL
   all          20112 SLVT of  243409 cells:   8.3%, limit 32%  ok
   core_clk      25434     384.5     572.9   188.3  595/100   u_landing4.g_frame[3].u_addr.q[24]$_DFF_P_/CLK  FAIL
   check-lanes: every port within its window and spread
   core_clk     setup     -64.9      -556.0      22       -67.7        37.2      (func, slow)
   core_clk     hold     -145.2    -45465.5    1797       -37.6         3.7      (func, slow)
   scan_clk     hold      -46.1     -1151.7     115           -        -0.6      (shift, slow)
   final: RESET SIM PASS
   permuter: SCAN SHIFT PASS: 28 chains, 256 bits each

The scan trace now follows each chain through the partitions: chains 4 to
27 of the top run through ``u_port0`` to ``u_port7`` (1,414, 1,081 and 2,004
registers for the partition's chains 0, 1 and 2), and all 28 are shifted and
checked at their scan outputs.

Bump placement
--------------

The rails' bumps stand on one 25 um lattice, so in the 387 um die one rail
gets eight columns and the other seven, and the landing pairs sit at the
east end of each partition (the last pair 4 um from the east edge). The
worst drops were at the end pairs. Placements were judged by ``signoff run
--only ir`` on the same database, each with the partitions' power from
their own run (368 mW in all):

.. list-table::
   :header-rows: 1

   * - First bump, rail with eight columns
     - VDD
     - VSS
     - Worst
   * - (18, 12) um, VDD
     - 2.09%
     - 2.61%
     - VSS at port 7's upper macro (18.3 mV), 36 um from a VSS column
   * - (28.5, 8) um, VDD
     - 1.92%
     - 2.37%
     - VSS at port 0's upper macro (16.6 mV); away from the macros 11.2 and
       10.8 mV

A third placement, the first VSS bump at (18, 12) um, was run while the
partition's report was missing (149 mW) and gave VDD 2.82% and VSS 1.94%;
it is not comparable. The last row is the committed placement. VSS stays
0.37 points over the top's 2% share, at a landing macro that draws 7.6 mW by
its typical-only view against the specification's 1.5 mW.
