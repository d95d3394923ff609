set block [ord::get_db_block]
set placed {}
foreach {side region} {WEST left EAST right SOUTH bottom NORTH top} {
  if {![info exists ::env(PINS_$side)]} {
    continue
  }
  set names {}
  foreach pattern $::env(PINS_$side) {
    set matched 0
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [$bterm getSigType] ni {POWER GROUND}} {
        lappend names $name
        incr matched
      }
    }
    if {$matched == 0} {
      utl::error FLW 9121 "pins: PINS_$side pattern $pattern matches no port"
    }
  }
  set_io_pin_constraint -pin_names $names -region $region:*
  utl::info FLW 9122 "pins: [llength $names] ports on the [string tolower $side] side"
  lappend placed {*}$names
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
    utl::error FLW 9123 "pins: port [$bterm getName] has no side"
  }
}
