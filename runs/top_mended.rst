Top on the mended RTL
=====================

The top-level mends of ``8225c52`` (run record "Reset crossings:
synchronizer outputs outside their domains") change the top's logic, so the
top was built again from synthesis. The partition, whose RTL they leave
alone, was built again first on the same machine with the scripts of
``8225c52`` (``make final-link_port views-link_port FLOW_THREADS=8``). It
came out as recorded before: 22,443 cells and 3,534.5 um2 after routing, 0
router violations after pass 3, and its full ``signoff run
signoff/link_port.toml`` ends ``SIGNOFF PASS link_port: 29 passed``.

The top ran as ``make global_route-permuter FLOW_THREADS=10`` on
``f8745e7`` with those views, and its route stage with eight threads by
``flow/stage.sh`` on that global routing.

.. list-table:: Stages of the top, slow-corner setup and fast-corner hold of core_clk
   :header-rows: 1

   * - Stage
     - Seconds
     - Cells, area
     - Setup WNS / TNS, ps (endpoints)
     - Hold WNS / TNS, ps (endpoints)
   * - synthesis
     - 134
     - 48,202
     -
     -
   * - placement
     - 116
     - 50,239, 8,725.8 um2
     - -249.2 / -15,201 (338), ideal clocks
     - -55.7 (2,373), ideal clocks
   * - tree
     - 1,532
     - 58,591, 9,850.1 um2
     - -54.0 / -719 (47)
     - -51.2 / -2,793 (96)
   * - shift-mode hold
     - 318
     -
     -
     -
   * - global routing
     - 541
     - 60,501, 10,021.3 um2
     - -105.8 / -3,758 (205)
     - -33.4 / -1,152 (79)

The floorplan stage read 8,184.5 um2 of cells and 3,745.3 um2 of macros and
gave a die of 387.072 x 196.560 um with a 65.880 um strip (46.4%). Global
routing ended with no overflow (28.32% of the resources used, M7 at
2.45%).

Setup at global routing
-----------------------

Every failing setup endpoint but 15 starts at a write port's ready input:
132 at the landing buffers' ``wr_addr`` registers (worst -52.3 ps), 32 at
the landing macros' read addresses, 16 at ``head`` and 8 at the enable of
the clock gate of the ``wr_data`` registers (worst -105.8 ps, port 6). The
other 15 are packer and ingress paths down to -34.4 ps. The 79 hold misses
are the same inputs at the macros' read addresses (77, worst -33.4 ps) and
two others. The worst path:

.. code-block:: text

   500.0 1065.5 ^ input external delay
    13.5 1079.0 ^ wr6_ready (in)
    19.2 1098.2 ^ hold7374/Y (BUFx12f_ASAP7_75t_SL)
    17.8 1116.0 v _42128_/Y (NOR2x2_ASAP7_75t_SL)
    21.7 1137.6 v hold7375/Y (BUFx6f_ASAP7_75t_SL)
    41.7 1179.4 v _42130_/Y (OR3x2_ASAP7_75t_SL)
   ...
     1.1 1276.9 ^ u_landing6.u_data.u_gate.u_icg/ENA (ICGx2_ASAP7_75t_R)
   1266.4 ^ u_landing6.u_data.u_gate.u_icg/CLK, -27.3 uncertainty, -68.0 setup
   -105.8   slack (VIOLATED)

The input delay counts from the register nearest the mean arrival, 565.5 ps
late at SS here, and the clock gate sits 357 ps into the tree, ahead of the
128 registers that it drives. Two hold buffers on the port's own net, put
there for the read-address paths, add 41 ps to every setup path of the
port. The tree stage put the top's registers at 484.4 ps (416.2 ps on the
earlier build of the run record "Late clock-gate branches"), with
68 delay buffers that the tree builder adds to balance its gated branches.

The same input feeds the hold-critical read addresses, through the same
first gate, so the budget is shared between them. Read on the same
database (global-route parasitics, ports 0, 3 and 6), the window is tight on
both sides, while the write port's outputs have room:

.. list-table::
   :header-rows: 1

   * - Check
     - Port 0
     - Port 3
     - Port 6
   * - setup, ready input to the landing buffer (worst, the clock gate)
     - -59.9 ps
     - -76.2 ps
     - -105.8 ps
   * - hold, ready input to the output registers (``wr_valid``)
     - +15.1 ps
     - +4.7 ps
     - +12.9 ps
   * - setup, output registers to the port's outputs
     - +200.7 ps
     - +187.5 ps
     - +172.8 ps
   * - hold, output registers to the port's outputs
     - +19.8 ps
     - +26.3 ps
     - +22.3 ps

A later clock at the output registers would move setup from the outputs to
the ready input, but their hold from the ready input has under 16 ps to
give, and the clock gate's enable, the worst endpoint, would not move with
them. What sets the setup paths is the ready input's fan-out: one ``load``
term drives 29 address registers, the clock gate of 128 data registers and
both macros' read addresses, and its buffer tree takes about 100 ps of the
315 ps. Splitting that term per register group is an RTL change that has
not been made. A trial kept hold repair
off the ready nets (``set_dont_touch`` on ``wr{p}_ready`` in the tree
stage's hook, which the shift-mode stage and global routing then honour),
from the same placement with six threads. Global routing then read core_clk
setup -121.6 ps (346 endpoints, TNS -7,663 ps) and hold -31.2 ps (104),
worse than without it. Without a hold buffer at the pin the port counts as
bare, so the global-route stage gives it a buffer of its own after repair
(``BUFx4f_ASAP7_75t_R``, 34.8 ps here, where the upsized hold buffer took
19.2 ps), and hold repair still put a buffer behind the first gate
(``hold7351``). The change was not kept. The stage's port buffering also
had to lift the flag before it could move the loads (ODB-0372 otherwise).

Detailed route
--------------

The route stage ran on the global routes above with eight threads, while
the CI run and the trial above shared the machine, and it writes a database
after each pass (``route_passes/``).

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations
     - Minutes
     - ``a9085bd`` build, violations
   * - 0
     - 25,337
     - 34
     - 29,429
   * - 1
     - 5,426
     - 41
     - 7,238
   * - 2
     - 4,097
     - 19
     - 5,461
   * - 3
     - 270
     - 10
     - 1,309
   * - 4
     - 35
     - 2
     - 838
   * - 5
     - 0
     - under 1
     - 664

The route ended on its own after pass 5, 6,848 s for the whole stage, the
first top route that has. On the ``a9085bd`` build the last passes had
stalled in the square of the packer's slot clock gates, where the tree
builder's rule of twice the spacing sat on the gated branches' roots. This
build is the first whose tree stage kept that rule to the trunk
(``gated_tree_ndr 0``), and its pass 3 left 270 violations against 1,309.
Slack at the route stage's report (global-route parasitics of the routed
nets) is as at global routing: core_clk setup -105.8 ps (205 endpoints),
hold -33.5 ps (80). The layout picture of the README is the route stage's
database, drawn by ``flow/scripts/image.tcl``.

After the route
---------------

The stages after the route ran by ``flow/stage.sh`` as the make rules run
them: the M8 and M9 mesh laid again (``mesh_eco.py``), the flavor swaps,
the final stage and the GDS. Extracted, before swaps, core_clk read setup
-90.5 ps (155 endpoints) and hold -37.6 ps (123); the swaps (287 changes
on 277 cells) left the worst figures where they were and cut the failing
setup endpoints to 75 and the hold ones to 121. The cells on the worst
setup path at global routing were SLVT already.

The first full sign-off run on that database found the router's patches
gone:

.. code-block:: text

   OPEN  routing      4 of 20 items passed, 1585 s
           fail rules/Min_Area/M2: 22460 in .../routing/violations.txt ...
           fail rules/Corner_Spacing/M3: 4875 ...
           note: no wire has a patch: extract_parasitics drops them, so write
                 the database and the DEF before it
   OPEN  lvs          6 of 7 items passed, 867 s
           fail gds/wires: 16 wires, vias or pins of the database are missing
                 from the GDS: on M2 at 286.134 132.417 um, ...

The final stage already writes its database and DEF ahead of extraction,
but the swap stage extracted first and wrote the database at its end, so
the patches were lost there. The swap stage now hands its list of swaps to
``flow/scripts/swap_apply.py``, which applies them to the database as the
stage read it, in a session of its own (``959f604``). Run again from the
mesh database, the swaps were the same 277 cells, and the final DEF carries
109,336 ``RECT`` statements against 4,175 before. That first run was
stopped during its DRC check, and the second full run is below.

Sign-off
--------

``signoff run signoff/permuter.toml --record -j 12`` at ``de4132e`` (sign-off
1.6d) on that database, with the partition's own run of ``bb9d73a`` in place:

.. code-block:: text

   PASS  placement, size, structure, design, grid, crossings, equiv, bench,
         coverage, macros, parasitics, corners, power, gatesim, ir, rtl
   OPEN  electrical   6 of 13 items passed
           fail slew/func/SS: 118 pins over; worst scan_out_10__output/A 0.9595 ns
           fail port_buffers: 2320 ports meet logic with no buffer or pad between
   OPEN  slack        28 of 45 items passed
           fail setup/func/SS: -0.078432 ns, u_packer.read_first to u_route.count_value[4]; 18 of 34207
           fail hold/func/FF: -0.040065 ns, wr3_ready to u_landing3.u_sram.u_high/raddr_in[3]; 147 of 34154
           fail hold/shift/SS: -0.057157 ns, scan_in[0] to u_offsets.u_row.q[61]/SI; 90 of 34182
           fail removal/shift/SS: -0.01121 ns, p7_link_rst_n to g_port_reset[7].u_reset.stage[1]; 8 of 20
   FAIL  lvs          7 of 8 items passed
           fail pending/*: nothing fails under the pending row permuter:lvs: remove the row
   FAIL  routing      5 of 6 items passed
           fail pending/*: nothing fails under the pending row permuter:routing: remove the row
   FAIL  drc          3 of 4 items passed
           fail pending/*: nothing fails under the pending row permuter:drc: remove the row
           note: the deck ran on 156 of the die's 780 windows; --seed draws others
           note: 167181 markers lie in 18 rules that stock blocks break too, and are not judged
   OPEN  clocks       8 of 13 items passed
           fail port_skew/func/SS/core_clk: 0.076736 ns (at most 0.04545), u_landing1.u_data.q[2]; 256 of 1958
           fail slew/func/TT: 72.688 ps (at most 60), u_offsets.u_row.q[116]; 10 of 14251 pins over
   SIGNOFF FAIL permuter (not signed off): 22 passed; failed: routing, drc, lvs; open: slack,
           clocks, electrical, goals

Routing, DRC and the trace of the wiring now pass, so their pending rows,
which described the recorded top, were taken out after the run; the run's
FAIL on those three checks is the stale rows alone. IR drop reads VDD 1.56% and VSS
1.91% (limit 2%), and ``make ir-levels`` on this run and the partition's
gives 1.01% and 1.08% for both levels added. The slew misses are the nets
from the north-edge outputs' drivers to their port buffers: the global-route
stage adds those buffers after its ``repair_design``, so no repair has seen
the nets. The port-buffer item counts the link ports, which meet the
partitions' pins directly by design.

``make own-checks CHECKS_STAGE=final`` ran on the first final database (the
one that lacked the router's patches, with the same cells and wires
otherwise): utilization 54.0% after routing (FAIL against 56%), SLVT 7.2%,
core_clk insertion 450.2 to 597.1 ps with 146.9 ps of skew (FAIL), lane
tables within their windows at SS, TT and FF (``runs/excerpts/lanes_final_*.csv``),
flat timing (FAIL, ``runs/excerpts/flat_timing_final_*.txt``), the reset
simulation of RTL, synthesized and final netlists (RESET SIM PASS) and the
scan shift of all 28 top chains and the three of the partition (SCAN SHIFT
PASS).

Not run
-------

At global routing the reset simulation passed on the RTL and on the
synthesized netlists of both levels (``make check-reset-sim
CHECKS_STAGE=global_route``). Its third view, the netlist written from the
global-route database, did not compile:
Icarus found two drivers on 27 ``hrdata`` bits, ``hreadyout``, ``hresp``
and 25 ``scan_out`` bits. The output ports' buffers, added at global
routing, leave the port's old net under the port's own name, and the writer
then adds an assignment from the buffered net as well. The check is meant
for the final netlist, whose stage renames such nets, and the final
netlist of this build passes it (above). No hold repair ran on the routed
top, and the full sign-off run was not repeated after its stale pending
rows were taken out.
