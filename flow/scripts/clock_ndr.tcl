# gated_tree_ndr_off: takes the clock tree builder's non-default rule (twice
# the spacing) off every net of the trees below the clock gates, down through
# their buffers, and returns those nets. The trunk above the gates keeps it.
#
# The builder gives the top levels of every tree the rule, each gate's own
# tree included. On the top, built so (a9085bd), 364 of its 377 such nets
# were below a gate, 265 of them under 20 um and 184 under 5 um, where twice
# the spacing buys nothing against coupling; where the packer's slot gates
# sit together, 135 of them lay within 25 by 14 um, and 477 of the route's
# 575 violations after pass 8 lay in that corner, 313 of all 575 on clock
# nets (runs/top_closure.rst).
proc gated_tree_ndr_off {} {
  global block
  set cleared {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set pending {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        lappend cleared $net
      }
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUFx* [[$load getMaster] getName]]} {
          continue
        }
        set output [[$load findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  puts "clock rule: [llength $cleared] nets below the clock gates keep the default rule"
  return $cleared
}
