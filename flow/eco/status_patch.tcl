# The common ECO script sources this in each of its rounds, inside a procedure, so what the procedures below
# share is global.
set block [ord::get_db_block]
set db [ord::get_db]
set ::block $block
set ::db $db
set dbu [$block getDbUnitsPerMicron]

set ::patch_buffers {^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s)_[0-9]+$}

proc patch_read_block {path} {
  if {![file exists $path]} {
    utl::error FLW 9601 "patch: no database $path"
  }
  set other [odb::dbDatabase_create]
  odb::read_db $other $path
  return [[$other getChip] getBlock]
}

# {instance pin} of the cell that drives a net, {port NAME} for an input port, {} for none
proc patch_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  return {}
}

# register output nets by name, each with its register and pin
proc patch_register_outputs {block} {
  set outputs [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        dict set outputs [[$iterm getNet] getName] [list [$inst getName] [[$iterm getMTerm] getName]]
      }
    }
  }
  return $outputs
}

# a name from the RTL, not one that synthesis numbered
proc patch_public {name} {
  return [expr {![regexp {(^|/)_[0-9]+_$} $name] && ![string match {*$auto$*} $name]}]
}

proc patch_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc patch_pin_place {iterm} {
  return [patch_center [$iterm getInst]]
}

proc patch_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# every net of a buffer tree, from its root down through buffers and delay cells
proc patch_buffer_tree {net} {
  set tree [list $net]
  for {set index 0} {$index < [llength $tree]} {incr index} {
    foreach iterm [[lindex $tree $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp $::patch_buffers [[$inst getMaster] getName]]} {
        set output [$inst findITerm X]
        if {$output ne "NULL" && [$output getNet] ne "NULL" && [$output getNet] ni $tree} {
          lappend tree [$output getNet]
        }
      }
    }
  }
  return $tree
}

# worst slew at the slow corner on each net that clocks a register, from the extraction of the routed 1.0 top
proc patch_clock_slews {} {
  set slews [dict create]
  foreach pin [all_registers -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set slew [get_property $pin slew_max]
    set name [$net getName]
    if {![dict exists $slews $name] || $slew > [dict get $slews $name]} {
      dict set slews $name $slew
    }
  }
  return $slews
}

# the leaf with the least slew among those that clock a top flop within ECO_CLOCK_RADIUS of a place, because a
# sink added to a leaf near its slew limit took it over 150 ps at tt; the nearest leaf where none is that close
proc patch_clock_leaf {net place} {
  if {![info exists ::patch_leaf_slews]} {
    set ::patch_leaf_slews [patch_clock_slews]
  }
  set radius [expr {$::env(ECO_CLOCK_RADIUS) * [$::block getDbUnitsPerMicron]}]
  set best ""
  foreach candidate [patch_buffer_tree $net] {
    if {![dict exists $::patch_leaf_slews [$candidate getName]]} {
      continue
    }
    set near 0
    foreach iterm [$candidate getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "CLK" && [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]
          && ![string match *dlclkp* [[$inst getMaster] getName]] && ![dict exists $::patch_new_names [$inst getName]]
          && [patch_distance [patch_pin_place $iterm] $place] <= $radius} {
        set near 1
        break
      }
    }
    set slew [dict get $::patch_leaf_slews [$candidate getName]]
    if {$near && ($best eq "" || $slew < [lindex $best 0])} {
      set best [list $slew $candidate]
    }
  }
  if {$best eq ""} {
    return [patch_tap $net $place 1]
  }
  return [lindex $best 1]
}

# the net of a buffer tree with a pin nearest to a place; with flops_only, only nets that clock a top flop
proc patch_tap {net place {flops_only 0}} {
  set best $net
  set best_distance ""
  foreach candidate [patch_buffer_tree $net] {
    foreach iterm [$candidate getITerms] {
      set inst [$iterm getInst]
      if {[dict exists $::patch_new_names [$inst getName]]} {
        continue
      }
      if {$flops_only && (![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]
          || [[$iterm getMTerm] getName] ne "CLK" || [string match *dlclkp* [[$inst getMaster] getName]])} {
        continue
      }
      set distance [patch_distance [patch_pin_place $iterm] $place]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
  }
  if {$flops_only && $best_distance eq ""} {
    utl::error FLW 9602 "patch: no leaf of the clock tree of [$net getName] clocks a flop"
  }
  return $best
}

proc patch_new_net {base} {
  set name "patch_net_[regsub -all {[^A-Za-z0-9_]+} $base _]"
  set candidate $name
  for {set index 1} {[$::block findNet $candidate] ne "NULL"} {incr index} {
    set candidate ${name}_$index
  }
  set net [odb::dbNet_create $::block $candidate]
  lappend ::patch_nets $candidate
  return $net
}

proc patch_new_inst {master name} {
  set inst [odb::dbInst_create $::block $master $name]
  if {$inst eq "NULL"} {
    utl::error FLW 9603 "patch: cannot create $name ([$master getName])"
  }
  lappend ::patch_cells $name
  dict set ::patch_new_names $name 1
  return $inst
}

# the layout's net for a net of the patched netlist: a register, port or macro pin that 1.0 has, else new logic
proc patch_net {net} {
  set name [$net getName]
  if {[dict exists $::patch_map $name]} {
    return [dict get $::patch_map $name]
  }
  set driver [patch_driver $net]
  if {![llength $driver]} {
    utl::error FLW 9604 "patch: net $name of the patched netlist has no driver"
  }
  lassign $driver source pin

  # input port
  if {$source eq "port"} {
    set bterm [$::block findBTerm $pin]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      utl::error FLW 9605 "patch: the layout has no connected port $pin"
    }
    dict set ::patch_map $name [$bterm getNet]
    return [$bterm getNet]
  }

  # register of 1.0, or a new one
  set master [$source getMaster]
  if {[$master isSequential] && ![$master isBlock]} {
    set register [dict get $::patch_match [$source getName]]
    if {$register ne ""} {
      set inst [$::block findInst $register]
      if {$inst eq "NULL"} {
        utl::error FLW 9606 "patch: register $register of the 1.0 netlist is not in the layout"
      }
      dict set ::patch_map $name [[$inst findITerm $pin] getNet]
      return [dict get $::patch_map $name]
    }
    set register [patch_register $source]
    return [[$register findITerm $pin] getNet]
  }

  # macro pin
  if {[$master isBlock]} {
    set inst [$::block findInst [$source getName]]
    if {$inst eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
      utl::error FLW 9607 "patch: the layout has no connected macro pin [$source getName]/$pin"
    }
    dict set ::patch_map $name [[$inst findITerm $pin] getNet]
    return [dict get $::patch_map $name]
  }

  # a net that also feeds a pin of a 1.0 register is that pin's net in the layout, which the flow has only
  # buffered since synthesis (the synchronized reset, a counter's output)
  set taps [patch_register_taps $net]
  if {[llength $taps]} {
    dict set ::patch_map $name [lindex $taps 0]
    return [lindex $taps 0]
  }

  # new logic: a copy of the gate, mapped before its inputs so that a loop through registers ends
  set copy [patch_gate $source]
  set output [$copy findITerm $pin]
  if {[$output getNet] eq "NULL"} {
    $output connect [patch_new_net $name]
  }
  dict set ::patch_map $name [$output getNet]
  foreach iterm [$source getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set input [$copy findITerm [[$iterm getMTerm] getName]]
      if {[$input getNet] eq "NULL"} {
        $input connect [patch_net [$iterm getNet]]
      }
    }
  }
  return [$output getNet]
}

# nets of the layout on the pins of 1.0 registers that a net of the patched netlist feeds
proc patch_register_taps {net} {
  set taps {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$iterm isInputSignal] || ![$master isSequential] || [$master isBlock]
        || [dict exists $::patch_new_names [$inst getName]]} {
      continue
    }
    # the layout's register is the patched one's match, since numbered registers shift between syntheses
    if {![dict exists $::patch_match [$inst getName]] || [dict get $::patch_match [$inst getName]] eq ""} {
      continue
    }
    set register [$::block findInst [dict get $::patch_match [$inst getName]]]
    if {$register eq "NULL" || [set pin [$register findITerm [[$iterm getMTerm] getName]]] eq "NULL"
        || [$pin getNet] eq "NULL"} {
      continue
    }
    lappend taps [$pin getNet]
  }
  return $taps
}

proc patch_gate {source} {
  set name [$source getName]
  if {[dict exists $::patch_copies $name]} {
    return [dict get $::patch_copies $name]
  }
  set master [$::db findMaster [[$source getMaster] getName]]
  if {$master eq "NULL"} {
    utl::error FLW 9608 "patch: no cell [[$source getMaster] getName] in the layout's libraries"
  }
  set copy [patch_new_inst $master "patch_[regsub -all {[^A-Za-z0-9_]+} $name _]"]
  dict set ::patch_copies $name $copy
  return $copy
}

# a new register of the patched netlist, as the scan twin that scan_swap gives every flop, under its own name
proc patch_register {source} {
  set name [$source getName]
  if {[dict exists $::patch_copies $name]} {
    return [dict get $::patch_copies $name]
  }
  set master_name [[$source getMaster] getName]
  if {![regexp {^(sky130_fd_sc_hd__)(df[a-z]+p)(_[0-9]+)$} $master_name -> prefix type size]} {
    utl::error FLW 9609 "patch: new register $name is a $master_name, which has no scan twin here"
  }
  set twin [$::db findMaster ${prefix}s${type}${size}]
  if {$twin eq "NULL"} {
    utl::error FLW 9610 "patch: no scan twin for $master_name"
  }
  set register [patch_new_inst $twin $name]
  dict set ::patch_copies $name $register
  lappend ::patch_registers $register
  foreach iterm [$source getITerms] {
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      set net [patch_new_net [[$iterm getNet] getName]]
      [$register findITerm $pin] connect $net
      dict set ::patch_map [[$iterm getNet] getName] $net
    }
  }
  foreach iterm [$source getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      dict set ::patch_register_inputs $name [[$iterm getMTerm] getName] [patch_net [$iterm getNet]]
    }
  }
  return $register
}

# place of each new cell: the mean of the cells and ports on its nets, or only the driver of a net of over 20 pins
proc patch_places {} {
  set places [dict create]
  foreach {name place} $::patch_fixed_places {
    dict set places $name $place
  }
  for {set pass 0} {$pass < 20} {incr pass} {
    foreach name $::patch_cells {
      if {[dict exists $::patch_fixed_places $name]} {
        continue
      }
      set inst [$::block findInst $name]
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
          continue
        }
        set others [$net getITerms]
        if {[llength $others] > 20} {
          set drivers {}
          foreach other $others {
            if {[$other isOutputSignal]} {
              lappend drivers $other
            }
          }
          set others $drivers
        }
        foreach other $others {
          set other_inst [$other getInst]
          if {$other_inst eq $inst} {
            continue
          }
          set other_name [$other_inst getName]
          if {[dict exists $places $other_name]} {
            lassign [dict get $places $other_name] x y
          } elseif {![dict exists $::patch_new_names $other_name]} {
            lassign [patch_center $other_inst] x y
          } else {
            continue
          }
          lappend xs $x
          lappend ys $y
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
          lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
      if {[llength $xs]} {
        dict set places $name [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
          [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
      }
    }
  }
  foreach name $::patch_cells {
    if {![dict exists $places $name]} {
      utl::error FLW 9611 "patch: new cell $name has no placed neighbour"
    }
    lassign [eco_outside_macros {*}[dict get $places $name]] x y
    set inst [$::block findInst $name]
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }
}

# hold every cell and net of 1.0, for the resizer
proc patch_hold {value} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::patch_base_cells [$inst getName]]} {
      $inst setDoNotTouch $value
    }
  }
  foreach net [$::block getNets] {
    if {[dict exists $::patch_base_nets [$net getName]] && ![$net isSpecial]} {
      $net setDoNotTouch $value
    }
  }
}

proc patch_legalize {} {
  set held {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $::patch_new_names [$inst getName]]} {
      lappend held $inst
      $inst setPlacementStatus LOCKED
    }
  }
  # new tie cells keep a site clear each side (npc.2), and the 1.0 ones stay as placed
  set ties {}
  foreach name $::patch_cells {
    set inst [$::block findInst $name]
    if {$inst ne "NULL" && [string match sky130_fd_sc_hd__conb_* [[$inst getMaster] getName]]} {
      lappend ties $name
    }
  }
  if {[llength $ties]} {
    set_placement_padding -instances [get_cells $ties] -left 1 -right 1
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

if {$::eco_round == 1} {
  set ::patch_base_cells [dict create]
  foreach inst [$block getInsts] {
    dict set ::patch_base_cells [$inst getName] 1
  }
  set ::patch_base_nets [dict create]
  foreach net [$block getNets] {
    dict set ::patch_base_nets [$net getName] 1
  }
  set ::patch_cells {}
  set ::patch_nets {}
  set ::patch_registers {}
  set ::patch_removed {}
  set ::patch_map [dict create]
  set ::patch_copies [dict create]
  set ::patch_register_inputs [dict create]
  set ::patch_new_names [dict create]
  set ::patch_fixed_places {}

  # patched netlist and the 1.0 netlist it is matched against
  set patched [patch_read_block $::env(ECO_PATCHED_ODB)]
  set base [patch_read_block $::env(ECO_BASE_ODB)]
  set ::patch_base_outputs [patch_register_outputs $base]

  # registers matched to 1.0 by a name that synthesis gave from the RTL, else by the RTL name of their output
  # net, since synthesis numbers unnamed registers afresh and names a register's output after a port it drives
  set base_registers [dict create]
  foreach inst [$base getInsts] {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
      dict set base_registers [$inst getName] ""
    }
  }
  set ::patch_match [dict create]
  set new_registers {}
  foreach inst [$patched getInsts] {
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set match ""
    if {[patch_public $name] && [dict exists $base_registers $name]} {
      set match $name
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [patch_public [[$iterm getNet] getName]]
            && [dict exists $::patch_base_outputs [[$iterm getNet] getName]]} {
          set match [lindex [dict get $::patch_base_outputs [[$iterm getNet] getName]] 0]
        }
      }
    }
    if {$match ne "" && [dict get $base_registers $match] ne ""} {
      utl::error FLW 9622 "patch: 1.0 register $match matches both $name and [dict get $base_registers $match]"
    }
    if {$match eq ""} {
      lappend new_registers $inst
    } else {
      dict set base_registers $match $name
    }
    dict set ::patch_match $name $match
  }
  dict for {name match} $base_registers {
    if {$match eq ""} {
      utl::error FLW 9612 "patch: register $name of 1.0 has no counterpart in the patched netlist"
    }
  }
  if {![llength $new_registers]} {
    utl::error FLW 9613 "patch: the patched netlist has no new register"
  }
  foreach register $new_registers {
    dict set ::patch_new_names [$register getName] 1
  }

  # cones: new registers with their inputs, then the changed output ports
  foreach register $new_registers {
    patch_register $register
  }
  set port_nets [dict create]
  foreach port $::env(ECO_CHANGED_PORTS) {
    set patched_port [$patched findBTerm $port]
    set port_bterm [$block findBTerm $port]
    if {$patched_port eq "NULL" || $port_bterm eq "NULL" || [$patched_port getNet] eq "NULL"} {
      utl::error FLW 9614 "patch: port $port is missing or unconnected"
    }
    set source [patch_net [$patched_port getNet]]
    if {[lsearch -exact $::patch_nets [$source getName]] < 0} {
      utl::error FLW 9615 "patch: port $port is listed as changed, but the patched netlist drives it from 1.0 logic"
    }
    dict set port_nets $port $source
  }
  utl::info FLW 9616 "patch: [llength $new_registers] new registers, [llength $::patch_cells] cells copied"

  # output ports, each on a buffer of its own as the flow gives every port
  set buffer_master [$db findMaster sky130_fd_sc_hd__buf_4]
  set swept {}
  dict for {port source} $port_nets {
    set port_bterm [$block findBTerm $port]
    set old [$port_bterm getNet]
    $port_bterm disconnect
    set port_net [patch_new_net "${port}_port"]
    $port_bterm connect $port_net
    set buffer [patch_new_inst $buffer_master "patch_output_[regsub -all {[^A-Za-z0-9_]+} $port _]"]
    set box [$port_bterm getBBox]
    lappend ::patch_fixed_places [$buffer getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}]]
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $port_net
    lappend swept $old
  }

  # dead gates behind the old port nets
  while {[llength $swept]} {
    set net [lindex $swept 0]
    set swept [lrange $swept 1 end]
    if {[llength [$net getBTerms]]} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads} {
      continue
    }
    lassign [patch_driver $net] source pin
    if {$source ne "" && $source ne "port" && ![[$source getMaster] isSequential] && ![[$source getMaster] isBlock]} {
      set others {}
      set used 0
      foreach iterm [$source getITerms] {
        set other [$iterm getNet]
        if {$other eq "NULL" || $other eq $net || [$other getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$iterm isOutputSignal]} {
          set used 1
        } else {
          lappend others $other
        }
      }
      if {!$used} {
        lappend ::patch_removed [$source getName]
        odb::dbInst_destroy $source
        lappend swept {*}$others
      }
    }
    odb::dbNet_destroy $net
  }
  utl::info FLW 9617 "patch: [llength $::patch_removed] cells removed: $::patch_removed"

  # first places, from the data nets
  foreach register $::patch_registers {
    foreach pin {CLK RESET_B SET_B} {
      if {[dict exists $::patch_register_inputs [$register getName] $pin]} {
        dict set ::patch_global [$register getName] $pin [dict get $::patch_register_inputs [$register getName] $pin]
        dict unset ::patch_register_inputs [$register getName] $pin
      }
    }
    dict for {pin net} [dict get $::patch_register_inputs [$register getName]] {
      [$register findITerm $pin] connect $net
    }
  }
  # a new register sits at the centroid of its module's 1.0 registers, so that it shares their clock leaf
  set modules [dict create]
  foreach register $::patch_registers {
    dict set modules [file dirname [$register getName]] {}
  }
  foreach inst [$block getInsts] {
    set module [file dirname [$inst getName]]
    if {[dict exists $modules $module] && [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]
        && ![dict exists $::patch_new_names [$inst getName]]} {
      dict lappend modules $module [patch_center $inst]
    }
  }
  foreach register $::patch_registers {
    set centers [dict get $modules [file dirname [$register getName]]]
    if {[llength $centers]} {
      set x [expr {[tcl::mathop::+ {*}[lmap center $centers {lindex $center 0}]] / [llength $centers]}]
      set y [expr {[tcl::mathop::+ {*}[lmap center $centers {lindex $center 1}]] / [llength $centers]}]
      lappend ::patch_fixed_places [$register getName] [list $x $y]
    }
  }
  patch_places

  # clock from a nearby leaf of the existing tree, reset from the nearest 1.0 register on the same reset, scan
  # enable from the nearest point of its tree
  set clock [[$block findBTerm $::env(ECO_CLOCK_PORT)] getNet]
  set scan_enable [[$block findBTerm $::env(ECO_SCAN_ENABLE_PORT)] getNet]
  foreach register $::patch_registers {
    set place [patch_center $register]
    set source [$patched findInst [$register getName]]
    dict for {pin net} [dict get $::patch_global [$register getName]] {
      set patched_net [[$source findITerm $pin] getNet]
      if {$pin eq "CLK"} {
        if {[llength [$patched_net getBTerms]] != 1 || [[lindex [$patched_net getBTerms] 0] getName] ne $::env(ECO_CLOCK_PORT)} {
          utl::error FLW 9620 "patch: new register [$register getName] is not clocked straight from $::env(ECO_CLOCK_PORT)"
        }
        set tap [patch_clock_leaf $clock $place]
      } else {
        set taps [patch_register_taps $patched_net]
        if {![llength $taps]} {
          set taps [list $net]
        }
        set tap [lindex $taps 0]
        set best ""
        foreach candidate $taps {
          foreach iterm [$candidate getITerms] {
            set distance [patch_distance [patch_pin_place $iterm] $place]
            if {![dict exists $::patch_new_names [[$iterm getInst] getName]] && ($best eq "" || $distance < $best)} {
              set tap $candidate
              set best $distance
            }
          }
        }
      }
      [$register findITerm $pin] connect $tap
    }
    [$register findITerm SCE] connect [patch_tap $scan_enable $place]
  }

  # scan: the new registers, nearest first, at the end of the top chain that ends nearest them
  set xs {}
  set ys {}
  foreach register $::patch_registers {
    lassign [patch_center $register] x y
    lappend xs $x
    lappend ys $y
  }
  set middle [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  set chain_end ""
  foreach port $::env(ECO_SCAN_OUTPUTS) {
    set net [[$block findBTerm $port] getNet]
    lassign [patch_driver $net] buffer -
    if {$buffer eq "" || $buffer eq "port" || ![regexp $::patch_buffers [[$buffer getMaster] getName]]} {
      utl::error FLW 9618 "patch: $port has no output buffer"
    }
    set chain_net [[$buffer findITerm A] getNet]
    lassign [patch_driver $chain_net] last -
    set distance [patch_distance [patch_center $last] $middle]
    if {$chain_end eq "" || $distance < [lindex $chain_end 0]} {
      set chain_end [list $distance $port $buffer $chain_net $last]
    }
  }
  lassign $chain_end - chain_port chain_buffer chain_net chain_last
  set order {}
  set left $::patch_registers
  set from [patch_center $chain_last]
  while {[llength $left]} {
    set next [lindex [lsort -integer -index 1 [lmap register $left {list $register [patch_distance [patch_center $register] $from]}]] 0 0]
    lappend order $next
    set left [lsearch -all -inline -not -exact $left $next]
    set from [patch_center $next]
  }
  set previous $chain_net
  foreach register $order {
    [$register findITerm SCD] connect $previous
    set previous [[$register findITerm Q] getNet]
  }
  # a buffer of its own in front of the port's, which the resizer must not change
  set chain_tail [patch_new_inst $buffer_master patch_scan_tail]
  [$chain_tail findITerm A] connect $previous
  set tail_net [patch_new_net scan_tail]
  [$chain_tail findITerm X] connect $tail_net
  [$chain_buffer findITerm A] disconnect
  [$chain_buffer findITerm A] connect $tail_net
  lassign [patch_center $chain_buffer] x y
  $chain_tail setLocation [expr {$x - [$buffer_master getWidth] / 2}] [expr {$y - [$buffer_master getHeight] / 2}]
  $chain_tail setPlacementStatus PLACED
  set stream [open $::env(REPORTS_DIR)/6_patch_scan.rpt w]
  puts $stream "chain $chain_port, after [$chain_last getName]:"
  foreach register $order {
    puts $stream "  [$register getName]"
  }
  close $stream
  utl::info FLW 9619 "patch: [llength $order] registers at the end of the chain on $chain_port, after [$chain_last getName]"

  # a new gate far from the 1.0 net that it reads gets a buffer beside that net's nearest pin, so that the long
  # wire is a new net that the resizer may repair
  set tap_distance [expr {$::env(ECO_TAP_DISTANCE) * $dbu}]
  set tap_buffers [dict create]
  foreach name $::patch_cells {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}
          || [lsearch -exact $::patch_nets [$net getName]] >= 0 || [[$iterm getMTerm] getName] eq "CLK"} {
        continue
      }
      set place [patch_center $inst]
      set nearest ""
      foreach other [$net getITerms] {
        if {[dict exists $::patch_new_names [[$other getInst] getName]]} {
          continue
        }
        set distance [patch_distance [patch_pin_place $other] $place]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
          set nearest [list $distance [patch_pin_place $other]]
        }
      }
      if {$nearest eq "" || [lindex $nearest 0] <= $tap_distance} {
        continue
      }
      set key [$net getName],[lindex $nearest 1]
      if {![dict exists $tap_buffers $key]} {
        set buffer [patch_new_inst $buffer_master "patch_tap_[dict size $tap_buffers]"]
        [$buffer findITerm A] connect $net
        set tap_net [patch_new_net "tap_[dict size $tap_buffers]"]
        [$buffer findITerm X] connect $tap_net
        lassign [eco_outside_macros {*}[lindex $nearest 1]] x y
        $buffer setLocation [expr {$x - [$buffer_master getWidth] / 2}] [expr {$y - [$buffer_master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        dict set tap_buffers $key $tap_net
      }
      $iterm disconnect
      $iterm connect [dict get $tap_buffers $key]
    }
  }
  utl::info FLW 9621 "patch: [dict size $tap_buffers] buffers beside 1.0 nets that new gates read from afar"

  global_connect
  patch_legalize
}

# repair on the new nets, with the flow's margins, because diodes on a long new net took it over the slew
# limit once routed
eco_repair_parasitics
set_dont_use $::env(DONT_USE_CELLS)
patch_hold 1
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin 0.2 -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin 0.05
patch_hold 0

# every cell that 1.0 lacks, repair buffers and diodes among them
set ::patch_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $::patch_base_cells [$inst getName]]} {
    lappend ::patch_cells [$inst getName]
    dict set ::patch_new_names [$inst getName] 1
  }
}

set stream [open $::env(REPORTS_DIR)/6_patch_cells.rpt w]
puts $stream "added: [lsort $::patch_cells]"
puts $stream "removed: [lsort $::patch_removed]"
close $stream
