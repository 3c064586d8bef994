# albatross: clock and reset distribution on sign-off's extraction, at one corner and mode

source flow/lib/flow.tcl
source flow/lib/trunk.tcl
set corner [flow_env TREE_CORNER]
set mode [flow_env TREE_MODE]
set out [flow_env TREE_OUT]

flow_read_technology
read_liberty [flow_env LIB_$corner]
read_liberty [flow_env MACRO_LIB]

# Sign-off's database has an older schema than this tool reads, so the
# layout comes from the DEF that sign-off wrote beside it.
set layout [flow_env TREE_LAYOUT]
read_def $layout

# The timer's path divider can't be set from this script's commands, so
# the SPEF must use the layout's own.
set spef [flow_env TREE_SPEF]
set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
if {$divider ne "/"} {
    error "tree_figures: $spef has the path divider $divider, the layout uses /"
}
read_spef $spef

# constraints of the mode, with the trees built and propagated
set sdc [flow_env TREE_SDC]
set ::clock_tree_built 1
read_sdc $sdc
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}

# The SDC asked for clock arrivals before its loads were set, and the
# timer keeps each net's reduced model from then on, so the parasitics are
# read again.
read_spef $spef

# An instance's name without the escapes before its dividers, as the
# timer and sign-off's tables write it
proc plain {inst} {
    return [string map {\\ {}} [$inst getName]]
}

# What a cell's input on a clock net is: a tree cell, a sink or a diode
proc tree_role {iterm} {
    set master [[$iterm getInst] getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
        return [expr {$pin in {clk0 clk1} ? "sram" : "other"}]
    }
    if {[$master getType] eq "CORE_ANTENNACELL"} {
        return diode
    }
    set cell [get_lib_cells -quiet */[$master getName]]
    if {$cell eq ""} {
        return other
    }
    if {[get_property $cell is_buffer]} {
        return buffer
    }
    if {[get_property $cell is_inverter]} {
        return inverter
    }
    if {[$master findMTerm GCLK] ne "NULL"} {
        return [expr {$pin eq "CLK" ? "gate" : "other"}]
    }
    if {[get_property [sta::db_to_sta_pin $iterm] is_register_clock]} {
        return register
    }
    return other
}

# a cell's output on a net, or none
proc tree_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

# Every cell of a clock's network from its port with its depth, the
# number of cells from the port up to and including it, and every sink
# with the depth of its net: 0 at the port's own net. The tree builder
# leaves inverters with no output on some nets as extra load; these are
# cells of the network but lie on no path to a sink.
proc tree_walk {clock} {
    set queue [list [list [[[ord::get_db_block] findBTerm $clock] getNet] 0 $clock]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net depth driver
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set name [plain $inst]/[[$iterm getMTerm] getName]
            set role [tree_role $iterm]
            if {$role in {buffer inverter gate}} {
                set output [tree_output $inst]
                if {$role eq "gate" && $output ne "" && [macro_gate $output]} {
                    lappend ::macro_gates [plain $inst]
                }
                if {$output eq ""} {
                    set role load
                } else {
                    lappend queue [list [$output getNet] [expr {$depth + 1}] [plain $inst]]
                }
                lappend ::tree_cells [list $clock [plain $inst] [[$inst getMaster] getName] $role [expr {$depth + 1}] $driver]
            } elseif {$role in {register sram}} {
                lappend ::tree_sinks [list $clock $role $name $depth $driver [sta::db_to_sta_pin $iterm]]
            } elseif {$role ne "diode"} {
                error "tree_figures: $name ([[$inst getMaster] getName]) on the $clock network is no tree cell and no sink"
            }
        }
    }
}

# Early and late arrival of a clock's rise at a pin
proc rise_arrival {clock pin} {
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
        error "tree_figures: no rising arrival of $clock at [get_full_name $pin]"
    }
    return [list $early $late]
}

# Early and late arrival at a pin of the edge that the clock's rise makes
# there, which is a fall behind an odd count of inverters
proc edge_arrival {clock pin} {
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    set number {(-?[0-9.]+|---)}
    if {![regexp "\\($clock \\^\\) r $number:$number f $number:$number" $text -> rise_early rise_late fall_early fall_late]} {
        error "tree_figures: no arrival of $clock at [get_full_name $pin]"
    }
    if {$rise_early ne "---"} {
        return [list $rise_early $rise_late]
    }
    if {$fall_early ne "---"} {
        return [list $fall_early $fall_late]
    }
    error "tree_figures: no arrival of $clock at [get_full_name $pin]"
}

# The value that an input pin keeps in this mode: 0 or 1, or X where it
# may change. Besides the mode's constants, a register keeps the constant
# that it loads, once clocked, if its reset or set gives the same value.
# Buffers and inverters pass a kept value on.
proc kept_value {iterm} {
    set value [sta::pin_sim_logic_value [sta::db_to_sta_pin $iterm]]
    if {$value in {0 1} || [$iterm getNet] eq "NULL"} {
        return $value
    }
    set source ""
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
            set source $other
        }
    }
    if {$source eq ""} {
        return X
    }
    set inst [$source getInst]
    set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
    if {$cell eq ""} {
        return X
    }
    set inputs {}
    foreach other [$inst getITerms] {
        if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
            dict set inputs [[$other getMTerm] getName] $other
        }
    }
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        set value [kept_value [lindex [dict values $inputs] 0]]
        if {$value ne "X" && [get_property $cell is_inverter]} {
            set value [expr {1 - $value}]
        }
        return $value
    }
    if {![get_property $cell is_sequential] || ![dict exists $inputs D]} {
        return X
    }

    # A scan flop loads D while its scan enable is 0. Only plain and scan
    # flops are read; any other register is taken to change.
    set data [dict keys $inputs]
    if {[lsort $data] in {{CLK D} {CLK D RESET_B} {CLK D SET_B}}} {
        set loaded [sta::pin_sim_logic_value [sta::db_to_sta_pin [dict get $inputs D]]]
    } elseif {[lsort $data] in {{CLK D SCD SCE} {CLK D RESET_B SCD SCE} {CLK D SCD SCE SET_B}}} {
        set select [sta::pin_sim_logic_value [sta::db_to_sta_pin [dict get $inputs SCE]]]
        set loaded [expr {$select eq "0" ? [sta::pin_sim_logic_value [sta::db_to_sta_pin [dict get $inputs D]]] : "X"}]
    } else {
        return X
    }
    if {$loaded ni {0 1} || ([dict exists $inputs RESET_B] && $loaded != 0) || ([dict exists $inputs SET_B] && $loaded != 1)} {
        return X
    }
    switch [[$source getMTerm] getName] {
        Q { return $loaded }
        Q_N { return [expr {1 - $loaded}] }
    }
    return X
}

# A clock gate is held off in this mode when every input but its clock
# keeps 0. The macro pins behind such a gate never see an edge, so no
# path's timing depends on their arrival.
proc held_off {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} continue
        if {[kept_value $iterm] ne "0"} {
            return 0
        }
    }
    return 1
}

# A gate whose output drives macro clock pins alone is a leaf of the
# local tree and is counted with the macro pins that it drives.
proc macro_gate {output} {
    set loads [lmap iterm [[$output getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    foreach iterm $loads {
        if {![[[$iterm getInst] getMaster] isBlock]} {
            return 0
        }
    }
    return [expr {[llength $loads] > 0}]
}

# clock networks
set tree_cells {}
set tree_sinks {}
set macro_gates {}
foreach clock {core_clk axil_clk} {
    tree_walk $clock
}

set held_gates [lmap name $macro_gates { expr {[held_off [flow_find_inst $name]] ? $name : [continue]} }]

# Branches of the core_clk trunk, the trunk's cells that drive no other
# cell of it, with the arrival at each one's output
set above {}
foreach cell $tree_cells {
    dict set above [lindex $cell 1] [lindex $cell 5]
}
set branches {}
set handle [open $out.branches.tsv w]
puts $handle "# layout $layout, parasitics $spef, constraints $sdc, $corner"
puts $handle [join {branch cell root_early_ns root_late_ns} "\t"]
foreach net [flow_trunk_branches core_clk_trunk] {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            lappend branches [plain $inst]
            puts $handle [join [list [plain $inst] [[$inst getMaster] getName] \
                {*}[edge_arrival core_clk [sta::db_to_sta_pin $iterm]]] "\t"]
        }
    }
}
close $handle
if {![llength $branches]} {
    error "tree_figures: no branch of the core_clk trunk (core_clk_trunk_*)"
}

set driven {}
set handle [open $out.sinks.tsv w]
puts $handle "# layout $layout, parasitics $spef, constraints $sdc, $corner"
puts $handle [join {clock kind pin depth driver branch rise_early_ns rise_late_ns} "\t"]
foreach sink $tree_sinks {
    lassign $sink clock kind name depth driver pin
    if {$kind eq "sram" && $driver in $held_gates} {
        set kind sram_held
    }
    set branch $driver
    while {$branch ni $branches && [dict exists $above $branch]} {
        set branch [dict get $above $branch]
    }
    if {$branch ni $branches} {
        set branch -
    }
    puts $handle [join [list $clock $kind $name $depth $driver $branch {*}[rise_arrival $clock $pin]] "\t"]
    dict incr driven $driver
}
close $handle

set handle [open $out.cells.tsv w]
puts $handle "# layout $layout, $corner"
puts $handle [join {clock instance cell role depth driver sinks} "\t"]
foreach cell $tree_cells {
    set instance [lindex $cell 1]
    puts $handle [join [list {*}$cell [expr {[dict exists $driven $instance] ? [dict get $driven $instance] : 0}]] "\t"]
}
close $handle

# Deepest gate over registers of core_clk, counting the cells before it,
# and each clock's deepest sink
set gate_depth {-1 -}
foreach cell $tree_cells {
    lassign $cell clock instance master role depth
    if {$instance in $macro_gates} continue
    if {$clock eq "core_clk" && $role eq "gate" && $depth - 1 > [lindex $gate_depth 0]} {
        set gate_depth [list [expr {$depth - 1}] $instance]
    }
}
set sink_depth [dict create core_clk {-1 -} axil_clk {-1 -}]
foreach sink $tree_sinks {
    lassign $sink clock kind name depth
    if {$depth > [lindex [dict get $sink_depth $clock] 0]} {
        dict set sink_depth $clock [list $depth $name]
    }
}
if {[lindex $gate_depth 0] < 0} {
    error "tree_figures: core_clk reaches no clock gate"
}
dict for {clock deepest} $sink_depth {
    if {[lindex $deepest 0] < 0} {
        error "tree_figures: $clock reaches no sink"
    }
}

# A clock net read without parasitics would time as a bare pin.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text]} {
    error "tree_figures: cannot read report_parasitic_annotation"
}
set tree_drivers [lmap cell $tree_cells { expr {[lindex $cell 3] ne "load" ? [lindex $cell 1] : [continue]} }]
foreach line [split $text "\n"] {
    set driver [string map {\\ {}} [string trim $line]]
    if {[regexp {^(.*)/[A-Z]+$} $driver -> driver_inst] && $driver_inst in $tree_drivers || $driver in {core_clk axil_clk}} {
        error "tree_figures: the clock net of $driver has no parasitics in $spef"
    }
}

# The core logic reset starts at the run flop (core_logic_rst_n in the
# register block) in the functional mode, and at the reset port in shift,
# where scan_mode selects the bypass.
set block [ord::get_db_block]
if {$mode eq "shift"} {
    set reset_source core_rst_n
    set reset_net [[$block findBTerm core_rst_n] getNet]
} else {
    set found [lmap inst [$block getInsts] {
        expr {[string match {u_regs/u_core/core_run_q*} [plain $inst]] ? $inst : [continue]}
    }]
    if {[llength $found] != 1} {
        error "tree_figures: [llength $found] instances match u_regs/u_core/core_run_q*"
    }
    set reset_flop [lindex $found 0]
    set reset_source [plain $reset_flop]
    set output [$reset_flop findITerm Q]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        error "tree_figures: $reset_source has no Q output on a net"
    }
    set reset_net [$output getNet]
}

# Longest string of cells from the source to each asynchronous reset pin;
# a net is walked again whenever a longer string reaches it.
set longest [dict create [$reset_net getId] 0]
set queue [list [list $reset_net 0]]
set reset_pins {}
while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net depth
    if {[dict get $longest [$net getId]] > $depth} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[$master isBlock] || [$master getType] eq "CORE_ANTENNACELL"} continue
        set cell [get_lib_cells -quiet */[$master getName]]
        if {$cell eq ""} {
            error "tree_figures: [plain $inst] ([$master getName]) on the reset has no timing view"
        }
        if {[get_property $cell is_sequential]} {
            if {$pin in {RESET_B SET_B}} {
                set name [plain $inst]/$pin
                if {![dict exists $reset_pins $name] || [dict get $reset_pins $name] < $depth} {
                    dict set reset_pins $name $depth
                }
            }
            continue
        }
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            set next [$output getNet]
            if {![dict exists $longest [$next getId]] || [dict get $longest [$next getId]] < $depth + 1} {
                dict set longest [$next getId] [expr {$depth + 1}]
                lappend queue [list $next [expr {$depth + 1}]]
            }
        }
    }
}
if {![dict size $reset_pins]} {
    error "tree_figures: $reset_source reaches no RESET_B or SET_B pin"
}
set reset_depth {-1 -}
dict for {name depth} $reset_pins {
    if {$depth > [lindex $reset_depth 0]} {
        set reset_depth [list $depth $name]
    }
}

# Every asynchronous reset pin on a net, as the timer names it, and the
# clock gate enables and SRAM selects that a reset asserted mid-pass
# must reach within the cycle
set async_pins {}
set reached {}
set assert_ends {}
set pin_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set held_pins {csb0 sram csb1 sram web0 sram}
    } elseif {[string match sky130_fd_sc_hd__sdlclkp_* [$master getName]]} {
        set held_pins {GATE gate}
    } else {
        set held_pins {}
    }
    foreach {pin kind} $held_pins {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            dict set assert_ends [plain $inst]/$pin $kind
        }
    }
    incr pin_count [llength [$inst getITerms]]
    foreach pin {RESET_B SET_B} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        lappend async_pins [sta::db_to_sta_pin $iterm]
        if {[dict exists $reset_pins [plain $inst]/$pin]} {
            lappend reached [sta::db_to_sta_pin $iterm]
        }
    }
}

# Reset delay: from the run flop's clock pin, clock to output included, or
# in shift from time 0 at the port, which has no input delay, as the
# set_max_delay bound counts it. Then the worst recovery slack over every
# reset pin.
if {$mode eq "shift"} {
    set from [get_ports core_rst_n]
    set start 0.0
} else {
    set from [sta::db_to_sta_pin [$reset_flop findITerm CLK]]
    set start [lindex [rise_arrival core_clk $from] 1]
}
set ends [find_timing_paths -from $from -to $reached -path_delay max -group_path_count [llength $reached] \
    -endpoint_path_count 1]
if {![llength $ends]} {
    error "tree_figures: no timed path from $reset_source to its reset pins"
}
set reset_delay {-1 -}
foreach end $ends {
    set points [get_property $end points]
    set delay [expr {[get_property [lindex $points end] arrival] - $start}]
    if {$delay > [lindex $reset_delay 0]} {
        set reset_delay [list $delay [get_full_name [get_property $end endpoint]]]
    }
}
set recovery {}
foreach end [find_timing_paths -to $async_pins -path_delay max -group_path_count [llength $async_pins] -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$recovery eq "" || $slack < [lindex $recovery 0]} {
        set recovery [list $slack [get_full_name [get_property $end endpoint]]]
    }
}
if {$recovery eq ""} {
    error "tree_figures: no timed path to a reset pin"
}

# Reset asserted mid-pass: the timer follows a reset pin through to Q only
# with preset and clear arcs on. Held are the output ports, clock gate
# enables and SRAM selects. Other register data pins are only shown, since
# what they capture then is discarded: the register is in reset itself, or
# has no reset and its datapath is flushed by the sequencer's reset.
if {$mode eq "func"} {
    set ::sta_preset_clear_arcs_enabled 1
    set recovery_pins [lmap pin $async_pins { get_full_name $pin }]
    set held {}
    set other {}
    set data_pins 0
    set negative 0
    set late {}
    set kinds {}
    foreach end [find_timing_paths -from $from -path_delay max -group_path_count $pin_count -endpoint_path_count 1] {
        set pin [get_property $end endpoint]
        set name [get_full_name $pin]
        set slack [get_property $end slack]
        if {$name in $recovery_pins} continue
        if {[get_property $pin is_port]} {
            set kind port
        } elseif {[dict exists $assert_ends $name]} {
            set kind [dict get $assert_ends $name]
        } elseif {[get_property [get_property [get_cells -of_objects $pin] liberty_cell] is_sequential]} {
            incr data_pins
            if {$slack < 0} {
                incr negative
                set register [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]
                set cleared [expr {[dict exists $reset_pins $register/RESET_B] || [dict exists $reset_pins $register/SET_B]}]
                lappend late [list $slack $name [expr {$cleared ? "in reset" : "no reset"}]]
            }
            if {$other eq "" || $slack < [lindex $other 0]} {
                set other [list $slack $name]
            }
            continue
        } else {
            error "tree_figures: the reset's assertion ends at $name, which is no port, clock gate, SRAM select or register"
        }
        dict incr kinds $kind
        if {$held eq "" || $slack < [lindex $held 0]} {
            set held [list $slack $name]
        }
    }
    foreach kind {port gate sram} {
        if {![dict exists $kinds $kind]} {
            error "tree_figures: with preset and clear arcs on, no path from $reset_source ends at a $kind pin"
        }
    }
    if {$other eq ""} {
        error "tree_figures: with preset and clear arcs on, no path from $reset_source ends at a register data pin"
    }
}

# The AXI4-Lite reset's assertion into the core logic. The reset leaves
# the output flop of u_rst_axil on an axil_clk edge and, through the set
# and reset arcs of the registers that it clears (the configuration and
# command registers among them), reaches core_clk logic that is not reset
# and keeps running. Each core_clk endpoint that it reaches must take the
# change on the next core_clk edge, one core period later, which the timer
# checks since the two clocks are synchronous. Reset pins are left to
# sign-off's recovery check.
if {$mode eq "func"} {
    set found [lmap inst [$block getInsts] {
        expr {[string match {u_rst_axil/sync_q\[1\]*} [plain $inst]] ? $inst : [continue]}
    }]
    if {[llength $found] != 1} {
        error "tree_figures: [llength $found] instances match u_rst_axil/sync_q\[1\]*"
    }
    set axil_flop [lindex $found 0]
    set axil_source [plain $axil_flop]
    set axil_from [sta::db_to_sta_pin [$axil_flop findITerm CLK]]
    set async_names [dict create]
    foreach pin $async_pins {
        dict set async_names [get_full_name $pin] 1
    }
    set axil_held {}
    set axil_kinds [dict create]
    set axil_other_clocks 0
    set axil_reached {}
    foreach end [find_timing_paths -from $axil_from -path_delay max -group_path_count $pin_count -endpoint_path_count 1] {
        set pin [get_property $end endpoint]
        set name [get_full_name $pin]
        if {[dict exists $async_names $name]} continue
        set clock [get_property $end endpoint_clock]
        if {$clock eq "NULL" || $clock eq ""} {
            error "tree_figures: the AXI4-Lite reset's path to $name has no capture clock"
        }
        if {[get_name $clock] ne "core_clk"} {
            incr axil_other_clocks
            continue
        }
        set slack [get_property $end slack]
        if {[get_property $pin is_port]} {
            set kind port
        } elseif {[dict exists $assert_ends $name]} {
            set kind [dict get $assert_ends $name]
        } elseif {[get_property [get_property [get_cells -of_objects $pin] liberty_cell] is_sequential]} {
            set kind register
        } else {
            error "tree_figures: the AXI4-Lite reset's assertion ends at $name, which is no port, clock gate, SRAM select or register"
        }
        dict incr axil_kinds $kind
        lappend axil_reached [list $slack $name $kind]
        if {$axil_held eq "" || $slack < [lindex $axil_held 0]} {
            set axil_held [list $slack $name]
        }
    }
    if {![dict exists $axil_kinds register]} {
        error "tree_figures: with preset and clear arcs on, no path from $axil_source ends at a core_clk register"
    }
    if {!$axil_other_clocks} {
        error "tree_figures: with preset and clear arcs on, no path from $axil_source ends at an axil_clk endpoint"
    }
    set axil_ends [join [lmap kind {register gate sram port} {
        expr {[dict exists $axil_kinds $kind] ? "[dict get $axil_kinds $kind] $kind" : [continue]}
    }] ", "]
}

set handle [open $out.figures.tsv w]
puts $handle "# layout $layout, parasitics $spef, constraints $sdc, $corner"
puts $handle [join {figure value place} "\t"]
puts $handle [join [list sinks [llength $tree_sinks] core_clk,axil_clk] "\t"]
puts $handle [join [list tree_cells [llength $tree_cells] core_clk,axil_clk] "\t"]
puts $handle [join [list gate_depth {*}$gate_depth] "\t"]
puts $handle [join [list core_sink_depth {*}[dict get $sink_depth core_clk]] "\t"]
puts $handle [join [list axil_sink_depth {*}[dict get $sink_depth axil_clk]] "\t"]
puts $handle [join [list reset_source $reset_source -] "\t"]
puts $handle [join [list reset_pins [dict size $reset_pins] -] "\t"]
puts $handle [join [list reset_depth {*}$reset_depth] "\t"]
puts $handle [join [list reset_delay_ns [format %.4f [lindex $reset_delay 0]] [lindex $reset_delay 1]] "\t"]
puts $handle [join [list recovery_slack_ns [format %.4f [lindex $recovery 0]] [lindex $recovery 1]] "\t"]
if {$mode eq "func"} {
    puts $handle [join [list reset_assert_slack_ns [format %.4f [lindex $held 0]] [lindex $held 1]] "\t"]
    puts $handle [join [list reset_assert_other_ns [format %.4f [lindex $other 0]] [lindex $other 1]] "\t"]
    puts $handle [join [list reset_assert_negative $negative "of $data_pins register data pins"] "\t"]
    puts $handle [join [list axil_reset_source $axil_source -] "\t"]
    puts $handle [join [list axil_reset_assert_slack_ns [format %.4f [lindex $axil_held 0]] [lindex $axil_held 1]] "\t"]
    puts $handle [join [list axil_reset_assert_ends [tcl::mathop::+ {*}[dict values $axil_kinds]] "core_clk: $axil_ends"] "\t"]
}
close $handle
# Each register data pin that the asserted reset reaches late, latest first,
# and whether the core reset clears that register itself, so that a change
# of layout shows which registers it adds.
if {$mode eq "func"} {
    set handle [open $out.late.tsv w]
    puts $handle "# register data pins reached late by the reset's assertion; layout $layout, $corner"
    puts $handle [join {slack_ns pin register} "\t"]
    foreach entry [lsort -real -index 0 $late] {
        puts $handle [join [list [format %.4f [lindex $entry 0]] {*}[lrange $entry 1 end]] "\t"]
    }
    close $handle
    # Each core_clk endpoint that the AXI4-Lite reset's assertion reaches,
    # latest first
    set handle [open $out.axil_ends.tsv w]
    puts $handle "# core_clk endpoints reached by the AXI4-Lite reset's assertion from $axil_source; layout $layout, $corner"
    puts $handle [join {slack_ns pin kind} "\t"]
    foreach entry [lsort -real -index 0 $axil_reached] {
        puts $handle [join [list [format %.4f [lindex $entry 0]] {*}[lrange $entry 1 end]] "\t"]
    }
    close $handle
}
puts "tree_figures: $corner $mode, [llength $tree_sinks] sinks, [llength $tree_cells] tree cells,\
    [llength $held_gates] macro gates held off, [llength $branches] trunk branches, [dict size $reset_pins] reset pins from $reset_source"
