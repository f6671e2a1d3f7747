# ----------------------------------------------------------------------------
# power.tcl : taps and power grid of mra
# ----------------------------------------------------------------------------

source flow/setup.tcl
load_design $build_dir/2_3_macros.odb

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# Rows are cut 2 um clear of the macros, so each channel keeps its own tapped rows
tapcell \
    -distance       $::tap_distance \
    -tapcell_master $::tap_cell \
    -endcap_master  $::tap_cell \
    -halo_width_x   2 \
    -halo_width_y   2

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins $::supply_pin_layer

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Mesh, with the block's supply pins on M9. M8 runs in the gaps between M6 pairs, at a multiple of
# their pitch, so that the stacked vias from M5 meet no M6 strap of the other supply. The stacks
# take M8's width on M6, which may be at most 640 nm tall (M6.W.2), so M8 is 0.6 um wide.
add_pdn_stripe -grid core -layer M8 -width 0.6 -spacing 0.8 -pitch 10.8 -offset 1.8
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 16.2 -offset 4.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M6 and M8 both run east-west, so M8 lands on the M5 straps and M7 carries only the stacks' landings.
# The default cut arrays break the via spacing rules of V6 and V8, so the cut pitches are widened.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Register file grid
# ----------------------------------------------------------------------------

# M5 straps across each macro's M4 supply bars
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $::macro_master -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# Without stacks of their own the macros drew their current through the M6 straps from the core's
# M5 stacks, and the drop over the macro row reached 6.4%
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch 0.078

pdngen

save_stage 2_4_power
