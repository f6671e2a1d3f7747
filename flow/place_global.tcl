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
# Global placement
# ----------------------------------------------------------------------------

global_placement -density $::place_density -timing_driven -pad_left 1 -pad_right 1
foreach item $band_items {
    [lindex $item 1] setPlacementStatus PLACED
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

