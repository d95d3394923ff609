# clock tree trim, shared by the clock tree stage (placement estimates) and the partition's routed ECO (parasitics
# as extracted)

# the clock tree stage estimates the wires of the cells it resizes again; the ECO keeps the extracted parasitics,
# whose nets stay annotated across a resize, since the pins keep their names
set ::clock_trim_estimate 1
proc clock_trim_parasitics {} {
  if {$::clock_trim_estimate} {
    estimate_parasitics -placement
  }
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc net_loads {net} {
  return [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
}

# dummy load, a clock inverter with no load of its own, beside the cell that drives the net
proc add_load {net near master} {
  set block [ord::get_db_block]
  set name clock_load_$::load_count
  incr ::load_count
  set load [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$load findITerm A] connect $net
  lassign [$near getLocation] x y
  $load setLocation $x [expr {$y + [[$near getMaster] getHeight]}]
  $load setPlacementStatus PLACED
  return [get_cells $name]
}
set ::load_count 0

proc net_driver {net} {
  return [get_cells -of_objects [get_pins -of_objects [get_nets [$net getName]] -filter "direction == output"]]
}

# units: {cells, size choices, pins whose mean arrival counts, input pin}
# replace_cell leaves the placement parasitics stale until the next estimate, so every choice is timed once for
# all units together and kept in a table; each unit then steps from its present choice to the one whose delay
# makes up its error, which can be repeated on the table after legalization
proc trim_units {units slew_limit table_name {target 0.0} {quantile 1.0}} {
  upvar $table_name timing
  if {[array size timing] == 0} {
    set rounds [tcl::mathfunc::max {*}[lmap unit $units {llength [lindex $unit 1]}]]
    for {set round 0} {$round < $rounds} {incr round} {
      foreach unit $units {
        lassign $unit cells choices
        foreach cell $cells size [lindex $choices [expr {$round % [llength $choices]}]] {
          replace_cell $cell $size
        }
      }
      clock_trim_parasitics
      set index 0
      foreach unit $units {
        lassign $unit cells choices pins input
        set slew [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
        set delay [expr {[mean_arrival $pins] - [get_property $input arrival_max_rise]}]
        set timing($index,[lindex $choices [expr {$round % [llength $choices]}]]) [list $delay $slew]
        incr index
      }
    }
    set index 0
    foreach unit $units {
      set choices [lindex $unit 1]
      set timing(choice,$index) [lindex $choices 0]
      foreach option $choices {
        lassign $timing($index,$option) delay slew
        if {$slew <= $slew_limit && $delay < [lindex $timing($index,$timing(choice,$index)) 0]} {
          set timing(choice,$index) $option
        }
      }
      incr index
    }
    set first_pass 0
  } else {
    set first_pass 1
  }
  for {set pass $first_pass} {$pass <= 3} {incr pass} {
    if {$pass > 0} {
      set index 0
      foreach unit $units {
        lassign $unit cells choices pins
        set wanted [expr {[lindex $timing($index,$timing(choice,$index)) 0] + $target - [mean_arrival $pins]}]
        set best_error 1e9
        foreach option $choices {
          lassign $timing($index,$option) delay slew
          if {$slew <= $slew_limit && abs($delay - $wanted) < $best_error} {
            set timing(choice,$index) $option
            set best_error [expr {abs($delay - $wanted)}]
          }
        }
        incr index
      }
    }
    set index 0
    foreach unit $units {
      foreach cell [lindex $unit 0] size $timing(choice,$index) {
        replace_cell $cell $size
      }
      incr index
    }
    clock_trim_parasitics
    set means [lmap unit $units {mean_arrival [lindex $unit 2]}]
    if {$pass == 0 && $target == 0.0} {
      set sorted [lsort -real $means]
      set target [lindex $sorted [expr {min([llength $sorted] - 1, int(ceil($quantile * [llength $sorted])) - 1)}]]
    }
  }
  return [list $target [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
}
