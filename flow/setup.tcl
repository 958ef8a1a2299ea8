# ==============================================================================
# setup.tcl  Libraries, corners, design and constraints of a stage
# ==============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/config.tcl

# A timing view is written in a session of its own corner, from an SDC
# without the input drivers
if {[info exists ::env(FLOW_CORNERS)]} {
  set corners $::env(FLOW_CORNERS)
}
if {[info exists ::env(FLOW_SDC)]} {
  set func_sdc $::env(FLOW_SDC)
}

set stage_in   $::env(FLOW_IN)
set stage_out  $::env(FLOW_OUT)
set report_dir $::env(FLOW_REPORTS)
file mkdir $report_dir

set_thread_count $::env(THREADS)

# ------------------------------------------------------------------------------
# Hooks
# ------------------------------------------------------------------------------

# A tool may add options of its own to the tree builder and the hold repair
# through FLOW_HOOKS. Without it both commands run with OpenROAD's options.
proc tree_options {} {
  return {}
}

proc hold_repair_options {} {
  return {}
}

if {[info exists ::env(FLOW_HOOKS)]} {
  source $::env(FLOW_HOOKS)
}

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

# The flow repairs shift paths too, so scan_en is released from its case
# analysis and timed as a core_clk input. Sign-off holds it in each mode.
# In shift mode the tester drives the resets as data, so their hold checks
# are taken back from the false paths of the functional mode.
proc read_constraints {} {
  global func_sdc scan_enable_port async_inputs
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

  # The views hold the functional mode as sign-off times it
  if {[info exists ::env(FLOW_VIEW)]} {
    return
  }

  # Like every other port, scan_en counts from the mean clock arrival
  unset_case_analysis [get_ports $scan_enable_port]
  set_input_delay {*}[at_mean_arrival core_clk] -min 0   [get_ports $scan_enable_port]
  set_input_delay {*}[at_mean_arrival core_clk] -max 300 [get_ports $scan_enable_port]
  unset_path_exceptions -hold -from [get_ports $async_inputs]
}

# Stages behind the clock tree set ::clock_tree_built before this file is
# sourced, so that the port budgets follow the tree
read_constraints

# check_setup prints a line for each gap. Messages of the timer that the
# first timing update may bring are not gaps.
proc check_constraints {} {
  sta::with_output_to_variable text {
    check_setup -verbose -unconstrained_endpoints -no_input_delay \
      -no_output_delay -no_clock -loops -generated_clocks
  }
  set gaps [lsearch -all -inline -not -regexp [split $text "\n"] {^\s*$|^\[}]

  # Behind the tree the input delays have a reference pin, and the timer then
  # lists each input that drives nothing as an endpoint of its own. Such a
  # port has no path, so it is passed over, and so is a header left without
  # names.
  set idle {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && ![llength [[$bterm getNet] getITerms]]} {
      lappend idle [$bterm getName]
    }
  }
  set kept [lmap line $gaps {
    if {[string trim $line] in $idle} continue
    set line
  }]
  set gaps {}
  foreach line $kept next [lrange $kept 1 end] {
    if {[regexp {unconstrained endpoints} $line] &&
        ($next eq "" || ![string match " *" $next])} continue
    lappend gaps $line
  }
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

# Options of setup repair: the level's setup margin where it sets one
proc setup_repair_options {} {
  global setup_margin
  if {$setup_margin > 0} {
    return [list -setup_margin $setup_margin]
  }
  return {}
}

# Options of the routed stage's design repair: the level's slew margin in
# percent where it sets one
proc design_repair_options {} {
  global slew_margin
  if {[info exists slew_margin] && $slew_margin > 0} {
    return [list -slew_margin $slew_margin]
  }
  return {}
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

# Worst and total slack of each clock, setup at SS and hold at every corner
proc report_clock_slack {file} {
  global corners
  set out [open $file w]
  puts $out [format "%-9s %-5s %-6s %10s %12s %9s" clock check corner "WNS (ps)" "TNS (ps)" failing]
  foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    foreach {check delay scenes} [list setup max SS hold min $corners] {
      foreach scene $scenes {
        sta::with_output_to_variable text {
          report_checks -path_group $clock -path_delay $delay -scenes $scene -format end \
            -group_path_count 100000 -digits 2
        }
        set slacks {}
        foreach line [split $text "\n"] {
          if {[regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} {
            lappend slacks $slack
          }
        }
        set worst   [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "none"}]
        set failing [lmap slack $slacks { if {$slack < 0} { set slack } else continue }]
        set total   [expr {[llength $failing] ? [tcl::mathop::+ {*}$failing] : 0.0}]
        puts $out [format "%-9s %-5s %-6s %10s %12.2f %9d" $clock $check $scene $worst $total \
                     [llength $failing]]
      }
    }
  }
  close $out
}

# Hold paths by class: bank inputs (the SRAM's 50 ps hold), scan shift (Q to
# SI), scan enable, input ports, paths between the clocks and paths within
# each clock. A path takes the class of its endpoint first, then of its
# startpoint. Each hold buffer counts in the class of the worst path through
# it, and each endpoint in the class of its worst path.
proc hold_class {path_end} {
  set end [get_property $path_end endpoint]
  set start [get_property $path_end startpoint]
  set end_clock [get_property $path_end endpoint_clock]
  set start_clock [get_property $path_end startpoint_clock]

  # Ports have no instance part in their names
  set end_name [get_full_name $end]
  set end_inst [file dirname $end_name]
  set end_pin  [file tail $end_name]
  if {$end_inst eq "."} {
    return output_ports
  } elseif {[[[[ord::get_db_block] findInst $end_inst] getMaster] isBlock]} {
    return bank_inputs
  } elseif {$end_pin eq "SI"} {
    return scan_shift
  } elseif {$end_pin eq "SE"} {
    return scan_enable
  } elseif {[file dirname [get_full_name $start]] eq "."} {
    return input_ports
  } elseif {$start_clock ne "NULL" && $end_clock ne "NULL" &&
            [get_name $start_clock] ne [get_name $end_clock]} {
    return between_clocks
  } elseif {$end_clock ne "NULL"} {
    return "within_[get_name $end_clock]"
  }
  return other
}

proc report_hold_classes {file} {
  global hold_margin
  set block [ord::get_db_block]
  set classes {bank_inputs scan_shift scan_enable input_ports output_ports between_clocks
               within_core_clk within_ctrl_clk other}
  set table {}
  foreach class $classes {
    dict set table $class [dict create buffers 0 endpoints 0 below 0 worst_FF "" worst_SS ""]
  }

  foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    set output [lindex [lmap iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set iterm } else continue
    }] 0]
    set pin [get_pins [$inst getName]/[[$output getMTerm] getName]]
    set path_end [lindex [find_timing_paths -through $pin -path_delay min -scenes FF] 0]
    set class [expr {$path_end eq "" ? "other" : [hold_class $path_end]}]
    dict set table $class buffers [expr {[dict get $table $class buffers] + 1}]
  }

  foreach scene {FF SS} {
    foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000000                         -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set class [hold_class $path_end]
      set slack [get_property $path_end slack]
      set worst [dict get $table $class worst_$scene]
      if {$worst eq "" || $slack < $worst} {
        dict set table $class worst_$scene $slack
      }
      if {$scene eq "FF"} {
        dict set table $class endpoints [expr {[dict get $table $class endpoints] + 1}]
        if {$slack < $hold_margin} {
          dict set table $class below [expr {[dict get $table $class below] + 1}]
        }
      }
    }
  }

  set out [open $file w]
  puts $out [format "%-16s %8s %10s %10s %10s %10s" class buffers endpoints "below"                "FF (ps)" "SS (ps)"]
  dict for {class row} $table {
    if {![dict get $row buffers] && ![dict get $row endpoints]} continue
    set cells [lmap scene {FF SS} {
      set worst [dict get $row worst_$scene]
      expr {$worst eq "" ? "none" : [format %.1f $worst]}
    }]
    puts $out [format "%-16s %8d %10d %10d %10s %10s" $class [dict get $row buffers]                  [dict get $row endpoints] [dict get $row below] {*}$cells]
  }
  close $out
  puts [read [set in [open $file]]][close $in]
}

# Router violations and wiring faults of a routed stage. The router's report
# holds one entry for each violation.
proc report_route_faults {drc_file file} {
  if {![file exists $drc_file]} {
    error "the router wrote no report $drc_file"
  }
  set markers 0
  set in [open $drc_file]
  while {[gets $in line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $in
  set faults [check_wiring]
  set out [open $file w]
  puts $out "router violations $markers"
  puts $out "wiring faults     $faults"
  close $out
  puts "Route: $markers router violations, $faults wiring faults"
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
