# ----------------------------------------------------------------------------
# scan_swap.tcl : replace flip-flops by their scan twins
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set db    [ord::get_db]

# The caller names the enable port and the instances kept out (patterns).
set enable_term [$block findBTerm $scan_enable_port]
if {$enable_term eq "NULL"} {
  error "scan_swap.tcl: no port $scan_enable_port"
}
set enable_net [$enable_term getNet]

# ----------------------------------------------------------------------------
# Flip-flops and their twins
# ----------------------------------------------------------------------------
# DFFHQNxN becomes SDFHxN of the same flavour. Both have QN only, so every
# functional pin keeps its net.
set flops {}
set kept  {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set name [$inst getName]
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded && [[$inst getMaster] isSequential]} {
    lappend kept $name
    continue
  }
  if {![regexp {^DFFHQNx(\d+)_(ASAP7_75t_\w+)$} $master_name -> drive suffix]} {
    continue
  }
  set twin [$db findMaster SDFHx${drive}_$suffix]
  if {$twin eq "NULL"} {
    error "scan_swap.tcl: $master_name has no scan twin SDFHx${drive}_$suffix"
  }
  lappend flops [list $inst $twin]
}

# Other registers cannot be chained, so the swap refuses them.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst getName] in $kept || [$master isBlock]} {
    continue
  }
  if {[$master isSequential] && ![regexp {^(DFFHQN|SDFH|ICG)} [$master getName]]} {
    error "scan_swap.tcl: [$inst getName] is a [$master getName], which has no scan twin here"
  }
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
set scan_swapped 0
foreach pair $flops {
  lassign $pair inst twin
  set name   [$inst getName]
  set status [$inst getPlacementStatus]
  set origin [$inst getLocation]
  set orient [$inst getOrient]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $enable_net
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan setOrient $orient
    $scan setLocation {*}$origin
    $scan setPlacementStatus PLACED
  }
  incr scan_swapped
}
global_connect

puts "scan_swap: $scan_swapped flip-flops swapped, [llength $kept] kept out"
