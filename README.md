# Expert-dispatch permuter

The permuter is the block of a mixture-of-experts accelerator chiplet that
sends each token's row to the chiplets holding its two experts and lands the
rows that the other eight chiplets of the package send here. It is built in
ASAP7 at a 1.1 GHz core clock as one top level, `permuter`, holding eight
copies of the hardened partition `link_port`, one per die-to-die link, and
32 SRAM macros. The specification is [doc/plan.rst](doc/plan.rst), its ports
and registers are in [doc/interface.rst](doc/interface.rst), the review of
the plan is [doc/design_review.rst](doc/design_review.rst), and the notes for
placing the block are in [doc/integration.rst](doc/integration.rst).

<img src="doc/images/permuter_routed.png" width="520" alt="routed top level">
<img src="doc/images/link_port_place.png" width="80" alt="placed partition">

The routed top on the current RTL (eight partitions along the south edge,
the landing-buffer pairs in the strip above each partition's receive half,
M1 to M4 shown, no router violation left; drawn by `flow/scripts/image.tcl`
from the route stage's database) and the placed partition (send-buffer
macros on its west edge, link pins on its south edge).

**Status: the partition is signed off, the top is not.** The partition
`link_port`, rebuilt with the rule 3 change (`runs/link_port_rebuild.rst`),
is routed, filled and streamed to GDS, with its views written from the
routed database, and its full `signoff run` ends SIGNOFF PASS (29 checks
pass, none pending), last on the partition built again from synthesis at
`bb9d73a` (`runs/excerpts/link_port_signoff_rebuilt.txt`). It is two rows
taller than before (6,296.7 um2 against the 6,300 um2 goal).

The top's own RTL changed in `8225c52` (see RTL freeze below), so every
routed top figure in this file comes from RTL before that change: the
recorded top and the `a9085bd` build described next. Their databases were
lost with the machine that built them, so they can no longer be taken
further. The top on the current RTL was built again from synthesis on
`f8745e7` with the rebuilt partition's views, through global routing with
no overflow (core_clk setup -105.8 ps at 205 endpoints and hold -33.4 ps at
79, nearly all on paths from the write ports' ready inputs). Its detailed
route ended clean after six passes in 1 h 54 min with eight threads
(25,337, 5,426, 4,097, 270, 35 and 0 violations; 29,429, 7,238 and 5,461
after the first three on the `a9085bd` build), the first top route to end
on its own (`runs/top_mended.rst`).

The recorded top is routed, filled, extracted and streamed to
GDS with the partition's earlier layout, from before the rule 3 change, and
its full `signoff run` leaves routing, drc, lvs, slack, clocks and
electrical open, each a row of `signoff/pending` with its figure and cause.
Its strip is 42 rows taller than the specification's 56% starting
utilization gives (46.4% at the start); five attempts at 56% did not route
(`runs/top_outline.rst`). The recorded top was routed with one pass of the
detailed router, which leaves 29,739 violations, so its GDS is not clean.
The top was built again on the rebuilt partition with the stage scripts of
`a9085bd` (write-port pins spread, scan chains restitched by clock leaf
after the tree, 4,322 fewer cells at global routing): global routing with no overflow
(core_clk -32.6 ps setup, -38.2 ps hold on the global routes), and a
detailed route with 12 threads that left 29,429, 7,238, 5,461, 1,309,
838, 664, 637 and 583 violations after passes 0 to 7 and was stopped in
pass 8. The route stage writes a database after each pass and, given one,
routes on from it in the router's stepped mode (on the partition from its
second pass: 768, 36 and 0 violations in 30 minutes). On the top, four
runs on from pass 7 stopped with DRT-1231 (a pin without an access point).
The cause: the router cuts wires at its windows' edges, and a cut stored
in the database on a pin whose access points lie across a later window's
edge stops it. The route stage now routes such nets afresh before it
starts (159 on pass 7's database), and the run on from pass 7 then went
through its incremental pass (1,754 violations), pass 8 (575) and pass 9
(398) without a stop. Of pass 8's violations, 477 sat in one 10 um square
where the packer's slot clock gates and their trees' roots crowd, 135 nets
there with the tree builder's rule of twice the spacing; the top now keeps
that rule on its trunk only, and the run on from pass 9 with it left 332
after pass 10, in 32 minutes against pass 9's 60 (`runs/top_closure.rst`). The database after pass 3, taken
through the stages after the route, reads core_clk setup -37.3 ps and hold
-30.7 ps extracted after flavor swaps, and a core_clk skew of 108.5 ps
across the levels (`runs/top_closure.rst`). Repair after routing is a stage
of flavor swaps that keeps every wire (`flow/scripts/swap.tcl`); hold
buffers on a routed database route on, as a trial on the routed partition
showed (443 buffers routed clean in four passes), but that repair has not
run on a routed top.

**RTL freeze.** The RTL of commit `85f50d0` is frozen. Three changes have
been made since, each for a failing check or test. Four immediate
assertions (`async_fifo`, `recv_fifo`, `rx_deframer`, `send_buffer`) judge
only after their clock domain has seen its reset, since the top's
gate-level simulation from random starts fired them before any reset
(`runs/assertion_guards.rst`), and the synthesised logic is unchanged by
them. In `b78926a` the partition's control transmit takes an ABORT on a
request toggle of its own, which `tx_framer` launches ahead of a held
COUNTS or OFFSETS of the same batch, and that frame is then dropped unsent.
The bench's `test=protocol rule=3` had failed because a peer whose control
credit was held received the permuter's OFFSETS before the ABORT, against
rule 3 of the plan (`runs/rule3_abort.rst`). This change adds logic to the
partition, so the partition was built again with it
(`runs/link_port_rebuild.rst`). In `8225c52` six faults of the top's own
logic were mended, four of them for a bench run that failed before and
passes after (`test=first_apply` and `test=failed_batch_end`, which fail with
264 and 24 errors on the RTL of `6d7374d`). A CTRL write while the core is in
reset, up to the third hclk edge after `core_rst_n` rises, now gets the
ERROR response, where an APPLY had been lost or taken with chiplet ID 0. A
link reset before the first apply fails batch 0. A failed batch does not end
while a link is going down, so the reset sweep passes seeds 1 to 100
(`make reset-sweep`). RECEIVED_FRAMES stops at the batch's end. The other
two were reset crossings, shown by `make reset-fanout` on the synthesized
top (`runs/reset_crossings.rst`): the landing buffers and control stages
now take the link reset from the port's registered link state, and the
AHB-Lite slave takes the core reset through one flop. These change the
top's logic only (26 more registers), and the partition is unchanged. A
later change needs a reason from a report, a review or a failing test.

<img src="doc/images/link_port_route.png" width="120" alt="routed partition">

## Targets and results

Partition figures come from the partition rebuilt with the rule 3 RTL
(`b78926a`) and the stage scripts of `43f209d`, and from `signoff run
signoff/link_port.toml --record` on that routed database at `9e67e76`
(`runs/link_port_rebuild.rst`). Top figures come from
the stage scripts of `e818d4d` run from the grid stage on the floorplan and
netlist of `c3664a3` (RTL of `85f50d0`, whose logic `304986e` keeps) with
the signed-off partition's views, and from `signoff run
signoff/permuter.toml --record` (pending rows of `be240f5`) and `make own-checks CHECKS_STAGE=final` on
that routed top (`runs/top_grid.rst`). The partition's bench, coverage and
mutant figures are from the RTL of `31d82d4`, which holds the rule 3 change
of `b78926a` (`runs/rule3_abort.rst`), with the bench of `f4ac4e5`; the
top's are from `make bench` on `f8745e7`, whose RTL holds the top-level
mends of `8225c52` (`runs/mutants.rst`). The bench's throughput figures
come from that run too.

| Target (the specification's) | Limit | Measured | Run | State |
|---|---|---|---|---|
| Ingress, core cycles per row pair | at most 256 | 256 | bench `test=workload` | met on RTL |
| Link rate, payload bits per link cycle, 5 ns and 7 ns peers | at least 128 | 128 | bench `test=link_rate` | met on RTL |
| Landing release to credit on TX pins | at most 12 core cycles | 4.3 | bench, every run | met on RTL |
| RX pins to landing-buffer write | at most 12 core cycles | 7.30 | `make rx-latency` | met on RTL |
| Mutants caught, all / control | 85% / 70% | link_port 96.7% / 80% (29 of 30, 16 of 20); permuter 86.7% / 90% (26 of 30, 18 of 20) | `signoff run --only ...,mutants` at each level: link_port on `f4ac4e5`, permuter on `f8745e7` | met |
| Coverage, lines / branches | 90% / 90% | link_port 100% / 100%; permuter 99.6% / 99.4% | same | met |
| Partition routed setup, SS | 0 | core_clk +39.6 ps (flow report), +47.1 ps in sign-off | flow final report; `signoff run` link_port, slack | met |
| Partition routed hold, FF | 0 | +3.5 ps (flow report), +2.9 ps in sign-off | same | met |
| TX window against tx_fclk, SS / TT / FF | ±30 ps | setup +4.8 / +9.2 / +11.1 ps, hold +1.4 / +6.7 / +9.7 ps | `signoff run` link_port, slack | met |
| Partition removal and hold, shift mode | 0 | removal +78.9 ps SS; hold +15.5 ps SS, +2.9 ps FF | `signoff run` link_port, slack | met |
| Partition DRC (router and deck) | 0 | 0 | same | met |
| Partition slew, SS | 0.32 ns | 0 pins over | same, electrical | met |
| Partition utilization after routing | 62% at the start | 62% at the start (478 rows), 22,443 placed cells, 3,534.5 um2 | flow | met |
| Partition IR drop per rail | at most 1% | VDD 0.52%, VSS 0.47% | `signoff run` link_port, ir | met |
| Top starting utilization | 56% | 46.4% on the recorded top, whose strip is 42 rows taller than 56% gives; 55.1% after routing. Five attempts at 56% did not route: with the landing pairs back to back, global routing stays congested at port 4's pair (padding, pairs at the north edge, routing-list pins in the west); stacked pairs turned on their side clear global routing but put the macros' pins out of the router's reach | top floorplan, `make check-utilization`; `runs/top_outline.rst` | open |
| Die area, partition / top | at most 6,300 / 71,500 um2 | partition 6,296.7 (48.384 x 130.14 um); top 75,874 recorded; on the rebuilt partition 76,083 (387.072 x 196.56 um), and 71,694 at 56%, above the goal, since that partition is two rows taller | floorplan | partition met, top open |
| Top insertion, core_clk, every sink, and skew across the levels | at most 595 ps, 100 ps | 384.5 to 572.9 ps at SS over 25,434 sinks, both levels' registers; skew 188.3 ps (recorded top); 398.9 to 507.3 ps over 25,490 sinks, skew 108.5 ps on the database after route pass 3 of the `a9085bd` build | `make check-clocks` (flat, extracted) | insertion met, skew open |
| Top routability | no overflow | 0 in the initial routing of global routing, with a reserve of 0.35 on M2 and 0.25 on M3 | top global route | met |
| Top detailed routing | 0 violations | 29,739 after the one pass of the recorded top (38,474 with the earlier reserve, 80,091 on the 54.54 um strip); 224 after six passes on the same global routes, run not finished; on the rebuilt partition (scripts of `a8d6942`) 30,155, 6,944, 5,369, 986, 638 and 404 after passes 0 to 5, 44 to 60 minutes each with 12 threads, run not finished; with the scripts of `a9085bd` 29,429, 7,238, 5,461, 1,309, 838, 664, 637 and 583 after passes 0 to 7 (37 to 56 minutes each), stopped in pass 8; four runs on from pass 7 in the stepped mode stopped with DRT-1231 at scan flops that those passes had routed; with the router's cuts on pins routed afresh first, the run on from pass 7 reached 1,754 after its incremental pass, 575 after pass 8 (102 minutes) and 398 after pass 9 (60 minutes), 368 of them in one 10 um square at the packer's slot clock gates; with the double spacing rule then kept to the clock trunk, pass 10 left 332 (32 minutes) | top route; `runs/top_route_passes.rst`, `runs/top_closure.rst`, `runs/top_outline.rst` | open |
| Top routed timing, core_clk setup SS / hold FF | 0 | -67.7 ps (139 endpoints) / -37.6 ps (266), and hold at SS -57.8 ps (10) on the recorded top; -37.3 ps (15) / -30.7 ps (89) in the flow's extraction of the database after route pass 3 of the `a9085bd` build, after 163 flavor swaps; on the current RTL (`f8745e7`) -105.8 ps (205) / -33.4 ps (79) at global routing, not yet routed | `signoff run` permuter, slack; swap stage | open |
| Top shift mode, hold / removal SS | 0 | -73.2 ps (1,170 endpoints, the link data inputs) / -43.6 ps (8) | same | open |
| TX window at the top's pins, SS | ±30 ps | through the partition's view: setup -10.6 ps, hold -13.2 ps (-8.5 / -12.3 ps with the rebuilt partition's views, sign-off 1.6d); flat: +4.8 / +2.3 ps | same; `signoff run --only slack` (`runs/top_closure.rst`); `make check-flat-timing` | met flat; a `tool:` row in sign-off, since the view cannot carry the common tx_clk path |
| Scan shift through every chain of the final netlists | every chain | link_port 3 chains, permuter 28 chains (24 of them through the partitions), 256 bits each, SCAN SHIFT PASS | `make check-scan-shift` | met |
| Lane tables from the extraction, TX offset / RX spread | ±30 ps / 60 ps | every port: TX within 3.8 ps (SS) and 2.8 ps (FF); RX spread 51.3 ps (SS) and 26.2 ps (FF) | `make check-lanes` (flat) | met |
| Flat timing, routed top with the routed partition | 0 | func SS setup -64.9 ps (22 endpoints), SS hold -145.2 ps, FF hold -73.2 ps (2,057); shift hold -46.1 ps (SS), -43.0 ps (FF) on the recorded top; on the database after route pass 3 of the `a9085bd` build: func SS setup -27.6 ps (16), SS hold -38.5 ps (569), FF hold -34.0 ps (616, 546 of them from the partitions' registers to the landing macros' write data and frame addresses, which the partition's single-table timing view shows up to about 60 ps later than they are); shift hold -75.1 ps (SS), -39.2 ps (FF) | `make check-flat-timing` | open |
| Top IR drop per rail | at most 2% | VDD 1.55%, VSS 1.94% (static, each bump's pad feeding its rail's M9 straps), worst at port 0's upper landing macro, with the landing macros at their typical views' 6.05 to 6.07 mW each and no power added | `signoff run --only power,ir` permuter on the recorded top, limits of `c2f6a9e` | met |
| Both levels' IR drop added | none of its own (1% and 2% a level) | VDD 1.08% (7.55 mV), VSS 1.17% (8.16 mV): the top's drop at each partition's supply node (its solver's one node an instance) plus the partition's own worst | `make ir-levels` on the run above and the partition's sign-off run | recorded |
| SLVT share | at most 32% of cells | 8.3% (20,112 of 243,409) | `make check-slvt` | met |
| Whole design | about 202,000 placed cells (an estimate: 8 x 23,000 + 18,000) | 243,409 (8 x 22,512 + 63,313, routed); the top's own logic synthesizes to 48,165 cells, so its estimate of 18,000 was low | flow; `scripts/unit_sizes.py` | recorded |
| Partition power, TT | none set | 24.1 mW, each send-buffer macro 5.78 mW by its typical view with no power added (an estimate: typical-only SRAM views) | `signoff run` link_port, power | recorded |
| Top power, TT, the eight partitions included | none set | 344 mW (an estimate: typical-only SRAM views; 368 mW with the 1.5 mW once added to each macro) | `signoff run --only power,ir` permuter | recorded |
| Sign-off at both levels | SIGNOFF PASS | link_port SIGNOFF PASS (28 checks) at the current RTL; permuter SIGNOFF OPEN with 22 checks passing, routing, drc, lvs, slack, clocks, electrical and ir open (ir since met with no power added to the macros) | `runs/signoff.csv`, `runs/top_grid.rst`, `runs/link_port_rebuild.rst` | link_port met, permuter open |

## What is closed and what is open

Closed:
- the specification, the interface and the review table; the reference
  model and golden frames; the Murphi models (`make model`, outside CI);
- the RTL of both levels, frozen at `85f50d0` with the assertion guards of
  `304986e`, the rule 3 change of `b78926a` and the top-level mends of
  `8225c52`; the bench, twelve runs passing, with coverage and mutants in
  CI, and the reset sweep over 100 seeds (`make reset-sweep`, outside CI);
  the TX launch proof (`make tx-proof`);
- the partition through clock tree, a shift-mode hold stage, routing, fill,
  extraction and GDS at the current RTL, its views one corner a session
  from the routed database, and its full sign-off run, SIGNOFF PASS,
  recorded in `runs/signoff.csv`;
- the top, on the RTL before `8225c52`, through every stage to GDS on the
  signed-off partition's views:
  the clock tree with its trunk to the partitions, the clock gates' branches
  balanced against the ungated registers, the landing macros' write clocks
  ahead of the registers and their read clocks at the registers' mean; the
  shift-mode stage (scan_clk trunk, the bus mux's delay chain and hold
  repair) ahead of global routing; global routing with no overflow; a power
  grid with an M8 and M9 mesh, straps of its own over each landing macro
  and the bumps' pads as feed points (`doc/plan.rst`, section "Power grid");
- the top's full sign-off run, recorded in `runs/signoff.csv`, in which
  gatesim passes with the partition simulated as its RTL, and the project's
  own checks on the routed top (`scripts/checks.mk`), each seen to fail on a
  bad input, among them the scan shift through all 28 of the top's chains
  and the three of the partition.

Open (each failing check is a row of `signoff/pending`):
- Top detailed routing: the recorded top stops after the router's first
  pass, which leaves 29,739 violations over the strip (M2 end-of-line
  keep-outs and shorts above all), so its GDS fails DRC and the trace of its
  wiring finds 1,457 shorts. The route stage now runs the router to its
  end. On the same global routes the later passes left 7,271, 5,575, 947,
  456 and 224 violations, 30 to 70 minutes each, and that run was not finished
  (`runs/top_route_passes.rst`). The top on the rebuilt partition left
  30,155, 6,944, 5,369, 986, 638 and 404 after its first six passes, with twelve
  threads no faster than ten, and its route had not ended when this was
  written (`runs/top_closure.rst`). Of the recorded top's first-pass
  markers, 47% sit in the 20 um below the north edge, most of them at the
  write ports' pin groups (160 pins each within 18.6 um), and 36% in the
  20 um above the partitions' north edge. A build with those groups over
  30 um and 5,893 fewer hold cells (scan chains restitched by clock leaf)
  left 29,429 after its first pass, 1,309 after its fourth and 664 after
  its sixth, a course no faster than before, so the pass count does not follow those causes; its route
  was stopped in pass 8 at 583 violations. The route stage writes a
  database after each pass and routes on from one in the router's stepped
  mode, which routed the partition clean from its pass 1; on the top,
  four runs on from pass 7 stopped with DRT-1231 (a pin without an access
  point) at scan flops that the earlier passes had routed. Their cause was
  the router's own cuts, stored on pins at its windows' edges; with those
  nets routed afresh first, the run on from pass 7 reached 575 violations
  after pass 8 and 398 after pass 9, 92% of them in one 10 um square where
  the packer's slot clock gates sit together with the double-spaced roots
  of their trees. Those passes took 102 and 60 minutes, 28 and 27 of them
  in their last tenth of windows. The top now keeps the double spacing on its
  trunk only; run on from pass 9 with that change, its pass 10 took 32
  minutes and left 332 violations, 73 in that square and most of the rest
  in the band beside it, on the rerouted tree nets, and the route had not
  ended when this was written (`runs/top_closure.rst`). A full top route still takes
  more than one session's working time.
- Top utilization and die area: 46.4% at the start against the
  specification's 56% and 75,874 um2 against the 71,500 um2 goal, since the
  strip is 42 rows taller to route. At 56% the landing pairs back to back
  leave too few east-west tracks at port 4's pair for the 1,370 nets that
  cross it, whether the cells are padded, the pairs moved to the north edge
  or the routing-list pins moved west; stacked pairs turned on their side
  clear global routing, but the router cannot reach the turned macros'
  pins; a strip 20 rows taller left 34,051 violations after the first pass
  (`runs/top_outline.rst`).
- Top timing after routing: core_clk setup -67.7 ps and hold -37.6 ps at
  sign-off (-57.8 ps at SS), shift-mode hold -73.2 ps. The routed top has
  no repair after routing. On its extraction, setup repair reached -8.4 ps,
  and hold repair, with the landing macros' inputs set aside in a first
  pass, reached its 10 ps margin on every register with 461 buffers
  (`runs/top_eco.rst`). In two earlier trials on the routed partition,
  with the routed-database repair of the time (setup repair ahead of hold
  repair), the router routed the whole block again over its wires
  (626,918 violations at 90% of its first pass after 17 shift-mode
  buffers, `runs/link_port_rebuild.rst`; 609,817 markers and 1,379 broken
  nets with 11,030 nets unwired). In a later trial with hold repair alone
  it carried the routed database on: 443 buffers, 885 nets unwired, clean
  in four passes (37.5 minutes, four threads). What set the earlier runs
  apart was not established; the routed-database repair (`eco.tcl`) now
  repairs hold only (`runs/top_closure.rst`, "Repair after routing, tried
  again on the partition"), and it has not run on a routed top. Setup after
  routing changes only a cell's threshold-voltage flavor, which keeps
  outline, pins and wires: the `swap` stage does that between the route
  and the final stage. On the
  top's global routes it cut the failing setup endpoints from 294 to 185
  but not the worst, -81.3 ps, whose cells are all SLVT already; the worst
  setup and hold paths both run from the write ports' ready inputs, whose
  window is set by where the landing macros' read clocks sit against the
  registers' mean (67.7 ps late at FF). On the database after route pass 3
  of the `a9085bd` build, extracted, the swaps (163) took core_clk setup
  from -58.2 to -37.3 ps and hold from -35.2 to -30.7 ps; the worst setup
  path now ends at a send stage's clock-gate enable behind a partition's
  output, all SLVT, and the hold misses are the ready inputs at the landing
  macros' read addresses, whose paths have +29.6 ps of setup at SS, so the
  read clocks cannot move either way by enough.
- The TX window at the top's pins, read through the partition's timing
  view, misses by 10.6 ps (setup) and 13.2 ps (hold) at SS, because the
  top's 5% derate falls on the partition's whole tx_clk tree, which the
  partition's own run takes off as common path (+4.1 / +1.9 ps there,
  +4.8 / +2.3 ps in flat timing). It stands as a `tool:` row with those
  checks in its place. Tried again with sign-off 1.6d and the rebuilt
  partition's views, the view reads -8.5 and -12.3 ps, for the same cause.
  A shorter tx_clk tree was not tried: closing the
  miss that way would take the whole domain's tree to about 100 ps.
- core_clk skew across the levels, 188.3 ps against 100 ps on the recorded
  top, 108.5 ps on the database after route pass 3 of the `a9085bd` build
  (partitions' registers earliest at 398.9 ps, a packer ingress entry
  latest at 507.3 ps). On the recorded top the registers
  behind eight of the top's clock gates arrive up to 140 ps after the
  partitions', behind balance cells that overshot. The tree stage now takes
  cells off such chains, which brought the latest top register from 518.6
  to 470.9 ps at the tree stage (`runs/top_gate_trim.rst`); the `a9085bd`
  build, the first routed with it, reads the 108.5 ps above.
  Clock slew over 60 ps on 10 of the top's register clock pins, and data
  slew over 0.32 ns on 47 pins, with no repair after routing.
- The top on the current RTL: `make global_route-permuter` on `f8745e7`
  ran the whole chain from synthesis to global routing in 47 minutes, with
  no overflow but core_clk setup -105.8 ps (205 endpoints) and hold -33.4 ps
  (79). All but 15 of the setup misses run from a write port's ready input
  into its landing buffer, whose 500 ps input delay leaves about 315 ps on
  the die; keeping hold buffers off the ready nets made it worse (-121.6
  ps), since the port then needs a buffer of its own. Its detailed route
  was started on those global routes and had not ended when this was
  written (`runs/top_mended.rst`).
- The recorded top was built stage by stage with the scripts of `e818d4d`
  in a folder of its own, from the grid stage on, on the floorplan and
  netlist of an earlier run. The top on the rebuilt partition with the
  scripts of `a9085bd` was built the same way from its floorplan on, and
  its route had not ended when its databases were lost.
- The recorded top holds the partition from before the rule 3 change.
- `make signoff` from a clean checkout has not been run. On the current
  15-core build machine the partition's flow took 65 minutes to its GDS and
  views with eight threads, of which 46 were its route, and its sign-off run
  37 minutes; the top took 47 minutes from synthesis to global routing with
  ten threads, and its route passes 20 to 42 minutes each with eight, so a
  whole top route still takes more than one working session.
- Mutant survivors: 5 of 50 in the partition's run and 6 of 50 at the top
  (bench of `f4ac4e5`), above both bars. Three earlier survivors are now
  caught by tests of the RX clock root in test mode and of an OFFSETS held
  across a batch end. For each of the rest, `runs/mutants.rst` gives the
  lines that hide it at the ports (equivalent with the specified clocks or
  after the minimum reset, a latency that the interface leaves free, or a
  register that is undefined after an error).

## Use

The project needs the installed tools of its machine: `signoff` (the
project's sign-off command), OpenROAD-flow-scripts in `$FLOW_HOME` with the
ASAP7 platform, OpenROAD, Yosys, Verilator and Python 3 with pytest.

| Command | What it does |
|---|---|
| `make test` | what CI runs: model tests, case check, `signoff` lock, design, bench, coverage and mutants, the RX latency bench, the TX launch proof, `link_port` through global placement with its checks, and the early sign-off run of each level |
| `make all`, `make signoff` | both levels to GDS and their views; then `signoff run` at each level and the own checks |
| `make place-link_port`, `make place-permuter` | the flow through placement of one level; every stage saves a database in `build/flow/LEVEL/` |
| `make model` | the Murphi protocol models (needs Debian's `rumur`) |
| `make bumps` | the bump feed points of the top's IR check, written into `signoff/permuter.toml` from the grid database |
| `make reset-sweep` | the bench's reset sweep over seeds 1 to 100, failing on any seed that fails |
| `make reset-fanout` | where each reset synchronizer's output goes in the top's synthesized netlist, failing on a register that takes it without being reset by it |
| `make own-checks CHECKS_STAGE=final` | the project's own checks on the routed levels: utilization, SLVT share, clock insertion and skew, lane tables, flat timing, the reset simulation and the scan shift |

`build/` holds every result and is not committed.
