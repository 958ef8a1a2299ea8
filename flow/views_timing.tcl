# ==============================================================================
# views_timing.tcl  Parasitics and Liberty view of one corner
# ==============================================================================

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

# A session holds one corner, or the fast view would take the slow
# clock-to-output delays
if {[llength $corners] != 1} {
  error "a timing view needs exactly one corner, not $corners"
}
set corner [lindex $corners 0]

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_out.spef
read_spef -corner $corner $stage_out.spef

# The parasitics take the view name once the timer has read them. The
# design name is the second line of a SPEF header.
file rename -force $stage_out.spef $stage_out.spef.written
set in  [open $stage_out.spef.written]
set out [open $stage_out.spef w]
gets $in header
gets $in design
if {$design ne "*DESIGN \"$design_name\""} {
  error "$stage_out.spef.written gives '$design' in place of the design name"
}
puts $out $header
puts $out "*DESIGN \"$view_name\""
fcopy $in $out
close $in
close $out
file delete $stage_out.spef.written

check_constraints
write_timing_model -corner $corner -library_name [file tail $stage_out] -cell_name $view_name \
  $stage_out.lib
