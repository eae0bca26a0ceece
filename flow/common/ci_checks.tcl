# ----------------------------------------------------------------------------
# ci_checks.tcl : constraints, macros and supplies of a placed database
# ----------------------------------------------------------------------------
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set platform_read liberty
source $flow_dir/common/platform.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

set failures {}
set report [open $::env(CHECK_REPORT) w]
puts $report "database    $::env(CHECK_DB)"
puts $report "constraints $::env(CHECK_SDC)"

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Every warning while the constraints are read fails: a name that matches
# nothing only warns in the timer.
tee -variable sdc_text -quiet [list read_sdc $::env(CHECK_SDC)]
foreach line [split $sdc_text "\n"] {
  if {[regexp -nocase {warning|error} $line]} {
    lappend failures "sdc: $line"
  }
}
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# check_setup covers unconstrained endpoints, missing port delays, unclocked
# registers, loops and clock-gating checks.
# Spare flip-flops keep their clock pins tied until the clock tree stage
# hangs them on leaf nets, so a warning of unclocked pins that lists spare
# clock pins alone is noted, and any other warning fails.
tee -variable setup_text -quiet {check_setup -verbose}
puts $report "\ncheck_setup:\n$setup_text"
proc setup_warning {what pins} {
  global failures report
  if {$what eq ""} {
    return
  }
  set spares [lsearch -all -inline -glob $pins {spare_*/CLK}]
  if {[string match -nocase "*unclocked register*" $what] && [llength $pins] > 0 && [llength $spares] == [llength $pins]} {
    puts $report "noted: [llength $pins] spare flip-flop clock pins tied until the clock tree stage"
  } else {
    lappend failures "check_setup: $what"
  }
}
set what ""
set pins {}
foreach line [split $setup_text "\n"] {
  if {[regexp -nocase {^\[?warning\]?:? ?(.*)$} $line -> found]} {
    setup_warning $what $pins
    set what $found
    set pins {}
  } elseif {$what ne "" && [regexp {^\s+(\S+)\s*$} $line -> pin]} {
    lappend pins $pin
  } else {
    setup_warning $what $pins
    set what ""
    set pins {}
  }
}
setup_warning $what $pins


# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# A macro must be placed and fixed inside the core, in R0 or MY (the kit's
# macros have all pins on one edge and supply stripes along x), on the
# manufacturing grid and clear of every other macro.
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "macro $name is [$inst getOrient], not R0 or MY"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other ne $inst && [$box overlaps [$other getBBox]]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}
puts $report "\nmacros: [llength $macros]"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 20} {
        lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
puts $report "supply pins off their net: $unconnected"

foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {[catch {check_power_grid -net $name} message]} {
    lappend failures "grid: $name: $message"
  } else {
    puts $report "check_power_grid $name: connected"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
puts $report "\nfailures: [llength $failures]"
foreach failure $failures {
  puts $report "  $failure"
}
close $report
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  error "ci_checks.tcl: [llength $failures] failures, see $::env(CHECK_REPORT)"
}
puts "ci_checks: pass ($::env(CHECK_SDC))"
