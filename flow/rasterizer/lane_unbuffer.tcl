# the lanes are analog and run straight from the PHY to the ports, so the flow's port buffers come off them
set block [ord::get_db_block]
set removed 0
foreach bterm [$block getBTerms] {
  if {![string match phy_lane_* [$bterm getName]]} {
    continue
  }
  set port_net [$bterm getNet]
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set inner_net [[$inst findITerm A] getNet]
    $iterm disconnect
    [$inst findITerm A] disconnect
    foreach pin [$inner_net getITerms] {
      $pin disconnect
      $pin connect $port_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $inner_net
    incr removed
  }
}
utl::info FLW 9251 "lanes: $removed port buffers removed"
