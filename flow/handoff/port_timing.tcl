# ----------------------------------------------------------------------------
# port_timing.tcl : engine port checks, flat or from its timing model
# ----------------------------------------------------------------------------
set flow_dir       [file dirname [file dirname [file normalize [info script]]]]
set view           $::env(PORT_VIEW)
set corner         $::env(PORT_CORNER)
set sdc_file       $::env(PORT_SDC)
set report         $::env(PORT_REPORT)
set work_dir       $::env(PORT_WORK_DIR)
set engine_netlist $::env(PORT_ENGINE_NETLIST)
set sram_masters   {fakeregfile_128x64 fakeram_256x64}
file mkdir [file dirname $report] $work_dir
file delete -force $report
source $flow_dir/handoff/helpers.tcl

# Every error while reading ends the session without a report, so that the
# comparison fails.
proc read_step {label body} {
  if {[catch {uplevel 1 $body} message]} {
    puts "port_timing: error while reading $label: $message"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# Flat: the engine with every tile instance linked to the tile's own netlist
# and parasitics, as in the flat timing check. Model: one instance of the
# engine's timing model in a top of the same ports.
if {$view eq "flat"} {
  read_step "libraries and netlists" {
    set flavours      {LVT RVT SLVT}
    set platform_read liberty
    source $flow_dir/common/platform.tcl
    foreach master $sram_masters {
      read_liberty $platform_dir/lib/NLDM/$master.lib
    }
    read_verilog $::env(PORT_TILE_NETLIST)
    read_verilog $engine_netlist
    link_design gas_engine
  }
  set tiles {}
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "gas_tile" && [get_property $cell is_hierarchical]} {
      lappend tiles [get_full_name $cell]
    }
  }
  if {[llength $tiles] != 8} {
    puts "port_timing: [llength $tiles] tile instances linked to the tile netlist, 8 expected"
    exit 1
  }
  read_step parasitics {
    read_spef $::env(PORT_ENGINE_SPEF)
    foreach tile $tiles {
      read_spef -path $tile $::env(PORT_TILE_SPEF)
    }
  }
} else {
  set names        {}
  set declarations {}
  set connections  {}
  foreach port [netlist_ports $engine_netlist] {
    lassign $port direction range name
    lappend names        $name
    lappend declarations " $direction $range$name;"
    lappend connections  [format "    .%s(%s)" $name $name]
  }
  set wrapper $work_dir/gas_engine_model_top.v
  set stream [open $wrapper w]
  puts $stream "module gas_engine_model_top ([join $names {, }]);"
  puts $stream [join $declarations \n]
  puts $stream " gas_engine u_engine (\n[join $connections ,\n]);"
  puts $stream "endmodule"
  close $stream
  read_step "model and wrapper" {
    read_liberty $::env(PORT_MODEL_LIB)
    read_verilog $wrapper
    link_design gas_engine_model_top
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The mode's constraints without driving cells, as the model was written.
# Port delays are 0 against the ideal clock edge and the uncertainty is 0,
# so that each figure is the check or arc itself. The model carries the
# derates in its checks but not in its clock-to-output arcs, so it is timed
# under the mode's derates like the flat design. The SRAMs' own derates act
# inside the model only.
set ::clock_tree_built 1
read_step constraints {
  set patterns {{^\s*set_driving_cell\s} {^\s*set_input_delay\s} {^\s*set_output_delay\s}}
  if {$view eq "model"} {
    lappend patterns {get_lib_cells}
  }
  set constraints $work_dir/constraints_${view}_$corner.sdc
  write_constraints $sdc_file $constraints $patterns
  read_sdc $constraints
  set_propagated_clock [all_clocks]
  set_clock_uncertainty 0 [all_clocks]
}

set groups {
  clk  input  {edge_valid[*] edge_data[*] result_ready[*]}
  clk  output {edge_ready[*] result_valid[*] result_data[*]}
  pclk input  {paddr[*] psel penable pwrite pwdata[*]}
  pclk output {prdata[*] pready pslverr irq}
}
foreach {clock direction patterns} $groups {
  if {$direction eq "input"} {
    set_input_delay 0 -clock $clock [get_ports $patterns]
  } else {
    set_output_delay 0 -clock $clock [get_ports $patterns]
  }
}

# ----------------------------------------------------------------------------
# Checks at each port
# ----------------------------------------------------------------------------
# Input: setup is the period less the worst setup slack from the port to the
# registers of its clock (data delay less clock latency plus the register's
# setup time), hold is the worst hold slack negated. Output: late and early
# clock to output from the registers of its clock. A port with no path gets
# "none".
proc worst_slack {from to side} {
  set ends [find_timing_paths -from $from -to $to -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return ""
  }
  return [get_property [lindex $ends 0] slack]
}

set stream [open $report.part w]
puts $stream [join {clock port check value_ps} \t]
foreach {clock_name direction patterns} $groups {
  set clock  [get_clocks $clock_name]
  set period [get_property $clock period]
  foreach port [get_ports $patterns] {
    set name [get_full_name $port]
    if {$direction eq "input"} {
      set setup [worst_slack $port $clock max]
      set hold  [worst_slack $port $clock min]
      set figures [list setup [expr {$setup eq "" ? "none" : $period - $setup}] \
                        hold  [expr {$hold eq "" ? "none" : -$hold}]]
    } else {
      set late  [worst_slack $clock $port max]
      set early [worst_slack $clock $port min]
      set figures [list late  [expr {$late eq "" ? "none" : $period - $late}] \
                        early [expr {$early eq "" ? "none" : $early}]]
    }
    foreach {check value} $figures {
      if {$value ne "none"} {
        set value [format %.2f $value]
      }
      puts $stream [join [list $clock_name $name $check $value] \t]
    }
  }
}
close $stream
file rename -force $report.part $report
puts "port_timing: $view $corner written to $report"
