# global connections
add_global_connection -net vccd1 -inst_pattern {.*} -pin_pattern {^VPWR$} -power
add_global_connection -net vccd1 -inst_pattern {.*} -pin_pattern {^VPB$}
add_global_connection -net vccd1 -inst_pattern {.*} -pin_pattern {^vccd1$}
add_global_connection -net vssd1 -inst_pattern {.*} -pin_pattern {^VGND$} -ground
add_global_connection -net vssd1 -inst_pattern {.*} -pin_pattern {^VNB$}
add_global_connection -net vssd1 -inst_pattern {.*} -pin_pattern {^vssd1$}

# the partition's supply pins, whatever its LEF names them
set partition_master [[ord::get_db] findMaster edge_unit]
foreach mterm [$partition_master getMTerms] {
  switch [$mterm getSigType] {
    POWER { add_global_connection -net vccd1 -inst_pattern {.*} -pin_pattern "^[$mterm getName]\$" }
    GROUND { add_global_connection -net vssd1 -inst_pattern {.*} -pin_pattern "^[$mterm getName]\$" }
  }
}
global_connect

set_voltage_domain -name CORE -power vccd1 -ground vssd1

# met5 pitch
# the pitch divides the partition stack step as in the floorplan, so that every partition meets the straps at
# the same offsets
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partition_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "edge_unit"} {
    lappend partition_rows [expr {double([[$inst getBBox] yMin]) / $dbu}]
  }
}
set partition_rows [lsort -real $partition_rows]
set stack_step [expr {[lindex $partition_rows 1] - [lindex $partition_rows 0]}]
set strap_pitch [expr {$stack_step / round($stack_step / 55.0)}]
set core_y0 [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set strap_offset [expr {fmod([lindex $partition_rows 0] - $core_y0, $strap_pitch) + $strap_pitch / 4.0}]

# snap to the 5 nm manufacturing grid, which moves a strap by at most 2.5 nm a partition
set strap_pitch [expr {round($strap_pitch / 0.005) * 0.005}]
set strap_offset [expr {round($strap_offset / 0.005) * 0.005}]
utl::info FLW 9221 [format "pdn: met5 straps every %.3f um, partitions at multiples of it" $strap_pitch]

# core grid, with straps to the die edge where the chip feeds the block
define_pdn_grid -name top_grid -voltage_domains CORE -pins met5
add_pdn_stripe -grid top_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid top_grid -layer met4 -width 1.6 -pitch 54.28 -offset 13.57 -extend_to_boundary
add_pdn_stripe -grid top_grid -layer met5 -width 3.2 -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid top_grid -layers {met1 met4}
add_pdn_connect -grid top_grid -layers {met4 met5}

# partitions at their met4 strap pins
define_pdn_grid -name partition_grid -voltage_domains CORE -macro -cells edge_unit -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid partition_grid -layers {met4 met5}

# SRAMs at their met4 ring sides
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells sky130_sram_2kbyte_1rw1r_32x512_8 -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}

# PHY at its met4 ring
define_pdn_grid -name phy_grid -voltage_domains CORE -macro -cells serdes_phy -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid phy_grid -layers {met4 met5}
