source scripts/flat_open.tcl

set window 30.0
set spread_limit 60.0
set folder $checks/lanes_${stage}_$corner
file mkdir $folder
set failures 0

# where the tables come from: the commit of the check and each level's database, as its export recorded it
set source [open $folder/source.txt w]
set commit [exec git rev-parse HEAD]
if {[exec git status --porcelain] ne ""} {
  append commit " (working tree with uncommitted changes)"
}
puts $source "commit $commit"
puts $source "stage $stage, corner $corner, mode func"
foreach level {link_port permuter} {
  set record $checks/$level/$stage.source
  if {![file exists $record]} {
    error "no $record"
  }
  set file [open $record]
  puts -nonewline $source [read $file]
  close $file
}
close $source
set summary [open $folder/summary.csv w]
puts $summary "port,direction,worst ps,limit ps,verdict"

# latest or earliest arrival at a pin from the rising edge of one clock, in ps. Other clocks reach
# some link pins through bounded crossings and must not count.
sta::worst_slack_cmd max
sta::worst_slack_cmd min
proc arrival {pin side clock} {
  set best ""
  set vertex [lindex [$pin vertices] 0]
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lindex [$path tag] 3] ne $clock || [lindex [$path tag] 4] ne "^"} {
        continue
      }
      set time [expr {[$path arrival] * 1e12}]
      if {$best eq "" || ($side eq "max" ? $time > $best : $time < $best)} {
        set best $time
      }
    }
    $paths finish
  }
  if {$best eq ""} {
    error "no arrival of $clock at [get_full_name $pin]"
  }
  return $best
}

foreach p {0 1 2 3 4 5 6 7} {
  # transmit offsets at the pins, late against late and early against early
  set clock_pin [sta::find_pin p${p}_tx_fclk]
  set clock_late [arrival $clock_pin max p${p}_tx_fclk]
  set clock_early [arrival $clock_pin min p${p}_tx_fclk]
  set table [open $folder/port${p}_tx.csv w]
  puts $table "lane,bit,launch flop,late offset ps,early offset ps"
  set launch [dict create]
  foreach end [find_timing_paths -to [get_ports p${p}_tx_data*] -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
    dict set launch [get_full_name [get_property $end endpoint]] [get_full_name [get_cells -of_objects [get_property $end startpoint]]]
  }
  set worst 0.0
  for {set bit 0} {$bit < 144} {incr bit} {
    set name "p${p}_tx_data\[$bit\]"
    set pin [sta::find_pin $name]
    set late [expr {[arrival $pin max p${p}_tx_clk] - $clock_late}]
    set early [expr {[arrival $pin min p${p}_tx_clk] - $clock_early}]
    set worst [expr {max($worst, abs($late), abs($early))}]
    puts $table [format "%d,%d,%s,%.1f,%.1f" [expr {$bit / 18}] $bit [dict get $launch $name] $late $early]
  }
  close $table
  set verdict [expr {$worst <= $window ? "ok" : "FAIL"}]
  if {$verdict ne "ok"} {
    incr failures
  }
  puts [format "port %d tx: worst offset %.1f ps, window +-%.0f ps  %s" $p $worst $window $verdict]
  puts $summary [format "%d,tx,%.1f,%.0f,%s" $p $worst $window $verdict]

  # receive delays less the capture clock's insertion
  set table [open $folder/port${p}_rx.csv w]
  puts $table "lane,bit,capture flop,data delay ps,clock insertion ps,difference ps"
  set captures [dict create]
  foreach end [find_timing_paths -from [get_ports p${p}_rx_data*] -path_delay max -group_path_count 10000 -endpoint_path_count 1] {
    dict lappend captures [get_full_name [get_property $end startpoint]] $end
  }
  set differences {}
  for {set bit 0} {$bit < 144} {incr bit} {
    set name "p${p}_rx_data\[$bit\]"
    set ends [expr {[dict exists $captures $name] ? [dict get $captures $name] : {}}]
    if {[llength $ends] != 1} {
      puts "port $p rx_data\[$bit\] reaches [llength $ends] endpoints, expected one capture flop"
      incr failures
      continue
    }
    set end [lindex $ends 0]
    set data [get_property $end endpoint]
    set points [get_property $end points]
    set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    set insertion [arrival [get_property $end endpoint_clock_pin] max p${p}_rx_fclk]
    set difference [expr {$delay - $insertion}]
    lappend differences $difference
    puts $table [format "%d,%d,%s,%.1f,%.1f,%.1f" [expr {$bit / 18}] $bit [get_full_name [get_cells -of_objects $data]] \
      $delay $insertion $difference]
  }
  close $table
  if {[llength $differences] == 0} {
    puts $summary "$p,rx,,[format %.0f $spread_limit],FAIL"
    continue
  }
  set spread [expr {[tcl::mathfunc::max {*}$differences] - [tcl::mathfunc::min {*}$differences]}]
  set verdict [expr {$spread <= $spread_limit ? "ok" : "FAIL"}]
  if {$verdict ne "ok"} {
    incr failures
  }
  puts [format "port %d rx: spread %.1f ps over %d bits, limit %.0f ps  %s" $p $spread [llength $differences] $spread_limit $verdict]
  puts $summary [format "%d,rx,%.1f,%.0f,%s" $p $spread $spread_limit $verdict]
}
close $summary

if {$failures} {
  puts "check-lanes: $failures port tables out of their window or spread"
  exit 1
}
puts "check-lanes: every port within its window and spread"
