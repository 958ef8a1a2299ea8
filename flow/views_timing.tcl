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

check_constraints
write_timing_model -corner $corner -library_name [file tail $stage_out] $stage_out.lib
