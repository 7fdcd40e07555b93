# Synthesis with every module kept in place, for the area of each unit. The netlist is not used downstream.
set out $::env(SYNTH_OUT)
file mkdir $out/reports

# LIBRARIES
read_liberty {*}$::env(SYNTH_LIBS)
set_dont_use $::env(DONT_USE_CELLS)
read_lef {*}$::env(SYNTH_LEFS)
flow_source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(THREADS)

# DESIGN
set_keep_hierarchy -all -in_place
set include_options {}
foreach dir $::env(SYNTH_INCLUDES) { lappend include_options -include $dir }
read_rtl -top $::env(SYNTH_TOP) -ignore_assertions {*}$include_options {*}$::env(SYNTH_FILES)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_gates -where_needed

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
set_dont_touch [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R"]

# SYNTHESIS
file delete -force $out/stages
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages
report_cell_usage > $out/reports/cell_usage_by_module.txt
write_netlist $::env(SYNTH_NETLIST)
