# ----------------------------------------------------------------------------
# views.tcl : SRAM and tile views beside the kit's
# ----------------------------------------------------------------------------
# Sourced after flow/common/platform.tcl, with the same corner and
# platform_read. The tile's views are named by TILE_LEF and TILE_LIB.
set sram_masters {fakeregfile_128x64 fakeram_256x64}

if {"lef" in $platform_read} {
  foreach master $sram_masters {
    read_lef $platform_dir/lef/$master.lef
  }
  read_lef $::env(TILE_LEF)
}

# The SRAMs have a typical view only. The SDC derates it at every corner.
if {"liberty" in $platform_read} {
  foreach master $sram_masters {
    read_liberty $platform_dir/lib/NLDM/$master.lib
  }
  read_liberty $::env(TILE_LIB)
}
