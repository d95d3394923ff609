set side $::env(TOP_VIEW_SIDE)
set corner $::env(TOP_VIEW_CORNER)
set check "top view $corner"
set reports $::env(TOP_VIEW_REPORTS)
set figures_file $reports/flat_figures.tcl
set inputs $::env(TOP_VIEW_INPUTS)
set outputs $::env(TOP_VIEW_OUTPUTS)
set clock_name $::env(TOP_VIEW_CLOCK)

proc fail {message} {
  puts "FAIL $::check: $message"
  exit 1
}

# {port {edge {figure ns}}} from the clock edge at the clock port, without the external delays
# setup is how long before the edge the data must arrive, hold how long after it the data must stay
proc port_figures {} {
  set period [get_property [get_clocks $::clock_name] period]
  set figures {}
  foreach pattern $::inputs {
    set ports [get_ports -quiet $pattern]
    if {![llength $ports]} { fail "no input port matches $pattern" }
    foreach port $ports {
      foreach edge {rise fall} {
        foreach kind {max min} {
          set paths [find_timing_paths -${edge}_from $port -path_delay $kind]
          if {![llength $paths]} {
            dict set figures [get_full_name $port] $edge [expr {$kind eq "max" ? "setup" : "hold"}] none
            continue
          }
          set path [lindex $paths 0]
          set start [get_property [lindex [get_property $path points] 0] arrival]
          set slack [get_property $path slack]
          if {$kind eq "max"} {
            dict set figures [get_full_name $port] $edge setup [expr {$period - $slack - $start}]
          } else {
            dict set figures [get_full_name $port] $edge hold [expr {$start - $slack}]
          }
        }
      }
    }
  }
  foreach pattern $::outputs {
    set ports [get_ports -quiet $pattern]
    if {![llength $ports]} { fail "no output port matches $pattern" }
    foreach port $ports {
      foreach edge {rise fall} {
        foreach kind {max min} {
          set paths [find_timing_paths -${edge}_to $port -path_delay $kind]
          if {![llength $paths]} {
            dict set figures [get_full_name $port] $edge output_$kind none
            continue
          }
          dict set figures [get_full_name $port] $edge output_$kind [get_property [lindex [get_property [lindex $paths 0] points] end] arrival]
        }
      }
    }
  }
  return $figures
}

# flat run
# both levels as flat timing reads them, without derates and uncertainty, as the views are written
if {$side eq "flat"} {
  file delete -force $reports
  file mkdir $reports
  if {[catch {source [file join [file dirname [info script]] flat_load.tcl]} message]} { fail $message }
  set clock [get_clocks -quiet $clock_name]
  if {[llength $clock] != 1} { fail "no clock $clock_name in the constraints" }
  unset_timing_derate
  set_clock_uncertainty 0 $clock
  set phy_cell $::env(TOP_VIEW_PHY_CELL)
  set phy_delay $::env(TOP_VIEW_PHY_INSERTION)

  # sinks are the clock pins that launch data, which leaves out the clock gates, and the PHY counts with its own
  # insertion delay
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    set cell [[$pin instance] liberty_cell]
    set launches 0
    foreach set [$cell timing_arc_sets] {
      if {[$set role] in {"Reg Clk to Q" "Latch En to Q"} && [get_name [$set from]] eq [get_name [$pin port]]} { set launches 1 }
    }
    if {!$launches} continue
    set internal [expr {[get_name $cell] eq $phy_cell ? $phy_delay : 0.0}]
    foreach edge {rise fall} {
      set offset [expr {[sta::time_sta_ui [$clock time $edge]] - $internal}]
      foreach bound {min max} {
        set value [get_property $pin arrival_${bound}_$edge]
        if {![string is double -strict $value] || abs($value) > 1e10} { fail "[get_full_name $pin] has no clock arrival" }
        lappend sinks [list $edge $bound [expr {$value - $offset}] [get_full_name $pin]]
      }
    }
  }
  if {![llength $sinks]} { fail "no clock sinks" }
  set clock_figures {}
  foreach edge {rise fall} {
    set early [lsort -real -index 2 [lsearch -all -inline -index 1 [lsearch -all -inline -index 0 $sinks $edge] min]]
    set late [lsort -real -decreasing -index 2 [lsearch -all -inline -index 1 [lsearch -all -inline -index 0 $sinks $edge] max]]
    dict set clock_figures $edge [list [lindex $early 0 2] [lindex $early 0 3] [lindex $late 0 2] [lindex $late 0 3]]
  }

  set stream [open $figures_file w]
  puts $stream [list set flat_period [get_property $clock period]]
  puts $stream [list set flat_sinks [expr {[llength $sinks] / 4}]]
  puts $stream [list set flat_clock $clock_figures]
  puts $stream [list set flat_ports [port_figures]]
  close $stream
  dict for {edge entry} $clock_figures {
    puts [format "FIGURE top_view_flat_%s_%s_clock_ns %.3f %.3f" $corner $edge [lindex $entry 0] [lindex $entry 2]]
  }
  puts "flat figures in $figures_file"
  exit 0
}

# top through its view
# the view sits in a chip of its own ports, driven and loaded as the top's constraints drive and load it
if {$side ne "view"} { fail "TOP_VIEW_SIDE is $side, not flat or view" }
set limit $::env(TOP_VIEW_LIMIT)
set view_file $::env(TOP_VIEW_LIB)
set view_cell $::env(TOP_VIEW_CELL)
if {![file readable $figures_file]} { fail "no flat figures in $figures_file" }
source $figures_file
foreach file [concat $::env(TOP_VIEW_LIBERTY) $view_file] {
  if {![file readable $file]} { fail "$file is missing" }
  read_liberty $file
}
set cell [get_lib_cells -quiet */$view_cell]
if {[llength $cell] != 1} { fail "$view_file holds no cell $view_cell" }

set declarations {}
set connections {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  if {[$port is_pwr_gnd]} continue
  set name [get_name $port]
  set range ""
  if {[$port is_bus]} {
    set bits [$port member_iterator]
    set indices {}
    while {[$bits has_next]} {
      regexp {\[(\d+)\]$} [get_name [$bits next]] -> index
      lappend indices $index
    }
    $bits finish
    set range "\[[lindex $indices 0]:[lindex $indices end]\] "
  }
  lappend declarations "  [get_property $port direction] $range$name;"
  lappend connections ".$name\($name\)"
}
$ports finish
set netlist $reports/view_chip_$corner.v
set stream [open $netlist w]
puts $stream "module view_chip ([join [lmap connection $connections { regsub {^\.(\w+).*} $connection {\1} }] {, }]);"
puts $stream [join $declarations \n]
puts $stream "  $view_cell u_view ([join $connections {, }]);"
puts $stream "endmodule"
close $stream
read_verilog $netlist
link_design view_chip

create_clock -name $clock_name -period $flat_period [get_ports $clock_name]
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell $::env(TOP_VIEW_DRIVER) -pin $::env(TOP_VIEW_DRIVER_PIN) [all_inputs]
set_load $::env(TOP_VIEW_LOAD) [all_outputs]
set_input_delay 0 -clock $clock_name [all_inputs -no_clocks]
set_output_delay 0 -clock $clock_name [all_outputs]
set view_ports [port_figures]

# the view's clock tree paths count from its clock pin, and the chip's driver comes ahead of them
set stream [open $view_file]
set view_text [read $stream]
close $stream
set pin [get_pins u_view/$clock_name]
set lines {}
set failures {}
lappend lines [format "%-5s %-4s %9s %9s %9s %9s  %s" edge kind pin_ns path_ns view_ns flat_ns "flat sink"]
foreach edge {rise fall} {
  lassign [dict get $flat_clock $edge] flat(min) sink(min) flat(max) sink(max)
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {KIND_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.eE+-]+)"\);\s*\}\s*cell_fall\(scalar\)\s*\{\s*values\("([0-9.eE+-]+)"}]
    if {![regexp $pattern $view_text -> path(rise) path(fall)]} { fail "no $kind clock tree path in $view_file" }
    set arrival [get_property $pin arrival_${kind}_$edge]
    set arrival [expr {$arrival - [sta::time_sta_ui [[get_clocks $clock_name] time $edge]]}]
    set total [expr {$arrival + $path($edge)}]
    set difference [expr {$total - $flat($kind)}]
    lappend lines [format "%-5s %-4s %9.3f %9.3f %9.3f %9.3f  %s" $edge $kind $arrival $path($edge) $total $flat($kind) $sink($kind)]
    dict set clock_difference $edge $kind $difference
    if {abs($difference) > $limit} { lappend failures [format "%s %s clock latency %.3f ns from the flat run" $edge $kind $difference] }
  }
}

# both runs are meant to see the same ports
lappend lines "" [format "%-12s %-5s %-10s %9s %9s %9s" port edge figure view_ns flat_ns difference]
set worst {}
dict for {port edges} $flat_ports {
  if {![dict exists $view_ports $port]} { fail "the view has no port $port" }
  dict for {edge kinds} $edges {
    dict for {kind value} $kinds {
      set seen [dict get $view_ports $port $edge $kind]
      # a port that the logic ties off has no path in either run
      if {$seen eq "none" || $value eq "none"} {
        if {$seen ne $value} { lappend failures "$port $edge $kind has a path only in [expr {$seen eq "none" ? "the flat run" : "the view"}]" }
        lappend lines [format "%-12s %-5s %-10s %9s %9s" $port $edge $kind $seen $value]
        continue
      }
      set difference [expr {$seen - $value}]
      lappend lines [format "%-12s %-5s %-10s %9.3f %9.3f %9.3f" $port $edge $kind $seen $value $difference]
      if {![dict exists $worst $kind] || abs($difference) > abs([lindex [dict get $worst $kind] 0])} {
        dict set worst $kind [list $difference $port $edge]
      }
    }
  }
}
foreach kind {setup hold output_max output_min} {
  if {![dict exists $worst $kind]} { lappend failures "no port has a $kind path in both runs" }
}
if {[dict size $view_ports] != [dict size $flat_ports]} { fail "the view has [dict size $view_ports] ports to compare, the flat run [dict size $flat_ports]" }

set report [open $reports/view_$corner.txt w]
puts $report "corner $corner, view $view_file, $flat_sinks clock sinks in the flat run, without derates and uncertainty"
puts $report [join $lines \n]
close $report

dict for {edge kinds} $clock_difference {
  dict for {kind difference} $kinds { puts [format "FIGURE top_view_%s_%s_%s_clock_ns %.3f" $corner $edge $kind $difference] }
}
dict for {kind entry} $worst {
  lassign $entry difference port edge
  puts [format "FIGURE top_view_%s_%s_ns %.3f (%s %s)" $corner $kind $difference $port $edge]
  if {abs($difference) > $limit} { lappend failures [format "%s %.3f ns from the flat run at %s %s" $kind $difference $port $edge] }
}
if {[llength $failures]} {
  puts "FAIL $check: [join $failures {, }]"
  exit 1
}
puts "PASS $check"
