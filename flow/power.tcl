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
# M5 strap places
# ----------------------------------------------------------------------------

# The M5 pairs are placed from the macro row and not at a fixed pitch, because the halos cut a fixed
# pattern wherever it fell, and one channel kept two VSS straps against one VDD strap. A pair stands
# at each end of every stretch of rows, and further pairs split each wider gap evenly.
set block         [ord::get_db_block]
set dbu           [$block getDbUnitsPerMicron]
set core          [$block getCoreArea]
set strap_width   [expr {round(0.12 * $dbu)}]
set strap_spacing [expr {round(0.072 * $dbu)}]
set strap_pitch   [expr {round(5.4 * $dbu)}]
set pair_width    [expr {2 * $strap_width + $strap_spacing}]
set macro_halo    [expr {round(2.0 * $dbu)}]
set edge_margin   [expr {round(0.24 * $dbu)}]
set tracks        [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
set track_first   [lindex [$tracks getGridX] 0]
set track_pitch   [expr {[lindex [$tracks getGridX] 1] - $track_first}]

# Left edge of a pair whose first strap is centred on an M5 track: up, down or nearest
proc pair_on_track {left direction} {
    set steps [expr {($left + $::strap_width / 2 - $::track_first) / double($::track_pitch)}]
    switch -- $direction {
        up      { set steps [expr {ceil($steps)}] }
        down    { set steps [expr {floor($steps)}] }
        default { set steps [expr {round($steps)}] }
    }
    return [expr {$::track_first + int($steps) * $::track_pitch - $::strap_width / 2}]
}

# Stretches of rows clear of the macro halos
set blocked {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $macro_halo - $strap_spacing}] \
                          [expr {[$box xMax] + $macro_halo + $strap_spacing}]]
}
set stretches {}
set low [expr {[$core xMin] + $edge_margin}]
foreach span [lsort -integer -index 0 $blocked] {
    lappend stretches [list $low [lindex $span 0]]
    set low [lindex $span 1]
}
lappend stretches [list $low [expr {[$core xMax] - $edge_margin}]]

# A pair against each end of a stretch
set ends {}
foreach stretch $stretches {
    lassign $stretch low high
    set west [pair_on_track $low up]
    set east [pair_on_track [expr {$high - $pair_width}] down]
    if {$east < $west} {
        error "power: no M5 pair fits between [expr {$low / double($dbu)}] and [expr {$high / double($dbu)}] um"
    }
    lappend ends $west
    if {$east - $west >= $pair_width + $strap_spacing} {
        lappend ends $east
    }
}

# Even fill of every gap wider than the pitch, one track short of it to allow for the rounding
set pairs {}
foreach west [lrange $ends 0 end-1] east [lrange $ends 1 end] {
    lappend pairs $west
    set parts [expr {int(ceil(($east - $west) / double($strap_pitch - $track_pitch)))}]
    for {set part 1} {$part < $parts} {incr part} {
        lappend pairs [pair_on_track [expr {$west + ($east - $west) * $part / $parts}] nearest]
    }
}
lappend pairs [lindex $ends end]

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins $::supply_pin_layer

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps
foreach left $pairs {
    set offset [format %.3f [expr {($left + $strap_width / 2 - [$core xMin]) / double($dbu)}]]
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $offset -number_of_straps 1
}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Mesh, with the block's supply pins on M9. M8 runs in the gaps between M6 pairs, at their pitch,
# so that the stacked vias from M5 meet no M6 strap of the other supply. The stacks take M8's width
# on M6, which may be at most 640 nm tall (M6.W.2), so M8 is 0.6 um wide. At twice the M6 pitch each
# macro drew its current over three M8 straps a supply, and the drop at the macros was twice as high.
add_pdn_stripe -grid core -layer M8 -width 0.6 -spacing 0.8 -pitch 5.4  -offset 1.8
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

# M5 straps across each macro's M4 supply bars. The halo is 1.9 um on the north side, so that the
# core straps above a macro reach the first rail over it. At 2.0 um they stopped 0.03 um short of
# that rail, which was then fed only from the channels, 6.4 um away.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $::macro_master -halo {2.0 2.0 2.0 1.9}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# Without stacks of their own the macros drew their current through the M6 straps from the core's
# M5 stacks, and the drop over the macro row reached 6.4%
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch 0.078

pdngen

save_stage 2_4_power
