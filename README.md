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
from the final database of `de86ff4`) and the placed partition (send-buffer
macros on its west edge, link pins on its south edge).

**Status: the partition is signed off, the top is not.** The partition
`link_port`, rebuilt with the rule 3 change (`runs/link_port_rebuild.rst`),
is routed, filled and streamed to GDS, with its views written from the
routed database, and its full `signoff run` ends SIGNOFF PASS (29 checks
pass, none pending), on the partition built again from synthesis at
`bb9d73a` (`runs/excerpts/link_port_signoff_rebuilt.txt`) and, with the
same figures, on the partition built from synthesis on a new machine with
the flow of `de86ff4` (`runs/top_port_buffers.rst`). It is two rows
taller than before (6,296.7 um2 against the 6,300 um2 goal).

The top, built from synthesis on the current RTL with the rebuilt
partition's views, is routed with no router violation, filled, extracted
and streamed to GDS with the flow of `de86ff4`, whose global-route stage
buffers the top's ports ahead of its repair (`runs/top_port_buffers.rst`).
Synthesis to global routing took about 30 minutes with ten threads, and
the detailed route ended on its own after nine passes in 58 minutes with
13 threads; the tree stage keeps the tree builder's double spacing rule to
the clock trunk. Its full `signoff run` at `de86ff4` leaves slack,
electrical, clocks and the die-area goal open, each a row of
`signoff/pending` with its figure and cause, and passes the other 25
checks, routing, DRC, the trace of the wiring and the levels check among
them: SIGNOFF OPEN (`runs/excerpts/permuter_signoff.txt`). Against the build of `de4132e`
(`runs/top_mended.rst`), the slew misses fell from 118 pins at SS to 84 and
none is on a port's net, while the worst setup slack went from -78.4 to
-115.1 ps on the same route-counter path and the hold misses grew a few ps.
Its strip is 42 rows taller than the specification's 56%
starting utilization gives (46.4% at the start, 54.0% after routing); five
attempts at 56% did not route (`runs/top_outline.rst`), and with the
rebuilt partition, two rows taller, a die at 56% would exceed the
71,500 um2 goal by 194 um2 as well.

Earlier top builds, on the RTL before the top-level mends of `8225c52`,
are recorded in `runs/top_grid.rst` and `runs/top_closure.rst`: the
recorded top of `e818d4d` (one route pass, 29,739 violations, GDS not
clean) and the `a9085bd` build on the rebuilt partition, whose route was
stopped at 332 violations after ten passes. Their databases were lost with
the machine that built them.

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
(`runs/link_port_rebuild.rst`); the partition built again from synthesis at
`bb9d73a` repeats them. Top figures come from both levels built from synthesis
with the flow of `de86ff4` (RTL of `8225c52`), from `signoff run
signoff/permuter.toml --record` on that top, and from `make -k own-checks
CHECKS_STAGE=final` on that routed top and the partition
(`runs/top_port_buffers.rst`). The partition's bench, coverage and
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
| Top starting utilization | 56% | 46.4% at the start and 54.0% after routing, on a strip 42 rows taller than 56% gives; five attempts at 56% did not route: with the landing pairs back to back, global routing stays congested at port 4's pair (padding, pairs at the north edge, routing-list pins in the west); stacked pairs turned on their side clear global routing but put the macros' pins out of the router's reach | top floorplan, `make check-utilization`; `runs/top_outline.rst` | open |
| Die area, partition / top | at most 6,300 / 71,500 um2 | partition 6,296.7 (48.384 x 130.14 um); top 76,083 (387.072 x 196.56 um), and 71,694 at 56%, above the goal, since the rebuilt partition is two rows taller | floorplan | partition met, top open |
| Top insertion, core_clk, every sink, and skew across the levels | at most 595 ps, 100 ps | 451.7 to 605.8 ps at SS over 25,515 sinks of both levels, the latest behind a landing buffer's clock gate; skew 154.1 ps | `make check-clocks` (flat, extracted) | open |
| Top routability | no overflow | 0 (28.39% of the resources used), with a reserve of 0.35 on M2 and 0.25 on M3 | top global route | met |
| Top detailed routing | 0 violations | 0 after nine passes of the router (25,347, 5,759, 4,149, 250, 31, 15, 10, 10, 0), 58 min with 13 threads; sign-off's routing check and the trace of the wiring (lvs) pass | route stage; `signoff run` permuter, routing and lvs | met |
| Top routed timing, core_clk setup SS / hold FF | 0 | -115.1 ps (23 endpoints) / -42.6 ps (173), and hold -34.1 ps (21) at SS, -39.2 ps (71) at TT, after 173 flavor swaps; the hold misses are the landing macros' read addresses behind the write ports' ready inputs | `signoff run` permuter, slack | open |
| Top shift mode, hold / removal SS | 0 | -74.0 ps (95 endpoints, scan inputs) / -17.4 ps (10, link resets into their synchronizers) | same | open |
| Top slew, SS / TT / FF | 0.32 ns | 84 / 4 / 1 pins over, worst 0.428 ns at SS, on 13 nets inside the top's logic and the scan clock's port net | `signoff run` permuter, electrical | open |
| Port buffers at the top | every digital port | every port meets only buffers, inverters or partition pins (1,728 buffered at the top, 2,336 on partition pins); sign-off counts the 2,320 link ports that meet a partition's pin as unbuffered, since it reads the partition as its timing view | `make check-port-buffers`; `signoff run` permuter, electrical | met by the own check; a `tool:` row in sign-off |
| TX window at the top's pins, SS | ±30 ps | through the partition's view: setup -8.5 ps, hold -12.3 ps (1,152 endpoints); flat, extracted: every TX bit within 4.2 ps of tx_fclk | same; `make check-lanes` | met flat; a `tool:` row in sign-off, since the view cannot carry the common tx_clk path |
| Scan shift through every chain of the final netlists | every chain | link_port 3 chains, permuter 28 chains, 256 bits each, SCAN SHIFT PASS | `make check-scan-shift` | met |
| Lane tables from the extraction, TX offset / RX spread | ±30 ps / 60 ps | every port: TX within 4.2 / 3.5 / 3.0 ps and RX spread at most 32.0 / 22.6 / 17.4 ps at SS / TT / FF (`runs/excerpts/lanes_final_*.csv`) | `make check-lanes` (flat) | met |
| Flat timing, routed top with the routed partition | 0 | func SS setup -115.1 ps (15 endpoints), hold -48.4 ps (59); FF hold -45.5 ps (212); shift hold -122.3 ps at SS (345) and -92.0 ps at FF (1,957) | `make check-flat-timing` | open |
| Top IR drop per rail | at most 2% | VDD 1.56%, VSS 1.91% (static, each bump's pad feeding its rail's M9 straps), with the landing macros at their typical views' power | `signoff run` permuter, ir | met |
| Both levels' IR drop added | none of its own (1% and 2% a level) | VDD 1.01% (7.09 mV), VSS 1.08% (7.59 mV): the top's drop at each partition's supply node plus the partition's own worst | `make ir-levels` on the two sign-off runs | recorded |
| SLVT share | at most 32% of cells | 7.2% (17,230 of 240,105) | `make check-slvt` | met |
| Whole design | about 202,000 placed cells (an estimate: 8 x 23,000 + 18,000) | 240,105 (8 x 22,443 + 60,561, routed); the top's own logic synthesizes to 48,202 cells, so its estimate of 18,000 was low | flow; `scripts/unit_sizes.py` | recorded |
| Partition power, TT | none set | 24.1 mW, each send-buffer macro 5.78 mW by its typical view with no power added (an estimate: typical-only SRAM views) | `signoff run` link_port, power | recorded |
| Top power, TT, the eight partitions included | none set | 318.0 mW (an estimate: typical-only SRAM views; each partition at the 24.11 mW of its own run) | `signoff run` permuter, power, at `5bef2a1` | recorded |
| Sign-off at both levels | SIGNOFF PASS | link_port SIGNOFF PASS (29 checks) at `bb9d73a` and again at `5bef2a1`; permuter SIGNOFF OPEN at `5bef2a1` (flow of `de86ff4`) with 25 checks passing and slack, clocks, electrical and goals open, each on its pending row | `runs/signoff.csv`, `runs/excerpts/*_signoff*.txt`, `runs/top_port_buffers.rst` | link_port met, permuter open |

## What is closed and what is open

Figures below name their runs in `runs/`; the top's come from the build of
`runs/top_port_buffers.rst` (flow of `de86ff4`).

Closed:
- the specification, the interface and the review table; the reference
  model and golden frames; the Murphi models (`make model`, outside CI);
- the RTL of both levels, frozen at `85f50d0` with the assertion guards of
  `304986e`, the rule 3 change of `b78926a` and the top-level mends of
  `8225c52`; the bench, twelve runs passing, with coverage and mutants in
  CI, and the reset sweep over 100 seeds (`make reset-sweep`, outside CI);
  the TX launch proof (`make tx-proof`); the reset-fanout check of the
  synthesized top (`make reset-fanout`, outside CI);
- the partition through clock tree, a shift-mode hold stage, routing, fill,
  extraction and GDS at the current RTL, its views one corner a session
  from the routed database, and its full sign-off run, SIGNOFF PASS;
- the top on the current RTL through every stage to GDS on the signed-off
  partition's views: the clock tree with its trunk to the partitions, the
  clock gates' branches balanced against the ungated registers, the landing
  macros' write clocks ahead of the registers and their read clocks at the
  registers' mean; the shift-mode stage ahead of global routing; global
  routing with no overflow; a detailed route that ends clean; a power grid
  with an M8 and M9 mesh, straps of its own over each landing macro and the
  bumps' pads as feed points (`doc/plan.rst`, section "Power grid");
- in the top's full sign-off run: routing, DRC, the trace of the wiring
  (lvs), IR drop (VDD 1.56%, VSS 1.91%), gatesim with the partition
  simulated as its RTL, equivalence, crossings and the bench; and the
  project's own checks on the routed top (`scripts/checks.mk`), each seen to
  fail on a bad input: SLVT share, port buffers (`make check-port-buffers`,
  which stands in for sign-off's port-buffer item), lane tables, the reset
  simulation of RTL, synthesized and final netlists, and the scan shift
  through all 28 of the top's chains and the three of the partition.

Open (each failing check is a row of `signoff/pending`):
- Top timing after routing: core_clk setup -115.1 ps at SS (23 endpoints)
  and hold -42.6 ps at FF (173), shift-mode hold -74.0 ps and link-reset
  removal -17.4 ps at SS. The worst setup path runs from the packer's
  `read_first` through 14 SLVT cells into the route counter; it read -78.4 ps
  on the `de4132e` build, whose route differed. The hold misses are the
  landing macros' read addresses behind the write ports' ready inputs,
  whose setup at SS and hold at FF add up below zero at every landing
  buffer, so that no buffer serves both (`runs/top_mended.rst`,
  `runs/top_eco.rst`); the cure is an RTL change that takes the macro read
  off the ready input, which has not been made. After routing only flavor
  swaps run (173 cells); a repair with hold and slew buffers on the routed
  top of `de4132e` left its detailed route at over a million violations 30%
  into the first pass, and was stopped.
- Top slew: 84 pins over 0.32 ns at SS (worst 0.428 ns), 4 at TT and 1 at
  FF, on 13 nets that the global-route stage's repair left: ten `BUFx2`
  outputs into eight loads, two register outputs, one gate, and the scan
  clock's port buffer net to the core clock mux. Buffering the ports ahead
  of that repair took the misses from 118 pins and 0.96 ns to these.
- Port buffers: sign-off counts the 2,320 link ports, which meet the
  partitions' pins directly by design (each partition buffers them), as
  unbuffered, since it reads each partition as its timing view. The row is
  a `tool:` row; `make check-port-buffers` stands in and passes.
- core_clk across the levels: insertion up to 605.8 ps against the 595 ps
  cap and skew 154.1 ps against 100 ps (flat, extracted), with the top's
  registers behind 68 balancing delay buffers of the tree builder.
- Flat timing of both levels: func setup -115.1 ps and hold -48.4 ps at SS,
  hold -45.5 ps at FF; shift hold -122.3 ps at SS and -92.0 ps at FF.
- Top utilization and die area: 46.4% at the start (54.0% after routing)
  against the specification's 56%, and 76,083 um2 against the 71,500 um2
  goal, since the strip is 42 rows taller to route; at 56% the die would be
  71,694 um2 with the rebuilt partition. At 56% the landing pairs back to
  back leave too few east-west tracks at port 4's pair; five attempts did
  not route (`runs/top_outline.rst`).
- The TX window at the top's pins, read through the partition's timing
  view, misses by 8.5 ps (setup) and 12.3 ps (hold) at SS, because the
  top's 5% derate falls on the partition's whole tx_clk tree, which the
  partition's own run and flat timing take off as common path. It stands as
  a `tool:` row, with the partition's sign-off and `make check-lanes` in its
  place (every TX bit within 4.2 ps of tx_fclk). Shift-mode output hold to
  `p5_tx_fclk` reads -49.0 ps under the same row and was not analysed.
- Clock slew over 60 ps on 11 register clock pins at TT (worst 81.5 ps),
  and core_clk port registers up to 84.6 ps from the mean at SS against
  the 45.45 ps allowed, the worst behind a landing buffer's data clock gate.
- `make signoff` from a clean checkout has not been run as one command.
  Both levels were last built by their make rules from an empty build
  folder on a new 15-core machine: the partition in 28 minutes to its GDS
  and views with eight threads (20 of them its route), the top in 27
  minutes from synthesis to global routing with ten threads, 58 minutes to
  route with 13 and 12 minutes more to its GDS; the top's sign-off run took
  42 minutes with 12 jobs.
- Mutant survivors: 5 of 50 in the partition's run (bench of `f4ac4e5`)
  and 6 of 50 at the top (`f8745e7`), above both bars. Three earlier survivors are now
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
