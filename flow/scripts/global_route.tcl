source $::env(FLOW_DIR)/scripts/open.tcl
source $::env(FLOW_DIR)/scripts/dont_use.tcl
set reports $::env(FLOW_REPORTS)

set layer_adjustments {}
if {![info exists hold_margin]} {
  set hold_margin 5
}
if {![info exists port_buffer]} {
  set port_buffer BUFx4f_ASAP7_75t_R
}
set port_buffers_first 0
set hook $::env(FLOW_DIR)/$level/global_route.tcl
if {[file exists $hook]} {
  source $hook
}
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# every input reaches its logic through a buffer or inverter, clocks aside.
# Hold buffers serve most ports, so only the bare ones get a buffer at the
# pin. At the top the partitions' link pins stay on their ports' nets, since
# each partition buffers them inside, but the north-edge inputs that also
# reach the partitions (reset, test and scan) get a buffer in front of them
# too.
proc passes_through {inst} {
  if {[$inst isDoNotTouch]} {
    return 1
  }
  set master [$inst getMaster]
  set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
  return [expr {$cell ne "" && ([$cell is_buffer] || [$cell is_inverter])}]
}

proc buffer_ports {} {
  global block level port_buffer
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set port_master [[ord::get_db] findMaster $port_buffer]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports || $net eq "NULL"} {
      continue
    }
    set north [expr {$level eq "permuter" && ![regexp {^p[0-9]+_} [$bterm getName]]}]
    set bare 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {($north && [$inst isDoNotTouch]) || ![passes_through $inst]} {
        set bare 1
      }
    }
    if {!$bare} {
      continue
    }
    set name [regsub -all {[][]} [$bterm getName] _]
    set buffer [odb::dbInst_create $block $port_master ${name}_input]
    set box [$bterm getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    set buffered [odb::dbNet_create $block ${name}_buffered]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst isDoNotTouch] && $north} {
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $buffered
        $inst setDoNotTouch 1
      } elseif {![$inst isDoNotTouch]} {
        $iterm disconnect
        $iterm connect $buffered
      }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    puts "input [$bterm getName] buffered"
  }

  # at the top every north-edge output leaves through a buffer at its pin,
  # the partitions' scan outputs too; the link outputs leave the partitions'
  # launch registers directly, for the TX window
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$level ne "permuter" || [$bterm getIoType] ne "OUTPUT" || $net eq "NULL" ||
        [regexp {^p[0-9]+_} [$bterm getName]]} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && ([$inst isDoNotTouch] || ![passes_through $inst])} {
        set bare 1
      }
    }
    if {!$bare} {
      continue
    }
    set name [regsub -all {[][]} [$bterm getName] _]
    set buffer [odb::dbInst_create $block $port_master ${name}_output]
    set box [$bterm getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    set buffered [odb::dbNet_create $block ${name}_buffered]
    $bterm disconnect
    $bterm connect $buffered
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    puts "output [$bterm getName] buffered"
  }
}

# a level whose port buffers drive long nets buffers its ports ahead of
# global routing, so that repair sees those nets
if {$port_buffers_first} {
  buffer_ports
  detailed_placement
}
global_route -congestion_iterations 50 -congestion_report_file $reports/global_route.congestion.rpt -verbose

# repair on global-route parasitics, rerouting only what moved
estimate_parasitics -global_routing
global_route -start_incremental

# routed, the weakest output-port drivers read up to 0.37 ns of slew at the slow
# corner against the 0.32 ns limit, so repair keeps a margin
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin

if {!$port_buffers_first} {
  buffer_ports
}
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/global_route.incremental.rpt -verbose

# antennas
if {[check_antennas -report_file $reports/global_route.antennas.txt]} {
  repair_antennas -jumper_only -iterations 3
  check_antennas -report_file $reports/global_route.antennas.txt
}
global_connect

write_db $::env(FLOW_OUTPUT)

estimate_parasitics -global_routing
source $::env(FLOW_DIR)/scripts/report.tcl
