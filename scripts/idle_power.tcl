# ==============================================================================
# idle_power.tcl  Power of a routed stage on the activity of an idle window
# ==============================================================================

# One corner (TT), as FLOW_CORNERS gives it. The activity of every net comes
# from the idle bench's dump (IDLE_VCD), read under the engine's instance in
# the bench (IDLE_SCOPE), and the wires from the stage's extraction.
set ::clock_tree_built 1
source flow/setup.tcl
if {[llength $corners] != 1} {
  error "idle_power.tcl takes one corner, not $corners"
}
set spef [file rootname $stage_in].spef
if {![file exists $spef]} {
  error "no extraction $spef of stage $stage_in"
}
read_spef $spef
set_propagated_clock [all_clocks]
read_vcd -scope $::env(IDLE_SCOPE) $::env(IDLE_VCD)

report_power > $stage_out.rpt

# One line an instance, in W, for the breakdown by unit
set table [open $stage_out.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [get_cells *] {
  puts $table [join [list [get_full_name $inst] [get_property $inst ref_name] \
                       {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table
puts "idle power: $stage_out.rpt and $stage_out.tsv"
