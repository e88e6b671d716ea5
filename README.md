# Expert-dispatch permuter

The permuter is the block of a mixture-of-experts accelerator chiplet that
sends each token's row to the chiplets holding its two experts and lands the
rows that the other eight chiplets of the package send here. It is built in
ASAP7 at a 1.1 GHz core clock as one top level, `permuter`, holding eight
copies of the hardened partition `link_port`, one per die-to-die link, and
32 SRAM macros. The specification is [doc/plan.rst](doc/plan.rst), its ports
and registers are in [doc/interface.rst](doc/interface.rst), and the review
of the plan is [doc/design_review.rst](doc/design_review.rst).

<img src="doc/images/permuter_place.png" width="520" alt="placed top level">
<img src="doc/images/link_port_place.png" width="80" alt="placed partition">

The placed top (eight partitions along the south edge, the landing-buffer
pairs in the strip above each partition's receive half) and the placed
partition (send-buffer macros on its west edge, link pins on its south edge).

**Status: not signed off.** Both levels are synthesized and placed at full
size. Clock trees, routing, GDS and the full sign-off run are not built yet.

## Targets and results

Figures come from commit `a43fc32` unless a row says otherwise; runs are
recorded in [runs/](runs/README.rst). Placement figures are with ideal
clocks, SS for setup and FF for hold, and rest on the typical-only SRAM
views, so they are estimates.

| Target (the specification's) | Limit | Measured | Run | State |
|---|---|---|---|---|
| Ingress, core cycles per row pair | at most 256 | 256 | bench `test=workload` | met on RTL |
| Link rate, payload bits per link cycle, 5 ns and 7 ns peers | at least 128 | 128 | bench `test=link_rate` | met on RTL |
| Landing release to credit on TX pins | at most 12 core cycles | 4.3 | bench, every run | met on RTL |
| RX pins to landing-buffer write | at most 12 core cycles | 7.27 | `make rx-latency` | met on RTL |
| Back-to-back rows to one port | 281.6 core cycles per row | 281.3 | bench `test=stress` | met on RTL |
| Mutants caught, all / control | 85% / 70% | 83.3% / 80% | `signoff --only mutants` | open (pending) |
| Partition size | about 23,000 cells | 20,394 synthesized, 18,878 placed | flow | estimate |
| Top size (own logic) | about 18,000, at most 54,000 logic cells | 44,000 synthesized, 47,216 placed | flow | over the estimate |
| Whole design | about 202,000 placed cells | 198,240 (8 x 18,878 + 47,216) | flow | met |
| Partition utilization at the start | 62% | 62.0%, 61.1% after global placement | `make ci-flow` | met |
| Top utilization at the start | 56% | 55.9% | `make place-permuter` | met |
| Outline | about 2:1 | 387.07 x 181.71 um, 2.13:1 | floorplan | met |
| Channels | at most 10 um | 0 um (partitions abut) | floorplan | met |
| SLVT share | at most 32% of cells | 7.6% partition, 8.8% top | placement | met |
| Partition placed setup | within about 5% of each period | core_clk +169 ps, tx_clk +272 ps, rx_fclk +299 ps | `make place-link_port` | met |
| Partition placed hold | | core_clk -13 ps (28 endpoints, before the tree) | same | open |
| TX window against tx_fclk | ±30 ps | -101 ps with ideal clocks | same | open: needs the clock tree |
| Top placed setup, core_clk | within about 5% | -221 ps (513 endpoints) | `make place-permuter` | open |
| Top placed setup, rx_fclk and hclk | within about 5% | +414 ps, +612 ps | same | met |
| Top routability | no overflow | 27.4% of tiles overflowed at global placement | same | open |
| Clock insertion, skew, IR drop, DRC, LVS, lane tables | as the specification | not built | | open |
| Sign-off at both levels | SIGNOFF PASS | early runs only: PARTIAL with lock, sdc, constrained, exceptions and taps passing at both levels | `make test` | open |

The plan's top estimate of 18,000 cells was low: its routing counts, offset
sums, landing frame tables and write-port registers alone hold about 8,000
flip-flops. `EXPERTS` stays at 8, which gives the total nearest 202,000 cells.

## What is closed and what is open

Closed on this commit:
- the specification, the interface and the review table, with the rules that
  the protocol models called for;
- the Python reference model (`model/`), its tests and the golden frames that
  the bench checks itself against (`tests/cases/`, written by
  `tests/gen_cases.py`);
- the RTL of both levels, and the self-checking bench: nine runs, all passing
  on the RTL;
- the Murphi models of the message protocol and the landing pipeline
  (`make model`, outside CI);
- constraints for the `func` and `shift` modes at both levels, and the
  sign-off configurations;
- the flow through placement at both levels, with scan flops swapped in and
  chains stitched by location, and the floorplan check.

Open:
- The protocol rules 1 to 5 and 7 of the plan (Rules from the protocol model)
  are specified and model-checked but not yet in the RTL or the bench.
- The forwarded-clock window, the clock trees, routing, GDS, views, IR drop
  and the full `signoff run` at both levels.
- Coverage is not yet in CI. Mutants run in CI and miss their bar by one
  mutant; the survivors are listed in `signoff/pending` and need better tests.
- The top's placed timing and routability. Registering the control-frame
  payload (`d2cd7ce`) took core_clk from -442 ps to -221 ps; the worst path
  is now the responder's read of the stored COUNTS (an 8-to-1 selection of 128
  bits into its row register), which needs a pipeline stage. Global routing
  of the top overflows on its horizontal layers (runs/ has the figures and
  the cause).
- The flow's combined SDC still stacks the tester's output delay on the bound
  of ``link_rst_req`` and of the reset synchronizers' test bypass, which shows
  only in the flow's "path delay" group.
- The TX multicycle (0 for setup, -1 for hold, from tx_clk to the forwarded
  tx_fclk) compares the data with the clock launched on the same edge, as the
  specification's ±30 ps window asks; it has no bench assertion or proof yet.

## Use

The project needs the installed tools of its machine: `signoff` (the
project's sign-off command), OpenROAD-flow-scripts in `$FLOW_HOME` with the
ASAP7 platform, OpenROAD, Yosys, Verilator and Python 3 with pytest.

| Command | What it does |
|---|---|
| `make test` | what CI runs: model tests, case check, `signoff` lock, design, bench and mutants, the RX latency bench, `link_port` through global placement with its checks, and the early sign-off run of each level |
| `make place-link_port`, `make place-permuter` | the flow through placement of one level; every stage saves a database in `build/flow/LEVEL/` |
| `make model` | the Murphi protocol models (needs Debian's `rumur`) |

`build/` holds every result and is not committed.
