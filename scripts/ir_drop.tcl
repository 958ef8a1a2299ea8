# ==============================================================================
# ir_drop.tcl  Static IR drop of a final layout at SS
# ==============================================================================

set ::clock_tree_built 1
source flow/setup.tcl

# Supply in V, bank power in W, limit and block share in % of the supply.
# The limit that the run must meet and the power of a bank come from make.
set scene          SS
set supply         0.63
set bank_power     [expr {$::env(DROP_BANK_MW) * 1e-3}]
set drop_limit     $::env(DROP_LIMIT)
set block_share    0.5
set pin_layer      M9

set work_dir $::env(DROP_WORK)
file mkdir $work_dir

set report [open $stage_out.rpt w]
set faults 0

proc note {text} {
  puts $::report $text
  flush $::report
  puts $text
}

proc fault {text} {
  incr ::faults
  note "DROP FAIL $text"
}

set block [ord::get_db_block]
note "layout      $stage_in"
note "corner      $scene, [format %.0f [expr {$supply * 1e3}]] mV"

# ------------------------------------------------------------------------------
# Parasitics and mode
# ------------------------------------------------------------------------------

set_propagated_clock [all_clocks]
read_spef -corner $scene $::env(DROP_SPEF)
note "parasitics  $::env(DROP_SPEF)"

# The flow releases scan_en for repair. Power is taken in the functional mode.
set_case_analysis 0 [get_ports $scan_enable_port]

# ------------------------------------------------------------------------------
# Activity of the workload
# ------------------------------------------------------------------------------

# Sign-off writes the activity into the array ::so::activity and hands each
# entry to the timer's setters set_power_pin_activity and
# set_power_input_port_activity, in transitions per second. The hook in tools/
# defines them where the layout tool lacks them, and a trace counts every call.
source [file join [file dirname [file normalize [info script]]] .. tools activity.tcl]

set annotated_pins  0
set annotated_ports 0

proc count_call {counter args} {
  incr ::$counter
}

trace add execution ::sta::set_power_pin_activity        enter {count_call annotated_pins}
trace add execution ::sta::set_power_input_port_activity enter {count_call annotated_ports}

namespace eval ::so {}

set activity_file $::env(DROP_ACTIVITY)
note "activity    $activity_file"
if {[catch {source $activity_file} message]} {
  fault "activity $message"
}
set entries   [array size ::so::activity]
set annotated [expr {$annotated_pins + $annotated_ports}]
note "annotated   $annotated of $entries entries ($annotated_pins pins, $annotated_ports ports)"
if {$annotated == 0} {
  fault "activity annotated no pin"
} elseif {$annotated < $entries} {
  fault "activity [expr {$entries - $annotated}] of $entries entries match no pin or port of this layout"
}

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# Each bank counts at the estimate in place of its Liberty power
set banks [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_cell} { set inst } else continue
}]
set liberty_banks 0.0
foreach bank $banks {
  set_pdnsim_inst_power -inst [$bank getName] -power $bank_power -corner $scene
  set power [sta::instance_power [sta::find_instance [$bank getName]] [sta::find_scene $scene]]
  set liberty_banks [expr {$liberty_banks + [lindex $power 3]}]
}
set logic_power [expr {[lindex [sta::design_power $scene] 3] - $liberty_banks}]
set total_power [expr {$logic_power + [llength $banks] * $bank_power}]
note [format "power       logic %.2f mW, banks %d x %.2f mW, total %.2f mW, %.1f mA" \
        [expr {$logic_power * 1e3}] [llength $banks] [expr {$bank_power * 1e3}] \
        [expr {$total_power * 1e3}] [expr {$total_power / $supply * 1e3}]]
if {![llength $banks]} {
  fault "power no bank $sram_cell in the layout"
}

# ------------------------------------------------------------------------------
# Drop of each rail
# ------------------------------------------------------------------------------

set_pdnsim_net_voltage -net $power_net  -voltage $supply -corner $scene
set_pdnsim_net_voltage -net $ground_net -voltage 0       -corner $scene

# The solver feeds a net at the shapes of its pins, so the case holds only
# where every pin shape of the rail lies on M9
proc check_pins {net} {
  set layers {}
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  set others [lsort -unique [lsearch -all -inline -not -exact $layers $::pin_layer]]
  note "[$net getName] sources [llength $layers] pin shapes on $::pin_layer"
  if {![llength $layers]} {
    fault "[$net getName] has no pin to feed it"
  } elseif {[llength $others]} {
    fault "[$net getName] has pins on [join $others {, }] as well"
  }
}

# Name of the instance at a node, or of the nearest one with signal pins
# where the node belongs to a filler, tap or end cap
proc has_signals {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 1
    }
  }
  return 0
}

proc instance_at {name x y} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![has_signals [$inst getMaster]]} {
    set best ""
    foreach candidate [$block getInsts] {
      if {![has_signals [$candidate getMaster]]} continue
      set box [$candidate getBBox]
      set dx [expr {max([$box xMin] - $x, $x - [$box xMax], 0)}]
      set dy [expr {max([$box yMin] - $y, $y - [$box yMax], 0)}]
      set distance [expr {hypot($dx, $dy)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set inst $candidate
      }
    }
  }
  set master [$inst getMaster]
  set kind [expr {[$master isBlock] ? "bank" : "instance"}]
  return "$kind [string map {\\ {}} [$inst getName]] ([$master getName])"
}

foreach rail [list $power_net $ground_net] {
  set net [$block findNet $rail]
  check_pins $net

  set csv $work_dir/$rail.csv
  file delete $csv
  if {[catch {analyze_power_grid -net $rail -corner $scene -voltage_file $csv} message]} {
    fault "$rail the solver stopped with $message, see the log"
    continue
  }

  # Worst node among the rail's instance pins
  set target [expr {$rail eq $power_net ? $supply : 0.0}]
  set worst ""
  set in [open $csv]
  gets $in header
  while {[gets $in line] >= 0} {
    lassign [split $line ,] name terminal layer x y volts
    set drop [expr {abs($target - $volts)}]
    if {$worst eq "" || $drop > [lindex $worst 0]} {
      set worst [list $drop $name $x $y]
    }
  }
  close $in
  if {$worst eq ""} {
    fault "$rail the solver wrote no node voltage"
    continue
  }

  lassign $worst drop name x y
  set percent [expr {100.0 * $drop / $supply}]
  set share   [expr {$block_share / 100.0 * $supply}]
  set where   [instance_at $name [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]]
  note [format "%s drop    %.2f mV, %.2f%% of %.0f mV" $rail [expr {$drop * 1e3}] $percent \
          [expr {$supply * 1e3}]]
  note [format "%s worst   at %.2f %.2f um, %s" $rail $x $y $where]
  note [format "%s margin  %.2f mV to the block's share of %.1f%% (%.2f mV)" $rail \
          [expr {($share - $drop) * 1e3}] $block_share [expr {$share * 1e3}]]
  if {$percent <= $drop_limit} {
    note [format "%s PASS    %.2f%% within %.1f%%" $rail $percent $drop_limit]
  } else {
    fault [format "%s %.2f%% over the limit of %.1f%%" $rail $percent $drop_limit]
  }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$faults} {
  note "DROP FAIL $faults [expr {$faults == 1 ? "fault" : "faults"}]"
} else {
  note "DROP PASS"
}
close $report
