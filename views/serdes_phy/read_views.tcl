# reads the PHY views in openroad and compares their pins; any error stops the session
# run: VIEWS=views/serdes_phy openroad -no_init -exit views/serdes_phy/read_views.tcl

set views $::env(VIEWS)

read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $views/serdes_phy.lef

set master [[ord::get_db] findMaster serdes_phy]
if {$master eq "NULL"} { error "serdes_phy.lef holds no serdes_phy" }
set size [list [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]]
if {$size ne {300.0 200.0}} { error "serdes_phy is $size um, not 300 x 200" }

set lef_pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    lappend lef_pins [$mterm getName]
}
set lef_pins [lsort $lef_pins]

# every corner's cell has the LEF's signal pins
foreach condition {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95} {
    set corner [string range $condition 0 1]
    read_liberty $views/serdes_phy_$corner.lib
    set cell [get_lib_cells serdes_phy_$condition/serdes_phy]
    set lib_pins {}
    foreach port [get_lib_pins -of_objects $cell] {
        set name [get_name $port]
        if {![string match {*\[*} $name] && [llength [get_lib_pins -quiet serdes_phy_$condition/serdes_phy/$name\[0\]]]} continue
        lappend lib_pins $name
    }
    set lib_pins [lsort $lib_pins]
    if {$lib_pins ne $lef_pins} { error "serdes_phy_$corner.lib pins differ from the LEF" }
    puts "serdes_phy_$corner.lib: [llength $lib_pins] pins, as the LEF"
}
