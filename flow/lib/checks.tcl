# Checks that stop a stage: constraints, macros, supplies

# check_setup is clean but for the listed asynchronous inputs, data pins
# that only their set_max_delay times, data pins tied to a constant, and
# input ports that nothing reads once repair has taken their buffers out.
proc flow_check_constraints {report asynchronous_inputs} {
    check_setup -verbose > $report
    set handle [open $report]
    set lines [split [read $handle] "\n"]
    close $handle
    set faults {}
    set heading ""
    foreach line $lines {
        if {[string match "Warning:*" $line]} {
            set heading $line
            continue
        }
        set name [string trim $line]
        if {$name eq ""} continue
        if {[string match "*missing set_input_delay*" $heading] && $name in $asynchronous_inputs} continue
        if {[string match "*unconstrained endpoints*" $heading] && ([flow_tied_pin $name] || [flow_bounded_pin $name] || [flow_unread_port $name])} continue
        lappend faults "$heading $name"
    }
    if {[llength $faults]} {
        error "flow: constraints leave [llength $faults] gaps, such as [lindex $faults 0]; see $report"
    }
}

proc flow_bounded_pin {name} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} {
        return 0
    }
    return [expr {[llength [find_timing_paths -to $pin -path_delay max]] > 0}]
}

proc flow_unread_port {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} {
        return 0
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 0
        }
    }
    return 1
}

proc flow_tied_pin {name} {
    set cut [string last / $name]
    set inst [flow_find_inst [string range $name 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} {
        return 0
    }
    set iterm [$inst findITerm [string range $name [expr {$cut + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return 0
    }
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
            return 1
        }
    }
    return 0
}

# Every macro inside the core, on the manufacturing grid, in a legal
# orientation and clear of the others.
proc flow_check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros [flow_macros]
    set faults {}
    foreach inst $macros {
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend faults "$name off the manufacturing grid"
        }
        if {[$inst getOrient] ni {R0 MX MY R180}} {
            lappend faults "$name turned [$inst getOrient]"
        }
        if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
            lappend faults "$name not fixed"
        }
        foreach other $macros {
            if {$other eq $inst || [$other getName] < $name} continue
            set box2 [$other getBBox]
            if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
    }
    if {[llength $faults]} {
        error "flow: illegal macros: [join $faults {; }]"
    }
}

# Every supply pin of every cell and macro on its net.
proc flow_check_supplies {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ni {VPWR VGND}} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "flow: [llength $open] supply pins unconnected, such as [lindex $open 0]"
    }
}
