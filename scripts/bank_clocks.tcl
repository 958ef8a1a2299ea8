# ==============================================================================
# bank_clocks.tcl  Bank clock lead and slew of a saved stage
# ==============================================================================

# One corner a session, as FLOW_CORNERS gives it, since a session of several
# corners mixes their clock latencies
set ::clock_tree_built 1
source flow/setup.tcl
if {[llength $corners] != 1} {
  error "bank_clocks.tcl takes one corner, not $corners"
}

if {[file exists [file rootname $stage_in].spef]} {
  read_spef [file rootname $stage_in].spef
  set wires "extracted ([file rootname $stage_in].spef)"
} else {
  estimate_parasitics -placement
  set wires "placement estimate"
}
set_propagated_clock [all_clocks]

set out [open $stage_out.rpt w]
puts $out "stage      [file tail $stage_in]"
puts $out "wires      $wires"
puts $out "corners    $corners"
puts $out ""

# ------------------------------------------------------------------------------
# Pin registers of each macro
# ------------------------------------------------------------------------------

# A macro's pin registers are the flops of its bank wrapper
proc pin_registers {macro} {
  set prefix [string range $macro 0 [string last . $macro]]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[string first $prefix [$inst getName]] == 0 && [$master isSequential] && ![$master isBlock]} {
      lappend found [$inst getName]
    }
  }
  return $found
}

proc rise_arrival {pin} {
  set early [get_property [get_pins $pin] arrival_min_rise]
  set late  [get_property [get_pins $pin] arrival_max_rise]
  expr {($early + $late) / 2.0}
}

# ------------------------------------------------------------------------------
# Lead and slew
# ------------------------------------------------------------------------------

# The lead is the mean arrival at a macro's pin registers less the arrival
# at its clock pin, so a positive lead gives hold at the macro's inputs
set block [ord::get_db_block]
set macros [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_cell} continue
  $inst getName
}]]
puts $out [format "%-32s %-4s %9s %9s %9s %9s %9s %6s" macro corner "pin (ps)" "regs (ps)" \
             "lead (ps)" "gate slew" "pin slew" regs]
set worst_slew 0.0
set corner $corners
set min_lead ""
if 1 {
  foreach macro $macros {
    set clock_pin $macro/clk
    set registers [pin_registers $macro]
    set arrivals {}
    foreach register $registers {
      lappend arrivals [rise_arrival $register/CLK]
    }
    set pin_arrival [rise_arrival $clock_pin]
    set mean [expr {[llength $arrivals] ? [tcl::mathop::+ {*}$arrivals] / double([llength $arrivals]) : 0.0}]
    set lead [expr {$mean - $pin_arrival}]
    set gate_slew none
    set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $clock_pin]] \
                          -filter "direction == output"] 0]
    if {$driver ne ""} {
      set gate_slew [format %.1f [get_property $driver slew_max_rise]]
      set worst_slew [expr {max($worst_slew, $gate_slew)}]
    }
    set pin_slew [get_property [get_pins $clock_pin] slew_max_rise]
    set worst_slew [expr {max($worst_slew, $pin_slew)}]
    puts $out [format "%-32s %-4s %9.1f %9.1f %9.1f %9s %9.1f %6d" $macro $corner $pin_arrival $mean \
                 $lead $gate_slew $pin_slew [llength $arrivals]]
    if {$min_lead eq "" || $lead < $min_lead} {
      set min_lead $lead
    }
  }
  puts $out [format "smallest lead at %s: %.1f ps" $corner $min_lead]
}
puts $out [format "largest slew at a gate output or macro clock pin: %.1f ps" $worst_slew]
close $out
puts [read [set in [open $stage_out.rpt]]][close $in]
