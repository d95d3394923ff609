set failures {}

# flow logs up to this stage
foreach log $::env(CHECK_LOGS) {
  set channel [open $log]
  set text [read $channel]
  close $channel
  foreach line [split $text "\n"] {
    if {[regexp {\[ERROR } $line] || [regexp {\[WARNING STA-[0-9]+\].*not found} $line]} {
      lappend failures "[file tail $log]: $line"
    }
  }
}

read_db $::env(CHECK_ODB)
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# constraints as committed
# collect the timer's messages, because a name that matches nothing is only a warning
set mode [file rootname [file tail $::env(CHECK_SDC)]]
tee -quiet -variable messages [list read_sdc $::env(CHECK_SDC)]
foreach line [split $messages "\n"] {
  if {[regexp {not found|matches no|no objects} $line]} {
    lappend failures "$mode: $line"
  }
}
tee -quiet -variable messages {check_setup -verbose}
if {[string trim $messages] != ""} {
  puts $messages
  lappend failures "$mode: check_setup is not clean"
} else {
  utl::info FLW 9141 "$mode: check_setup clean"
}

# macro placement
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend failures "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] lies outside the core"
  }
  foreach other $macros {
    if {[$other getId] > [$inst getId] && [$box overlaps [$other getBBox]]} {
      lappend failures "macros [$inst getName] and [$other getName] overlap"
    }
  }
}
utl::info FLW 9142 "[llength $macros] macros"

# supply pins
# apply the stored global connection rules first, because the flow joins repair buffers to the supplies
# only at its final report
global_connect
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL"} {
      incr unconnected
      if {$unconnected <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] has no net"
      }
    }
  }
}

# supply grid
# trace only the grid and fixed instances, because cells are not on their rows yet after global placement
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
      lappend failures "supply [$net getName]: $message"
    } else {
      utl::info FLW 9143 "supply [$net getName] connected"
    }
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  utl::error FLW 9144 "[llength $failures] placement checks failed"
}
utl::info FLW 9145 "placement checks passed"
