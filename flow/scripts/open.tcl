set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(FLOW_LEVEL)
set_thread_count $::env(FLOW_THREADS)

# physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(FLOW_MACRO_LEFS) {
  read_lef $lef
}

# slow corner for setup, fast for hold; the typical one only for the partition's views
source $platform/liberty_suppressions.tcl
set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : "slow fast"}]
define_corners {*}$corners
foreach corner $corners {
  set code [dict get {slow SS fast FF typ TT} $corner]
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $code]
    }
  }
}
# typical-only views serve both corners; the fast corner reads a renamed copy,
# since one library name can belong to one corner only
set views [file dirname $::env(FLOW_OUTPUT)]/views
file mkdir $views
foreach lib $::env(FLOW_MACRO_LIBS) {
  set name [file rootname [file tail $lib]]
  set source [open $lib]
  set text [read $source]
  close $source
  foreach corner $corners {
    regsub {library\s*\(\s*[^)]+\)} $text "library(${name}_$corner)" text
    set copy [open $views/${name}_$corner.lib w]
    puts -nonewline $copy $text
    close $copy
    read_liberty -corner $corner $views/${name}_$corner.lib
  }
}
foreach corner $corners {
  set variable FLOW_BLOCK_LIBS_[string toupper $corner]
  if {![info exists ::env($variable)]} {
    continue
  }
  foreach lib $::env($variable) {
    read_liberty -corner $corner $lib
  }
}

# design
if {[file extension $::env(FLOW_INPUT)] eq ".odb"} {
  read_db $::env(FLOW_INPUT)
} else {
  read_verilog $::env(FLOW_INPUT)
  link_design $level
}

# after the tree the constraints count port delays from the tree's mean arrival
if {[file extension $::env(FLOW_INPUT)] eq ".odb" &&
    [odb::dbBoolProperty_find [ord::get_db_block] clock_tree_built] ne "NULL"} {
  set ::clock_tree_built 1
}
foreach sdc $::env(FLOW_SDC) {
  puts "reading $sdc"
  read_sdc $sdc
  puts "read $sdc"
}
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}

# clock nets are estimated on M5, whose resistance is well below the platform's clock figure
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
source $::env(FLOW_DIR)/$level/settings.tcl
if {[info exists cell_padding] && $cell_padding > 0} {
  set_placement_padding -global -left $cell_padding -right $cell_padding
}
if {[llength [$block getTrackGrids]]} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}
