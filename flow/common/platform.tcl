# ----------------------------------------------------------------------------
# platform.tcl : ASAP7 technology, cell views and Liberty of one corner
# ----------------------------------------------------------------------------
set platform_dir $::env(FLOW_HOME)/platforms/asap7

if {![info exists corner]} {
  set corner SS
}
if {![info exists flavours]} {
  set flavours {LVT RVT}
}
if {![info exists platform_read]} {
  set platform_read {lef liberty}
}

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------
# A stage that starts from a saved database has these already.
if {"lef" in $platform_read} {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach {flavour tag} {LVT L RVT R SLVT SL} {
    if {$flavour in $flavours} {
      read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
  }
}

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------
# The release of each group is named, because the kit ships a second, newer
# FF view of the RVT SIMPLE group that the other corners lack. A session with
# several corners names the one being read in liberty_corner.
foreach flavour $flavours {
  foreach {group release} {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
    set found [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${release}.lib*]
    if {[llength $found] != 1} {
      error "platform.tcl: expected one $corner library for $group $flavour, found [llength $found]"
    }
    if {"liberty" in $platform_read && [info exists liberty_corner]} {
      read_liberty -corner $liberty_corner $found
    } elseif {"liberty" in $platform_read} {
      read_liberty $found
    }
  }
}

# Same cells as synthesis: no scan twin for the x4 flip-flops, and the
# weakest drives stay out of repair.
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}
