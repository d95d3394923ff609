# load one corner per session, because with several corners loaded every view gets the slow corner's clock-to-output
proc fail {message} {
  puts "FAIL top views $::env(VIEW_CORNER): $message"
  if {[info exists ::lib_file]} { file delete -force $::lib_file }
  exit 1
}

foreach name {VIEW_ODB VIEW_SDC VIEW_SPEF VIEW_LIBS VIEW_SLEWS} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { fail "$name is not set" }
}
foreach name {VIEW_ODB VIEW_SDC VIEW_SPEF VIEW_LIBS} {
  foreach file $::env($name) {
    if {![file readable $file]} { fail "$name: $file is missing" }
  }
}
set slews $::env(VIEW_SLEWS)

read_db $::env(VIEW_ODB)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_spef $::env(VIEW_SPEF)

# input slews
# the constraints' drivers stand for the chip's, whose delay the chip counts itself, so the view is written without
# them; a first session reads the constraints as they are and keeps the slew that each driver gives at its port
if {[info exists ::env(VIEW_STEP)] && $::env(VIEW_STEP) eq "slews"} {
  file delete -force $slews
  read_sdc $::env(VIEW_SDC)
  set lines {}
  foreach port [all_inputs] {
    foreach edge {rise fall} {
      foreach bound {min max} {
        set slew [get_property $port slew_${bound}_$edge]
        if {![string is double -strict $slew]} { fail "[get_full_name $port] has no $bound $edge slew" }
        lappend lines "set_input_transition -$edge -$bound $slew \[get_ports {[get_full_name $port]}\]"
      }
    }
  }
  set stream [open $slews w]
  puts $stream [join $lines \n]
  close $stream
  puts "input slews of [llength [all_inputs]] ports in $slews"
  exit 0
}
if {![file readable $slews]} { fail "no input slews in $slews" }

# constraints without drivers, clock propagated after them
# no timing update may come before write_timing_model: after one (the port budgets' mean arrival takes one once
# the tree is built) its clock-to-output arcs came out up to 0.11 ns late at ss
rename ::set_driving_cell ::view_set_driving_cell
set drivers 0
proc ::set_driving_cell {args} { incr ::drivers }
read_sdc $::env(VIEW_SDC)
rename ::set_driving_cell {}
rename ::view_set_driving_cell ::set_driving_cell
source $slews
set_propagated_clock [all_clocks]
puts "set_driving_cell left out $drivers times, input slews from $slews"

set port_clocks {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[llength [get_ports -quiet [get_full_name $source]]]} { dict lappend port_clocks [get_full_name $source] $clock }
  }
}
if {![dict size $port_clocks]} { fail "no clock enters at a port" }

file mkdir $::env(VIEW_DIR)
set lib_file $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$::env(VIEW_CORNER).lib
file delete -force $lib_file
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(VIEW_CORNER) $lib_file

# clock tree paths
# write_timing_model picks the earliest and latest sink with the macros' own clock tree paths counted, but writes
# only the network latency to that sink's pin, so each value is replaced by the sink's whole latency from this session
unset_timing_derate
set stream [open $lib_file]
set liberty [read $stream]
close $stream
dict for {name clocks} $port_clocks {
  if {[llength $clocks] != 1} { fail "$name carries [llength $clocks] clocks, not one" }
  sta::redirect_string_begin
  set status [catch {report_clock_latency -clock $clocks -include_internal_latency -digits 5} message]
  set report [sta::redirect_string_end]
  if {$status} { fail "report_clock_latency: $message" }

  # {from/to {source {early late} network {early sink late sink} internal {early late} latency {early late}}}
  set edges {}
  set pair ""
  foreach line [split $report \n] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^(Clock \S+|min\s+max|-+|\S+ skew)$} $line]} continue
    if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} {
      set pair $from/$to
      dict set edges $pair network {}
      dict set edges $pair internal {0 0}
    } elseif {$pair eq ""} {
      fail "report_clock_latency line '$line' comes before any edge"
    } elseif {[regexp {^(\S+)\s+(\S+) source latency$} $line -> early late]} {
      dict set edges $pair source [list $early $late]
    } elseif {[regexp {^(\S+)\s+network latency (\S+)$} $line -> value sink]} {
      dict with edges $pair { lappend network $value $sink }
    } elseif {[regexp {^(\S+)\s+(\S+) internal clock latency$} $line -> early late]} {
      dict set edges $pair internal [list $early $late]
    } elseif {[regexp {^(\S+)\s+(\S+) latency$} $line -> early late]} {
      dict set edges $pair latency [list $early $late]
    } else {
      fail "report_clock_latency line '$line' is not understood"
    }
  }
  if {[lsort [dict keys $edges]] ne {fall/fall rise/rise}} {
    fail "$name reaches its sinks as [dict keys $edges], not rise/rise and fall/fall"
  }

  # the pin's group, by its braces
  set start [string first "pin(\"$name\")" $liberty]
  if {$start < 0} { fail "no pin $name in $lib_file" }
  set depth 0
  for {set end [string first "\{" $liberty $start]} {$end < [string length $liberty]} {incr end} {
    set character [string index $liberty $end]
    if {$character eq "\{"} { incr depth } elseif {$character eq "\}" && [incr depth -1] == 0} break
  }
  set pin_text [string range $liberty $start $end]
  set pattern {timing_sense : (\S+);\s*timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([^"]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([^"]+)"\);\s*\}}
  set found [regexp -all -inline $pattern $pin_text]
  if {[llength $found] != 10 || [regexp -all {_clock_tree_path} $pin_text] != 2} {
    fail "$lib_file: pin $name has not exactly one min and one max positive unate clock tree path"
  }

  foreach {whole sense kind rise fall} $found {
    if {$sense ne "positive_unate"} { fail "$lib_file: $kind clock tree path of $name is $sense" }
    set index [expr {$kind eq "min" ? 0 : 1}]
    set values {}
    foreach edge {rise fall} written [list $rise $fall] {
      set figures [dict get $edges $edge/$edge]
      if {[llength [dict get $figures network]] != 4} { fail "report_clock_latency gives no early and late sink for $edge" }
      lassign [lrange [dict get $figures network] [expr {2 * $index}] [expr {2 * $index + 1}]] network sink
      set internal [lindex [dict get $figures internal] $index]
      set latency [lindex [dict get $figures latency] $index]
      set source [lindex [dict get $figures source] $index]
      if {abs($source + $network + $internal - $latency) > 0.00002} {
        fail "$edge latency $latency is not the sum of source, network and internal latency"
      }
      # the replacement is right only while the tool writes the network latency of the sink that it reports
      if {abs($written - $network) > 0.00002} { fail "$kind $edge clock tree path $written written, network latency to $sink $network" }
      lappend values [format "%.5f" [expr {$network + $internal}]]
      puts [format "clock tree path %s %s: %s to %s, network %.5f, internal %.5f, written %s" $kind $edge $name $sink \
        $network $internal [lindex $values end]]
    }
    set replaced [regsub {(cell_rise\(scalar\) \{\s*values\(")[^"]+} $whole "\\1[lindex $values 0]"]
    set replaced [regsub {(cell_fall\(scalar\) \{\s*values\(")[^"]+} $replaced "\\1[lindex $values 1]"]
    set pin_text [string map [list $whole $replaced] $pin_text]
    set view($kind) $values
  }
  foreach edge {0 1} {
    if {[lindex $view(min) $edge] > [lindex $view(max) $edge]} { fail "$name min clock tree path over its max" }
  }
  set liberty [string replace $liberty $start $end $pin_text]
  puts "FIGURE top_view_${name}_$::env(VIEW_CORNER)_clock_tree_path_ns [lindex $view(min) 0] [lindex $view(max) 0]"
}
set stream [open $lib_file w]
puts -nonewline $stream $liberty
close $stream

if {$::env(VIEW_CORNER) == "typical"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}
puts "PASS top views $::env(VIEW_CORNER): $lib_file"
