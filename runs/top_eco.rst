Repair on the routed top
========================

The ``eco`` stage (``flow/scripts/eco.tcl``) was run on the routed top of
``runs/top_strip.rst`` (one pass of detailed routing, 38,474 violations),
with setup repair added ahead of its hold repair, to learn how far repair on
the extraction reaches and whether its detailed route carries the routing
on. It ran with 10 threads.

First attempt
-------------

Setup repair crashed in its first pass:

.. code-block:: text

   [INFO RSZ-0100] Repair move sequence: UnbufferMove VTSwapSpeed SizeUpMove ...
   Signal 11 received
    3# rsz::Resizer::stitchTrees(...)
    4# rsz::Resizer::estimateSlewsAfterBufferRemoval(...)
    6# rsz::UnbufferMove::doMove(...)

The stage now repairs setup on a routed database with
``-skip_buffer_removal``.

Second attempt
--------------

.. code-block:: text

   worst slack min -127.4
   worst slack max -125.8
       0* |  0 |  0 | 0 | 0 |  0 | +0.0% | -66.971 | -85810.1 | -1364.7 | 141 | ...u_icg
    final |  0 | 85 | 3 | 0 | 10 | +0.0% |  -8.441 | -85345.5 |   -14.3 |   2 | u_landing5.u_data.u_gate.u_icg/ENA
   [INFO RSZ-0046] Found 1062 endpoints with hold violations.
    final |  0 |  4 | 0 | +0.1% | -39.504 | -1604.636 | u_landing2.u_sram.u_high/raddr_in[4]
   eco: 979 cells new, resized or moved
   [ERROR DRT-1231] Pin u_packer.lane_data\[35\]$_DFF_P_/D does not have access point

Setup repair on the extraction took core_clk from -67.0 ps (141 endpoints)
to -8.4 ps (2) with 85 resized cells and 3 buffers. Hold repair stopped
after 4 buffers with 1,062 endpoints left, the worst at the landing macros'
read addresses, where a buffer would break setup.

Detailed routing then read all 663,576 guides, assigned tracks to every net
and began its first pass over the whole die again, and stopped ten minutes
in on DRT-1231 at a register whose cell did not move. So the routed
database's repair cannot carry the routing on here: its detailed route is a
whole first pass (over an hour), and it stops on pin access. The final
stage therefore still reads the routed database, and this stage stays out
of the top's chain until its detailed route is mended (destroying the
wires of each net that DRT-1231 names and running again is the known
remedy).

Hold repair with the macro pins set aside
-----------------------------------------

Hold repair was tried again, alone and with one thread, on the routed top
of ``e818d4d`` (``runs/top_grid.rst``) with its extraction, the functional
constraints and the landing macros' data and address inputs under a
temporary ``set_false_path -hold``:

.. code-block:: text

   worst slack min -57.8
   [INFO RSZ-0046] Found 904 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 461 hold buffers.
   worst slack min 10.0
   worst slack max -67.7

Both corners were loaded, so the minimum slacks are over SS and FF (the
worst, -57.8 ps, at a scan input). The endpoint report of
``report_checks`` listed 253 violating endpoints (repair counts 904 by its
own measure): 154 scan inputs, 56 macro inputs and 43 register data inputs,
the packer's holding registers above all. With the macro pins out of the
way, repair reached its 10 ps margin on every register with 461 buffers,
and the worst setup slack stayed at -67.7 ps. The stage's hold repair on a
routed database now runs twice: first with the macro inputs set aside, then
on everything, so that the macro pins can no longer stop the rest. The
database of this trial was not routed or kept.

The routed database's detailed route now also catches DRT-1231, takes the
wires off every net of the named cell and routes again, up to six times.
It has not yet met the error.

Repair on the routed top of the mended RTL
------------------------------------------

The routed path of ``flow/scripts/eco.tcl`` ran on the routed top of
``de4132e`` (``route.odb``, 0 router violations), functional constraints,
twelve threads, as a new stage ahead of the mesh, with ``repair_design``
and setup repair added in front of the hold repair. The stage was not kept.

.. code-block:: text

   [INFO RSZ-0034] Found 225 slew violations.
   [INFO RSZ-0038] Inserted 294 buffers in 190 nets.
       0* |  0 |   0 | 0 | 0 |  0 | +0.0% | -90.473 | ... | 152 | u_landing6.u_data.u_gate.u_icg/ENA
    final |  0 | 176 | 5 | 0 | 63 | +0.0% | -77.614 | ... |  39 | u_landing6.u_data.u_gate.u_icg/ENA
   [INFO RSZ-0032] Inserted 275 hold buffers.
        0 |  0 |  0 | 0 | +0.0% | -40.537 | -1525.086 | u_landing3.u_sram.u_high/raddr_in[3]
    final |  0 | 21 | 0 | +0.0% | -40.537 | -1431.319 | u_landing3.u_sram.u_high/raddr_in[3]
   eco: 771 cells new, resized or moved
   [INFO DRT-0157] Number of guides:     669447
       Completing 20% with 0 violations.
       Completing 30% with 1084538 violations.

Repair found every slew miss that sign-off had reported, and more, since
the added port buffers' nets enter it here for the first time. Setup repair
left the write ports' ready inputs into the landing buffers' data clock
gates at -77.6 ps. Hold repair met its margin on every register with 275
buffers, but not at the landing macros' read addresses, where every buffer
breaks setup. The read addresses come from the ready inputs through the
load select, whose setup slack at the slow corner (-22.5 to +16.6 ps on the
routed top) and hold slack at the fast corner (-16.3 to -37.6 ps) add up
below zero at every landing buffer, so no buffer can serve both. The
router again assigned tracks to every guide and reached 1,084,538
violations at 30% of its first pass; the stage was stopped there. The slew
repair moved instead into the global-route stage, where the top now buffers
its ports ahead of ``repair_design``.
