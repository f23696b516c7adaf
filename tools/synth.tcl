# SETTINGS FROM MAKE
set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
file mkdir $out

# LIBRARIES
# The standard cells come first, since the first library sets the units.
read_liberty {*}$env(SYNTH_LIBS)
read_lef {*}$env(SYNTH_LEFS)
set_dont_use $env(SYNTH_DONT_USE)
set_thread_count $env(SYNTH_THREADS)

# REGISTERS
# Registers pair by name with the RTL and keep their polarity, so the sign-off
# RTL check and the equivalence check can follow every flop.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set rtl_options [list -top $top]
foreach parameter $env(SYNTH_PARAMETERS) {
    lappend rtl_options -parameter $parameter
}
foreach module $env(SYNTH_BLACKBOXES) {
    lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$env(SYNTH_RTL)
read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

# SYNTHESIS
synthesize -stages $out/stages

# REPORTS
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/timing.rpt
write_register_record $out/registers.rpt

write_netlist $out/$top.v
