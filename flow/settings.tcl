# ----------------------------------------------------------------------------
# settings.tcl : floorplan, layer and scan settings of mra
# ----------------------------------------------------------------------------

# Floorplan
set ::target_utilization   0.52
set ::aspect_ratio         2.5
set ::growth_allowance     0.08
set ::core_margin          2.16
set ::plan_core_size       {223.0 89.0}

# Outline fixed at RTL freeze: a 2.5:1 die whose core holds the routed cells, taps and macros at 52%
set ::core_size            {238.68 92.88}

# Macros
set ::macro_channel        6.0
set ::macro_orientation    R0

# Pins
set ::north_layers         {M5 M7}
set ::west_layers          {M4 M6}
set ::south_layers         {M5 M7}
set ::north_pitch          0.192
set ::west_pitch           0.576

# Routing layers
set ::signal_layers        {M1 M7}
set ::min_signal_layer     M2
set ::max_signal_layer     M7
set ::supply_layers        {M8 M9}
set ::supply_pin_layer     M9

# Taps
set ::tap_distance         25
set ::tap_limit            30

# Scan
set ::scan_max_length      400
set ::scan_domains         {fab rx reg}

# Placement
set ::place_density        0.62

# Rows below the north core edge over which the port registers are first set out
set ::band_start_rows      8
set ::port_buffer          BUFx2_ASAP7_75t_L
set ::tie_separation       1.0
