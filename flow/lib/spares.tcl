# Spare cell groups for metal-only changes
#
# Each group stands at a site chosen by scripts/spare_sites.py from the
# placed logic. Its conb_1 ties every input of the group: the flop's reset
# to HI and its other inputs to LO, the logic cells' inputs to LO and HI in
# turn, so all spare outputs are static. The
# flop's clock joins the clock net of the register nearest the site and
# the flop stands beside that register, so that the tree builder hangs it
# on the local tree like any register.

# one group: kit cell and count
set spare_mix {
    inv_2 2 nand2_2 2 nor2_2 2 a21oi_2 1 o21ai_2 1 mux2_2 1 xor2_2 1 buf_4 1 sdfrtp_2 1 conb_1 1
}
set spare_prefix spare_

proc spare_is_physical {master} {
    foreach pattern {*__tap* *__decap* *__fill* *__diode*} {
        if {[string match $pattern $master]} {
            return 1
        }
    }
    return 0
}

# The table for the site script: core, macros, logic cells and registers.
proc flow_spare_table {file} {
    set block [ord::get_db_block]
    set handle [open $file w]
    set core [$block getCoreArea]
    puts $handle [format "core %.3f %.3f %.3f %.3f" [flow_microns [$core xMin]] [flow_microns [$core yMin]] \
        [flow_microns [$core xMax]] [flow_microns [$core yMax]]]
    set cells 0
    set registers 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set box [$inst getBBox]
        set x [flow_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [flow_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {[$master isBlock]} {
            puts $handle [format "macro %s %.3f %.3f %.3f %.3f" [$inst getName] [flow_microns [$box xMin]] \
                [flow_microns [$box yMin]] [flow_microns [$box xMax]] [flow_microns [$box yMax]]]
            continue
        }
        if {[spare_is_physical [$master getName]]} {
            continue
        }
        puts $handle [format "cell %s %.3f %.3f" [$inst getName] $x $y]
        incr cells
        if {[flow_is_register $inst]} {
            set net [[$inst findITerm CLK] getNet]
            if {$net ne "NULL"} {
                puts $handle [format "register %s %.3f %.3f %s" [$inst getName] $x $y [$net getName]]
                incr registers
            }
        }
    }
    close $handle
    puts "spares: $cells logic cells, $registers registers written for the sites"
}

# The groups at the sites of the file, named spare_NN_CELL_I.
proc flow_add_spares {sites_file} {
    global spare_mix spare_prefix
    set block [ord::get_db_block]
    set db [ord::get_db]
    set handle [open $sites_file]
    set lines [split [string trim [read $handle]] "\n"]
    close $handle
    set made {}
    foreach line $lines {
        lassign $line group site_x site_y fx fy register register_distance clock
        set clock_net [$block findNet $clock]
        if {$clock_net eq "NULL"} {
            error "spares: group $group: no clock net $clock"
        }
        set lo [odb::dbNet_create $block ${spare_prefix}${group}_lo]
        set hi [odb::dbNet_create $block ${spare_prefix}${group}_hi]
        # logic cells in a short row at the site, the flop beside its register
        set core [$block getCoreArea]
        set x [expr {min(max($site_x - 12.0, [flow_microns [$core xMin]] + 2.0), [flow_microns [$core xMax]] - 28.0)}]
        set y $site_y
        set offset 0.0
        foreach {cell count} $spare_mix {
            set master [$db findMaster sky130_fd_sc_hd__$cell]
            if {$master eq "NULL"} {
                error "spares: no cell $cell in the kit"
            }
            for {set index 0} {$index < $count} {incr index} {
                set name ${spare_prefix}${group}_${cell}_$index
                set inst [odb::dbInst_create $block $master $name]
                set input 0
                foreach iterm [$inst getITerms] {
                    set pin [[$iterm getMTerm] getName]
                    if {$cell eq "conb_1"} {
                        if {$pin eq "LO"} { $iterm connect $lo }
                        if {$pin eq "HI"} { $iterm connect $hi }
                    } elseif {[$iterm isInputSignal]} {
                        if {$pin eq "CLK"} {
                            $iterm connect $clock_net
                        } elseif {$pin eq "RESET_B"} {
                            $iterm connect $hi
                        } elseif {$cell eq "sdfrtp_2"} {
                            $iterm connect $lo
                        } else {
                            # Neighbouring inputs of one cell take
                            # different ties: same-net contacts side by
                            # side broke the deck's contact spacing (ct.2).
                            $iterm connect [expr {[incr input] % 2 ? $lo : $hi}]
                        }
                    }
                }
                if {$cell eq "sdfrtp_2"} {
                    # beside its register, or under the row where none is near
                    if {$fx == $site_x && $fy == $site_y} {
                        set fy [expr {$fy - 2.72}]
                    } else {
                        set fx [expr {$fx + 8.0}]
                    }
                    flow_move_cell $inst $fx $fy
                } else {
                    flow_move_cell $inst [expr {$x + $offset}] $y
                    set offset [expr {$offset + [flow_microns [$master getWidth]] + 0.46}]
                    if {$offset > 24.0} {
                        set offset 0.0
                        set y [expr {$y + 2.72}]
                    }
                }
                lappend made $inst
            }
        }
    }
    puts "spares: [llength $lines] groups of [expr {[llength $made] / max(1, [llength $lines])}] cells added"
    return $made
}

# Logic spares, their ties and the tie nets are dont_touch; the flop is
# left free, since the tree builder passes over a dont_touch register.
proc flow_keep_spares {cells} {
    set names {}
    set nets {}
    foreach inst $cells {
        if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__sdfrtp_2"} {
            lappend names [$inst getName]
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [string match ${::spare_prefix}* [$net getName]]} {
                lappend nets [$net getName]
            }
        }
    }
    set_dont_touch $names
    set_dont_touch [lsort -unique $nets]
    return [llength $names]
}
