# Expert-dispatch permuter

The permuter is the block of a mixture-of-experts accelerator chiplet that
sends each token's row to the chiplets holding its two experts and lands the
rows that the other eight chiplets of the package send here. It is built in
ASAP7 at a 1.1 GHz core clock as one top level, `permuter`, holding eight
copies of the hardened partition `link_port`, one per die-to-die link, and
32 SRAM macros. The specification is [doc/plan.rst](doc/plan.rst), its ports
and registers are in [doc/interface.rst](doc/interface.rst), and the review
of the plan is [doc/design_review.rst](doc/design_review.rst).

<img src="doc/images/permuter_global_route.png" width="520" alt="top level at global routing">
<img src="doc/images/link_port_place.png" width="80" alt="placed partition">

The top at global routing (eight partitions along the south edge, the landing-buffer
pairs in the strip above each partition's receive half) and the placed
partition (send-buffer macros on its west edge, link pins on its south edge).

**Status: the partition is signed off, the top is not.** The partition
`link_port` is routed, filled and streamed to GDS, with its views written
from the routed database, and its full `signoff run` ends SIGNOFF PASS
(27 checks pass, none pending). The top passes global routing on those
views with no overflow, but its detailed routing does not converge: the
first pass leaves 80,091 violations, and the top's flow now stops after two
passes. The second pass left 44,736 violations after about 110 minutes, and
a setting that let a third pass start kept the routed database from being
written before the run was stopped. The top has no clean GDS and no full sign-off run yet.

**RTL freeze.** The RTL of commit `85f50d0` is frozen: `rtl/` has not
changed since, and a later change needs a reason from a report, a review or
a failing test. The known miss in it is rule 3's abort-credit case (below).

<img src="doc/images/link_port_route.png" width="120" alt="routed partition">

## Targets and results

Partition figures come from the flow of commit `685433c`, which adds
`-nordff` to its synthesis (the stage scripts are those of `e9a76aa`), and
`signoff run signoff/link_port.toml --record` on its routed database
(`runs/link_port_route.rst`, section "Synthesis without read registers"). Top figures come from the scripts of `75a8f90` run on the RTL of
`85f50d0` with the signed-off partition's views
(`runs/top_route.rst`, section "Top on the signed-off partition"); its
detailed routing and the shift-mode findings come from the scripts of
`98e9ef6` (section "Detailed routing and hold ahead of it"). Flat timing is
in `runs/flat_timing.rst`. RTL figures are from `85f50d0` onwards, the RTL
being unchanged; mutant figures come from the bench of `80eb4f1`
(`runs/mutants.rst`).

| Target (the specification's) | Limit | Measured | Run | State |
|---|---|---|---|---|
| Ingress, core cycles per row pair | at most 256 | 256 | bench `test=workload` | met on RTL |
| Link rate, payload bits per link cycle, 5 ns and 7 ns peers | at least 128 | 128 | bench `test=link_rate` | met on RTL |
| Landing release to credit on TX pins | at most 12 core cycles | 4.3 | bench, every run | met on RTL |
| RX pins to landing-buffer write | at most 12 core cycles | 7.30 | `make rx-latency` | met on RTL |
| Mutants caught, all / control | 85% / 70% | link_port 93.3% / 80% (28 of 30, 16 of 20); permuter 86.7% / 85% (26 of 30, 17 of 20) | `signoff run --only ...,mutants` at each level, bench of `80eb4f1` | met |
| Coverage, lines / branches | 90% / 90% | 100% / 100% | same | met |
| Partition routed setup, SS | 0 | core_clk +37.2 ps (flow report) | flow final report | met |
| Partition routed hold, FF | 0 | +3.7 ps (flow report) | same | met |
| TX window against tx_fclk, SS / TT / FF | ±30 ps | setup +4.1 / +8.7 / +10.6 ps, hold +1.9 / +7.0 / +9.9 ps | `signoff run` link_port, slack | met |
| Partition removal, shift mode | 0 | +62.7 ps SS | same | met |
| Partition DRC (router and deck) | 0 | 0 | same | met |
| Partition slew, SS | 0.32 ns | 0 pins over | same, electrical | met |
| Partition utilization after routing | 62% at the start | 61.9% at the start, 68% final, 22,512 placed cells | flow | met |
| Partition IR drop per rail | at most 1% | 0.60% | `signoff run` link_port, ir | met |
| Top insertion, core_clk, every sink | at most 595 ps | 222.7 to 563.5 ps at SS (placement parasitics) | top clock tree | met, estimate |
| Top after the tree, core_clk setup / hold | 0 | -121.7 ps (372 endpoints) / -26.4 ps (200) | top clock tree, flow report | open |
| Top routability | no overflow | 0 after 29 rounds of global routing, no layer reserve below M8 | top global route | met |
| Top detailed routing | 0 violations | 80,091 after the first pass (69 min, 10 threads); 44,736 after the second (about 110 min, 13 threads); no database written | top route, `98e9ef6` | open |
| Top shift-mode hold, global route | 0 | -746 ps on every link input (the partitions' scan_clk pins on 390 um of unbuffered port net); -23.7 ps after the scan trunk and 2,316 buffers of the `hold_shift` stage | `hold_shift` stage log, both corners loaded | open (stage not yet ahead of routing) |
| Top at global route, core_clk setup / hold | 0 | -127.1 ps (165) / -63.1 ps (1,125) | top global route, flow report | open |
| TX window at the top's pins, through the partition's view, SS | ±30 ps | setup -10.7 ps, hold -13.3 ps (global route, one corner loaded) | own sta session | open |
| Flat timing, tree-stage top with the routed partition | 0 | func SS setup -143.7 ps (498 endpoints), SS hold -121.1 ps, FF hold -58.5 ps (2,668); TX window +4.7 / +2.3 ps at SS; shift hold -848 ps | `make check-flat-timing` | open |
| Whole design | about 202,000 placed cells | about 246,000 (8 x 22,512 routed + 66,214 after the top's tree) | flow | estimate |
| Partition power, TT | none set | 27.4 mW (an estimate: typical-only SRAM views) | `signoff run` link_port, power | recorded |
| Sign-off at both levels | SIGNOFF PASS | link_port SIGNOFF PASS; permuter not run past its early checks | `runs/signoff.csv` | link_port met, permuter open |

## What is closed and what is open

Closed:
- the specification, the interface and the review table; the reference
  model and golden frames; the Murphi models (`make model`, outside CI);
- the RTL of both levels, frozen at `85f50d0`; the bench, ten runs passing,
  with coverage and mutants in CI; the TX launch proof (`make tx-proof`);
- the partition through clock tree, a shift-mode hold stage, routing, fill,
  extraction and GDS, its views one corner a session from the routed
  database, and its full sign-off run, SIGNOFF PASS, recorded in
  `runs/signoff.csv` (its rtl check passes since synthesis keeps the
  keystream lookup as logic, `-nordff`);
- the top's clock tree: a trunk to the partitions balanced to their views,
  each clock gate's branch balanced against the ungated registers, the
  landing macros' write clocks ahead of the registers for the macros' hold;
- the project's own checks (`scripts/checks.mk`), each seen to fail on a bad
  input; flat timing has run on the top's tree-stage database with the routed
  partition;
- the bench's stress run, which now also empties every send buffer mid-row
  and catches the send buffer's Gray-code mutant.

Open:
- Mutant survivors: 6 of 50 in the partition's run and 7 of 50 at the top,
  above both bars. For each, `runs/mutants.rst` gives the lines that make
  it invisible at the ports under the specification's inputs (equivalent
  after the minimum reset, or seen only in test mode); none has a test.
- Rule 3 of the plan in full: an ABORT cannot overtake a frame that the
  partition's `port_control` already holds; `+test=protocol +rule=3` fails
  with one error and is not in the listed runs.
- Top detailed routing does not converge on this placement. With no layer
  reserve at global routing (a reserve of 0.1 on M2 kept global routing
  from closing), the router's first pass left 80,091 violations, two thirds
  on M2 and M3; the second left 44,736. The top's flow now stops after those two passes; in this run the iteration setting let a third start, which was stopped, so no routed database was written. GDS,
  views, the full sign-off run, the own checks and flat timing on routed
  data all wait for a routable top (`runs/top_route.rst`, section
  "Detailed routing and hold ahead of it"). The next attempt lowers the
  demand in the centre columns: the packer between the centre's landing
  pairs by a means detailed placement accepts, or more room in the strip
  there. The top has 66,214 cells after the tree against the 36,000 that
  the specification plans, so its outline is to be derived again.
- Top hold: the stages `hold_shift` and `hold_func` repair hold on the
  global routes before detailed routing. In shift mode the partitions'
  `scan_clk` pins get a balanced trunk and hclk's scan input a delay chain
  (every link input had failed shift hold by up to 746 ps, the bus-to-core
  crossings by 454 ps); repair then left -23.7 ps after 2,316 buffers, but
  the incremental global route that follows ran for over three hours, so the
  stages are not yet ahead of routing. Functional hold at global route is
  -63 ps over 1,125 endpoints, with no repair since the tree.
- Top setup after the tree: -127 ps at global route, 143 of the 165
  failing endpoints starting at the `wr*_ready` inputs. The landing macros'
  read clocks and the write-address registers sit on tree leaves 45 to
  140 ps ahead of the registers' mean arrival, against which the ports'
  budgets count; the read clocks are to move later and the ungated leaves
  up to the gated branches.
- The TX window at the top's pins, read through the partition's timing
  view, misses by 10.7 ps (setup) and 13.3 ps (hold) at SS, because the
  top's 5% derate falls on the partition's whole tx_clk tree, which the
  partition's own run takes off as common path (+4.1 / +1.9 ps there).
- Flat timing was run with the top at its tree stage (placement parasitics)
  against the partition's routed extraction; the top was balanced to the
  partition's earlier views, and flat hold misses at both corners follow.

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

`build/` holds every result and is not committed.
