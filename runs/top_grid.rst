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
   * - sign-off ir, VDD / VSS, first VDD bump at (18, 12) um
     - 6.59 / 11.64% (first VDD bump at (25, 25) um, one point a bump)
     - 2.05 / 2.50%

``signoff run`` on this top ended as below. Gatesim passed with the
partition simulated as its RTL, and the partition's own run on the guarded
RTL ended SIGNOFF PASS (27 checks).

.. code-block:: text

   VERDICT_LINE

Bump placement
--------------

The rails' bumps stand on one 25 um lattice, so in the 387 um die one rail
gets eight columns and the other seven, and the landing pairs sit at the
east end of each partition (the last pair 4 um from the east edge). The
worst drops were at the end pairs on the rail whose column lay far from
them. Two more placements were judged by ``signoff run --only ir`` on the
same database:

.. list-table::
   :header-rows: 1

   * - First bump, rail with eight columns
     - VDD
     - VSS
     - Worst
   * - (18, 12) um, VDD (the full run)
     - 2.05%
     - 2.50%
     - VSS at port 7's upper macro, 36 um from a VSS column
   * - (18, 12) um, VSS
     - 2.82%
     - 1.94%
     - VDD at port 7's upper macro
   * - (28.5, 8) um, VDD
     - 1.92%
     - 2.37%
     - VSS at port 0's upper macro (16.6 mV); away from the macros 11.2 and
       10.8 mV

The last is the committed placement. VSS stays 0.37 points over the 2%
share of the top, at a landing macro that draws 7.6 mW by its typical-only
view against the specification's 1.5 mW.
