source $::env(COMMON_FLOW)/tie_padding.tcl

set block [ord::get_db_block]
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  utl::error FLW 9301 "clock tree: no clk port or no net on it"
}
set clock_net [$clock_port getNet]

proc find_clock_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 9302 "clock tree: no master $name"
  }
  return $master
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc flop_clock_pin {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[string match sky130_fd_sc_hd__*df* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"}]
}

# items {iterm x y} in groups by location
# a group is cut in halves along its longer side, so groups of one level differ by one item at most
proc split_items {items count} {
  if {$count <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set lower_count [expr {$count / 2}]
  set split [expr {int(round([llength $items] * double($lower_count) / $count))}]
  return [concat [split_items [lrange $sorted 0 [expr {$split - 1}]] $lower_count] \
    [split_items [lrange $sorted $split end] [expr {$count - $lower_count}]]]
}

# a new driver at the centroid of a group, whose input becomes an item of the level above
proc drive_group {group master name} {
  set block [ord::get_db_block]
  set sum_x 0
  set sum_y 0
  foreach item $group {
    incr sum_x [lindex $item 1]
    incr sum_y [lindex $item 2]
  }
  set x [expr {$sum_x / [llength $group]}]
  set y [expr {$sum_y / [llength $group]}]
  set driver [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  foreach item $group {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $net
  }
  [$driver findITerm X] connect $net
  $driver setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $driver setPlacementStatus PLACED
  return [list [$driver findITerm A] $x $y]
}

# loads of clk
set gates {}
set free_flops {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
    lappend gates $inst
  } elseif {[flop_clock_pin $iterm]} {
    lappend free_flops [concat $iterm [inst_centre $inst]]
  } else {
    utl::error FLW 9303 "clock tree: [$inst getName] ([[$inst getMaster] getName]) on clk is neither a flop nor a clock gate"
  }
}
if {[llength $gates] == 0 || [llength $free_flops] == 0} {
  utl::error FLW 9304 "clock tree: [llength $gates] clock gates and [llength $free_flops] flops on clk"
}

# free and gated flops in clusters by location
# a clkbuf_16 reaches the 0.20 ns slew limit at ss with about 0.12 pF: 18 flops and the wire of a cluster whose
# box is at most 200 um round (half perimeter) stay under it
set leaf_size 18
set leaf_span [ord::microns_to_dbu 200.0]
proc split_wide {items span} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= $span || [llength $items] < 4} {
    return [list $items]
  }
  return [concat {*}[lmap half [split_items $items 2] {split_wide $half $span}]]
}

# distance between the centroids of two clusters in um
proc cluster_distance {first second} {
  set centres {}
  foreach cluster [list $first $second] {
    set xs [lmap item $cluster {lindex $item 1}]
    set ys [lmap item $cluster {lindex $item 2}]
    lappend centres [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$xs]] / [llength $xs]}] \
      [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$ys]] / [llength $ys]}]
  }
  lassign $centres x0 y0 x1 y1
  return [ord::dbu_to_microns [expr {int(abs($x0 - $x1) + abs($y0 - $y1))}]]
}

# clock gates at the centroid of their flops
# an sdlclkp_4 reaches 0.15 ns of slew at tt with about 50 fF, less than a gate's dozen flops and their wire,
# so each gate drives a leaf buffer beside it and the buffer drives the flops
# A gate with more flops than two leaves take sits one level higher, on a quadrant driver, and drives split
# buffers of up to four leaves each, so its flops stay five cells below the pin. Its enable comes from a flop,
# so the earlier gate clock leaves it enough time.
set pair_span 60.0
set leaf_master [find_clock_master sky130_fd_sc_hd__clkbuf_16]
set split_group_size 4
set split_reach 0.25
set sinks {}
set large_gates {}
set gated_flops 0
set split_index 0
set split_leaf_index 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} {
    utl::error FLW 9305 "clock tree: clock gate [$gate getName] drives no net"
  }
  set flops {}
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {![flop_clock_pin $iterm]} {
      utl::error FLW 9306 "clock tree: [[$iterm getInst] getName] on gated net [$gated_net getName] is not a flop"
    }
    lappend flops [concat $iterm [inst_centre [$iterm getInst]]]
  }
  if {[llength $flops] == 0} {
    utl::error FLW 9307 "clock tree: gated net [$gated_net getName] has no flops"
  }
  incr gated_flops [llength $flops]
  # a small gate keeps one leaf however far its flops lie
  set clusters [list $flops]
  if {[llength $flops] > $leaf_size} {
    set clusters {}
    foreach cluster [split_items $flops [expr {int(ceil([llength $flops] / double($leaf_size)))}]] {
      lappend clusters {*}[split_wide $cluster $leaf_span]
    }
  }
  set master [$gate getMaster]
  if {[llength $clusters] == 1} {
    lassign [drive_group $flops $leaf_master clock_gated_[llength $sinks]] leaf_input x y
    $leaf_input connect $gated_net
    $gate setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y + [$leaf_master getHeight] / 2}]
    $gate setPlacementStatus PLACED
    lappend sinks [list [$gate findITerm CLK] $x $y]
    continue
  }
  # a gate of two close leaves drives them itself and stays on a level 2 driver
  # Two leaves further apart than pair_span put a long wire on the gate, which came out 0.09 ns later than the
  # other units of its driver and could not be sped up, so such a gate is handled as a large one below.
  if {[llength $clusters] == 2 && [cluster_distance {*}$clusters] <= $pair_span} {
    set name clock_gated_[llength $sinks]
    lassign [drive_group [lindex $clusters 0] $leaf_master $name] first_input x0 y0
    lassign [drive_group [lindex $clusters 1] $leaf_master ${name}_1] second_input x1 y1
    $first_input connect $gated_net
    $second_input connect $gated_net
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    $gate setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $gate setPlacementStatus PLACED
    lappend sinks [list [$gate findITerm CLK] $x $y]
    continue
  }
  set leaf_inputs {}
  foreach cluster $clusters {
    lappend leaf_inputs [drive_group $cluster $leaf_master clock_split_leaf_$split_leaf_index]
    incr split_leaf_index
  }
  set split_inputs {}
  foreach group [split_items $leaf_inputs [expr {max(1, int(round([llength $leaf_inputs] / double($split_group_size))))}]] {
    lappend split_inputs [drive_group $group $leaf_master clock_split_$split_index]
    incr split_index
  }
  set sum_x 0
  set sum_y 0
  foreach item $split_inputs {
    [lindex $item 0] connect $gated_net
    incr sum_x [lindex $item 1]
    incr sum_y [lindex $item 2]
  }
  set x [expr {$sum_x / [llength $split_inputs]}]
  set y [expr {$sum_y / [llength $split_inputs]}]
  # split buffers a quarter of the way out from the gate, because an sdlclkp_4 over the full span of its
  # buffers (up to 500 um) was 0.3 ns later than a level 2 driver and its gate
  foreach item $split_inputs {
    set buffer [[lindex $item 0] getInst]
    set buffer_x [expr {int($x + $split_reach * ([lindex $item 1] - $x))}]
    set buffer_y [expr {int($y + $split_reach * ([lindex $item 2] - $y))}]
    $buffer setLocation [expr {$buffer_x - [$leaf_master getWidth] / 2}] [expr {$buffer_y - [$leaf_master getHeight] / 2}]
  }
  $gate setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $gate setPlacementStatus PLACED
  lappend large_gates [list [$gate findITerm CLK] $x $y]
  utl::info FLW 9316 "clock tree: [$gate getName] drives [llength $split_inputs] split buffers and [llength $clusters] leaves of [llength $flops] flops"
}
utl::info FLW 9311 "clock tree: [llength $gates] clock gates, [llength $large_gates] of them on the quadrant drivers, and their leaf buffers at the centroids of $gated_flops flops"

# free flops in clusters by location
set clusters {}
foreach cluster [split_items $free_flops [expr {max(1, int(round([llength $free_flops] / double($leaf_size))))}]] {
  lappend clusters {*}[split_wide $cluster $leaf_span]
}
set leaf_master [find_clock_master sky130_fd_sc_hd__clkbuf_16]
set leaf_inputs {}
set index 0
foreach cluster $clusters {
  lappend leaf_inputs [drive_group $cluster $leaf_master clock_leaf_$index]
  incr index
}
set sizes [lmap cluster $clusters {llength $cluster}]
utl::info FLW 9312 "clock tree: [llength $free_flops] free flops in $index leaves of [tcl::mathfunc::min {*}$sizes] to [tcl::mathfunc::max {*}$sizes] flops"

# free leaves in groups behind one buffer each, which stands in for a clock gate's delay, so a free flop is
# as many cells below the pin as a gated one
set free_group_size 4
set groups [split_items $leaf_inputs [expr {max(1, int(round([llength $leaf_inputs] / double($free_group_size))))}]]
set branch_master [find_clock_master sky130_fd_sc_hd__clkbuf_16]
set index 0
foreach group $groups {
  lappend sinks [drive_group $group $branch_master clock_free_$index]
  incr index
}
set sizes [lmap group $groups {llength $group}]
utl::info FLW 9315 "clock tree: $index free buffers of [tcl::mathfunc::min {*}$sizes] to [tcl::mathfunc::max {*}$sizes] leaves"

# upper tree
# the clock gates and the free buffers are cut in halves by location until each group's estimated load (its
# pins and a wire of its box's half perimeter plus the mean spacing of its sinks) fits one clkbuf_16 at about
# 0.4 ns, so that sparse groups of free buffers are not slower than dense groups of gates; every neighbouring
# eighth of these drivers shares a quadrant driver
proc group_load {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]]
  set height [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  set pins 0.0
  foreach item $items {
    set pins [expr {$pins + ([[[lindex $item 0] getMTerm] getName] eq "CLK" ? 0.0035 : 0.0075)}]
  }
  return [expr {$pins + 0.000215 * ($width + $height + 0.7 * sqrt([llength $items] * $width * $height))}]
}
proc split_load {items limit} {
  if {[llength $items] < 2 || [group_load $items] <= $limit} {
    return [list $items]
  }
  return [concat {*}[lmap half [split_items $items 2] {split_load $half $limit}]]
}
set branch_load 0.15
set groups [split_load $sinks $branch_load]
set items {}
set index 0
foreach group $groups {
  lappend items [drive_group $group $branch_master clock_branch_2_$index]
  incr index
}
set sizes [lmap group $groups {llength $group}]
utl::info FLW 9313 "clock tree: level 2, $index drivers of [tcl::mathfunc::min {*}$sizes] to [tcl::mathfunc::max {*}$sizes] loads"
set groups [split_items [concat $items $large_gates] 4]
set items {}
set index 0
foreach group $groups {
  lappend items [drive_group $group $branch_master clock_branch_1_$index]
  incr index
}
set sizes [lmap group $groups {llength $group}]
utl::info FLW 9313 "clock tree: level 1, $index drivers of [tcl::mathfunc::min {*}$sizes] to [tcl::mathfunc::max {*}$sizes] loads"
set levels 2

# pin buffer
# a clkbuf_16 beside the pin drives the four quadrant drivers over about 1,500 um, and the top sees one small input
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
lassign [drive_group $items $branch_master clkbuf_root_clk] pin_input
set pin_buffer [$pin_input getInst]
$pin_buffer setLocation [expr {[$pin_box xMax] + [ord::microns_to_dbu 3.0]}] \
  [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 - [$branch_master getHeight] / 2}]
$pin_input connect $clock_net
global_connect
detailed_placement
utl::info FLW 9314 "clock tree: [llength $sinks] sinks $levels levels below the pin buffer"

# the tree builder is pointed at clk alone, where it finds no sink and leaves the tree as it is
set ::env(CTS_ARGS) "-clk_nets [$clock_net getName]"
