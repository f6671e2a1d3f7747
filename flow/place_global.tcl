# ----------------------------------------------------------------------------
# place_global.tcl : global placement and scan stitching of mra
# ----------------------------------------------------------------------------

source flow/setup.tcl
source flow/scan.tcl
source flow/port_band.tcl
load_design $build_dir/2_5_scan.odb
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set_routing_layers -signal $::min_signal_layer-$::max_signal_layer -clock M4-$::max_signal_layer

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# Port registers of both fast domains stand in the band along the north edge, beside their pins.
# Global placement reads no region, so they are set out in the top rows below their pins and held
# there while the other cells are placed around them. Detailed placement keeps them in the band.
set die        [$block getDieArea]
set band       [odb::dbRegion_create $block north_band]
array set in_band {}
odb::dbBox_create $band [$core xMin] [expr {[$die yMax] - round($::band_depth * $dbu)}] [$core xMax] [$core yMax]
set site       [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set band_items {}
dict for {domain pairs} [port_register_pins] {
    set count 0
    foreach pair $pairs {
        lassign $pair inst bterm
        if {[info exists in_band([$inst getName])]} continue
        set in_band([$inst getName]) 1
        $band addInst $inst
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lappend band_items [list [expr {([$box xMin] + [$box xMax]) / 2}] $inst]
        incr count
    }
    puts "place: $count $domain port registers held in the north band"
}

# West to east, each register goes to the first of the band rows with room below its pin
set band_rows  $::band_start_rows
set free_x     [lrepeat $band_rows [$core xMin]]
set band_index 0
foreach item [lsort -integer -index 0 $band_items] {
    lassign $item pin_x inst
    set width [[$inst getMaster] getWidth]
    set want  [expr {max([$core xMin], min([$core xMax] - $width, $pin_x - $width / 2))}]
    set row   [expr {$band_index % $band_rows}]
    set x     [expr {max($want, [lindex $free_x $row])}]
    set x     [expr {[$core xMin] + (($x - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
    set y     [expr {[$core yMax] - ($row + 1) * $row_height}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lset free_x $row [expr {$x + $width}]
    incr band_index
}

# Hazard match, tags and commit sit in the east, above data macros 6 to 8 and the header macro
set east_units {u_hazard u_tags u_commit}
set east_cells {}
foreach inst [$block getInsts] {
    if {[info exists in_band([$inst getName])]} continue
    foreach unit $east_units {
        if {[regexp "(^|\[./\])$unit\[./\]" [$inst getName]]} {
            lappend east_cells $inst
        }
    }
}
set data_6 [$block findInst u_line_buffer.u_data_6.u_macro]
if {[llength $east_cells] && $data_6 ne "NULL"} {
    set region [odb::dbRegion_create $block east_units]
    odb::dbBox_create $region [expr {[[$data_6 getBBox] xMin] - round(6 * $dbu)}] [$core yMin] [$core xMax] [$core yMax]
    foreach inst $east_cells {
        $region addInst $inst
    }
    puts "place: [llength $east_cells] cells of [join $east_units {, }] held east of data macro 6"
} else {
    puts "place: no cells of [join $east_units {, }] found, so no east region"
}

# ----------------------------------------------------------------------------
# Macro clock gates
# ----------------------------------------------------------------------------

# Each macro clock gate stands at the east end of a channel row beside its macro's clock pin, which
# is on the macro's west edge, so that the gated net is about 2.5 um long. The rows end 2 um clear of
# the macro and each end holds a tap, so the gate goes on the first free sites west of that tap, in
# the free row nearest the pin. It is held there while the enable logic is placed around it.
set pin_rows   5
set gate_low   [$core yMax]
set gate_high  [$core yMin]
set gate_pins  {}
foreach inst [$block getInsts] {
    if {![regexp $::macro_gate_pattern [$inst getName]]} continue
    set pin ""
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set pin $iterm
        }
    }
    if {$pin eq ""} {
        error "place: macro gate [$inst getName] drives no macro clock pin"
    }
    lassign [$pin getAvgXY] found pin_x pin_y
    lappend gate_pins [list $inst $pin $pin_x $pin_y]
    set gate_low  [expr {min($gate_low, $pin_y - $pin_rows * $row_height)}]
    set gate_high [expr {max($gate_high, $pin_y + $pin_rows * $row_height)}]
}

# Taps and other placed cells in the rows beside the pins
set blocked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMax] <= $gate_low || [$box yMin] >= $gate_high} continue
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc site_free {blocked x_low y_low x_high y_high} {
    foreach box $blocked {
        lassign $box box_x_low box_y_low box_x_high box_y_high
        if {$x_low < $box_x_high && $box_x_low < $x_high && $y_low < $box_y_high && $box_y_low < $y_high} {
            return 0
        }
    }
    return 1
}

set gate_items {}
foreach item $gate_pins {
    lassign $item inst pin pin_x pin_y
    set width [[$inst getMaster] getWidth]
    set best  ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] > $pin_x || [$box xMax] < $pin_x - round(3.0 * $dbu)} continue
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        if {abs($centre - $pin_y) > $pin_rows * $row_height} continue
        set x [expr {[$box xMin] + (([$box xMax] - $width - [$box xMin]) / $site_width) * $site_width}]
        while {$x >= [$box xMin] && ![site_free $blocked $x [$box yMin] [expr {$x + $width}] [$box yMax]]} {
            set x [expr {$x - $site_width}]
        }
        if {$x < [$box xMin]} continue
        set cost [expr {abs($x + $width - $pin_x) + abs($centre - $pin_y)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $x [$box yMin] [$row getOrient] [expr {$x + $width}] [$box yMax]]
        }
    }
    if {$best eq ""} {
        error "place: no free site for [$inst getName] in the channel rows beside [[$pin getInst] getName]/[[$pin getMTerm] getName]"
    }
    lassign $best cost x y orient x_high y_high
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend blocked [list $x $y $x_high $y_high]
    lappend gate_items $inst
    lassign [[$inst findITerm GCLK] getAvgXY] found gate_x gate_y
    puts [format "place: %-52s at %8.3f %7.3f, %.1f um from %s/%s" [$inst getName] [expr {$x / double($dbu)}] \
        [expr {$y / double($dbu)}] [expr {(abs($gate_x - $pin_x) + abs($gate_y - $pin_y)) / double($dbu)}] \
        [[$pin getInst] getName] [[$pin getMTerm] getName]]
}
puts "place: [llength $gate_items] macro clock gates held beside their macro clock pins"

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -density $::place_density -timing_driven -pad_left 1 -pad_right 1
foreach inst [concat [lmap item $band_items {lindex $item 1}] $gate_items] {
    $inst setPlacementStatus PLACED
}

# Each OCC sits beside its clock pin
foreach {unit port} {u_fab_occ fab_clk u_rx_occ rx_clk} {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set x   [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach inst [$block getInsts] {
        if {[regexp "^$unit\[./\]" [$inst getName]]} {
            $inst setLocation $x [expr {[$core yMin] + round(1.0 * $dbu)}]
        }
    }
}

stitch_chains

# Buffers from timing-driven placement need their supplies
global_connect
save_stage 3_1_place_gp

