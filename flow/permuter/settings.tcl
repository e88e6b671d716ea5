# routing
set signal_layers M2-M7
set clock_layers M4-M7

# Detailed routing of the top runs to the router's end, as at the
# partition. With the routing reserve of the global-route stage its passes
# take 45 to 70 minutes each with ten threads and cut the violations from
# 29,739 to 7,271, 5,575 and 947 (runs/top_route_passes.rst), so the stage
# takes several hours; the router keeps nothing if it is stopped.
set route_iterations 64

# floorplan: at 56% the strip did not route. The first pass of detailed
# routing left 80,091 violations, four times the partition's count per cell,
# in the columns of the centre landing pairs, where the macros take M2 and M4
# from 28 um of the strip. Taller by 42 rows, the strip gives those columns
# 43% more east-west tracks at the cost of 6% of the die.
set top_routing_rows 42

# floorplan trials at the specification's 56% (runs/top_outline.rst): padding
# in sites on each side of every cell at each legalization, the landing pairs'
# row in the strip (middle or north, the north one under the write-port pins),
# and the routing-list pins at the centre or beside the AHB-Lite group
set cell_padding 0
set landing_row middle
set routing_list_pins centre

# each write port's 160 pins: over the pair's own 18.6 um, the first pass of
# detailed routing left 7,588 markers within 5 um of the eight groups, most of
# them M2 end-of-line and short markers among the output registers and hold
# cells that crowd under the pins (runs/top_closure.rst); 30 um takes the
# groups over most of the edge that lies free between them
set write_pin_span 30.0

# placement headroom over the densest feasible spread: at 0.10 the global
# routes of the top on the rebuilt partition read core_clk setup -82.6 ps
# (160 endpoints); at 0.04, with all else the same, -32.6 ps (40)
set density_margin 0.04

# timing-driven global placement rebuffers every net at each checkpoint, which
# took over five minutes a tenth of the nets here; repair_design follows anyway
set timing_driven 0

# setup repair before the tree spends itself here on paths that only the
# combined scan and functional constraints create (1,200 endpoints in ten
# minutes), so it waits for the tree
set repair_setup 0

# scan chains by clock domain, numbered as the scan ports
set scan_chains {core_clk {0 1 2} hclk 3}

# clock tree: the landing macros wait off the tree and join the register
# tree's leaves; the partitions get their own trunk in the level's hook
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set tree_macros fakeregfile_*
# the rule of twice the spacing on the core_clk and bus_clock trunks only:
# the trees below the 185 clock gates are short, and where the packer's slot
# gates sit together their ruled nets crowded the corner that held 477 of
# the route's 575 violations after its pass 8 (flow/scripts/clock_ndr.tcl)
set gated_tree_ndr 0
set hold_margin 10

# the partitions' registers against the top's at the tree stage, in ps: on
# placement estimates the tree stage put the partitions' registers 9.6 ps
# after the top's mean (426.3 against 416.7 ps), and routed and extracted
# they sat 25.1 ps before it (424.0 against 449.1 ps at SS), since the top's
# clock wires came out longer than estimated; the core_clk skew across the
# levels was then 108.5 ps, the partitions' earliest registers at one end
# (runs/top_closure.rst). Aimed 30 ps later, the partitions' outputs lose as
# much setup into the top's clock-gate enables, whose worst path already
# missed by 37.3 ps on that top, so the trunk keeps aiming at the top's
# estimated mean until those paths have the margin.
set partition_clock_offset 0.0

# early derate on the partitions' view arcs for hold repair (see repair_timing below)
set view_hold_derate 0.7

# core_clk alone sets the latency for the shared test clock; hclk keeps its own
# short tree, since following core_clk would take it past its 350 ps cap
set tree_clocks {core_clk}

# repair after the tree, at global route and on the routed database: the stages read the functional
# constraints alone, since the combined pass with scan_clk on the same tree
# made hold repair stall over 11,000 endpoints; one unbounded setup pass ran
# past 12 minutes, so setup repair is held to two passes; hold repair that
# reaches its buffer budget leaves the rest to the reports
if {[info exists ::env(FLOW_STAGE)] && $::env(FLOW_STAGE) in {cts global_route hold_shift eco}} {
  rename repair_timing repair_timing_full
  proc repair_timing {args} {
    # With both corners in one session the forwarded clocks take the fast
    # corner's latency against slow data, so their data ports read about 125 ps
    # short in both checks. Their nets are fixed and sign-off judges the window
    # a corner at a time, so repair leaves them out.
    set window [get_ports p*_tx_data*]
    set_false_path -to $window
    # In shift mode the link data inputs reach only the capture flops' D
    # pins, which scan_en holds off, but the partition's timing view cannot
    # carry that case analysis and asks for hold against scan_clk, 630 ps
    # in. Repair put a chain on every one of the 1,152 inputs, up in the strip
    # and back, and global routing then overflowed on M3, M5 and M7 over the
    # partitions.
    set link_inputs [get_ports p*_rx_data*]
    if {$::env(FLOW_STAGE) eq "hold_shift"} {
      set_false_path -hold -from $link_inputs
    }
    if {"-setup" in $args} {
      repair_timing_full {*}$args -repair_tns 100 -max_passes 2 -skip_gate_cloning
    } elseif {$::env(FLOW_STAGE) eq "global_route"} {
      # Each hold buffer here routes the whole die again to update its
      # parasitics, and the first round over 4,302 endpoints had not ended
      # after 12 minutes. The tree stage and the shift stage ahead of this
      # one repair hold on placement estimates.
      puts "repair_timing: hold repair left out at global route"
    } else {
      # The platform bars the HB delay cells with every other weak cell. A
      # BUFx2 gives about 15 ps at the fast corner, so the tree stage's hold
      # repair strung 12,780 of them, 6,023 chains on scan inputs alone, and
      # their pins crowded the strip; hold repair may use the delay cells.
      set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_R]
      unset_dont_use $delay_cells

      # The partition's timing view holds one delay table an arc, that of
      # its slowest path, so hold here saw the partitions' outputs late: on
      # the routed top a partition's output came 131 ps after its clock pin
      # in flat timing, where the fast view gives 189 ps, and flat hold read
      # -34.0 ps on 546 paths from the partitions' registers that the top
      # alone passed (runs/top_closure.rst). Hold repair takes the
      # partitions' arcs early at 0.7 of the view, on top of the 5% derate.
      set partition_cells [get_cells u_port*]
      set_timing_derate -early -cell_delay [expr {0.95 * $::view_hold_derate}] $partition_cells

      # On the routed top the landing macros' address pins lead the hold
      # misses, and a buffer there breaks setup, so repair stopped after four
      # buffers with 1,062 endpoints left. The registers are repaired first,
      # with the macro pins set aside, and the macro pins after. At the tree
      # stage the same order keeps the macros' delay off the nets that they
      # share with registers: the worst setup path of the recorded top ran
      # from a write port's ready input through two hold cells that served
      # its read address, on the way to a clock gate's enable. The shift
      # stage follows the same order: on the build of a9085bd it put a hold
      # cell on the shared net of each of the eight ready inputs, in front
      # of the clock gates' enables, and the worst setup path at global
      # routing ran through one of them.
      if {$::env(FLOW_STAGE) in {cts hold_shift eco}} {
        set macro_pins {}
        foreach pin [get_pins -of_objects [get_cells -hierarchical *u_sram.u_*] -filter "direction == input"] {
          if {![string match *clk [get_full_name $pin]]} {
            lappend macro_pins $pin
          }
        }
        set_false_path -hold -to $macro_pins
        if {[catch {repair_timing_full {*}$args -max_buffer_percent 15} message]} {
          puts "repair_timing: $message"
        }
        unset_path_exceptions -hold -to $macro_pins
      }
      if {[catch {repair_timing_full {*}$args -max_buffer_percent 15} message]} {
        puts "repair_timing: $message"
      }
      set_timing_derate -early -cell_delay 0.95 $partition_cells
      set_dont_use $delay_cells
    }
    unset_path_exceptions -to $window
    if {$::env(FLOW_STAGE) eq "hold_shift"} {
      unset_path_exceptions -hold -from $link_inputs
    }
  }
}

if {[info exists ::env(FLOW_STAGE)] && $::env(FLOW_STAGE) in {global_route hold_shift eco}} {
  # The partitions stay fixed so that the link outputs keep their direct nets
  # to the ports, but repair must still buffer the nets into their inputs:
  # with them fixed, repair_design stopped on u_port7/ctrl_rx_ready (RSZ-3006).
  # The link output nets are fixed themselves.
  set ::partitions {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] && [[$inst getMaster] isBlock]} {
      lappend ::partitions $inst
    }
  }
  foreach command {repair_design repair_timing} {
    rename $command ${command}_fixed
    proc $command {args} [format {
      foreach inst $::partitions {
        $inst setDoNotTouch 0
      }
      set status [catch {%s_fixed {*}$args} message]
      foreach inst $::partitions {
        $inst setDoNotTouch 1
      }
      if {$status} {
        error $message
      }
    } $command]
  }
}
