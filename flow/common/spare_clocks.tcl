# ----------------------------------------------------------------------------
# spare_clocks.tcl : spare flip-flops onto the nearest gated clock leaf
# ----------------------------------------------------------------------------
# Sourced by a clock tree stage once the tree stands, with spare_clocks
# (group pattern and the clock ports that its flip-flops take in turn, in
# the order of spare_mix). The tree is built without the spares, so it is
# the same tree as without them. The sign-off timing fails a register that
# is clocked in no mode, so each spare flip-flop then leaves its tie for the
# nearest leaf net of its clock port behind a clock gate, or behind buffers
# alone where the port has no gate. On a free leaf every spare clock pin
# toggled in the idle window and took 0.49 mW, a fifth of it. The data,
# scan and reset inputs stay tied, so the flip-flop holds its value and
# starts no path. An ECO that uses one moves its clock pin to the leaf of
# the register that it joins.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Leaves of a clock port: nets reached from the port through buffers and
# clock gates that feed a flip-flop's clock pin, with their driver's place,
# gated ones first where the port has any.
proc spare_leaves {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "spare_clocks.tcl: no clock port $port"
  }
  set queue [list [list [$bterm getNet] 0]]
  set seen  [dict create]
  set free  {}
  set gated {}
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net behind_gate
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {[string match spare_* [$inst getName]]} {
        continue
      }
      set through -1
      if {[string match BUF* [$master getName]]} {
        set through $behind_gate
      } elseif {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        set through 1
      } elseif {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr sinks
      }
      if {$through >= 0} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] $through]
          }
        }
      }
    }
    set driver [$net getFirstOutput]
    if {$sinks > 0 && $driver ne "NULL"} {
      set box [[$driver getInst] getBBox]
      if {$behind_gate} {
        lappend gated [list $net [$box xCenter] [$box yCenter]]
      } else {
        lappend free [list $net [$box xCenter] [$box yCenter]]
      }
    }
  }
  if {[llength $gated] > 0} {
    return $gated
  }
  if {[llength $free] == 0} {
    error "spare_clocks.tcl: clock port $port has no leaf"
  }
  return $free
}

# ----------------------------------------------------------------------------
# Groups and their flip-flops
# ----------------------------------------------------------------------------
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_([a-z0-9]+)_[a-z0-9]+_\d+$} [$inst getName] -> group] && [lsearch -exact $groups $group] < 0} {
    lappend groups $group
  }
}

set leaves_of [dict create]
set moved     0
set longest   0.0
foreach group $groups {
  set ports {}
  foreach {pattern clock_ports} $spare_clocks {
    if {[string match $pattern $group]} {
      set ports $clock_ports
      break
    }
  }
  set turn 0
  foreach {kind master_name count} $spare_mix {
    for {set index 0} {$index < $count} {incr index} {
      set inst [$block findInst spare_${group}_${kind}_$index]
      if {$inst eq "NULL" || ![[$inst getMaster] isSequential]} {
        continue
      }
      if {[llength $ports] == 0} {
        error "spare_clocks.tcl: no clock port for the flip-flops of group $group"
      }
      set port [lindex $ports [expr {$turn % [llength $ports]}]]
      incr turn
      if {![dict exists $leaves_of $port]} {
        dict set leaves_of $port [spare_leaves $port]
      }

      # Nearest leaf driver
      set box [$inst getBBox]
      set best ""
      set best_distance 0
      foreach leaf [dict get $leaves_of $port] {
        lassign $leaf net x y
        set distance [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]
        if {$best eq "" || $distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }

      # The tie net is kept from repair, so it is opened for the move.
      set clock_pin [$inst findITerm CLK]
      set tie [$clock_pin getNet]
      if {$tie ne "NULL"} {
        $tie setDoNotTouch 0
        $clock_pin disconnect
        $tie setDoNotTouch 1
      }
      $clock_pin connect $best
      incr moved
      set longest [expr {max($longest, double($best_distance) / $dbu)}]
    }
  }
}
puts [format "spare_clocks: %d spare flip-flops on clock leaves, farthest %.1f um from its leaf driver" $moved $longest]
