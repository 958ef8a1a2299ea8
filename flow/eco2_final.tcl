# ==============================================================================
# eco2_final.tcl  Parasitics, timing and netlist of ECO 2
# ==============================================================================

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

check_supplies

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_out.spef
foreach corner $corners {
  read_spef -corner $corner $stage_out.spef
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

check_constraints
report_clock_slack $report_dir/eco2_clock_slack.rpt
puts [read [set file [open $report_dir/eco2_clock_slack.rpt]]][close $file]

set touched_flops {
  {u_control_regs.s_axil_rdata\[2\]$_DFF_P_}
  {u_control_regs.s_axil_rdata\[8\]$_DFF_P_}
  {u_control_regs.s_axil_rresp\[1\]$_DFF_P_}
  {u_control_regs.s_axil_bresp\[1\]$_DFFE_PP_}
}
set out [open $report_dir/eco2_touched_after.rpt w]
puts $out [format "%-44s %-9s %10s %10s" "D pin" from "setup SS" "hold FF"]
foreach name $touched_flops {
  set pin [get_pins $name/D]
  foreach clock {core_clk ctrl_clk} {
    set slacks {}
    foreach {delay scene} {max SS min FF} {
      set path [lindex [find_timing_paths -from [get_clocks $clock] -to $pin \
                          -path_delay $delay -scenes $scene] 0]
      lappend slacks [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
    }
    puts $out [format "%-44s %-9s %10s %10s" [string map {\\ ""} $name] $clock {*}$slacks]
  }
}
close $out
puts [read [set file [open $report_dir/eco2_touched_after.rpt]]][close $file]

set eco_pins [get_pins spare_*/Y]
report_checks -path_delay max -scenes SS -through $eco_pins -group_path_count 5 \
  -fields {slew cap fanout} > $report_dir/eco2_setup_paths.rpt
report_checks -path_delay min -scenes FF -through $eco_pins -group_path_count 5 \
  -fields {slew cap fanout} > $report_dir/eco2_hold_paths.rpt
report_checks -path_delay max -scenes SS -group_path_count 5 -fields {slew cap fanout} \
  > $report_dir/eco2_worst_setup.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 > $report_dir/eco2_worst_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco2_limits.rpt
report_design_area

write_db $stage_out.odb
write_verilog $stage_out.v
