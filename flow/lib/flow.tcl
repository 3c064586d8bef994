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
