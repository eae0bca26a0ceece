# ----------------------------------------------------------------------------
# helpers.tcl : procs shared by the hand-off scripts
# ----------------------------------------------------------------------------

# Writes target from source without the lines that match one of patterns.
# A command continued onto a second line could be cut in half, so such a
# file is refused.
proc write_constraints {source target patterns} {
  set input  [open $source]
  set output [open $target w]
  while {[gets $input line] >= 0} {
    if {[string index $line end] eq "\\"} {
      close $input
      close $output
      error "write_constraints: $source continues a command on the next line"
    }
    set dropped 0
    foreach pattern $patterns {
      if {[regexp $pattern $line]} {
        set dropped 1
      }
    }
    if {!$dropped} {
      puts $output $line
    }
  }
  close $input
  close $output
}

# Port declarations of a netlist's first module, as {direction range name},
# with range empty for a single bit.
proc netlist_ports {netlist} {
  set ports  {}
  set stream [open $netlist]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $line -> direction msb lsb name]} {
      lappend ports [list $direction [expr {$msb eq "" ? "" : "\[$msb:$lsb\]"}] $name]
    } elseif {[regexp {^\s*(wire|endmodule)\M} $line]} {
      break
    }
  }
  close $stream
  if {![llength $ports]} {
    error "netlist_ports: no ports declared in $netlist"
  }
  return $ports
}

# The bits of those ports as {name direction}, buses as NAME[INDEX].
proc netlist_port_bits {netlist} {
  set bits {}
  foreach port [netlist_ports $netlist] {
    lassign $port direction range name
    if {$range eq ""} {
      lappend bits [list $name $direction]
      continue
    }
    regexp {\[(\d+):(\d+)\]} $range -> msb lsb
    for {set index [expr {min($msb, $lsb)}]} {$index <= max($msb, $lsb)} {incr index} {
      lappend bits [list "$name\[$index\]" $direction]
    }
  }
  return $bits
}
