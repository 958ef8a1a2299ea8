# ==============================================================================
# eco2_route.tcl  Routing of ECO 2's nets around held wiring
# ==============================================================================

source [file join [file dirname [info script]] config.tcl]

set stage_in   $::env(FLOW_IN)
set stage_out  $::env(FLOW_OUT)
set report_dir $::env(FLOW_REPORTS)

# The route of the change is pinned to four threads, so that it repeats
# exactly whatever thread count the build takes
set_thread_count 4

# The DEF holds every other net as special wiring, which the router leaves
# in place and routes around
read_lef $tech_lef
foreach flavor $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $sram_lef
read_def $stage_in

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

# M2 to M4 carry the change, so that V4 and every layer above stay as in
# the revision
set eco_layers {M2 M4}
set_routing_layers -signal [join $eco_layers -]

global_route -verbose

detailed_route \
  -output_drc           $report_dir/eco2_drc.rpt \
  -bottom_routing_layer [lindex $eco_layers 0] \
  -top_routing_layer    [lindex $eco_layers 1] \
  -verbose 1

set markers 0
set in [open $report_dir/eco2_drc.rpt]
while {[gets $in line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $in
puts "ECO: $markers router violations"
if {$markers} {
  error "the router left $markers violations"
}

write_def $stage_out.def
