# ----------------------------------------------------------------------------
# pins.tcl : north data edge and west control edge of mra
# ----------------------------------------------------------------------------

source flow/setup.tcl
load_design $build_dir/2_1_floorplan.odb

set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]

# Bits of a port in ascending order, or the scalar port itself
proc port_bits {name {first 0} {last -1}} {
    set block [ord::get_db_block]
    if {[$block findBTerm $name] ne "NULL"} {
        return [list $name]
    }
    if {$last < 0} {
        set last $first
        while {[$block findBTerm "$name\[[expr {$last + 1}]\]"] ne "NULL"} {
            incr last
        }
    }
    set bits {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        if {[$block findBTerm "$name\[$bit\]"] eq "NULL"} {
            error "pins: port $name\[$bit\] not found"
        }
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# The nearest place to a coordinate in um where a pin of the first layer lies on its track and a pin
# one pitch further lies within 4 nm of the second layer's track
proc on_tracks {layers axis position pitch} {
    set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
    set best   ""
    set first  [on_track [lindex $layers 0] $axis $position]
    set step   [expr {[[[ord::get_db_tech] findLayer [lindex $layers 0]] getPitch] / double($dbu)}]
    for {set index -8} {$index <= 8} {incr index} {
        set start  [expr {$first + $index * $step}]
        set second [expr {$start + $pitch}]
        set error  [expr {abs([on_track [lindex $layers 1] $axis $second] - $second)}]
        if {$best eq "" || $error < $best_error - 1e-6 || ($error < $best_error + 1e-6 && abs($start - $position) < abs($best - $position))} {
            set best       $start
            set best_error $error
        }
    }
    return $best
}

# The nearest track of a layer to a coordinate in um
proc on_track {layer axis position} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
    if {$axis eq "x"} {
        set tracks [$grid getGridX]
    } else {
        set tracks [$grid getGridY]
    }
    set target [expr {round($position * $dbu)}]
    set best   [lindex $tracks 0]
    foreach track $tracks {
        if {abs($track - $target) < abs($best - $target)} {
            set best $track
        }
    }
    return [expr {$best / double($dbu)}]
}

# Pins along one edge at a uniform pitch, alternating between two layers
proc place_edge {side names layers pitch start} {
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set dbu   [$block getDbUnitsPerMicron]
    set index 0
    foreach name $names {
        set layer    [lindex $layers [expr {$index % 2}]]
        set width    [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}]
        set position [expr {$start + $index * $pitch}]
        switch $side {
            north {
                set location [list $position [expr {[$die yMax] / double($dbu)}]]
                set size     [list $width [expr {2 * $width}]]
            }
            south {
                set location [list $position [expr {[$die yMin] / double($dbu)}]]
                set size     [list $width [expr {2 * $width}]]
            }
            west {
                set location [list [expr {[$die xMin] / double($dbu)}] $position]
                set size     [list [expr {2 * $width}] $width]
            }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

# ----------------------------------------------------------------------------
# North edge, west to east
# ----------------------------------------------------------------------------

# rx_clk control group
set north {}
lappend north {*}[port_bits link_flit_valid] {*}[port_bits link_flit_head] {*}[port_bits link_up]
lappend north {*}[port_bits link_credit] {*}[port_bits link_ack_valid]
lappend north {*}[port_bits link_ack_seq] {*}[port_bits link_ack_epoch]

# Link byte n beside write byte n, check byte k after write byte 8k+7
set link_bytes  [expr {[llength [port_bits link_flit]] / 8}]
set write_bytes [expr {[llength [port_bits line_data]] / 8}]
for {set byte 0} {$byte < $write_bytes} {incr byte} {
    if {$byte < $link_bytes} {
        lappend north {*}[port_bits link_flit [expr {8 * $byte}] [expr {8 * $byte + 7}]]
    }
    lappend north {*}[port_bits line_data [expr {8 * $byte}] [expr {8 * $byte + 7}]]
    if {$byte % 8 == 7} {
        set check [expr {$byte / 8}]
        lappend north {*}[port_bits line_check [expr {8 * $check}] [expr {8 * $check + 7}]]
    }
}

# fab_clk control group
lappend north {*}[port_bits line_valid] {*}[port_bits line_addr] {*}[port_bits line_tag]
lappend north {*}[port_bits line_credit] {*}[port_bits line_cpl_valid] {*}[port_bits line_cpl_tag]

set core_left  [expr {[$core xMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set span       [expr {([llength $north] - 1) * $::north_pitch}]
if {$span > $core_width} {
    error "pins: [llength $north] north pins at $::north_pitch um need $span um, the core is $core_width um wide"
}
set north_start [on_tracks $::north_layers x [expr {$core_left + ($core_width - $span) / 2}] $::north_pitch]
place_edge north $north $::north_layers $::north_pitch $north_start

# ----------------------------------------------------------------------------
# West edge, north to south
# ----------------------------------------------------------------------------

set west {}
lappend west {*}[port_bits csr_req] {*}[port_bits csr_write] {*}[port_bits csr_addr]
lappend west {*}[port_bits csr_wdata] {*}[port_bits csr_ack] {*}[port_bits csr_rdata]
lappend west reg_clk scan_clk
lappend west {*}[port_bits scan_en] {*}[port_bits scan_in] {*}[port_bits scan_out]
lappend west test_mode fab_rst_n rx_rst_n reg_rst_n

set core_top    [expr {[$core yMax] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

# The widest pitch up to the setting that is a multiple of both layers' pitches
set west_pitch  [expr {min($::west_pitch, floor($core_height / ([llength $west] - 1) / 0.192) * 0.192)}]
set span        [expr {([llength $west] - 1) * $west_pitch}]
set west_start  [on_tracks $::west_layers y [expr {$core_top - ($core_height - $span) / 2 - $span}] $west_pitch]
place_edge west [lreverse $west] $::west_layers $west_pitch $west_start

# Every port but the two fast clocks, which follow the macro row, has its place now
set placed [concat $north $west]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name in {fab_clk rx_clk}} continue
    if {$name ni $placed} {
        error "pins: port $name has no place on an edge"
    }
}
puts "pins: [llength $north] north, [llength $west] west"

save_stage 2_2_pins
