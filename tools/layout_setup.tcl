# ----------------------------------------------------------------------------
# layout_setup.tcl : layout tool settings beyond OpenROAD's commands
# ----------------------------------------------------------------------------
# Sourced by the engine floorplan once the netlist is linked; the setting is
# kept in the database for every later stage.

# Noise cures off
# Without the sign-off aim, laypnr still cures resets, inputs of blocks and
# wires over hardened blocks against switching neighbours, which no limit of
# the specification asks for. At the engine they took 14,000 to 23,000
# buffers on global routes (RSZ-9972) and made the core reset tree a chain
# of slew buffers about a nanosecond long.
set_signoff_parts -noise_cures 0
