# internal insertion of a macro's clock pin at the slow corner, from its Liberty clock tree paths
proc clock_tree_path {liberty kind} {
  set file [open $liberty]
  set text [read $file]
  close $file
  set pattern [string map [list KIND $kind] {KIND_clock_tree_path;\s*cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([0-9.]+)"}]
  if {![regexp $pattern $text -> value]} {
    utl::error FLW 9241 "clock: no ${kind}_clock_tree_path in $liberty"
  }
  return $value
}

# the partition's flops are balanced at their mean, midway between its shortest and longest tree path
set partition_view $::env(EDGE_UNIT_ABSTRACT)/edge_unit_slow.lib
set ::partition_insertion [expr {([clock_tree_path $partition_view min] + [clock_tree_path $partition_view max]) / 2.0}]
set ::phy_insertion [clock_tree_path $::env(PHY_VIEWS)/serdes_phy_ss.lib max]
