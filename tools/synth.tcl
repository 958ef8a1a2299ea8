# ==============================================================================
# synth.tcl  Flat gatesyn synthesis of the engine at SS
# ==============================================================================

# Inputs come from tools.mk through the environment
set top        $::env(SYNTH_TOP)
set rtl_files  $::env(SYNTH_RTL)
set sdc_file   $::env(SYNTH_SDC)
set out_dir    $::env(SYNTH_OUT)

set_thread_count $::env(THREADS)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The first library sets the units, so the SRAM comes last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef $::env(SYNTH_LEFS)

# Flops with Q only (DFFHQx4) or with asynchronous controls have no scan
# twin, and the layout swaps every flop for SDFH. Scan flops, negative-edge
# flops and latches are never inferred, and the weak xp cells are left out
# as in the platform's own flow.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASR* DHL* DLL*}

# ------------------------------------------------------------------------------
# Register rules
# ------------------------------------------------------------------------------

# Registers keep their names and polarity so that equivalence and sign-off
# can pair them with the RTL, including constant and duplicate ones.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ------------------------------------------------------------------------------
# Design and constraints
# ------------------------------------------------------------------------------

read_rtl -top $top {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

synthesize -stages $out_dir/stages

report_results
report_results          > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 10 > $out_dir/paths.rpt
write_netlist $out_dir/synth.v
