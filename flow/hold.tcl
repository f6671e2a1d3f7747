# ----------------------------------------------------------------------------
# hold.tcl : delay cells on endpoints that hold repair left short
# ----------------------------------------------------------------------------

# Endpoint pins short of hold at one corner whose setup slack keeps the reserve, ps. Only names
# leave the path objects: with is_path_delay or get_property on a path's own pin, the next
# insert_buffer stopped OpenROAD with a segmentation fault.
proc hold_short_pins {corner setup_reserve} {
    set names {}
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max 0 -group_path_count 1000 \
                      -endpoint_path_count 1] {
        lappend names [get_full_name [$path pin]]
    }
    set kept {}
    foreach name $names {
        if {[get_property [get_pins $name] slack_max] >= $setup_reserve} {
            lappend kept $name
        }
    }
    return $kept
}

# repair_timing -hold leaves some endpoints short of hold (RSZ-0064), such as the completion tag
# registers, whose inputs come straight from their port buffers. Each round puts one delay cell in
# front of every endpoint still short at any corner whose setup slack can take it. On a placed
# database the cells are legalized and the parasitics estimated again after each round; on the
# routed database the ECO stage legalizes them once, with every other cell held.
proc mend_hold {cell rounds setup_reserve {placed 1}} {
    set total 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set pins {}
        foreach corner $::timing_corners {
            foreach name [hold_short_pins $corner $setup_reserve] {
                dict set pins $name 1
            }
        }
        if {![dict size $pins]} break
        set index 0
        foreach name [dict keys $pins] {
            set label "holdfix_${round}_$index"
            insert_buffer -buffer_cell $cell -load_pins [get_pins $name] -buffer_name $label -net_name $label
            incr index
        }
        incr total $index
        if {$placed} {
            detailed_placement
            estimate_parasitics -placement
        }
        puts "hold: round $round, $index endpoints short of hold took a $cell"
    }
    puts "hold: $total delay cells added"
    return $total
}
