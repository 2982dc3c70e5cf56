set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
foreach lib $::env(KIT_SLOW_LIBS) {
    read_liberty $lib
}
read_lef $::env(KIT_TECH_LEF) {*}$::env(KIT_CELL_LEFS)
set_dont_use $::env(KIT_DONT_USE)

# REGISTERS
# Registers keep their names, polarity and count, so that the sign-off RTL check and the
# scan chains see the registers of the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
foreach define $::env(DESIGN_DEFINES) {
    read_rtl -define $define
}
read_rtl -top $::env(DESIGN_TOP) {*}$::env(DESIGN_FILES)
read_sdc -read_dir /opt/signoff -read_dir constraints $::env(SYNTH_SDC)

synthesize -stages $::env(SYNTH_STAGES)

# REPORTS
report_results > $::env(SYNTH_REPORTS)/results.rpt
report_cell_usage > $::env(SYNTH_REPORTS)/cells.rpt
report_design_area > $::env(SYNTH_REPORTS)/area.rpt
report_checks -path_count 20 > $::env(SYNTH_REPORTS)/checks.rpt

write_netlist $::env(SYNTH_NETLIST)
