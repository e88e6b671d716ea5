Top outline at the specification's 56%
======================================

At 56% starting utilization of the top's own area, the frozen RTL's
synthesis (8,177.6 um2 of cells and 3,745.3 um2 of landing macros) gives a
strip of 54.54 um and a die of 387.072 x 184.680 um, 71,484 um2 against the
die-area goal of 71,500 um2. The recorded top stands on a strip 42 rows
taller (65.88 um, 75,874 um2, 46.4%), since the first try at 56%, with the
scripts of ``98e9ef6``, left 80,091 violations after the first pass of
detailed routing.

These runs take the 56% outline again with the scripts of ``c2f6a9e`` to
``51839f3`` (the tree stage's gate trim, hold repair with the delay cells,
and the global-route reserve of 0.35 on M2 and 0.25 on M3), the netlist of
``c3664a3`` and the signed-off partition's views (``685433c``). Each run is
judged at global routing, by overflow per layer with that reserve in
place, and, where global routing closes, on the first pass of detailed
routing against the partition's 0.29 violations per cell. Each run was
built in a folder of its own under ``/var/cache/edp`` with a copy of
``flow/`` whose settings differ as the table says; stages and threads as in
``flow/flow.mk`` (three to four threads up to global routing).

Where the strip runs short
--------------------------

On the plain 56% outline (``att0``), two rounds of the global router leave
1,350 overflowed track segments, 942 of them on M6, 300 on M4 and 106 on
M2, all horizontal layers:

.. code-block:: text

   M2              333554        173376           51.98%             2 /  0 / 106
   M4              623979        312953           50.15%             3 /  0 / 300
   M6              507144        244382           48.19%             3 /  0 / 942
   Total          3732291       1250453           33.50%             9 /  0 / 1350

Nine tenths of the overflowed gcells lie in one column, x = 217.7 to
241.9 um, the receive half of partition 4, where port 4's landing pair
stands just east of the ingress pins. Each pair takes M1 to M4 over 28 um of
the strip's 54 um, so at a pair's column the east-west wires have M2 and M4
in the remaining 26 um and M6 over the macros. M7 runs north-south and the
top routes no higher. About 1,370 nets cross that column
(``scripts/net_crossings.py`` on the placed database, by the register group
that launches each net):

.. list-table:: Nets across each partition boundary, plain 56% outline, placed
   :header-rows: 1

   * - Launching group
     - x = 48
     - 97
     - 145
     - 194
     - 242
     - 290
     - 339
   * - ``u_packer.lane_data``
     - 22
     - 256
     - 256
     - 256
     - 256
     - 245
     - 101
   * - ``test_mode`` (its buffer tree and the logic it enables)
     - 79
     - 126
     - 144
     - 135
     - 133
     - 90
     - 95
   * - ``u_route.counts``
     - 0
     - 0
     - 0
     - 386
     - 211
     - 72
     - 0
   * - ``g_stage[].u_send``
     - 13
     - 18
     - 49
     - 68
     - 29
     - 30
     - 60
   * - ``u_offsets.sum``
     - 178
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - all nets
     - 1,009
     - 847
     - 1,029
     - 1,366
     - 1,390
     - 1,015
     - 1,053

The two row lanes cross every column, as the plan's packer requires. The
route counts (9 x 8 counters of 16 bits) cross the centre because the
placer puts the route counter at the ingress pins and the offset controller,
which reads them, at the AHB-Lite pins in the west, and the packer, whose
inputs are the centre pins, sits east of port 4's pair (median x 297 um).

Three attempts and a fourth
---------------------------

.. list-table:: Global routing on the 56% outline (reserve 0.35 on M2, 0.25 on M3)
   :header-rows: 1

   * - Run
     - Change from the plain outline
     - Overflow after two rounds, M2 / M4 / M6 / all
     - Share in port 4's column
     - Global-route stage (50 rounds)
   * - ``att0``, plain
     - none
     - 106 / 300 / 942 / 1,350
     - 90%
     - not run
   * - a, ``attA``
     - one site of padding on each side of every cell at each legalization
       (``cell_padding 1``), against the M2 end-of-line and short markers
       that the first pass piled up
     - 147 / 464 / 888 / 1,520
     - 93%
     - still congested after 49 rounds; the router then took the double
       spacing off a clock net and began 50 rounds more, and the run was
       stopped
   * - b, ``attB``
     - the pairs flush with the north edge under their write-port pins
       (``landing_row north``), those pins on M5 only
     - 681 / 1,796 / 3,335 / 5,866
     - 99%
     - stopped at round 39, still congested
   * - c, ``attC``
     - the routing-list pins beside the AHB-Lite group in the west
       (``routing_list_pins west``), so that the route counter sits by the
       offset controller
     - 647 / 1,185 / 2,584 / 4,448
     - 97%
     - stopped at round 34, still congested
   * - b2, ``attB2``
     - the pairs turned on their side and stacked, R90 below and R270
       above, pins facing south and north (``landing_row stacked``), with M5
       straps over the turned M4 rails
     - 6 / 82 / 82 / 170
     - 14 gcells
     - clear after 10 rounds, and clear after repair

Padding spreads the cells but leaves the crossing nets where they are. With
the pairs at the north edge, every east-west wire at a pair's column runs
in one band under the pairs, and the write-port pins over them, on M5
alone, add vertical wires through that band. Moving the routing-list pins
took the route counts off the centre (0 nets at x = 194 um) but the placer
then moved the offset controller to the centre (median x 217 um), and the
counts crossed at x = 48 um instead (409 nets); the crossings at port 4's
column rose to 1,648.

Turned on its side, a landing macro is 28 um wide and 8.36 um tall, so a
stacked pair leaves 37.8 um of the strip's height to M2 and M4 at its
column instead of 26.5 um, 43% more east-west tracks, as much as the 42 rows
of the taller strip gave. The crossing counts are the same as on the plain
outline (1,358 at x = 194 um). Each macro's M4 rails then run north-south,
so the grid lays an M5 strap of 0.12 um centred over each of them; on the
grid database every rail of every macro had its strap and vias (18 VDD and
19 VSS on the lower macro of port 0).

The outline check (``scripts/check_floorplan.py``) passes the stacked run's
placement with 4,283 checks, among them the top's utilization, 55.9% at the
start and 58.9% placed.

A fifth run, ``attA20``, took attempt a on a strip 20 rows taller (59.94 um,
73,575 um2, 50.9%) to find the smallest outline that routes with the
back-to-back pairs. Its global routing cleared after 13 rounds, and the
first pass of detailed routing (eight threads, 52 minutes) left 34,051
violations, 0.55 a cell against 29,739 (0.47 a cell) on the 65.88 um strip.

Detailed routing of the stacked pairs
-------------------------------------

The stacked run's global-route stage ended with core_clk at -80.7 ps (315
endpoints) at the slow corner and hold at -43.0 ps (809) at the fast one,
global-route parasitics with both corners loaded, 62,301 cells. Its
detailed routing (nine threads) did not finish its first pass. Nine minutes
in, at 40% of the pass with 10,576 violations, the router stopped:

.. code-block:: text

   [ERROR DRT-0255] Maze Route cannot find path of net clknet_leaf_270_core_clock_regs
                    in worker of routeBox ( 335160 163590 ) ( 339150 167580 ).

The log holds 57 such lines, one worker for each turned macro's pin edge
(y = 148 um under the lower macros, 164 um over the upper ones, at every
port). The macro's pins are 24 nm squares of M4 at a 96 nm pitch. On their
usual west edge an M4 wire reaches each of them from the side. On an
east-west edge, M4, which runs east-west and may not bend, can only reach
them along the edge, where the neighbouring pins stand. Two further runs
tried the only other way in, a via from M5:

- the grids of the turned macros ending at the pin edge, so that no M5
  strap stands over the pins (``51839f3``): the same 56 DRT-0255 stops at
  40% of the first pass (10,964 violations then);
- vias allowed inside the M4 pins (``-via_in_pin_bottom_layer M4
  -via_in_pin_top_layer M4``): pin access found no access point for the
  corner pin ``rdata_out[0]`` of the end macros (DRT-0073), and the router
  stopped before routing. That setting was taken out again.

Turning the landing macros therefore frees the strip's tracks but leaves
their pins out of the router's reach. It would take a view of the macro
with its pins on M5, or pins spaced for a via, which the kit does not
offer.

Outcome
-------

.. list-table:: Best figure of each attempt
   :header-rows: 1

   * - Attempt
     - Die (um2)
     - Best figure
     - Limit
   * - a, padding
     - 71,484
     - 1,520 overflow after two rounds of global routing
     - east-west tracks at port 4's landing pair
   * - b, pairs at the north edge
     - 71,484
     - 5,866 overflow after two rounds
     - the same, in one band under the pairs
   * - c, routing-list pins in the west
     - 71,484
     - 4,448 overflow after two rounds
     - the offset controller followed to the centre
   * - b2, stacked pairs turned on their side
     - 71,484
     - no overflow; detailed routing stopped at 40% of its first pass
     - router cannot reach the turned macros' pins
   * - a on a strip 20 rows taller
     - 73,575
     - 34,051 violations after the first pass (0.55 a cell)
     - not routed further
   * - recorded top, 42 rows taller
     - 75,874
     - 29,739 after the first pass, 224 after six passes
     - route not finished (``runs/top_route_passes.rst``)

No outline at 56% routes, so the die-area goal stays a pending row, and
closure goes on at the taller strip, the smallest outline whose detailed
routing has been seen to converge. The committed floorplan keeps it
(``top_routing_rows 42``, pairs back to back).

Resuming a bounded route
------------------------

``detailed_route`` on the routed partition database (``route.odb``, no
violations) ran pin access and track assignment for every net again and
began its first pass over the whole block, so the router does not resume
from the wires of a database; a run stopped after some passes restarts
from the guides. A top route therefore has to run to its end in one
session, and only a first pass with fewer violations shortens it.

Not run or not checked
----------------------

Runs b and c were stopped before their 50 rounds ended, and run a in its
second series, since each was still congested and the first rounds had
shown where; their final overflow was not read. The run 20 rows taller was
stopped after its first pass. No attempt has been routed to the end,
extracted or signed off, and the recorded top is still the 65.88 um strip
of ``runs/top_grid.rst``. The first pass of the stacked pairs, and so their
violations per cell, is not known, since the router stopped inside it.
