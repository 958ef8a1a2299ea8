# ==============================================================================
# trial_paths.tcl  Setup figures of a saved stage for a trial's run record
# ==============================================================================

# Worst and total setup slack of each clock at SS, the failing endpoints by
# unit, the worst paths with where their time goes, the bank reads to the
# capture registers, the stall path of ECO 1, the paths between the clocks
# and the share of each threshold flavour. The stage is read as saved and
# nothing is changed.

if {$::env(TRIAL_TREE)} {
  set ::clock_tree_built 1
}
source flow/setup.tcl

# Routed stages are timed on their extracted wires, earlier ones on the
# placement estimate with ideal clocks
if {$::env(TRIAL_TREE)} {
  set_propagated_clock [all_clocks]
}
set spef [file rootname $stage_in].spef
if {[file exists $spef]} {
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  set parasitics "extracted wires ([file tail $spef])"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

set out [open $stage_out.rpt w]
puts $out "stage      [file tail $stage_in]"
puts $out "wires      $parasitics"
puts $out "clocks     [expr {$::env(TRIAL_TREE) ? {propagated} : {ideal}}]"

# ------------------------------------------------------------------------------
# Units
# ------------------------------------------------------------------------------

# A register or pin takes the unit of its top-level instance
proc unit_of {name} {
  set name [string map {\\ {}} $name]
  if {[string first . $name] < 0} {
    return "(ports and unnamed logic)"
  }
  regsub {\[[0-9]+\]$} [lindex [split $name .] 0] {} top
  return $top
}

# ------------------------------------------------------------------------------
# Where the time goes
# ------------------------------------------------------------------------------

# One path of report_checks with input pins, cut into the launch clock's
# latency, the register's clock-to-output, the cells and wires of the logic,
# and the capture side
proc path_budget {text} {
  set budget [dict create launch 0.0 clk_to_q 0.0 cells 0.0 wires 0.0 count 0 \
                capture 0.0 uncertainty 0.0 crpr 0.0 setup 0.0 slack "" start "" end "" \
                external 0.0]
  set side launch
  set seen_clock_pin 0
  foreach line [split $text "\n"] {
    if {[regexp {^Startpoint: (\S+)} $line -> name]} { dict set budget start $name }
    if {[regexp {^Endpoint: (\S+)} $line -> name]}   { dict set budget end $name }
    if {[regexp {data arrival time} $line]} { set side capture; continue }
    if {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> value]} { dict set budget slack $value }
    # The last two numbers of a line are the increment and the time
    if {![regexp {\s(-?[0-9]+\.[0-9]+)\s+(-?[0-9]+\.[0-9]+)\s+(?:[\^v]\s+)?([a-zA-Z_\\].*)$} $line \
            -> incr time what]} continue
    if {$side eq "launch"} {
      if {[string match "clock network delay*" $what]} {
        dict set budget launch $incr
      } elseif {[string match "input external delay*" $what]} {
        dict set budget external $incr
      } elseif {[regexp {^(\S+) \((\S+)\)$} $what -> pin cell]} {
        if {[string match */CLK $pin] && !$seen_clock_pin} {
          set seen_clock_pin 1
        } elseif {$seen_clock_pin && [dict get $budget clk_to_q] == 0.0 &&
                  [regexp {/QN?$} $pin]} {
          dict set budget clk_to_q $incr
        } elseif {[regexp {/(Y|QN?|CON|SN|rd_out\S*)$} $pin]} {
          dict set budget cells [expr {[dict get $budget cells] + $incr}]
          dict incr budget count
        } else {
          dict set budget wires [expr {[dict get $budget wires] + $incr}]
        }
      }
    } else {
      if {[string match "clock network delay*" $what]} {
        dict set budget capture $incr
      } elseif {[string match "*uncertainty*" $what]} {
        dict set budget uncertainty $incr
      } elseif {[string match "clock reconvergence pessimism*" $what]} {
        dict set budget crpr $incr
      } elseif {[string match "library setup time*" $what] ||
                [string match "output external delay*" $what]} {
        dict set budget setup $incr
      }
    }
  }
  return $budget
}

proc report_path {out title args} {
  sta::with_output_to_variable text {
    report_checks -path_delay max -scenes SS -fields {input_pin slew cap fanout} -digits 2 {*}$args
  }
  if {![regexp {slack} $text]} {
    puts $out "\n$title: no path"
    return ""
  }
  set budget [path_budget $text]
  puts $out "\n$title"
  puts $out [format "  %s -> %s" [dict get $budget start] [dict get $budget end]]
  puts $out [format "  slack %s ps: launch clock %.1f, input delay %.1f, clock to Q %.1f,\
                     %d cells %.1f, wires %.1f; capture clock %.1f, uncertainty %.1f,\
                     pessimism removed %.1f, setup or output delay %.1f" \
               [dict get $budget slack] [dict get $budget launch] [dict get $budget external] \
               [dict get $budget clk_to_q] [dict get $budget count] [dict get $budget cells] \
               [dict get $budget wires] [dict get $budget capture] [dict get $budget uncertainty] \
               [dict get $budget crpr] [dict get $budget setup]]
  return $text
}

# ------------------------------------------------------------------------------
# Slack by clock and failing endpoints by unit
# ------------------------------------------------------------------------------

puts $out "\nSetup at SS by clock"
puts $out [format "  %-9s %9s %11s %8s %9s" clock "WNS (ps)" "TNS (ps)" failing endpoints]
foreach clock {core_clk ctrl_clk} {
  set ends [find_timing_paths -path_delay max -scenes SS -path_group $clock \
              -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set worst ""
  set total 0.0
  set failing 0
  set by_unit [dict create]
  foreach path_end $ends {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
      set unit [unit_of [get_full_name [get_property $path_end endpoint]]]
      if {![dict exists $by_unit $unit]} {
        dict set by_unit $unit [list 0 0.0 $slack]
      }
      lassign [dict get $by_unit $unit] count sum unit_worst
      dict set by_unit $unit [list [incr count] [expr {$sum + $slack}] [expr {min($unit_worst, $slack)}]]
    }
  }
  puts $out [format "  %-9s %9.2f %11.2f %8d %9d" $clock $worst $total $failing [llength $ends]]
  dict set failing_units $clock $by_unit
}

puts $out "\nFailing setup endpoints by unit"
puts $out [format "  %-9s %-28s %8s %9s %11s" clock unit endpoints "WNS (ps)" "TNS (ps)"]
set none 1
dict for {clock by_unit} $failing_units {
  foreach unit [lsort [dict keys $by_unit]] {
    lassign [dict get $by_unit $unit] count sum worst
    puts $out [format "  %-9s %-28s %8d %9.2f %11.2f" $clock $unit $count $worst $sum]
    set none 0
  }
}
if {$none} {
  puts $out "  none"
}

# ------------------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------------------

set details {}
set ends [find_timing_paths -path_delay max -scenes SS -path_group core_clk \
            -group_path_count 5 -endpoint_path_count 1 -unique_paths_to_endpoint]
set rank 0
foreach path_end $ends {
  incr rank
  set end [get_full_name [get_property $path_end endpoint]]
  set start [get_full_name [get_property $path_end startpoint]]
  lappend details [report_path $out "core_clk worst path $rank ([unit_of $start] to [unit_of $end])" \
                     -from [get_property $path_end startpoint] -to [get_property $path_end endpoint]]
}

# Each bank's read output to the capture registers at the center
set banks [get_cells -quiet -filter "ref_name == $sram_cell" *]
foreach bank [lsort [lmap cell $banks { get_full_name $cell }]] {
  set outputs [get_pins -quiet -of_objects [get_cells $bank] -filter "direction == output"]
  lappend details [report_path $out "bank read of $bank to capture" -through $outputs]
}

# ECO 1's stall register at the output stage to the stall counter
lappend details [report_path $out "stall path, output stage to the register file" \
                   -from [get_cells u_output_stage.stall*] -to [get_cells u_control_regs.counts*]]

# Paths between the clocks
# Paths between the clocks, register to register
foreach {from to} {core_clk ctrl_clk ctrl_clk core_clk} {
  lappend details [report_path $out "$from to $to, register to register" \
                     -from [all_registers -clock $from] -to [all_registers -clock $to]]
}

# Port budgets, input ports to registers and registers to output ports
foreach {title side ports} {
  "report inputs"         -from {s_axis_rpt_tdata[*] s_axis_rpt_tuser s_axis_rpt_tlast s_axis_rpt_tvalid}
  "report ready"          -to   {s_axis_rpt_tready}
  "table-load inputs"     -from {s_axis_tbl_tdata[*] s_axis_tbl_tuser s_axis_tbl_tlast s_axis_tbl_tvalid}
  "table-load ready"      -to   {s_axis_tbl_tready}
  "weight ready"          -from {m_axis_wgt_tready}
  "weight outputs"        -to   {m_axis_wgt_tdata[*] m_axis_wgt_tuser[*] m_axis_wgt_tlast m_axis_wgt_tvalid}
  "control inputs"        -from {s_axil_*}
  "control outputs"       -to   {s_axil_* irq}
  "scan inputs"           -from {scan_in[*]}
  "scan outputs"          -to   {scan_out[*]}
} {
  set objects [get_ports $ports]
  if {$side eq "-from"} {
    set objects [lsearch -all -inline -not -exact [lmap port $objects {
      expr {[get_property $port direction] eq "input" ? $port : ""}
    }] ""]
  } else {
    set objects [lsearch -all -inline -not -exact [lmap port $objects {
      expr {[get_property $port direction] eq "output" ? $port : ""}
    }] ""]
  }
  lappend details [report_path $out "port budget, $title" $side $objects]
}

# ------------------------------------------------------------------------------
# Threshold flavours
# ------------------------------------------------------------------------------

set flavors {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
  if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavor]} {
    dict incr flavors $flavor
  }
}
set cells [tcl::mathop::+ {*}[dict values $flavors]]
puts $out "\nThreshold flavours of $cells cells (fillers, taps and end caps aside)"
foreach flavor {R L SL} {
  set count [expr {[dict exists $flavors $flavor] ? [dict get $flavors $flavor] : 0}]
  puts $out [format "  %-3s %7d %6.2f%%" $flavor $count [expr {100.0 * $count / $cells}]]
}

puts $out "\n[string repeat = 78]\nPaths in full\n[string repeat = 78]"
puts $out [join $details "\n"]
close $out
puts "trial paths: $stage_out.rpt"
