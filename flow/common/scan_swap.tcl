set block [ord::get_db_block]
set db [ord::get_db]

# scan enable net
set scan_enable_port scan_en
if {[info exists ::env(SCAN_ENABLE_PORT)]} {
  set scan_enable_port $::env(SCAN_ENABLE_PORT)
}
set scan_enable_bterm [$block findBTerm $scan_enable_port]
if {$scan_enable_bterm == "NULL"} {
  utl::error FLW 9101 "scan: no port $scan_enable_port"
}
set scan_enable_net [$scan_enable_bterm getNet]
if {$scan_enable_net == "NULL"} {
  set scan_enable_net [odb::dbNet_create $block $scan_enable_port]
  $scan_enable_bterm connect $scan_enable_net
}

# plain flops and their twins
set swaps {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(sky130_fd_sc_hd__)(df[a-z]+)(_[0-9]+)$} $master_name -> prefix type size]} {
    continue
  }
  if {![string match *p $type]} {
    utl::error FLW 9102 "scan: [$inst getName] is a falling-edge flop ($master_name)"
  }
  set twin [$db findMaster ${prefix}s${type}${size}]
  if {$twin == "NULL"} {
    set twin [$db findMaster ${prefix}s${type}_1]
  }
  if {$twin == "NULL"} {
    utl::error FLW 9103 "scan: no scan twin for $master_name"
  }
  lappend swaps $inst $twin
}

# replace each flop by name, keeping its nets
foreach {inst twin} $swaps {
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable_net
}

utl::info FLW 9104 "scan: [expr {[llength $swaps] / 2}] flops replaced by scan flops"

# scan_en as a live input
# repair then buffers its net and covers the shift paths for hold, while the sign-off modes keep the case analysis
set scan_clock clk
if {[info exists ::env(SCAN_CLOCK)]} {
  set scan_clock $::env(SCAN_CLOCK)
}
unset_case_analysis [get_ports $scan_enable_port]
set_input_delay -clock $scan_clock 0.0 [get_ports $scan_enable_port]
