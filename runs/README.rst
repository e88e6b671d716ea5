Runs
====

Each row is one run of the flow or of ``signoff``. Setup figures are at the
slow corner (SS, 5% derate, 10% on the typical-only SRAM views) and hold at
the fast one, with ideal clocks before the clock tree. Overflow is global
placement's share of overflowed tiles. Areas are standard-cell area without
macros. Figures that rest on the typical-only SRAM views are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - Setup WNS / TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells, area
   * - first placement
     - before 9d7c5b1
     - link_port
     - placement
     - core -287 / -16,867, tx -726, rx -700
     - core +4.8
     - not read
     - not run
     - 18,756, 2,807 um2
   * - setup repair before the tree
     - before 9d7c5b1
     - link_port
     - placement
     - core -1,755
     - not read
     - not read
     - not run
     - not read
   * - first top synthesis
     - before 93c0b4d
     - permuter
     - synthesis
     -
     -
     -
     -
     - 68,849 cells (over the 54,000 ceiling)
   * - first top placement
     - before 93c0b4d
     - permuter
     - placement
     - core -1,748 (through partition views), top's own core -701
     - core -1,734
     - 20 to 28%
     - not run
     - 71,439, 10,201 um2
   * - CI flow
     - 4d2db8c
     - link_port
     - global placement and checks
     - not timed
     -
     - 0.78% (151 tiles)
     - not run
     - 61.1% utilization, 1304 floorplan checks, 0 misses
   * - reduced top synthesis
     - 93c0b4d
     - permuter
     - synthesis
     -
     -
     -
     -
     - 44,231 cells, 10,114 um2 with macros
   * - partition placement
     - 93c0b4d
     - link_port
     - placement
     - core +169, tx +272, rx +299, tx_fclk -101 / -12,810
     - core -13.2 (28 endpoints)
     - 0.78%
     - not run
     - 18,878, 3,151 um2
   * - top placement on the reduced RTL
     - 93c0b4d
     - permuter
     - placement
     - core -2,208 (through partition views)
     - core -1,742
     - 31.2% (67,452 tiles)
     - not run
     - 47,506, 8,120 um2
   * - bench and design
     - 6433c10
     - permuter
     - RTL
     - bench 30 of 30 items, row_pair_cycles 256, link_bits_per_cycle 128,
       release_to_credit 4.3
     -
     -
     -
     -

   * - mutants
     - 6433c10 and d2cd7ce
     - permuter
     - RTL
     - 25 of 30 caught (83.3%), control 16 of 20, 12 to 13 minutes at 6 to 8
       threads
     -
     -
     -
     -
   * - top placement with ideal partition views
     - e49c583 (flow), RTL of 6433c10
     - permuter
     - placement
     - core -442 / -249,990 (1,517), rx_fclk +414, hclk +639, tx_fclk -101
     - core -13.7 (59 endpoints)
     - 24.9% (53,770 tiles)
     - not run
     - 46,906, 8,014 um2, die 387.07 x 181.71 um, 55.9%
   * - partition placement
     - e49c583
     - link_port
     - placement
     - core +169, tx +272, rx +299, tx_fclk -101 / -12,810
     - core -13.2 (28 endpoints)
     - 0.58% (112 tiles)
     - not run
     - 18,878, 3,151 um2, SLVT 7.6%
   * - early sign-off
     - a43fc32
     - both
     - global placement
     - PARTIAL: lock, placement (taps), exceptions, sdc, constrained pass at
       both levels
     -
     -
     -
     -

   * - CI dry run and top placement after the payload register
     - a43fc32
     - both
     - placement
     - top core -221 / -38,866 (513), hclk +612, rx_fclk +414; make test
       passed in 40 minutes on a loaded machine
     - core -13.9 (93 endpoints)
     - 27.4% (59,417 tiles)
     - not run
     - 47,216, 7,997 um2

   * - partition to GDS, first pass
     - eaa05f4
     - link_port
     - GDS and views
     - core +67.5, tx_clk +205, rx_fclk +269, TX window -185 (flow session, two corners)
     - +2.3
     - 0 (global route)
     - 0
     - 22,848, 67.6%
   * - partition to GDS, TX window and names
     - e9a76aa
     - link_port
     - GDS, views, sign-off
     - core +39.6 (flow); sign-off TX window +4.4 / +1.9 at SS
     - +2.9
     - 0 (global route)
     - 0
     - 22,712, 67%
   * - top clock tree, two setup passes and hold repair
     - e9a76aa, RTL of 85f50d0
     - permuter
     - clock tree
     - core -167 / -27,597 (396)
     - core -35 (154)
     - not run
     - not run
     - 66,704 cells
   * - top global route, two iterations
     - e9a76aa (see its record)
     - permuter
     - global route
     - not read
     - not read
     - 6,359 (global route)
     - not run
     - 66,704 cells and 1,060 tie cells
   * - flat timing, top at the tree with the routed partition
     - e9a76aa
     - both
     - clock tree (top), GDS (partition)
     - SS core -143.7 (498), TX window +4.7
     - FF core -58.5 (2,668), SS core -121.1, shift SS -848.3
     -
     -
     -
   * - partition, synthesis without read registers
     - 685433c
     - link_port
     - GDS, views, sign-off (SIGNOFF PASS)
     - core +37.2 (flow); sign-off TX window +4.1 / +1.9 at SS
     - +3.7
     - 0 (global route)
     - 0
     - 22,512, 68%
   * - top on the signed-off partition, clock tree
     - 685433c
     - permuter
     - clock tree
     - core -121.7 / -18,414 (372)
     - core -26.4 (200)
     - not run
     - not run
     - 66,214, 10,263 um2
   * - top on the signed-off partition, global route
     - 75a8f90
     - permuter
     - global route
     - core -127.1 / -5,387 (165)
     - core -63.1 (1,125), no hold repair
     - 0 (global route, 29 rounds)
     - not run
     - not read
   * - top on the signed-off partition, detailed route
     - 75a8f90
     - permuter
     - detailed route, first pass at 90%, stopped
     - not read
     - not read
     - 0 (global route)
     - 54,747 at 90% of the first pass
     - not read
   * - top, detailed route to the end of the first pass
     - 75a8f90
     - permuter
     - detailed route, first pass, stopped in the second
     - not read
     - not read
     - 0 (global route)
     - 80,091 after the first pass
     - not read
   * - top, shift-mode hold on the global routes
     - 98e9ef6
     - permuter
     - hold_shift, repair done, incremental global route stopped after three hours
     - not read
     - scan_clk -746 before, -23.7 after 2,316 buffers (both corners loaded)
     - not read
     - not run
     - not read
   * - top, detailed route bounded to two passes
     - 98e9ef6
     - permuter
     - detailed route, stopped in the third pass before writing its database
     - not read
     - not read
     - 0 (global route)
     - 80,091 after the first pass, 44,736 after the second
     - not read
   * - top, one detailed-routing pass on the 54.54 um strip, then final, GDS and sign-off
     - 512b947 with one pass (global route of 98e9ef6)
     - permuter
     - GDS; signoff run, SIGNOFF FAIL (19 checks passed)
     - core -168.6 / -8,758.8 (flow); sign-off SS -168.7
     - core -73.0 (flow); sign-off FF -73.0, shift SS -453
     - 0 (global route)
     - 80,091 after the first pass
     - 71,445 cells, 10,540 um2
   * - top, taller strip, tree stage with the delay cells for hold and the read clocks moved
     - c084ea9
     - permuter
     - clock tree
     - core -19.6 / -85.9
     - core -46.7
     - 27.7% (placement)
     - not run
     - 60,843 cells, 10,085 um2
   * - top, taller strip, shift stage before global routing, first run
     - c084ea9
     - permuter
     - global route stopped by GRT-0116 after 50 rounds
     - not read
     - shift -18.8 after 1,902 cells
     - 70,622 after two rounds (M3, M5 and M7 over the partitions)
     - not run
     - not read
   * - top, taller strip, shift stage without the link inputs, then global route, one detailed-routing pass, final, GDS and sign-off
     - c3664a3
     - permuter
     - GDS; signoff run, SIGNOFF FAIL (22 checks passed)
     - core -67.0 / -1,362.3 (flow); sign-off SS -67.0
     - core -35.5 (flow); sign-off FF -27.4, shift SS -133
     - 0 after the initial routing of global route
     - 38,474 after the first pass
     - 62,914 cells, 10,268 um2
   * - top, repair on the routed database (setup without buffer removal, hold), then its detailed route
     - 2cdf065 (routed top of c3664a3)
     - permuter
     - eco, detailed route stopped by DRT-1231 ten minutes into a whole first pass
     - core -67.0 before, -8.4 / -14.3 after 85 resizes and 3 buffers (extraction)
     - core -39.5 at FF, 4 buffers, 1,062 endpoints left
     - not read
     - not read
     - 979 cells new, resized or moved
   * - top, new M8 and M9 mesh laid on the routed top of c3664a3, final, GDS and sign-off
     - 2cdf065 mesh stage (routed top of c3664a3)
     - permuter
     - GDS; signoff run, SIGNOFF FAIL (20 checks passed; gatesim on a stale pending row, levels on the partition's older report)
     - sign-off SS -63.3
     - sign-off FF -132.8 (shift)
     - 0 (global route)
     - 38,474 after the first pass
     - 62,914 cells, 10,268 um2; IR VDD 3.23%, VSS 3.64%
   * - top from its grid stage: mesh, landing-macro straps, global-route reserve 0.35 / 0.25, one detailed-routing pass, final, GDS and sign-off
     - e818d4d
     - permuter
     - GDS; signoff run, SIGNOFF FAIL (21 checks passed; levels on the partition's report, which its own run was writing, passed afterwards)
     - core -59.1 / -4,229.5 at global route, -67.7 / -4,833.9 (flow final); sign-off SS -67.7
     - core -34.1 at global route, -37.6 (flow final); sign-off FF -37.6, shift SS -73.2
     - 0 after the initial routing of global route
     - 29,739 after the first pass
     - 63,313 cells, 10,307 um2
   * - top of e818d4d, full sign-off repeated with the partition's report in place
     - be240f5 pending rows (routed top of e818d4d)
     - permuter
     - signoff run, SIGNOFF OPEN (22 checks passed)
     - sign-off SS -67.7
     - sign-off FF -37.6, SS -57.8 (10), shift SS -73.2
     - 0 (global route)
     - 29,739 after the first pass
     - 63,313 cells, 10,307 um2; power 368 mW; IR VDD 1.92%, VSS 2.37%
   * - top, hold repair on the extraction with the macro inputs set aside (trial, not routed)
     - be240f5 (routed top of e818d4d)
     - permuter
     - hold repair on the extraction
     - -67.7 before and after
     - -57.8 before, +10.0 after 461 buffers (macro inputs excluded)
     - not run
     - not run
     - not kept
   * - top, detailed route to the router's end on the global routes of e818d4d
     - c1f9f67 route stage
     - permuter
     - detailed route, stopped in pass 6
     - not read
     - not read
     - 0 (global route)
     - 29,739, 7,271, 5,575, 947, 456, 224 after passes 0 to 5
     - not kept
   * - top, tree stage with late clock gates trimmed, shift stage and global route
     - ffea31a
     - permuter
     - global route
     - core -43.8 / -477.3 (tree stage), -55.8 / -3,846.4 (global route)
     - core -49.8 (tree stage), -44.4 (global route)
     - 0 (global route)
     - not run
     - not read; top registers at SS 384.4 to 470.9 ps (tree stage), 385.5 to 480.7 ps (global route)
   * - rule 3 change: bench, coverage and mutants at each level
     - b78926a, then 31d82d4 with its second bench case
     - link_port and permuter
     - RTL
     - link_port 100% / 100%, 28 of 30 and 15 of 20 caught; permuter 99.6% /
       99.4%, 26 of 30 and 17 of 20 (16 of 20 on b78926a); four threads
     -
     -
     -
     -
   * - mutant survivors: tests of the RX clock root in test mode and of an
       OFFSETS held across a batch end
     - f4ac4e5, whose RTL is that of 31d82d4
     - link_port and permuter
     - RTL
     - link_port 100% / 100%, 29 of 30 and 16 of 20 caught; permuter 99.6% /
       99.4%, 26 of 30 and 18 of 20; two cores, 35 and 40 minutes for the
       mutants
     -
     -
     -
     -

   * - top at 56% (54.54 um strip), current scripts, plain; two rounds of global routing
     - c2f6a9e to 239498b
     - permuter
     - global route (probe)
     - not read
     - shift stage -27.3
     - 1,350 (M6 942, M4 300, M2 106), 90% at port 4's landing pair
     - not run
     - not read
   * - top at 56%, attempts a (padding), b (pairs at the north edge), c (routing-list pins in the west)
     - 239498b
     - permuter
     - global route, stopped while still congested
     - not read
     - not read
     - after two rounds 1,520 / 5,866 / 4,448
     - not run
     - not read
   * - top at 56%, attempt b2 (stacked pairs turned on their side)
     - 13204fc, 51839f3
     - permuter
     - detailed route, stopped by DRT-0255 at the turned macros' pins, 40% into the first pass
     - core -80.7 / -6,411.3 (global route)
     - core -43.0 (global route)
     - 0 after 10 rounds
     - 10,576 at 40% of the first pass
     - 62,301 cells
   * - top, attempt a on a strip 20 rows taller (59.94 um, 50.9%)
     - 239498b
     - permuter
     - detailed route, first pass
     - core -95.0 / -3,689.8 (global route)
     - core -93.0 (global route, no hold repair there)
     - 0 after 13 rounds
     - 34,051 after the first pass
     - 61,433 cells
   * - recorded top with no power added to the SRAM macros
     - c2f6a9e limits (routed top of e818d4d)
     - permuter
     - signoff run --only power,ir
     - not run
     - not run
     - not run
     - not run
     - power 344.3 mW; IR VDD 1.55%, VSS 1.94%; landing macros 6.05 to 6.07 mW each

   * - partition rebuilt with the rule 3 RTL, first build
     - b78926a RTL, 2b565db scripts
     - link_port
     - GDS; signoff run stopped after 27 checks
     - core +46.5 (flow)
     - core +2.6 (flow); sign-off shift FF -3.4 (2 endpoints)
     - 16 before the north-west keep-out, then 0
     - 0
     - 22,450 cells, 3,535.1 um2
   * - partition, repair stage on the routed database (shift-mode hold)
     - 1127f94
     - link_port
     - detailed route stopped at 90% of its first pass
     - not read
     - 17 buffers inserted
     - not run
     - 626,918 (the whole block routed again)
     - not kept
   * - partition, shift-mode hold stage with a 12 ps margin
     - c838e86
     - link_port
     - GDS; signoff run stopped after 22 checks
     - core +5.4 (flow)
     - sign-off shift FF -3.85 (1 endpoint)
     - 0
     - 0
     - 22,966 cells, 3,572.7 um2
   * - partition, scan inputs repaired against 20 ps less tester delay
     - 43f209d scripts, signed off at 9e67e76
     - link_port
     - GDS, views; signoff run --record, SIGNOFF PASS (28 checks)
     - core +39.6 (flow), +47.1 sign-off; TX window +4.8
     - core +3.5 (flow), +2.9 sign-off FF; shift FF +2.9; TX window +1.4
     - 0
     - 0
     - 22,443 cells, 3,534.5 um2; 6,296.7 um2 die; IR 0.52% / 0.47%; 24.1 mW

   * - top on the rebuilt partition, committed scripts (strip 42 rows taller, gate trim, north-edge port buffers), to global route
     - 8e7d8ae scripts, partition of 43f209d
     - permuter
     - global route (folder /var/cache/edp/trackK, not routed)
     - core -15.7 / -120.4 (tree stage), -81.3 / -5,297.1 (global route)
     - core -46.1 (tree stage), -27.5 (global route)
     - 0 after 2 rounds
     - not run
     - 63,001 cells; 96 ports buffered; die 387.072 x 196.560 um
   * - the same top, detailed route with 12 threads
     - a8d6942 scripts
     - permuter
     - detailed route, stopped in pass 6 (394 violations at 40%)
     - not read
     - not read
     - 0
     - 30,155 / 6,944 / 5,369 / 986 / 638 / 404 after passes 0 to 5
     - not kept (``top_closure.rst``)
   * - partition, router's incremental mode with only the changed nets' guides
     - a8d6942 repair script, guides of unchanged nets cleared
     - link_port
     - detailed route, first pass (three threads)
     - not read
     - 780 hold buffers (12 ps margin, functional mode)
     - not run
     - 609,817 at 90% of the pass; 1,379 broken nets after it
     - not kept (``top_closure.rst``)
   * - partition, swap stage with forced targets
     - bf15855 swap script
     - link_port
     - swap (routed database, extraction)
     - core +39.6 to +128.5
     - core +3.5 (unchanged)
     - not run
     - unchanged wiring
     - 4,401 swaps; SLVT 6.8% to 12.9%; not kept (``top_closure.rst``)
   * - top on the rebuilt partition, swap stage on the global routes
     - bf15855 swap script, estimates in place of the extraction
     - permuter
     - swap (global-route estimates)
     - core -81.3 (unchanged) / -5,297 to -2,936; failing 294 to 185
     - core -27.5 to -30.4
     - 0
     - not run
     - 225 swaps; SLVT 8.3% to 8.4%; not kept (``top_closure.rst``)
   * - partition, route stage writing a database after each pass
     - e8a1ac7 route script, three passes
     - link_port
     - detailed route, three passes (three threads)
     - not read
     - not read
     - 0
     - 6,542 / 867 / 585, each pass's database read back wired
     - not kept (``top_closure.rst``)
   * - top on the rebuilt partition, write-port pins over 30 um, scan chains restitched by clock leaf, macro inputs' hold after the registers', placement margin 0.10
     - a9085bd scripts with ``density_margin 0.10``
     - permuter
     - global route (folder /var/cache/edp/trackL, not routed)
     - core -82.5 / -1,290.6 (tree stage), -82.6 / -2,057.0 (global route)
     - core -51.9 (tree stage), -38.1 (global route)
     - 0 after 2 rounds
     - not run
     - 55,849 cells after the tree, 58,118 at global route
   * - the same with placement margin 0.04
     - a9085bd scripts
     - permuter
     - global route (folder /var/cache/edp/trackM)
     - core -64.9 / -209.7 (tree stage), -32.6 / -582.0, 40 endpoints (global route)
     - core -53.5 (tree stage), -38.2, 81 endpoints (global route)
     - 0 after 2 rounds
     - not run
     - 55,596 cells after the tree, 58,681 at global route
   * - the same top, detailed route with 12 threads
     - a9085bd scripts
     - permuter
     - detailed route, running when this was written
     - not read
     - not read
     - 0
     - 29,429 / 7,238 / 5,461 / 1,309 / 838 / 664 / 637 / 583 after passes 0 to 7 (37 to 56 minutes each)
     - each pass's database kept in the run's folder (``top_closure.rst``)
   * - the same tree database, shift stage repairing the macros' inputs after the registers'
     - d9a31d9 scripts, from the tree stage of a9085bd
     - permuter
     - global route (folder /var/cache/edp/trackN, not routed)
     - core -36.4 / -560.6, 41 endpoints
     - core -40.6, 87 endpoints
     - 0 after 2 rounds
     - not run
     - 58,679 cells
   * - the top's pass-3 database taken as routed, then grid mesh, swap, final and GDS
     - 7bb9970 route_snapshot script; swap stage of dd0b639, and again with the hook of 3f15810
     - permuter
     - final and GDS (folder /var/cache/edp/trackM/snap), 1,309 router violations left
     - core -58.2 / 49 endpoints before swaps, -37.3 / -130.0, 15 endpoints after (extracted)
     - core -35.2 before swaps, -30.7 / -1,235.4, 89 endpoints after (extracted)
     - 0
     - 1,309 (router, pass 3); antennas 0; deck not run
     - 58,681 cells, SLVT 8.5%; 163 swaps; core_clk 398.9 to 507.3 ps at SS, skew 108.5 ps (``make check-clocks`` on it)
   * - partition, router on from the database of pass 1 in its usual mode
     - a trial script of plain ``detailed_route``, three threads
     - link_port
     - detailed route, passes 0 to 3
     - not read
     - not read
     - 0
     - 768 / 768 / 768 (incremental passes, 12, 12 and 9 minutes) / 27
     - not kept (``top_closure.rst``)
   * - partition, route stage on from the database of pass 1 in the stepped mode
     - b2bf805 route script, three threads
     - link_port
     - route stage with fill and reports
     - core +51.5 (global-route estimates)
     - core +5.4
     - 0
     - 768 (incremental pass) / 36 / 0 after passes 3 and 4; 30 minutes for the stage
     - not kept (``top_closure.rst``)
   * - tree-stage trials for the next build: P (partitions 30 ps later, write clocks 130 ps ahead, hold derate 0.7), Q (P with write clocks on gate-free tree nets), R (hold derate alone)
     - R: the scripts of 55bf0db; P and Q: the same with the changes named, in private copies; P from the floorplan, Q and R from P's placement
     - permuter
     - global route (P, R); shift stage (Q, stopped)
     - P -69.6 / -1,024.1 (56); R -31.8 / -493.0 (43)
     - P -34.8 (65); Q 4,357 endpoints failing before repair; R -38.7 (83)
     - 0 after 2 rounds (P, R)
     - not run
     - P 60,181 cells; R 60,908 cells (``top_closure.rst``)
   * - partition, hold buffers on the routed database routed on (trials E1 to E3)
     - a trial script written from the routed path of eco.tcl (6851db3 keeps its result: hold repair only), four threads, on the signed-off partition's final database
     - link_port
     - detailed route after hold repair; databases not kept
     - not read
     - repair targets were the transmit data outputs' two-corner window artifact (-130.7 ps)
     - not run
     - E1 (845 buffers, 3,686 nets unwired): 2,305 / 235 / 226 / 146 / 144 / 143 / 141 / 137 / 136, stopped; E2 (E1 with the wired nets' guides kept): 796 at 30% of pass 0, stopped; E3 (443 buffers, 885 nets unwired): 712 / 97 / 92 / 0 in 37.5 minutes
     - ``top_closure.rst``, "Repair after routing, tried again on the partition"
   * - the two levels' IR drops added
     - ir_levels.py of 6851db3 on the recorded top's power and IR run and the rebuilt partition's sign-off run
     - both
     - report
     - not read
     - not read
     - not run
     - not run
     - VDD 7.55 mV (1.08%), VSS 8.16 mV (1.17%) at u_port0; the script failed as it should on a run folder without the IR files and on a voltage table without the partition rows
   * - the top's route on from pass 7 of the a9085bd build, stepped mode, 12 threads, four runs
     - route script of the working tree after 94fd73b (runs 1 to 3) and of fc8f9f5 (run 4)
     - permuter
     - detailed route, incremental pass and pass 8 at most; no database written
     - not read
     - not read
     - 0
     - runs 1 and 2: DRT-1231 in the incremental pass (21 and 40 minutes in); run 3 (1,546 nets unwired first): 5,969 after the incremental pass, DRT-1231 in pass 8; run 4 (15 nets unwired first): 1,342 after the incremental pass, DRT-1231 in pass 8 at 40%
     - each stop at a scan flop routed by passes 0 to 7 (``top_closure.rst``, "Routing on from pass 7 of the top")
   * - the top's route on from pass 7 of the a9085bd build with the router's cuts on pins unwired first, stepped mode, 12 threads
     - route script of a3e8565
     - permuter
     - detailed route, incremental pass and passes 8 and 9, ended by the stop file; pass 9's database kept
     - not read
     - not read
     - 0
     - 159 nets unwired; 1,754 after the incremental pass (50 minutes), 575 after pass 8 (102), 398 after pass 9 (60); no DRT-1231
     - 477 of pass 8's and 368 of pass 9's violations in one 10 um square at the packer's slot clock gates (``top_closure.rst``, "Routing on from pass 7 with the cut points unwired")
   * - the top's tree stage with the double spacing rule kept to the clock trunk, to global routing
     - scripts of 6db6edd on the a9085bd build's placement, four threads
     - permuter
     - global route
     - core_clk -28.1 / -641.8 on the global routes
     - -36.1
     - 0 (28.41% of the resources used)
     - not run
     - 364 nets off the rule, 13 keep it; not routed
   * - the top's route on from pass 9 with the trunk-only rule, stepped mode, 12 threads
     - scripts of 6db6edd
     - permuter
     - detailed route, incremental pass and pass 10, ended by the stop file; pass 10's database written by the stage
     - not read
     - not read
     - 0
     - 109 cut-point nets and 364 clock nets unwired; 1,321 after the incremental pass (27 minutes), 332 after pass 10 (32)
     - 73 of pass 10's violations left in the slot-gate square (368 after pass 9) (``top_closure.rst``, "Routing on from pass 9 with the trunk-only rule")
   * - the partition built again from synthesis, and its full sign-off run
     - flow scripts of 6d7374d, the same at bb9d73a, where sign-off ran (partition RTL of b78926a); eight threads
     - link_port
     - GDS and views; ``signoff run``: SIGNOFF PASS, 29 checks
     - sign-off +4.8 (all setup items)
     - sign-off +1.4 (all hold items)
     - 0
     - 0 after route pass 3
     - 22,443, 3,534.5 um2, as the build it repeats
   * - ``make bench`` on the top-level mends
     - f8745e7 (RTL of 8225c52)
     - permuter
     - lock, design, bench (12 runs, 55 s), coverage, mutants: all pass
     -
     -
     -
     -
     - lines 99.6%, branches 99.4%; mutants 26 of 30 and 18 of 20
   * - the top on the mended RTL, from synthesis
     - f8745e7, ``make global_route-permuter FLOW_THREADS=10``
     - permuter
     - global route (47 minutes from synthesis)
     - core_clk -105.8 / -3,758 (205 endpoints, all but 15 from the write ports' ready inputs)
     - -33.4 (79)
     - 0 (28.32% of the resources used)
     - not run
     - 60,501, 10,021.3 um2
   * - trial: the write ports' ready nets kept from hold repair
     - f8745e7 with that change to ``flow/permuter/cts.tcl`` (not kept), from the placement above, six threads
     - permuter
     - global route
     - core_clk -121.6 / -7,663 (346)
     - -31.2 (104)
     - 0
     - not run
     - 60,517, 10,021.6 um2; each ready port then takes an R-flavor port buffer (34.8 ps) and keeps a hold buffer behind its first gate
   * - the top on the mended RTL, detailed route
     - f8745e7, route stage by ``flow/stage.sh`` on the global routes above, eight threads
     - permuter
     - detailed route, ended by the router after pass 5 (1 h 54 min)
     - core_clk -105.8 / -3,753 (205), global-route parasitics
     - -33.5 (80)
     - 0
     - 25,337, 5,426, 4,097, 270, 35 and 0 after passes 0 to 5; antennas 0
     - 60,501, 10,021.3 um2 (``top_mended.rst``)
   * - the top on the mended RTL, after the route: mesh, swaps, final, GDS, full sign-off run
     - de4132e (swap stage of 959f604), ``signoff run --record -j 12``
     - permuter
     - GDS; SIGNOFF FAIL, 22 checks passed, slack, clocks, electrical and goals open, routing, drc and lvs failing only on stale pending rows (removed after it)
     - core_clk -78.4 (18 endpoints) at SS, extracted
     - -40.1 (147) at FF
     - 0
     - router 0; sign-off routing and drc pass (167,181 deck markers in 18 rules that stock blocks break too)
     - 60,501, 10,021.3 um2; IR VDD 1.56%, VSS 1.91% (``top_mended.rst``)
   * - trial: repair on the routed top of the mended RTL (not kept)
     - de4132e with an ``eco`` stage of ``flow/scripts/eco.tcl`` on ``route.odb``, with ``repair_design`` and setup repair, twelve threads
     - permuter
     - detailed route, stopped at 30% of its first pass
     - core_clk -77.6 (39) after setup repair, extraction
     - -40.5 at the landing macros' read addresses after 296 hold buffers
     - 0
     - 1,084,538 at 30% of the first pass (``top_eco.rst``)
     - 771 cells new, resized or moved; 294 slew buffers in 190 nets
   * - both levels from synthesis on a new machine, the top's ports buffered ahead of global routing
     - de86ff4, make rules; partition eight threads, top ten to global routing, 13 to route, 14 after
     - both
     - link_port views as recorded (22,443 cells, 3,534.5 um2, router 0); permuter GDS
     - top global routing -105.7 / -2,225 (152); final, extracted, -115.1 / -1,024 (54)
     - -35.7 (87) at global routing; -40.1 (137) final
     - 0 (28.39% of the resources used)
     - router 0 after pass 8 (25,347 after pass 0), 58 minutes
     - 60,561, 10,037.1 um2 (``top_port_buffers.rst``)
   * - sign-off of that top
     - de86ff4, ``signoff run --record -j 12``, run at 5bef2a1 after the partition's own run (SIGNOFF PASS, 29 checks)
     - permuter
     - SIGNOFF OPEN: 25 passed; slack, clocks, electrical and goals open, each on its pending row
     - core_clk -115.1 (23 endpoints) at SS
     - -42.6 (173) at FF; shift -74.0 (95) at SS
     - 0
     - routing and drc pass
     - slew 84 / 4 / 1 pins over at SS / TT / FF, against 118 / 14 / 13; IR VDD 1.56%, VSS 1.91% (``top_port_buffers.rst``)

Records of the runs that decided something are in this folder, and
``mutants.rst`` holds the mutant survivors.
