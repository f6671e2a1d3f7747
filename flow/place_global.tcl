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

# Port registers of both fast domains stand in the band along the north edge, beside their pins
set die        [$block getDieArea]
set band       [odb::dbRegion_create $block north_band]
array set in_band {}
odb::dbBox_create $band [$core xMin] [expr {[$die yMax] - round($::band_depth * $dbu)}] [$core xMax] [$core yMax]
dict for {domain registers} [port_registers] {
    foreach inst $registers {
        $band addInst $inst
        set in_band([$inst getName]) 1
    }
    puts "place: [llength $registers] $domain port registers held in the north band"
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

