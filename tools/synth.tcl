# ============================================================================
# synth.tcl : synthesis of one level to a gate netlist
# ============================================================================

set_thread_count $env(THREADS)

# ============================================================================
# Libraries
# ============================================================================

foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}
set_dont_use $env(DONT_USE_CELLS)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# ============================================================================
# Sources
# ============================================================================

foreach module $env(SYNTH_BLACKBOXES) {
    read_rtl -blackbox $module
}
read_rtl -top $env(SYNTH_TOP) -include rtl {*}$env(SYNTH_FILES)

# Signoff pairs the netlist's registers with the RTL's by name, so none may be
# joined or dropped as constant. The outline is sized with these registers in.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ============================================================================
# Constraints
# ============================================================================

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# ============================================================================
# Build
# ============================================================================

file mkdir $env(SYNTH_STAGES)
synthesize -effort $env(SYNTH_EFFORT) -stages $env(SYNTH_STAGES)

report_results
report_estimate -path_count 20
report_cell_usage -flat

# ============================================================================
# Results
# ============================================================================

write_netlist $env(SYNTH_NETLIST)
