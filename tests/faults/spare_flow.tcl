# The flow's scan stitch and constraint check on a placed layout with spare groups

set flow_corners ss_100C_1v60
source flow/albatross/setup.tcl
read_def [flow_env SPARE_LAYOUT]
read_sdc [flow_env FLOW_SDC]

# flops that the stitch takes, and those it leaves
set every {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        lappend every [$inst getName]
    }
}
set stitched [lmap inst [scan_flops] { $inst getName }]
set left [lsort [lmap name $every { expr {$name in $stitched ? [continue] : $name} }]]
puts "spare_flow: the stitch takes [llength $stitched] of [llength $every] scan flops and leaves [llength $left]"
foreach name $left {
    if {![string match spare_* $name]} {
        error "spare_flow: the stitch leaves $name, which is no spare"
    }
}
foreach name $stitched {
    if {[string match spare_* $name]} {
        error "spare_flow: the stitch takes the spare $name"
    }
}
foreach name [lsearch -all -inline -regexp $stitched {^[a-z]+_\d\d_[a-z0-9]+_\d+_\d+$}] {
    puts "spare_flow: the stitch takes $name"
}

# check_setup with the spare flops' tied pins and clocks
flow_check_constraints [flow_env SPARE_REPORT] $asynchronous_inputs
puts "spare_flow: constraints clean but for the listed exceptions, see [flow_env SPARE_REPORT]"
