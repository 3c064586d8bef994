# Macro placement and the cells that stand at macro pins

proc flow_place_macro {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# Nearest value to y whose distance from offset is a multiple of grid.
proc flow_snap_to_grid {y grid offset} {
    return [expr {$offset + round(($y - $offset) / $grid) * $grid}]
}

proc flow_pin_center {iterm} {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    return [list [flow_microns $x] [flow_microns $y]]
}

# A point just outside the macro's edge nearest to the pin, in microns.
proc flow_outside_pin {iterm gap} {
    lassign [flow_pin_center $iterm] x y
    set box [[$iterm getInst] getBBox]
    set x0 [flow_microns [$box xMin]]
    set y0 [flow_microns [$box yMin]]
    set x1 [flow_microns [$box xMax]]
    set y1 [flow_microns [$box yMax]]
    set distances [list [expr {$x - $x0}] [expr {$x1 - $x}] [expr {$y - $y0}] [expr {$y1 - $y}]]
    set side [lindex [lsort -real -indices $distances] 0]
    switch $side {
        0 { return [list [expr {$x0 - $gap}] $y] }
        1 { return [list [expr {$x1 + $gap}] $y] }
        2 { return [list $x [expr {$y0 - $gap}]] }
        3 { return [list $x [expr {$y1 + $gap}]] }
    }
}

# Whether the macro's port 1 is in use: its chip select is not tied.
proc flow_macro_dual_port {inst} {
    set net [[$inst findITerm csb1] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
            return 0
        }
    }
    return 1
}

proc flow_move_cell {inst x y} {
    set master [$inst getMaster]
    set width [flow_microns [$master getWidth]]
    set height [flow_microns [$master getHeight]]
    $inst setLocation [flow_dbu [expr {$x - $width / 2}]] [flow_dbu [expr {$y - $height / 2}]]
    $inst setPlacementStatus PLACED
}

# A strong buffer at each listed SRAM input pin, at the pin. The net from it
# to the pin is dont_touch, so no later step can take the buffer out or put
# another behind it; the buffer itself stays free, since a dont_touch load
# keeps repair from buffering the long net into it. Pins tied to a constant
# keep their tie cell.
proc flow_drive_macro_pins {pattern cell gap} {
    set count 0
    foreach pin [get_pins $pattern] {
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        set tied 0
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
                set tied 1
            }
        }
        if {$tied} continue
        set name [string map {/ _ [ _ ] {}} [get_full_name $pin]]
        set buffer [insert_buffer -buffer_cell $cell -load_pins $pin -location [flow_outside_pin $iterm $gap] \
            -buffer_name ${name}_driver -net_name ${name}_driven]
        set_dont_touch [[[sta::sta_to_db_pin $pin] getNet] getName]
        incr count
    }
    return $count
}

# Moves registers next to the macro pin that feeds their data input.
proc flow_place_at_macro_pins {registers gap} {
    set count 0
    foreach register $registers {
        set inst [sta::sta_to_db_inst $register]
        set data [[$inst findITerm D] getNet]
        set source ""
        foreach iterm [$data getITerms] {
            if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
                set source $iterm
            }
        }
        if {$source eq ""} {
            error "macros: [$inst getName] is not fed by a macro pin"
        }
        flow_move_cell $inst {*}[flow_outside_pin $source $gap]
        incr count
    }
    return $count
}
