# Synthesis of one level with gatesyn, driven by tools/tools.mk

set threads $::env(FLOW_THREADS)
set_thread_count $threads

# libraries, slow corner first for the time unit, macro last
read_liberty $::env(LIB_SLOW)
read_liberty $::env(MACRO_LIB)
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(CELL_LEF)
read_lef -library $::env(MACRO_LEF)
set_dont_use $::env(DONT_USE)

# Registers keep their names and are neither joined nor dropped when constant
# or equal, so that sign-off's register-by-register proof against the RTL can
# pair them; registers never hold their complement for the same reason.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_flatten_separator /

# design
read_rtl -top $::env(DESIGN_TOP) {*}$::env(DESIGN_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $::env(SYNTH_STAGES)

report_results
report_design_area > $::env(SYNTH_REPORTS)/area.rpt
report_cell_usage -flat > $::env(SYNTH_REPORTS)/cells.rpt
report_checks -path_delay max -group_path_count 20 > $::env(SYNTH_REPORTS)/paths.rpt
write_netlist -flat $::env(SYNTH_NETLIST)
