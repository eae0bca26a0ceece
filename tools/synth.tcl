# ----------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of the tile and engine levels
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------
# Each setting comes from its word on the command line, else from the
# environment, so make can pass either.
proc setting {position name} {
  global argv env
  if {[llength $argv] > $position} {
    return [lindex $argv $position]
  }
  if {[info exists env($name)] && $env($name) ne ""} {
    return $env($name)
  }
  error "synth.tcl: word [expr {$position + 1}] or $name is missing (LEVEL TOP FILELIST SDC OUTDIR)"
}

proc optional {name default} {
  global env
  if {[info exists env($name)] && $env($name) ne ""} {
    return $env($name)
  }
  return $default
}

set level    [setting 0 SYNTH_LEVEL]
set top      [setting 1 SYNTH_TOP]
set filelist [setting 2 SYNTH_FILELIST]
set sdc      [setting 3 SYNTH_SDC]
set out_dir  [setting 4 SYNTH_OUT]

if {$level ni {tile engine}} {
  error "synth.tcl: level $level is neither tile nor engine"
}

set threads  [optional SYNTH_THREADS 4]
set effort   [optional SYNTH_EFFORT medium]
set flavours [optional SYNTH_FLAVOURS {LVT RVT}]
set sdc_dir  [optional SYNTH_SDC_DIR ""]

file mkdir $out_dir
set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set lef_dir  $platform/lef

set libraries {}

# Standard cells come first, because the first library sets the time unit
# (ps) and the macro views are in ns.
foreach flavour $flavours {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
    if {[llength $found] != 1} {
      error "synth.tcl: expected one SS library for $group $flavour, found [llength $found]"
    }
    read_liberty $found
    lappend libraries $found
  }
}

set macros {fakeregfile_128x64 fakeram_256x64}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
  lappend libraries $lib_dir/$macro.lib
}

read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
foreach {flavour tag} {LVT L RVT R SLVT SL} {
  if {$flavour in $flavours} {
    read_lef -library $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
}
foreach macro $macros {
  read_lef $lef_dir/$macro.lef
}

# The engine takes the hardened tile from its own views.
if {$level eq "engine"} {
  set tile_lib [setting 5 SYNTH_TILE_LIB]
  read_liberty $tile_lib
  lappend libraries [file normalize $tile_lib]
  set tile_lef [optional SYNTH_TILE_LEF ""]
  if {$tile_lef ne ""} {
    read_lef $tile_lef
  }
}

flow_source $platform/setRC.tcl

# ----------------------------------------------------------------------------
# Cell choice
# ----------------------------------------------------------------------------
# DFFHQx4 and DFFLQx4 have no scan twin, so they are never used. Scan cells
# are swapped in after the floorplan, and the weakest drives (xp, x1p) are
# barred as in the platform's own flow.
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF*_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_port_buffer BUFx2_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
# Registers keep the names and polarity of the RTL, equal and constant ones
# included, so that sign-off and equivalence checks pair them by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
set sources {}
set list_file [open $filelist r]
foreach line [split [read $list_file] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lappend sources $line
}
close $list_file

if {$level eq "engine"} {
  read_rtl -top $top -ignore_assertions -blackbox gas_tile $sources
} else {
  read_rtl -top $top -ignore_assertions $sources
}
link_design

# Instantiated clock gates stay, an always-enabled one too.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

if {$sdc_dir ne ""} {
  read_sdc -read_dir $sdc_dir $sdc
} else {
  read_sdc $sdc
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synthesize -effort $effort -stages $out_dir/stages

# ----------------------------------------------------------------------------
# Netlist and reference
# ----------------------------------------------------------------------------
write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv
write_reference -findings $out_dir/reference.found $out_dir/reference.v

# ----------------------------------------------------------------------------
# Equivalence job
# ----------------------------------------------------------------------------
# The checker runs in the parent of the output folder, because it refuses
# inputs in its own working folder and paths through links.
set job_dir [file tail $out_dir]

set clock_ports {}
foreach clock [get_clocks *] {
  foreach source [get_property $clock sources] {
    if {[get_property $source is_port]} {
      lappend clock_ports [get_full_name $source]
    }
  }
}
set clock_ports [lsort -unique $clock_ports]

# An x that the RTL leaves open may take any value in the netlist.
set golden_x free
set found_file [open $out_dir/reference.found r]
foreach line [split [read $found_file] "\n"] {
  if {[regexp {^(\S+)} $line -> kind] && $kind in {x undriven full_case parallel_case}} {
    set golden_x dont_care
  }
}
close $found_file

set job [open $out_dir/equiv.yaml w]
puts $job "input_paths:"
puts $job "  - \['$job_dir/reference.v', '$job_dir/reference.v.boxes'\]"
puts $job "  - \['$job_dir/$top.v', '$job_dir/reference.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \['[join $libraries {', '}]'\]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: \['[join $clock_ports {', '}]'\]"
puts $job "hints: \['$job_dir/stages'\]"
if {[llength [get_ports -quiet scan_en]] > 0} {
  puts $job "constants: {scan_en: 0}"
}
if {[llength $clock_ports] > 1} {
  puts $job "control_rule: off"
}
puts $job "threads: $threads"
puts $job "budget_wall_s: 3600"
close $job

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_results                > $out_dir/results.txt
report_cell_usage -flat       > $out_dir/cells.txt
report_estimate               > $out_dir/estimate.txt
report_checks -path_count 20  > $out_dir/paths.txt
report_check_types -violators > $out_dir/rules.txt
