source $::env(FLOW_DIR)/scripts/open.tcl
source $::env(FLOW_DIR)/outline.tcl

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M8 and M9 carry no signals, so each is a dense mesh of both rails that any
# bump lands on. The top draws about 370 mW, 16 mA a bump, and with one 1.6 um
# strap a rail under each row of bumps the static drop reached 11.6%.
set mesh_width 1.6
set mesh_pitch 5.4
set mesh_offset 1.0

# strip: rails on M1 and M2, straps on M5 and M6 as in the partitions; over the
# whole die, M7 straps that cross the partitions' M6 pins, and the M8 and M9 mesh
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.512 -pitch 10.8 -offset 2.7 -extend_to_boundary
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
  -pitch $mesh_pitch -offset $mesh_offset -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
  -pitch $mesh_pitch -offset $mesh_offset -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# pdngen's default cut arrays break the via spacing rules above M6
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# partitions: their M6 pins meet the M7 straps
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells link_port -grid_over_boundary
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# landing buffers: each draws about 7.5 mW by its Liberty, and with only the
# strip's M5 straps over it (one 0.12 um strap a rail) it dropped 22.6 mV. Six
# M5 straps a rail over each macro stop 2 um short of its pin edge, which is
# the west edge of the lower macro (R0) and the east edge of the upper (MY).
foreach {orient offset} {R0 2.2 MY 0.2} {
  define_pdn_grid -name landing_$orient -voltage_domains CORE -macro -cells fakeregfile_64x64 \
    -orient $orient -halo {1.0 1.0 1.0 1.0}
  add_pdn_stripe -grid landing_$orient -layer M5 -width 0.12 -spacing 0.38 -pitch 1.0 \
    -offset $offset -number_of_straps 6
  add_pdn_connect -grid landing_$orient -layers {M4 M5}
  add_pdn_connect -grid landing_$orient -layers {M5 M6}
}

# turned on their side, the macros' M4 rails run north-south, so each gets an
# M5 strap of the nearest legal width (0.12 um) centred over it. The rails
# repeat every 1.536 um, and pdngen takes the offset to a strap's centre line,
# which is the rail's (VSS at 0.096 and VDD at 0.864 um from the unturned
# macro's south edge)
foreach {orient vss_offset vdd_offset halo} {R90 0.256 1.024 {1.0 0.0 1.0 1.0} R270 0.096 0.864 {1.0 1.0 1.0 0.0}} {
  define_pdn_grid -name landing_$orient -voltage_domains CORE -macro -cells fakeregfile_64x64 \
    -orient $orient -halo $halo
  add_pdn_stripe -grid landing_$orient -layer M5 -width 0.12 -pitch 1.536 -offset $vss_offset -nets VSS
  add_pdn_stripe -grid landing_$orient -layer M5 -width 0.12 -pitch 1.536 -offset $vdd_offset -nets VDD
  add_pdn_connect -grid landing_$orient -layers {M4 M5}
  add_pdn_connect -grid landing_$orient -layers {M5 M6}
}

pdngen

# supply pins on M9 only, where the bumps feed the grid; pdngen also puts
# shapes in the pin wherever a rail or a strap meets the die edge
set pin_layer [[ord::get_db_tech] findLayer M9]
foreach net {VDD VSS} {
  foreach bterm [[$block findNet $net] getBTerms] {
    set kept {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $pin_layer} {
          lappend kept [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach box $kept {
      odb::dbBox_create $bpin $pin_layer {*}$box
    }
    $bpin setPlacementStatus FIRM
  }
}

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $::env(FLOW_OUTPUT)
