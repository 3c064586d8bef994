# Procs shared by the stages of every block

proc flow_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "flow: environment variable $name is not set"
    }
    return $::env($name)
}

proc flow_path {name} {
    return [file join [flow_env FLOW_BUILD] $name]
}

proc flow_read_technology {} {
    read_lef [flow_env TECH_LEF]
    read_lef [flow_env CELL_LEF]
    read_lef [flow_env MACRO_LEF]
}

# Every corner reads the macro's typical view, since the kit has no other.
proc flow_read_libraries {corners} {
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set options [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        read_liberty {*}$options [flow_env LIB_$corner]
        read_liberty {*}$options [flow_env MACRO_LIB]
    }
}

proc flow_make_tracks {file} {
    set handle [open $file]
    foreach line [split [read $handle] "\n"] {
        if {[llength $line] != 4} continue
        lassign $line layer direction offset pitch
        dict set tracks $layer $direction [list $offset $pitch]
    }
    close $handle
    dict for {layer both} $tracks {
        lassign [dict get $both X] x_offset x_pitch
        lassign [dict get $both Y] y_offset y_pitch
        make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
    }
}

proc flow_connect_supplies {} {
    add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
    add_global_connection -net VPWR -pin_pattern {^VPB$} -power
    add_global_connection -net VPWR -pin_pattern {^vccd1$} -power
    add_global_connection -net VGND -pin_pattern {^VGND$} -ground
    add_global_connection -net VGND -pin_pattern {^VNB$} -ground
    add_global_connection -net VGND -pin_pattern {^vssd1$} -ground
    global_connect
}

proc flow_save {stage} {
    write_db [flow_path $stage.odb]
    write_def [flow_path $stage.def]
}

proc flow_load {stage} {
    read_db [flow_path $stage.odb]
    flow_design_settings
}

proc flow_link {netlist top} {
    read_verilog $netlist
    link_design $top
    flow_design_settings
}

# Settings that need the design: cells kept out of repair, and wire values
# for estimates before extraction.
proc flow_design_settings {} {
    set_dont_use [flow_env DONT_USE]
    source [flow_path wire_rc.tcl]
    set_wire_rc -signal -layers $::wire_signal_layers
    set_wire_rc -clock -layers $::wire_clock_layers
}

proc flow_macros {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# An instance by its flat name; some readers keep the escape before each
# hierarchy divider in the name.
proc flow_find_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {/ \\/} $name]]
    }
    return $inst
}

proc flow_microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc flow_dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# A port's pin as one fixed shape on a layer, corners in microns. The shape
# is drawn exactly: a centre and a size would round an odd pin length by a
# unit and put the pin off the die edge.
proc flow_pin_shape {name layer x0 y0 x1 y1} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "flow: no port $name for its pin"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[[ord::get_db] getTech] findLayer $layer] \
        [flow_dbu $x0] [flow_dbu $y0] [flow_dbu $x1] [flow_dbu $y1]
    $bpin setPlacementStatus FIRM
}

# Repair of limits with a port's case analysis lifted: repair and timing
# leave nets under case analysis alone, and scan_en needs its buffer tree
# all the same. Timing repair may shrink that tree again, so this comes
# after it. The margin covers the moves and routes that follow: without it
# a tree buffer came out at 0.85 ns against the 0.75 ns limit.
proc flow_repair_static_tree {port {max_loads 32}} {
    unset_case_analysis [get_ports $port]
    repair_design -slew_margin 20 -cap_margin 20

    # Repair sizes the tree by slew and load alone, so a net with more than
    # max_loads loads gets buffers by location for its groups, and the
    # repair runs again for the wires to them.
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    set split 0
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} continue
        set loads [flow_net_loads $net]
        if {[llength $loads] > $max_loads} {
            flow_build_buffer_tree $net $max_loads {sky130_fd_sc_hd__buf_4} [string map {/ _ \\ _ [ _ ] _} [$net getName]]_group
            incr split
            set loads [flow_net_loads $net]
        }
        foreach load $loads {
            set inst [[lindex $load 0] getInst]
            if {[regexp {__(buf|inv|clkbuf|clkinv)_} [[$inst getMaster] getName]]} {
                lappend nets [flow_output_net $inst]
            }
        }
    }
    if {$split} {
        repair_design -slew_margin 20 -cap_margin 20
    }
    set_case_analysis 0 [get_ports $port]
}

# A buffer at each output port that a logic gate drives: buffer_ports skips
# ports under case analysis, such as the scan outputs in the functional mode.
# The buffers are kept by dont_touch, so later repairs leave them.
proc flow_buffer_bare_outputs {cell} {
    set count 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} continue
        set net [$bterm getNet]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || [regexp {__(buf|clkbuf|inv|clkinv)_} [[[$driver getInst] getMaster] getName]]} continue
        if {[[$driver getInst] findITerm CLK] ne "NULL"} continue
        set name [string map {[ _ ] {}} [$bterm getName]]
        # at the port, so that the long wire lies before the buffer, where
        # repair can reach it
        set core [[ord::get_db_block] getCoreArea]
        set box [$bterm getBBox]
        set x [expr {min(max([flow_microns [expr {([$box xMin] + [$box xMax]) / 2}]], [flow_microns [$core xMin]] + 3.0), \
            [flow_microns [$core xMax]] - 3.0)}]
        set y [expr {min(max([flow_microns [expr {([$box yMin] + [$box yMax]) / 2}]], [flow_microns [$core yMin]] + 3.0), \
            [flow_microns [$core yMax]] - 3.0)}]
        set buffer [insert_buffer -buffer_cell $cell -net [$net getName] -buffer_name ${name}_port \
            -net_name ${name}_port -location [list $x $y]]
        set_dont_touch $buffer
        incr count
    }
    puts "flow: $count output ports given a buffer"
}

# Input buffers stand at their ports. A port is no driver to the antenna
# check, so a long wire from a port to its buffer's gate breaks the rule;
# behind the buffer, its output diffusion protects the wire. The buffers
# are kept by dont_touch, so repair sizes around them and moves none back.
proc flow_buffers_to_ports {inset clock_ports} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set x0 [expr {[flow_microns [$core xMin]] + $inset}]
    set y0 [expr {[flow_microns [$core yMin]] + $inset}]
    set x1 [expr {[flow_microns [$core xMax]] - $inset}]
    set y1 [expr {[flow_microns [$core yMax]] - $inset}]
    set count 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} continue
        if {[$bterm getName] in $clock_ports} continue
        set loads [lmap iterm [[$bterm getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $loads] != 1} continue
        set inst [[lindex $loads 0] getInst]
        if {![regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)} [[$inst getMaster] getName]]} continue
        set box [$bterm getBBox]
        set x [expr {min(max([flow_microns [expr {([$box xMin] + [$box xMax]) / 2}]], $x0), $x1)}]
        set y [expr {min(max([flow_microns [expr {([$box yMin] + [$box yMax]) / 2}]], $y0), $y1)}]
        flow_move_cell $inst $x $y
        set_dont_touch [$inst getName]
        incr count
    }
    puts "flow: $count input buffers moved to their ports"
}

# Diodes on a gate's net, placed at the gate, or for a macro pin at the
# net's driver, since the channels beside the macro pins are full; the
# legalizer settles them.
proc flow_add_diodes {pin cell count} {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set master [[ord::get_db] findMaster $cell]
    set location [$inst getLocation]
    if {[[$inst getMaster] isBlock]} {
        lassign [flow_driver_location [$iterm getNet]] x y
        set location [list [flow_dbu $x] [flow_dbu $y]]
    }
    for {set index 0} {$index < $count} {incr index} {
        set name [string map {/ _ [ _ ] _ \\ {} $ _} [get_full_name $pin]]_diode$index
        set diode [odb::dbInst_create [ord::get_db_block] $master $name]
        [$diode findITerm DIODE] connect [$iterm getNet]
        $diode setLocation {*}$location
        $diode setPlacementStatus PLACED
    }
    puts "eco: $count diodes on [[$iterm getNet] getName] at [get_full_name $pin]"
}

# Decap and fill cells, with only plain fill cells beside the padded masters:
# a decap cell abutting and2_0 broke npc.2 as a logic cell did.
proc flow_place_fillers {padded} {
    filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
        sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
    set block [ord::get_db_block]
    set edges {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $padded} continue
        set box [$inst getBBox]
        dict set edges [list [$box yMin] [$box xMin]] 1
        dict set edges [list [$box yMin] [$box xMax]] 1
    }
    set beside {}
    foreach inst [$block getInsts] {
        if {![string match sky130_fd_sc_hd__decap_* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        if {[dict exists $edges [list [$box yMin] [$box xMax]]] || [dict exists $edges [list [$box yMin] [$box xMin]]]} {
            lappend beside $inst
        }
    }
    foreach inst $beside {
        odb::dbInst_destroy $inst
    }
    filler_placement {sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
    puts "flow: [llength $beside] decap cells beside [join $padded {, }] replaced by fill cells"
}
