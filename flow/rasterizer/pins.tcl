set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# side ranges
# PINS_CORNER (clk and rst_n) takes the west edge's south end beside the chip's clock buffer, and the lanes take
# the east edge just south of the PHY's keep-out, where they turn round its south end
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "serdes_phy"} {
    set phy_y0 [expr {double([[$inst getBBox] yMin]) / $dbu}]
  }
}
set lane_top [expr {$phy_y0 - $::env(PHY_KEEPOUT)}]
set ranges [dict create \
  WEST left:* NORTH top:* SOUTH bottom:* \
  EAST [format "right:%.0f-%.0f" [expr {$lane_top - 60.0}] $lane_top] \
  CORNER left:10-40]

set sided {}
foreach side {CORNER WEST EAST SOUTH NORTH} {
  set names {}
  foreach pattern $::env(PINS_$side) {
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [$bterm getSigType] ni {POWER GROUND} && $name ni $sided} {
        lappend names $name
      }
    }
  }
  if {$names == {}} {
    utl::error FLW 9241 "pins: PINS_$side matches no port"
  }
  if {$side eq "EAST"} {
    # lane pairs side by side, lane 0 first
    set names [lsort -command {apply {{a b} {
      regexp {_([pn])\[(\d+)\]$} $a -> a_leg a_lane
      regexp {_([pn])\[(\d+)\]$} $b -> b_leg b_lane
      expr {$a_lane != $b_lane ? $a_lane - $b_lane : [string compare $b_leg $a_leg]}
    }}} $names]
    set_io_pin_constraint -pin_names $names -region [dict get $ranges $side] -group -order
  } else {
    set_io_pin_constraint -pin_names $names -region [dict get $ranges $side]
  }
  utl::info FLW 9242 "pins: [llength $names] ports at [dict get $ranges $side]"
  lappend sided {*}$names
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $sided} {
    utl::error FLW 9243 "pins: port [$bterm getName] has no side"
  }
}
