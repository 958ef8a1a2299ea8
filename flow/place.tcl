# ==============================================================================
# place.tcl  Repair and detailed placement with the stitched chains
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Port buffers and design rules
# ------------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports

# test_mode stays under case analysis, which buffer_ports passes over
insert_buffer -net [[$block findBTerm test_mode] getNet] -buffer_cell BUFx4_ASAP7_75t_R \
  -buffer_name test_mode_buf -net_name test_mode_buffered

# The scan enable fans out to every flop and gets its buffer tree here
repair_design
detailed_placement

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# Hold waits for the clock tree. With ideal clocks it would pad the bank
# inputs and the shift paths by guesses that the tree then makes wrong.
estimate_parasitics -placement
repair_timing -setup {*}[setup_repair_options]

# Where global placement had put a buffer of its own at an input port,
# buffer_ports passes the port over, and the setup repair can then take
# that buffer out and leave the port on logic. Such a port gets its buffer
# again, as every input must meet a buffer first.
set clock_sources [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set rebuffered 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_sources} continue
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 0} continue
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R \
    -buffer_name port_buffer_$rebuffered -net_name port_buffered_$rebuffered
  incr rebuffered
}
puts "Place: $rebuffered input ports buffered again after the repair"
detailed_placement
check_placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
check_constraints

report_clock_slack $report_dir/place_clock_slack.rpt
puts [read [set file [open $report_dir/place_clock_slack.rpt]]][close $file]

report_checks -path_delay max -scenes SS -group_path_count 5 -fields {slew cap fanout} \
                                        > $report_dir/place_setup_paths.rpt
report_checks -path_delay min -scenes SS -group_path_count 5 \
                                        > $report_dir/place_hold_paths.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 \
                                        > $report_dir/place_hold_ff_paths.rpt
report_design_area
report_design_area                      > $report_dir/place_area.rpt
report_hold_classes $report_dir/place_hold_classes.rpt

# Static drop at SS with the timer's default activity, 4 mW for each bank
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.004 -corner SS
  }
}
set supply 0.63
set_pdnsim_net_voltage -net $power_net -voltage $supply
set out [open $report_dir/place_ir.rpt w]
foreach net [list $power_net $ground_net] {
  analyze_power_grid -net $net -corner SS -voltage_file $report_dir/place_ir_$net.csv
  set worst 0.0
  set file [open $report_dir/place_ir_$net.csv]
  gets $file
  while {[gets $file line] >= 0} {
    set volts [lindex [split $line ,] end]
    set drop  [expr {$net eq $power_net ? $supply - $volts : $volts}]
    set worst [expr {max($worst, $drop)}]
  }
  close $file
  puts $out [format "%-4s worst static drop %5.1f mV, %4.2f%% of %.2f V" $net \
               [expr {1000 * $worst}] [expr {100 * $worst / $supply}] $supply]
}
close $out

# Threshold flavors, taps and end caps aside
set flavors {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
  regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavor
  dict incr flavors $flavor
}
set cells [tcl::mathop::+ {*}[dict values $flavors]]
set out [open $report_dir/place_flavors.rpt w]
dict for {flavor count} $flavors {
  puts $out [format "%-3s %7d %6.2f%%" $flavor $count [expr {100.0 * $count / $cells}]]
}
close $out
set slvt_share [expr {[dict exists $flavors SL] ? double([dict get $flavors SL]) / $cells : 0.0}]
if {$slvt_share > $slvt_limit} {
  error [format "SLVT holds %.1f%% of the cells, above %.0f%%" [expr {100 * $slvt_share}] [expr {100 * $slvt_limit}]]
}

save_stage
write_verilog $stage_out.v
