Top with its ports buffered ahead of global routing
===================================================

On the routed top of ``de4132e`` (run record "Top on the mended RTL") sign-off
found 118 pins over the 0.32 ns slew limit at SS, up to 0.96 ns at
``scan_out_10__output/A``: the nets from the north-edge outputs' drivers to
the port buffers that the global-route stage added after its
``repair_design``, so that no repair had seen them. In ``de86ff4`` the
global-route stage of the top buffers its ports first (``set
port_buffers_first 1`` in ``flow/permuter/global_route.tcl``), and then
routes, repairs design rules, setup and hold as before. The partition keeps
the old order.

Both levels were built again from synthesis on a new machine with the
flow of ``de86ff4``: the partition with ``make final-link_port
views-link_port FLOW_THREADS=8``, the top with ``make global_route-permuter
FLOW_THREADS=10``, ``make route-permuter FLOW_THREADS=13`` and ``make
final-permuter FLOW_THREADS=14``. The partition came out as recorded (22,443
cells, 3,534.5 um2, router 0), and so did the top up to the shift-mode
stage (placement 50,239 cells, -249.2 ps; tree 58,591 cells, -54.0 ps).

.. list-table:: Stages of the top, flow reports, slow-corner setup and fast-corner hold of core_clk
   :header-rows: 1

   * - Stage
     - Seconds
     - Cells, area
     - Setup WNS / TNS, ps (endpoints)
     - Hold WNS / TNS, ps (endpoints)
   * - tree
     - 645
     - 58,591, 9,850.1 um2
     - -54.0 / -719 (47)
     - -51.2 / -2,793 (96)
   * - global routing
     - 494
     - 60,561, 10,037.1 um2
     - -105.7 / -2,225 (152)
     - -35.7 / -1,274 (87)
   * - detailed route (global-route parasitics)
     - 3,485
     - 60,561
     - -105.7 / -2,209 (149)
     - -35.8 / -1,280 (87)
   * - flavor swaps, extracted
     - 164
     - 60,561
     - -115.0 before, -115.1 after (80, then 54)
     - -40.1 (138, then 137)
   * - final, extracted
     - 167
     - 60,561, 10,037.1 um2
     - -115.1 / -1,024 (54)
     - -40.1 / -1,526 (137)

Global routing ended with no overflow (28.39% of the resources used). Its
``repair_design`` found 275 slew misses and inserted 500 buffers in 231 nets
(the ``de4132e`` build's global routing: 60,501 cells, -105.8 ps over 205
endpoints). The detailed route ended on its own after pass 8, with 25,347,
5,759, 4,149, 250, 31, 15, 10, 10 and 0 violations after passes 0 to 8.
The swaps changed 173 cells.

Sign-off
--------

``signoff run signoff/permuter.toml --record -j 12`` (sign-off 1.6d) on the
final database of ``de86ff4``:

.. code-block:: text

   PASS  placement, size, design, grid, structure, crossings, equiv, bench,
         macros, parasitics, corners, coverage, lvs, power, routing, gatesim,
         ir, rtl, drc, exceptions, sdc, constrained, mutants
   OPEN  electrical   6 of 13 items passed
           fail slew/func/SS: 84 pins over; worst _48777_/B 0.4279 ns (at most 0.32)
           fail slew/func/TT: 4 pins over; worst u_core_mux.u_mux/B1 0.348 ns
           fail slew/func/FF: 1 pins over; worst u_core_mux.u_mux/B1 0.3341 ns
           fail port_buffers: 2320 ports meet logic with no buffer or pad between
   OPEN  slack        28 of 45 items passed
           fail setup/func/SS: -0.1151 ns, u_packer.read_first to u_route.count_value[13]; 23 of 34207
           fail hold/func/SS: -0.034061 ns, wr3_ready to u_landing3.u_sram.u_high/raddr_in[3]; 21 of 34154
           fail hold/func/TT: -0.039176 ns, same endpoint; 71
           fail hold/func/FF: -0.042629 ns, same endpoint; 173
           fail removal/shift/SS: -0.017354 ns, p7_link_rst_n to g_port_reset[7].u_reset.stage[1]; 10 of 20
           fail hold/shift/SS: -0.074031 ns, scan_in[0] to u_offsets.u_row.q[61]/SI; 95 of 34182
           fail hold/shift/FF: -0.057075 ns, wr3_ready to u_landing3.u_sram.u_high/raddr_in[3]; 330
   OPEN  clocks       8 of 13 items passed
           fail port_skew/func/SS/core_clk: 0.084587 ns (at most 0.04545), u_landing1.u_data.q[14]; 256 of 1958
           fail slew/func/TT: 81.535 ps (at most 60), u_offsets.u_row.q[116]; 11 of 14251 pins over
   FAIL  levels       0 of 1 items passed
           fail link_port: no run of its own has judged this GDS
   OPEN  goals        3 of 4 items passed (die_area_um2 76083, at most 71500)

The slew misses fell from 118 pins at SS, 14 at TT and 13 at FF to 84, 4
and 1, and none is on a port buffer's net now. Read on the flow's own
extraction at SS, they lie on 13 nets: ten nets on which a ``BUFx2`` drives
eight loads (up to 0.428 ns), the outputs of ``u_packer.lane_mask_a[9]``
and ``u_route.counts[656]``, one ``AND4x1`` output, and the scan_clk input's
port buffer net to the core clock mux (0.377 ns at SS on that extraction,
0.348 ns at TT in sign-off). The
global-route stage's repair, with its 20% slew margin, worked on
global-route parasitics, and these nets read over the limit only once
extracted; why the margin did not cover them was not analysed.

Timing came out worse than on the ``de4132e`` build, though global routing
read the same worst setup slack on both (-105.7 against -105.8 ps): setup
-115.1 ps against -78.4 ps, hold at FF -42.6 ps against -40.1 ps, shift-mode
hold -74.0 ps against -57.2 ps, and link-reset removal -17.4 ps against
-11.2 ps. The worst setup path is the one that was worst before, from
``u_packer.read_first`` to ``u_route.count_value[13]`` through 14 cells, all
SLVT, with a ``BUFx2`` into ten loads taking 106 ps of it. The
routes differ between the builds (eight router threads before, 13 here),
and no repair ran after the route except flavor swaps. The hold misses are
the landing macros' read addresses behind the write ports' ready inputs, as
before (run record "Top on the mended RTL"). The clock items are those of
the earlier build with larger figures.

The levels item failed because the partition's own sign-off run had not yet
been repeated on the new machine. With that run done (below), the whole top
run was repeated at ``5bef2a1``, with the same databases: ``SIGNOFF OPEN
permuter: 25 passed; open: slack, clocks, electrical, goals``, every
failing item on its pending row, levels passing, and the figures above
unchanged. With the partitions' own power read from that run, the top's
power at TT is 318.0 mW (each partition 24.11 mW) and IR drop VDD 1.56%,
VSS 1.91% (the first run, without it, read 125.1 mW for the top's own
logic, and 1.53% and 1.81%). ``make ir-levels`` on the two runs gives
VDD 1.01% (7.09 mV) and VSS 1.08% (7.59 mV) for both levels added.

Own checks
----------

``make -k own-checks CHECKS_STAGE=final CHECKS_THREADS=3`` on the same
databases: utilization 54.0% after routing (FAIL against 56%), SLVT 7.2%
(17,230 of 240,105 cells), port buffers PASS (1,728 ports buffered at the
top, 2,336 on partition pins, 87 inputs that no cell reads, three clock
ports left out), core_clk insertion 451.7 to 605.8 ps with 154.1 ps of skew
across the levels (FAIL, latest ``u_landing1.u_data.q[14]``), lane tables
as before (every TX bit within 4.2 / 3.5 / 3.0 ps of tx_fclk and every RX
spread at most 32.0 / 22.6 / 17.4 ps at SS / TT / FF), flat timing (FAIL:
func setup -115.1 ps over 15 endpoints and hold -48.4 ps over 59 at SS,
hold -45.5 ps over 212 at FF; shift hold -122.3 ps over 345 at SS and
-92.0 ps over 1,957 at FF), RESET SIM PASS on the RTL, synthesized and final
netlists, and the scan shift of the top's 28 chains and the partition's
three (SCAN SHIFT PASS).

``scripts/unit_sizes.py --routed build/flow/permuter/final.v`` counts
60,561 cells in the routed top, 48,150 of them from synthesis, with 5,318
hold buffers, 3,303 clock-tree cells, 2,635 repair buffers, 1,060 tie cells
and 95 port buffers.

The partition's own run
-----------------------

``signoff run signoff/link_port.toml -j 12`` on the partition built on the
new machine ended ``SIGNOFF PASS link_port: 29 passed``, with the figures of
its earlier runs: TX window setup +4.8 ps and hold +1.4 ps at SS, IR drop
VDD 0.52% and VSS 0.47%, 24.11 mW at TT. It was run without ``--record``,
since its figures in ``runs/signoff.csv`` did not change.

``runs/excerpts/permuter_signoff.txt`` and
``runs/excerpts/flat_timing_final_*.txt`` hold this build's figures; those of
the ``de4132e`` build are quoted in the run record "Top on the mended RTL".
