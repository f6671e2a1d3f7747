# ----------------------------------------------------------------------------
# macros.tcl : register file row and fast clock pins of mra
# ----------------------------------------------------------------------------

source flow/setup.tcl
load_design $build_dir/2_2_pins.odb

set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]

# Centre of a port's pin in um along x
proc pin_x {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set box   [[lindex [$bterm getBPins] 0] getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Write bus pin of codeword bit: eight data bytes, then their check byte
proc codeword_pin {bit} {
    set group  [expr {$bit / 72}]
    set offset [expr {$bit % 72}]
    if {$offset < 64} {
        return "line_data\[[expr {64 * $group + $offset}]\]"
    }
    return "line_check\[[expr {8 * $group + $offset - 64}]\]"
}

# ----------------------------------------------------------------------------
# Target places
# ----------------------------------------------------------------------------

# Data macro m holds codeword bits 64m to 64m+63, and sits under their pins
set targets {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[regexp {u_data_(\d+)\.u_macro$} $name -> index]} {
        set sum 0.0
        for {set bit [expr {64 * $index}]} {$bit < 64 * ($index + 1)} {incr bit} {
            set sum [expr {$sum + [pin_x [codeword_pin $bit]]}]
        }
        lappend targets [list [expr {$sum / 64}] $inst]
    } elseif {[string match *u_header.u_macro $name]} {
        set sum 0.0
        foreach bit [lsearch -all -inline -glob [lmap bterm [$block getBTerms] {$bterm getName}] line_addr*] {
            set sum [expr {$sum + [pin_x $bit]}]
        }
        lappend targets [list [expr {$sum / 40}] $inst]
    } else {
        error "macros: $name is no register file of the line buffer"
    }
}
set targets [lsort -real -index 0 $targets]

# ----------------------------------------------------------------------------
# Legal row
# ----------------------------------------------------------------------------

# Channels of at least the set width, including those at the core's ends
set channel    $::macro_channel
set core_left  [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_low   [expr {[$core yMin] / double($dbu)}]
set site_width 0.054
set lefts      {}
set limit      [expr {$core_left + $channel}]
foreach target $targets {
    lassign $target centre inst
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set left  [expr {max($centre - $width / 2, $limit)}]
    set left  [expr {$core_left + ceil(($left - $core_left) / $site_width - 1e-6) * $site_width}]
    lappend lefts $left
    set limit [expr {$left + $width + $channel}]
}

# Push back west from the east end where the row overran it
set limit [expr {$core_right - $channel}]
for {set index [expr {[llength $targets] - 1}]} {$index >= 0} {incr index -1} {
    set inst  [lindex $targets $index 1]
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set left  [expr {min([lindex $lefts $index], $limit - $width)}]
    set left  [expr {$core_left + floor(($left - $core_left) / $site_width + 1e-6) * $site_width}]
    lset lefts $index $left
    set limit [expr {$left - $channel}]
}
if {[lindex $lefts 0] < $core_left + $channel} {
    error "macros: the row does not fit the core with $channel um channels"
}

# Flush with the south core edge; both passes keep each edge on the site grid, so the
# channels above hold after rounding
foreach target $targets left $lefts {
    set inst [lindex $target 1]
    set x    $left
    place_macro -macro_name [$inst getName] -location [list $x $core_low] -orientation $::macro_orientation
    $inst setPlacementStatus FIRM
    puts [format "macros: %-28s at %8.3f (pins above at %8.3f)" [$inst getName] $x [lindex $target 0]]
}

# ----------------------------------------------------------------------------
# Fast clock pins
# ----------------------------------------------------------------------------

# Both clocks enter in the channel nearest the middle of the south edge
set middle   [expr {($core_left + $core_right) / 2}]
set channels {}
set previous $core_left
foreach target $targets left $lefts {
    lappend channels [list $previous $left]
    set previous [expr {$left + [[[lindex $target 1] getMaster] getWidth] / double($dbu)}]
}
lappend channels [list $previous $core_right]
set best {}
foreach gap $channels {
    set centre [expr {([lindex $gap 0] + [lindex $gap 1]) / 2}]
    if {$best eq "" || abs($centre - $middle) < abs($best - $middle)} {
        set best $centre
    }
}

set die_low [expr {[[$block getDieArea] yMin] / double($dbu)}]
set clock_layer [lindex $::south_layers 0]
set width [expr {[[[ord::get_db_tech] findLayer $clock_layer] getWidth] / double($dbu)}]
place_pin -pin_name rx_clk  -layer $clock_layer -location [list [expr {$best - 0.96}] $die_low] \
    -pin_size [list $width [expr {2 * $width}]] -force_to_die_boundary
place_pin -pin_name fab_clk -layer $clock_layer -location [list [expr {$best + 0.96}] $die_low] \
    -pin_size [list $width [expr {2 * $width}]] -force_to_die_boundary

save_stage 2_3_macros
