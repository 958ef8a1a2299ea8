# ==============================================================================
# setup.tcl  Libraries, corners, design and constraints of a stage
# ==============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/config.tcl

set stage_in   $::env(FLOW_IN)
set stage_out  $::env(FLOW_OUT)
set report_dir $::env(FLOW_REPORTS)
file mkdir $report_dir

set_thread_count $::env(THREADS)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

proc library_files {corner} {
  global platform_dir vt_flavors sram_lib
  set files {}
  foreach flavor $vt_flavors {
    set vt ${flavor}VT
    foreach group [list AO_${vt}_${corner}_nldm_211120.lib.gz \
                        INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                        OA_${vt}_${corner}_nldm_211120.lib.gz \
                        SEQ_${vt}_${corner}_nldm_220123.lib \
                        SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
      lappend files $platform_dir/lib/NLDM/asap7sc7p5t_$group
    }
  }
  # The SRAM has one typical view, which serves every corner
  lappend files $sram_lib
  return $files
}

define_corners {*}$corners
foreach corner $corners {
  foreach lib [library_files $corner] {
    read_liberty -corner $corner $lib
  }
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

if {[file extension $stage_in] eq ".v"} {
  read_lef $tech_lef
  foreach flavor $vt_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  read_lef $sram_lef
  read_verilog $stage_in
  link_design $design_name
} else {
  read_db $stage_in
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Every query of the SDC must match something. The queries are wrapped while
# the file is read so that an empty match stops the stage.
proc strict_query {name args} {
  set found [uplevel 1 [list ::sta::$name {*}$args]]
  if {![llength $found] && "-quiet" ni $args} {
    error "constraint matches nothing: $name $args"
  }
  return $found
}

set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename ::$query {}
  interp alias {} ::$query {} strict_query $query
}
read_sdc $func_sdc
foreach query $queries {
  interp alias {} ::$query {}
  namespace eval :: [list namespace import ::sta::$query]
}

# The flow repairs shift paths too, so scan_en is released from its case
# analysis and timed as a core_clk input. Sign-off holds it in each mode.
unset_case_analysis [get_ports $scan_enable_port]
set_input_delay -clock core_clk -min 0   [get_ports $scan_enable_port]
set_input_delay -clock core_clk -max 300 [get_ports $scan_enable_port]

# check_setup prints a line for each gap. Messages of the timer that the
# first timing update may bring are not gaps.
proc check_constraints {} {
  sta::with_output_to_variable text {
    check_setup -verbose -unconstrained_endpoints -no_input_delay \
      -no_output_delay -no_clock -loops -generated_clocks
  }
  set gaps [lsearch -all -inline -not -regexp [split $text "\n"] {^\s*$|^\[}]
  if {[llength $gaps]} {
    puts [join $gaps "\n"]
    error "constraints leave paths or ports untimed"
  }
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

source $platform_dir/setRC.tcl

# The platform gives M8 and M9 no resistance, which the drop analysis needs
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_dont_use $dont_use_cells

# Signals stay on M7 and below, so M8 and M9 carry power only
if {[ord::db_has_core_rows]} {
  set_routing_layers -signal [join $route_layers -]
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins are unconnected, first [lindex $open 0]"
  }
}

# Once the grid exists, cells added by a stage join it before the stage is
# saved
proc save_stage {} {
  global stage_out power_net
  if {[[ord::get_db_block] findNet $power_net] ne "NULL"} {
    global_connect
    check_supplies
  }
  write_db  $stage_out.odb
  write_def $stage_out.def
}
