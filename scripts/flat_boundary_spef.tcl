proc fail {message} {
  puts "FAIL boundary SPEF: $message"
  if {[info exists ::output]} { file delete -force $::output }
  exit 1
}

if {[llength $argv] != 4} { fail "usage: TOP_SPEF PARTITION_SPEF OUTPUT PARTITION_CELL" }
lassign $argv top_spef partition_spef output partition_cell
file delete -force $output
foreach file [list $top_spef $partition_spef] {
  if {![file readable $file]} { fail "$file is missing" }
}

proc resolve {token map} {
  if {[regexp {^\*(\d+)(:.*)?$} $token -> index rest]} {
    if {![dict exists $map $index]} { fail "name *$index is not in the name map" }
    return "[dict get $map $index]$rest"
  }
  return $token
}

# literal slashes of flattened names are escaped, so that only the instance prefix reads as hierarchy
proc literal {name} {
  return [string map {/ \\/} [string map {\\/ /} $name]]
}

proc bare {name} {
  return [string map {\\[ [ \\] ]} $name]
}

# {header units map nets}, with each net that keep_net accepts as {name total conn cap res}
proc read_nets {file keep_net} {
  set stream [open $file]
  set header {}
  set units {}
  set map {}
  set nets {}
  set section header
  while {[gets $stream line] >= 0} {
    set line [string trim $line]
    if {$line eq ""} continue
    set words [regexp -all -inline {\S+} $line]
    set first [lindex $words 0]
    switch -- $section {
      header {
        if {$first eq "*NAME_MAP"} {
          set section map
        } elseif {$first eq "*PORTS" || $first eq "*D_NET"} {
          set section [expr {$first eq "*PORTS" ? "ports" : "net"}]
        } else {
          lappend header $line
          if {$first in {*T_UNIT *C_UNIT *R_UNIT *L_UNIT}} { dict set units $first [lrange $words 1 2] }
        }
      }
      map {
        if {[regexp {^\*(\d+)$} $first -> index]} {
          dict set map $index [lindex $words 1]
          continue
        }
        set section [expr {$first eq "*PORTS" ? "ports" : "net"}]
      }
      ports {
        if {$first ne "*D_NET"} continue
        set section net
      }
    }
    if {$section ne "net"} continue
    switch -- $first {
      *D_NET {
        set net [list [resolve [lindex $words 1] $map] [lindex $words 2] {} {} {}]
        set part conn
      }
      *CONN { set part conn }
      *CAP { set part cap }
      *RES { set part res }
      *END {
        if {[{*}$keep_net $net]} { lappend nets $net }
      }
      default {
        set resolved [lmap word $words { resolve $word $map }]
        set slot [dict get {conn 2 cap 3 res 4} $part]
        lset net $slot [linsert [lindex $net $slot] end $resolved]
      }
    }
  }
  close $stream
  return [list $header $units $map $nets]
}

proc has_port {net} {
  foreach entry [lindex $net 2] {
    if {[lindex $entry 0] eq "*P"} { return 1 }
  }
  return 0
}

# the partition's instances are those whose pins the top's SPEF lists under its cell name (*D)
set instances {}
proc reaches_instance {net} {
  set found 0
  foreach entry [lindex $net 2] {
    if {[lindex $entry 0] eq "*I" && [lsearch -exact $entry *D] >= 0
        && [lindex $entry [expr {[lsearch -exact $entry *D] + 1}]] eq $::partition_cell} {
      set instance [lindex [split [lindex $entry 1] :] 0]
      if {$instance ni $::instances} { lappend ::instances $instance }
      set found 1
    }
  }
  return $found
}

lassign [read_nets $partition_spef has_port] - partition_units - partition_nets
lassign [read_nets $top_spef reaches_instance] top_header top_units - top_nets
# partition values in the top's units
proc scale {units key} {
  set factors {FF 1e-15 PF 1e-12 NF 1e-9 OHM 1 KOHM 1e3}
  if {![dict exists $units $key]} { fail "no $key in the SPEF header" }
  lassign [dict get $units $key] value unit
  if {![dict exists $factors [string toupper $unit]]} { fail "unknown $key unit $unit" }
  return [expr {$value * [dict get $factors [string toupper $unit]]}]
}
set cap_scale [expr {[scale $partition_units *C_UNIT] / [scale $top_units *C_UNIT]}]
set res_scale [expr {[scale $partition_units *R_UNIT] / [scale $top_units *R_UNIT]}]

# partition net by the port it reaches
set by_port {}
foreach net $partition_nets {
  set ports {}
  foreach entry [lindex $net 2] {
    if {[lindex $entry 0] eq "*P"} { lappend ports [bare [lindex $entry 1]] }
  }
  if {[llength $ports] > 1} { fail "partition net [lindex $net 0] joins the ports $ports" }
  dict set by_port [lindex $ports 0] $net
}

# a coupling capacitance is kept as a grounded one on the net's own node, as read_spef does by default
proc own_node {entry nodes} {
  if {[llength $entry] == 3} { return [lrange $entry 1 2] }
  if {[llength $entry] != 4} { fail "unexpected capacitance line: $entry" }
  foreach node [lrange $entry 1 2] {
    if {$node in $nodes} { return [list $node [lindex $entry 3]] }
  }
  fail "coupling capacitance on no node of its net: $entry"
}

proc node_index {node net} {
  if {[regexp {^(.*):(\d+)$} $node -> owner index] && $owner eq $net} { return $index }
  return -1
}

proc nodes_of {net} {
  set nodes {}
  foreach entry [lindex $net 2] { lappend nodes [lindex $entry 1] }
  foreach entry [concat [lindex $net 3] [lindex $net 4]] {
    foreach node [lrange $entry 1 2] {
      if {[node_index $node [lindex $net 0]] >= 0} { lappend nodes $node }
    }
  }
  return $nodes
}

# crossing nets
# write each crossing net once, with the instance's network joined at every partition pin on it, because
# OpenSTA keeps one network per flat net and would otherwise keep only the top's half
set stream [open $output w]
foreach line $top_header {
  if {[string match {\*DESIGN *} $line]} { set line "*DESIGN \"boundary\"" }
  puts $stream $line
}
puts $stream ""

set joined 0
foreach net $top_nets {
  lassign $net name total conn cap res
  set top_name [literal $name]
  set rename {}
  foreach node [nodes_of $net] {
    set index [node_index $node $name]
    if {$index >= 0} {
      dict set rename $node "$top_name:$index"
    } elseif {[regexp {^(.*):([^:]+)$} $node -> owner pin]} {
      dict set rename $node "[literal $owner]:$pin"
    } else {
      dict set rename $node [literal $node]
    }
  }
  set next [expr {1 + max(0, [tcl::mathfunc::max 0 {*}[lmap node [nodes_of $net] { node_index $node $name }]])}]
  set conn_out [lmap entry $conn { lreplace $entry 1 1 [dict get $rename [lindex $entry 1]] }]
  set cap_out [lmap entry $cap { lassign [own_node $entry [nodes_of $net]] node value; list [dict get $rename $node] $value }]
  set res_out [lmap entry $res { list [dict get $rename [lindex $entry 1]] [dict get $rename [lindex $entry 2]] [lindex $entry 3] }]

  foreach entry $conn {
    lassign [split [lindex $entry 1] :] instance port
    if {[lindex $entry 0] ne "*I" || $instance ni $instances} continue
    if {![dict exists $by_port [bare $port]]} continue
    set inner [dict get $by_port [bare $port]]
    lassign $inner inner_name inner_total inner_conn inner_cap inner_res
    set inner_rename {}
    set last $next
    foreach node [nodes_of $inner] {
      set index [node_index $node $inner_name]
      if {$index >= 0} {
        dict set inner_rename $node "$top_name:[expr {$next + $index}]"
        set last [expr {max($last, $next + $index)}]
      } elseif {[regexp {^(.*):([^:]+)$} $node -> owner pin]} {
        dict set inner_rename $node "$instance/[literal $owner]:$pin"
      } elseif {[bare $node] eq [bare $port]} {
        dict set inner_rename $node [dict get $rename [lindex $entry 1]]
      } else {
        fail "partition net $inner_name has the node $node, which is neither a pin nor its port"
      }
    }
    set next [expr {$last + 1}]
    foreach item $inner_conn {
      if {[lindex $item 0] eq "*P"} continue
      lappend conn_out [lreplace $item 1 1 [dict get $inner_rename [lindex $item 1]]]
    }
    foreach item $inner_cap {
      lassign [own_node $item [nodes_of $inner]] node value
      lappend cap_out [list [dict get $inner_rename $node] [expr {$value * $cap_scale}]]
    }
    foreach item $inner_res {
      lappend res_out [list [dict get $inner_rename [lindex $item 1]] [dict get $inner_rename [lindex $item 2]] [expr {[lindex $item 3] * $res_scale}]]
    }
    set total [expr {$total + $inner_total * $cap_scale}]
  }

  puts $stream "*D_NET $top_name $total"
  puts $stream "*CONN"
  foreach entry $conn_out { puts $stream [join $entry] }
  puts $stream "*CAP"
  set count 0
  foreach entry $cap_out { puts $stream "[incr count] [join $entry]" }
  puts $stream "*RES"
  set count 0
  foreach entry $res_out { puts $stream "[incr count] [join $entry]" }
  puts $stream "*END"
  puts $stream ""
  incr joined
}
close $stream
puts "[file tail $output]: $joined nets joined across [llength $instances] instances, [dict size $by_port] partition port nets"
puts "instances: [lsort $instances]"
if {!$joined} { fail "no top net reaches an instance of $partition_cell" }
