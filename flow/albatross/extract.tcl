# Parasitics of a routed layout at one corner, by OpenROAD's extraction as
# sign-off runs it

source flow/lib/flow.tcl

read_lef [flow_env TECH_LEF]
read_lef [flow_env CELL_LEF]
read_lef [flow_env MACRO_LEF]
read_def [flow_env EXTRACT_DEF]

# The extraction rules hold no via resistance; it comes from the RESISTANCE
# of each cut layer in the kit's technology LEF. A technology LEF without
# it would leave every via at 0 ohms.
foreach name {mcon via via2 via3 via4} {
    set ohms [[[ord::get_db_tech] findLayer $name] getResistance]
    if {$ohms <= 0} {
        error "extract: cut layer $name has no resistance in [flow_env TECH_LEF]"
    }
    puts "extract: $name $ohms ohms a cut"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [flow_env EXTRACT_RULES]
write_spef [flow_env EXTRACT_SPEF]
