# Flow settings

# Floorplan
# The outline is frozen at RTL freeze, so a new netlist moves only the
# utilization, never the die.
set core_width 191.376
set core_height 153.36
set die_margin 2.16
set die_width 195.696
set die_height 157.68
set core_utilization 0.52
set core_aspect 1.25
set bank_channel 16.0
set macro_halo 1.0
set narrow_gap 14.0
set tap_distance 25

# Pins
set pin_layers {M4 M6}

# Power grid
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 10.8
set channel_strap_inset 0.8
set strap_keepout_margin 0.27
set strap_keepout_density 40
set corner_screen_height 20.0
set corner_screen_inset 0.5
set corner_screen_density 30
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 5.4
set m7_strap_width 0.544
set m7_strap_spacing 0.544
set m7_strap_pitch 21.6
set mesh_width 1.6
set mesh_pitch 10.0
set supply_layer M9

# Placement
set place_density 0.58
set place_route_demand 0.80
set recall_padding {1 1}

# Global routing
# M2 and M3 reach the cell pins and keep a quarter of their tracks for that.
# M4 to M7 hold no cell pin and keep a tenth.
set pin_access_layers M2-M3
set pin_access_reserve 0.25
set upper_layers M4-M7
set upper_reserve 0.10
set route_rounds 100
set place_repair_timing 1
set place_slew_margin 10
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7
set power_layers {M8 M9}

# Scan
set scan_chains 16

# Functional ECO
# Paths through the patch are repaired to these slacks once the patch is
# routed. They lie under the frozen design's worst setup (13.4 ps) and hold
# (10.0 ps) on its own extraction, so an endpoint outside the patch's reach
# that falls under either stops the stage.
set eco_setup_margin 10
set eco_hold_margin 5
