# ----------------------------------------------------------------------------
# check_liberty.tcl : timing views of the three corners read back in OpenSTA
# ----------------------------------------------------------------------------

source flow/libraries.tcl

set views_dir $::env(HANDOFF_DIR)
set out_dir   $::env(HANDOFF_CHECK_DIR)
set name      liberty
set findings  {}

proc finding {line} {
    lappend ::findings $line
    puts "$::name: FAIL $line"
}

proc verdict {summary} {
    set line [expr {[llength $::findings] ? "fail [lindex $::findings 0]" : "pass $summary"}]
    puts "$::name: verdict $line"
    set channel [open $::out_dir/$::name.result w]
    puts $channel "$::name: $line"
    close $channel
    exit [expr {[llength $::findings] ? 1 : 0}]
}

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# Ports of the netlist, linked at SS so that outputs held constant by a tie cell are known, since a
# timing view gives those no arc
if {![file exists $views_dir/mra.v]} {
    finding "mra.v not found"
    verdict ""
}
foreach lib $::lib_files(SS) {
    read_liberty $lib
}
read_verilog $views_dir/mra.v
link_design mra
# Whether an input reaches any cell but a buffer
proc drives_logic {port} {
    set queue [get_nets -quiet $port]
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            if {![regexp {^(BUF|HB)} [get_property $cell ref_name]]} {
                return 1
            }
            lappend queue {*}[get_nets -quiet -of_objects [get_pins [get_full_name $cell]/Y]]
        }
    }
    return 0
}

set ports    {}
set constant {}
set unused   {}
foreach port [get_ports *] {
    set port_name [get_full_name $port]
    set pin       [sta::get_port_pin $port]
    dict set ports $port_name [sta::port_direction $port]
    if {[sta::port_direction $port] eq "output" && [sta::pin_sim_logic_value $pin] in {0 1}} {
        lappend constant $port_name
    }
    if {[sta::port_direction $port] eq "input" && ![drives_logic $port_name]} {
        lappend unused $port_name
    }
}
puts "liberty: [dict size $ports] ports in mra.v, [llength $constant] outputs constant: [lsort -dictionary $constant]"
puts "liberty: [llength $unused] inputs drive no logic: [lsort -dictionary $unused]"

# ----------------------------------------------------------------------------
# Each corner
# ----------------------------------------------------------------------------

set clocks {fab_clk rx_clk reg_clk}
set insertion {}
foreach corner $::corner_names {
    set path $views_dir/mra_$corner.lib
    if {![file exists $path] || [file size $path] == 0} {
        finding "mra_$corner.lib not found or empty"
        continue
    }
    if {[catch {read_liberty $path} message]} {
        finding "mra_$corner.lib not read: $message"
        continue
    }
    set cell [get_lib_cells -quiet mra_$corner/mra]
    if {$cell eq ""} {
        finding "mra_$corner.lib has no cell mra in a library mra_$corner"
        continue
    }

    # Every port, and an arc for every port of the link, line and register interfaces
    set missing {}
    dict for {port direction} $ports {
        if {[$cell find_liberty_port $port] eq "NULL"} {
            lappend missing $port
        }
    }
    if {[llength $missing]} {
        finding "mra_$corner.lib lacks [llength $missing] ports, such as [lindex $missing 0]"
    }
    set arcs {}
    foreach arc_set [$cell timing_arc_sets] {
        dict set arcs [[$arc_set to] name] [$arc_set role] 1
    }
    set untimed {}
    dict for {port direction} $ports {
        if {![regexp {^(link|line|csr)_} $port] || $port in $constant || $port in $unused} continue
        set role [expr {$direction eq "input" ? "setup" : "Reg Clk to Q"}]
        if {![dict exists $arcs $port $role]} {
            lappend untimed $port
        }
    }
    if {[llength $untimed]} {
        finding "mra_$corner.lib gives [llength $untimed] interface ports no arc, such as [lindex $untimed 0]"
    }

    # The operating point of the corner's cell views, and the clock insertion of the corner
    set text [read_text $path]
    set stock [read_text [lindex [glob $::lib_dir/asap7sc7p5t_SEQ_LVT_${corner}_nldm_*.lib] 0]]
    foreach key {nom_voltage nom_temperature} {
        regexp "$key\\s*:\\s*(\[-0-9.\]+)" $text -> value
        regexp "$key\\s*:\\s*(\[-0-9.\]+)" $stock -> wanted
        if {![info exists value] || ![info exists wanted] || $value != $wanted} {
            finding "mra_$corner.lib has $key [expr {[info exists value] ? $value : {none}}], the $corner cells $wanted"
        }
        unset -nocomplain value wanted
    }
    foreach clock $clocks {
        set start [string first "pin(\"$clock\")" $text]
        set block [string range $text $start [expr {$start + 2000}]]
        if {$start < 0 || ![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\)\s*.\s*values\("([0-9.]+)"\)} \
                               $block -> delay]} {
            finding "mra_$corner.lib gives $clock no clock tree path"
            continue
        }
        dict set insertion $clock $corner $delay
    }
    puts [format "liberty: mra_%s.lib, %d ports, %d arcs, insertion %s" $corner [dict size $ports] \
              [llength [$cell timing_arc_sets]] \
              [join [lmap clock $clocks {expr {[dict exists $insertion $clock $corner] ? "$clock [dict get $insertion $clock $corner] ps" : "$clock none"}}] {, }]]
}

# A view written with a slower corner loaded shows that corner's delays, so the corners must differ
foreach clock $clocks {
    if {![dict exists $insertion $clock]} continue
    set values [dict get $insertion $clock]
    if {[dict size $values] == 3 && !([dict get $values SS] > [dict get $values TT] && [dict get $values TT] > [dict get $values FF])} {
        finding "$clock insertion is not slowest at SS and fastest at FF: $values"
    }
}
verdict "mra_SS, mra_TT and mra_FF read, [dict size $ports] ports each, every interface port timed but [llength $constant] constant outputs and [llength $unused] unused inputs, operating points as the cells', insertion SS > TT > FF"
