set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set check "phy window $mode $corner"
set reports $::env(PHY_REPORTS)
file delete -force $reports
file mkdir $reports
if {[catch {source [file join [file dirname [info script]] flat_load.tcl]} message]} {
  puts "FAIL $check: $message"
  exit 1
}

set failures {}

proc figure {name value limit ok} {
  puts [format "FIGURE %s %.3f %s %s" $name $value $limit [expr {$ok ? "PASS" : "FAIL"}]]
  if {!$ok} { lappend ::failures "$name [format %.3f $value] against $limit" }
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { fail "$name is not set" }
  return $::env($name)
}

# the PHY's own figures
set register_setup [setting PHY_REGISTER_SETUP]
set register_hold [setting PHY_REGISTER_HOLD]
set insertion [setting PHY_INSERTION]
set ready_delay [setting PHY_READY_DELAY]
set pin_setup [expr {$register_setup - $insertion}]
set pin_hold [expr {$register_hold + $insertion}]
puts [format "PHY window at the pins: setup %.3f ns, hold %.3f ns (registers %.3f and %.3f ns, %.3f ns inside the pin)" \
  $pin_setup $pin_hold $register_setup $register_hold $insertion]

set clock_pin [get_pins -quiet [setting PHY_CLOCK_PIN]]
if {[llength $clock_pin] != 1} { fail "no clock pin $::env(PHY_CLOCK_PIN)" }
set clock_name [get_full_name $clock_pin]
set data_pins [get_pins -quiet [setting PHY_DATA_PINS]]
if {![llength $data_pins]} { fail "no pin matches $::env(PHY_DATA_PINS)" }
set ready_pin [get_pins -quiet [setting PHY_READY_PIN]]
if {[llength $ready_pin] != 1} { fail "no pin $::env(PHY_READY_PIN)" }
set ready_name [get_full_name $ready_pin]

# worst path of a check, in ns, or an empty list when there is no check
# The path object gives the times, and its json report the common path pessimism removed and the arrival at
# each pin, which the path object does not give. The capture clock counts from its own edge, one period after
# the launch for setup.
proc worst_path {side args} {
  set ends [find_timing_paths -path_delay $side {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] != 1 || [[lindex $ends 0] is_unconstrained] || ![[lindex $ends 0] is_check]} {
    return {}
  }
  # a report deletes the path objects of the search before it, so they are read first
  set end [lindex $ends 0]
  set side_period [[[$end target_clk_edge] clock] period]
  set path [dict create period [expr {$side_period * 1e9}] edge [expr {$side eq "max" ? $side_period * 1e9 : 0.0}] \
    arrival [expr {[$end data_arrival_time] * 1e9}] required [expr {[$end data_required_time] * 1e9}] \
    slack [expr {[$end slack] * 1e9}] margin [expr {[$end margin] * 1e9}] \
    clock [expr {[[$end target_clk_path] arrival] * 1e9}] capture_pin [get_full_name [[$end target_clk_path] pin]]]

  set text [captured [list report_checks -path_delay $side {*}$args -format json]]
  foreach key {startpoint endpoint source_clock target_clock} {
    if {![regexp "\"$key\": \"(\[^\"\]+)\"" $text -> value]} { fail "no $key in report_checks $args" }
    dict set path $key $value
  }
  if {[dict get $path source_clock] ne [dict get $path target_clock]} {
    fail "the path to [dict get $path endpoint] crosses from [dict get $path source_clock] to [dict get $path target_clock]"
  }
  if {![regexp {"crpr": ([-+0-9.eE]+)} $text -> crpr] || ![regexp {"slack": ([-+0-9.eE]+)} $text -> slack]} {
    fail "no crpr or slack in report_checks $args"
  }
  if {abs($slack * 1e9 - [dict get $path slack]) > max(0.002, 0.001 * abs([dict get $path slack]))} {
    fail "report_checks $args shows another path than find_timing_paths"
  }
  dict set path crpr [expr {$crpr * 1e9}]
  set first [string first {"source_clock_path"} $text]
  set last [string first {"target_clock"} $text]
  set pins {}
  foreach {-> pin value} [regexp -all -inline {"pin": "([^"]+)",[^\}]*?"arrival": ([-+0-9.eE]+)} \
      [string range $text $first $last]] {
    dict set pins $pin [expr {$value * 1e9}]
  }
  dict set path pins $pins
  return $path
}

# data and valid
# the window is the data arrival against the clock at the PHY's pin with the common path pessimism removed,
# and its limit adds the clock uncertainty, so that the window and the slack agree
set earliest {}
set latest {}
set worst_hold {}
set worst_setup {}
set disagree [dict create]
set lines {}
foreach pin $data_pins {
  set name [get_full_name $pin]
  foreach side {min max} {
    set path [worst_path $side -to $pin]
    if {![llength $path]} {
      lappend failures "$name has no [expr {$side eq "max" ? "setup" : "hold"}] check"
      continue
    }
    if {[dict get $path capture_pin] ne $clock_name} {
      lappend failures "the check at $name is against [dict get $path capture_pin], not $clock_name"
    }
    dict with path {
      set window [expr {$arrival - $clock - $crpr}]
      if {$side eq "min"} {
        set uncertainty [expr {$required - $clock - $crpr - $margin}]
        set limit [expr {$margin + $uncertainty}]
        set expected $pin_hold
      } else {
        set uncertainty [expr {$edge + $clock + $crpr - $margin - $required}]
        set limit [expr {$period - $margin - $uncertainty}]
        set expected $pin_setup
      }
    }
    dict set path window $window
    dict set path limit $limit
    dict set path uncertainty $uncertainty
    if {abs([dict get $path margin] - $expected) > 0.001} {
      dict lappend disagree [format "%s %.3f ns at the pins, the PHY's figures give %.3f ns" \
        [expr {$side eq "max" ? "setup" : "hold"}] [dict get $path margin] $expected] $name
    }
    if {$side eq "min"} {
      if {![llength $earliest] || $window - $limit < [dict get $earliest window] - [dict get $earliest limit]} {
        set earliest $path
      }
      if {![llength $worst_hold] || [dict get $path slack] < [dict get $worst_hold slack]} { set worst_hold $path }
    } else {
      if {![llength $latest] || $limit - $window < [dict get $latest limit] - [dict get $latest window]} {
        set latest $path
      }
      if {![llength $worst_setup] || [dict get $path slack] < [dict get $worst_setup slack]} { set worst_setup $path }
    }
    lappend lines [format "%-4s %-14s %-44s %8.3f %8.3f %8.3f %8.3f %8.3f" $side $name [dict get $path startpoint] \
      [dict get $path arrival] [dict get $path clock] [dict get $path crpr] $window [dict get $path slack]]
  }
}
if {![llength $earliest] || ![llength $latest]} { fail "no check at $::env(PHY_DATA_PINS)" }
dict for {text names} $disagree {
  lappend failures "the PHY view gives $text ([llength $names] pins, first [lindex $names 0])"
}

# ready into the feeder
set ready [dict create]
foreach side {max min} {
  set name [expr {$side eq "max" ? "setup" : "hold"}]
  set path [worst_path $side -through $ready_pin]
  if {![llength $path]} {
    lappend failures "no $name check on a path from $ready_name"
    continue
  }
  set endpoint [dict get $path endpoint]
  if {![string match $::env(PHY_READY_ENDPOINTS) $endpoint]} {
    lappend failures "the $name path from $ready_name ends at $endpoint, outside $::env(PHY_READY_ENDPOINTS)"
  }
  set pins [dict get $path pins]
  if {![dict exists $pins $clock_name] || ![dict exists $pins $ready_name]} {
    lappend failures "the $name path through $ready_name does not start at $clock_name"
    continue
  }
  dict set path delay [expr {[dict get $pins $ready_name] - [dict get $pins $clock_name]}]
  lappend lines [format "%-4s %-14s %-44s %8.3f %8.3f %8.3f %8s %8.3f" $side $ready_name $endpoint \
    [dict get $path arrival] [dict get $path clock] [dict get $path crpr] "" [dict get $path slack]]
  dict set ready $side $path
}

# reports
set handle [open $reports/phy_pins.txt w]
puts $handle [format "%-4s %-14s %-44s %8s %8s %8s %8s %8s" check pin "startpoint or endpoint" arrival clock crpr \
  window slack]
puts $handle [join $lines \n]
close $handle
report_checks -path_delay min -to $data_pins -format full_clock_expanded -digits 3 > $reports/hold_path.txt
report_checks -path_delay max -to $data_pins -format full_clock_expanded -digits 3 > $reports/setup_path.txt
report_checks -path_delay min_max -through $ready_pin -format full_clock_expanded -digits 3 > $reports/ready_paths.txt

# figures
puts [format "PHY clock pin %s at %.3f ns (setup, early) and %.3f ns (hold, late) after the clock edge" $clock_name \
  [dict get $worst_setup clock] [dict get $worst_hold clock]]
foreach {name path} [list setup $worst_setup hold $worst_hold] {
  puts "worst $name at [dict get $path endpoint] from [dict get $path startpoint]"
  figure phy_${name}_slack_${mode}_${corner}_ns [dict get $path slack] ">=0" [expr {[dict get $path slack] >= 0}]
}
dict with earliest {
  puts [format "earliest change at %s, %.3f ns after the clock pin: the PHY needs %.3f ns, the clock uncertainty %.3f ns" \
    $endpoint $window $pin_hold $uncertainty]
  figure phy_window_earliest_${mode}_${corner}_ns $window [format ">=%.3f" $limit] [expr {$window >= $limit}]
}
dict with latest {
  puts [format "latest change at %s, %.3f ns after the clock pin: the PHY needs %.3f ns before the next edge at %.3f ns, the clock uncertainty %.3f ns" \
    $endpoint $window $pin_setup $period $uncertainty]
  figure phy_window_latest_${mode}_${corner}_ns $window [format "<=%.3f" $limit] [expr {$window <= $limit}]
}
foreach {side name} {max setup min hold} {
  if {![dict exists $ready $side]} continue
  dict with ready $side {
    puts [format "ready %s path to %s: ready %.3f ns after the clock pin (the PHY's %.3f ns, derated)" \
      $name $endpoint $delay $ready_delay]
    figure phy_ready_${name}_slack_${mode}_${corner}_ns $slack ">=0" [expr {$slack >= 0}]
  }
}

if {[llength $failures]} {
  puts "FAIL $check: [join $failures {, }]"
  exit 1
}
puts "PASS $check"
