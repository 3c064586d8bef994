# albatross compact derivative: ECO on the routed layout: diodes for the last antenna misses,
# repair of setup, hold and slew misses on extracted wires where there are
# any, with only the new and changed cells moved and their nets routed again

set flow_corners {ss_100C_1v60 ff_n40C_1v95}
source flow/albatross/setup.tcl
source flow/albatross_c/settings.tcl
flow_load 5_route
set ::clock_tree_built 1
read_sdc [flow_env FLOW_SDC]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $padded_masters -left 1 -right 1

# OpenROAD's extraction of the routed layout, as sign-off extracts it, where
# the make step left it, else the router's own.
set spef_folder [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : ""}]
proc eco_parasitics {} {
    global spef_folder flow_corners
    if {$spef_folder ne ""} {
        foreach corner $flow_corners {
            read_spef -corner $corner [file join $spef_folder $corner.spef]
        }
    } else {
        flow_extract [flow_env RC_RULES] [flow_path 6_eco_start.spef] $flow_corners
    }
}
eco_parasitics
set reports [flow_path reports]
flow_report_timing $reports/6_eco_before $flow_corners

# cells as they stand, to tell what the repair changes
set before {}
foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# Diodes at the gates that the antenna check still finds over the rule,
# from a list named by ECO_DIODES: lines of a pin and the diodes it gets,
# taken from the sign-off antenna report of the routed layout.
if {[info exists ::env(ECO_DIODES)] && $::env(ECO_DIODES) ne ""} {
    set diode_list $::env(ECO_DIODES)
    set handle [open $diode_list]
    foreach line [split [read $handle] "\n"] {
        if {[string match "#*" $line] || [llength $line] != 2} continue
        lassign $line pin count
        flow_add_diodes [get_pins [string map {[ \\[ ] \\]} $pin]] sky130_fd_sc_hd__diode_2 $count
    }
    close $handle
}

# The macro gates were hooked on placement estimates, which put some macro
# clock pins 0.3 ns off their registers on the extraction, so they are
# hooked again on it, within 500 um as at the clock tree stage, before the
# branches are balanced. Within 300 um one gate had two nets to choose
# from, both 0.34 ns late. A new feed buffer's wire has no extraction yet,
# so none is offered here.
set hooked_removed [flow_hook_macro_gates [flow_macro_gates] [flow_trunk_branches core_clk_trunk] core_clk ss_100C_1v60 \
    500 8 0.1 "" {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkdlybuf4s15_1
    sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s50_1
    sky130_fd_sc_hd__dlygate4sd1_1} {}]
set hooked_nets $::flow_hooked_nets
puts "eco: macro gates hooked again, [llength [lsort -unique $hooked_nets]] nets changed, $hooked_removed buffers removed"

# The branches of the core trunk were balanced on placement estimates, and
# on the extraction their mean arrivals spread by about 0.25 ns at ss. Their
# delay cells and drivers take new sizes on the extraction, and their nets
# are routed again with the other changed ones. They meet at the registers'
# mean arrival: brought to the latest branch, as before, the mean came out
# 0.06 ns over its 3.3 ns at 90 MHz.
#
# On the shorter strip the mean arrival is about 2.9 ns, well under 3.3 ns,
# and on the first trial the FFT's gate branch came out 0.14 ns before the
# others on the extraction, where resizing alone could not bring it; so
# branches that stand more than the tolerance before the mean also get
# delay cells at their roots here, up to 0.02 ns over it.
flow_balance_branches [flow_trunk_branches core_clk_trunk] core_clk ss_100C_1v60 0.03 0.25 0.02 $clock_delay_cells \
    $clock_driver_sizes {} mean

# On the third trial the branch roots' delay cells, bufbuf_16 and clkbuf_16
# among them, drew about 0.6 mW of the tree's 10.05 mW at 75 MHz, against
# less than 9.823 mW. Each that was there before the ECO takes the smallest
# size that keeps its branch within 0.01 ns, which saved about 0.02 mW on
# that layout.
puts "eco: [compact_clock_power [flow_trunk_branches core_clk_trunk] core_clk ss_100C_1v60 $clock_power_cells 0.25 0.01 $before] \
    delay cells at branch roots made smaller"

# On the third trial a macro gate hooked on a net between its branch's
# delay cells came out 0.7 ns before its registers at sign-off, once the
# balance had sized those cells again. Such a gate moves below the chain,
# and the branches it left, whose nets are then shorter, are balanced once
# more by sizing alone.
set rehooked [compact_rehook_early_gates [flow_macro_gates] core_clk ss_100C_1v60 0.15]
if {[llength $rehooked]} {
    lappend hooked_nets {*}$rehooked
    flow_balance_branches [flow_trunk_branches core_clk_trunk] core_clk ss_100C_1v60 0.03 0.25 0 $clock_delay_cells \
        $clock_driver_sizes {} mean
}


# The trees were balanced at the clock tree stage on placement estimates,
# which read the long core tree slower than extraction does (0.5 ns at ss on
# one layout), so delay cells come out of the later tree's root, or go into
# the earlier one's, until the mean arrivals are within about one delay
# cell. The nets at the roots are routed again.
set delay_cells_before [concat [flow_delay_cells core_clk] [flow_delay_cells axil_clk]]
flow_balance_trees core_clk axil_clk ss_100C_1v60 0.05 sky130_fd_sc_hd__clkbuf_2 {}
set delay_cells_after [concat [flow_delay_cells core_clk] [flow_delay_cells axil_clk]]
set root_nets {}
if {$delay_cells_after ne $delay_cells_before} {
    foreach clock {core_clk axil_clk} {
        lappend root_nets [[[ord::get_db_block] findBTerm $clock] getNet] [flow_clock_root_net $clock]
        foreach name [flow_delay_cells $clock] {
            foreach iterm [[flow_find_inst $name] getITerms] {
                if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
                    lappend root_nets [$iterm getNet]
                }
            }
        }
    }
}
puts "eco: delay cells at the tree roots [llength $delay_cells_before] before, [llength $delay_cells_after] after"

# Slew and load limits with a margin. Sign-off's extraction read up to 7%
# more transition than the flow's on long nets, where the antenna repair had
# hung a large load gate on a small driver.
# The scan outputs' nets are constant under the functional case analysis,
# which repair passes over; sign-off times them in the shift mode too.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Timing repair only where a corner misses.
set missed 0
foreach corner $flow_corners {
    if {[flow_worst_slack {max_delay recovery} $corner] < 0 || [flow_worst_slack {min_delay removal} $corner] < 0} {
        set missed 1
    }
}
if {$missed} {
    repair_design
    repair_timing -setup -setup_margin 0.03 -skip_last_gasp
}

# Hold is repaired whatever the timing above showed: the tree balances
# have just moved clock arrivals, and the paths between the clocks came
# out 0.03 ns short at ff on the final extraction when this waited for a
# miss.
repair_timing -hold -hold_margin 0.05
if {$missed} {
    flow_repair_static_tree scan_en
    flow_repair_static_tree scan_mode
}

# Unchanged cells are locked while the new and resized ones are legalized,
# fixed trunk cells that were resized among them.
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "FIRM" && [dict exists $before $name]
        && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        $inst setPlacementStatus PLACED
    }
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend kept $inst
    }
}
detailed_placement
foreach inst $kept {
    $inst setPlacementStatus PLACED
}
flow_connect_supplies

# Nets of cells that are new, resized or moved lose their wires. A net that
# only gains diodes keeps its wires, so the router adds just the diode pins:
# routed again from scratch, such a long net came out with more met4 than
# before and a worse antenna ratio than the diodes made up for.
set touched {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    if {![dict exists $before $name] && [[$inst getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net $root_nets {
    dict set touched [$net getName] $net
}
foreach name $hooked_nets {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL"} {
        dict set touched $name $net
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $reports/6_eco_drc.rpt -verbose 1
check_antennas -report_file $reports/6_eco_antenna.rpt
flow_place_fillers $padded_masters
flow_connect_supplies

# the stage's checks
check_placement -verbose
flow_check_macros
flow_check_supplies
flow_check_buffer_tree scan_en 0.75
flow_check_constraints [flow_path reports/6_eco_check_setup.rpt] $asynchronous_inputs
flow_save 6_eco
write_verilog [flow_path 6_eco.v]

flow_extract [flow_env RC_RULES] [flow_path 6_eco.spef] $flow_corners
flow_report_timing $reports/6_eco $flow_corners
flow_report_clocks $reports/6_eco_clocks.tsv $flow_corners {core_clk axil_clk}
