# ----------------------------------------------------------------------------
# floorplan.tcl : outline of mra sized from the synthesized netlist
# ----------------------------------------------------------------------------

source flow/setup.tcl

read_verilog $build_dir/1_synth.v
link_design $::env(DESIGN_TOP)
prepare_design

# ----------------------------------------------------------------------------
# Areas from the netlist
# ----------------------------------------------------------------------------

set block       [ord::get_db_block]
set cell_area   0.0
set macro_area  0.0
set flop_count  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match DFFHQN* [$master getName]]} {
        incr flop_count
    }
}

# Every scan-capable flop grows to its SDFH twin
set db          [ord::get_db]
set scan_master [$db findMaster SDFHx1_ASAP7_75t_L]
set flop_master [$db findMaster DFFHQNx1_ASAP7_75t_L]
set scan_growth [expr {$flop_count * ([$scan_master getWidth] - [$flop_master getWidth]) * [$flop_master getHeight] / 1e6}]

# Clock tree, hold buffers and repair come on top of the scan netlist
set final_cells [expr {($cell_area + $scan_growth) * (1.0 + $::growth_allowance)}]
set core_area   [expr {($final_cells + $macro_area) / $::target_utilization}]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

foreach lib [$db getLibs] {
    if {[$lib findSite $::site_name] ne "NULL"} {
        set site [$lib findSite $::site_name]
    }
}
set row_height  [expr {[$site getHeight] / 1000.0}]
set site_width  [expr {[$site getWidth] / 1000.0}]
set core_height [expr {round(sqrt($core_area / $::aspect_ratio) / $row_height) * $row_height}]
set core_width  [expr {round($core_height * $::aspect_ratio / $site_width) * $site_width}]
puts [format "floorplan: estimate from the netlist %.3f x %.3f um" $core_width $core_height]

# The fixed outline replaces the estimate, on the row and site grid
lassign $::core_size core_width core_height
if {abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6 ||
    abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6} {
    error "floorplan: core $core_width x $core_height um is off the row or site grid"
}
set die_width   [expr {$core_width + 2 * $::core_margin}]
set die_height  [expr {$core_height + 2 * $::core_margin}]

puts [format "floorplan: cells %.1f um2, scan growth %.1f, final estimate %.1f, macros %.1f" \
    $cell_area $scan_growth $final_cells $macro_area]
puts [format "floorplan: core %.3f x %.3f um (%.0f um2), first estimate %.0f x %.0f um" \
    $core_width $core_height [expr {$core_width * $core_height}] {*}$::plan_core_size]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $::core_margin $::core_margin [expr {$::core_margin + $core_width}] [expr {$::core_margin + $core_height}]] \
    -site      $::site_name

source $::platform_dir/openRoad/make_tracks.tcl

save_stage 2_1_floorplan
