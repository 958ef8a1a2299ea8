# ==============================================================================
# views_abstract.tcl  Abstract, netlist and constraints of the block
# ==============================================================================

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

# The writers take the top module's name, and the views carry the level's
# own. A view without the expected lines that name the design stops the
# stage.
proc name_view {file keywords lines} {
  global design_name view_name
  set in [open $file]
  set text [read $in]
  close $in
  set found [regsub -all -line "^(\\s*(?:$keywords)\\s+)$design_name\\M" $text "\\1$view_name" text]
  if {$found != $lines} {
    error "$file has $found lines that name $design_name after $keywords, not $lines"
  }
  set out [open $file w]
  puts -nonewline $out $text
  close $out
}

write_abstract_lef -bloat_occupied_layers $stage_out.lef
name_view $stage_out.lef {MACRO|FOREIGN|END} 3

write_verilog $stage_out.v
name_view $stage_out.v module 1

# The constraints as the block was closed, with the tree's reference pins
write_sdc $stage_out.sdc
name_view $stage_out.sdc current_design 1
