# ==============================================================================
# clock_report.tcl  Clock insertion delay and skew of one mode and corner
# ==============================================================================

source flow/config.tcl

set def_file      $::env(CLOCK_DEF)
set spef_file     $::env(CLOCK_SPEF)
set sdc_file      $::env(CLOCK_SDC)
set mode          $::env(CLOCK_MODE)
set corner        $::env(CLOCK_CORNER)
set balance_limit $::env(CLOCK_BALANCE_LIMIT)
set report_dir    $::env(CLOCK_DIR)

# A limit for the drop-in figures turns the session into the comparison of a
# revision with its released level. That session leaves the skew, balance and
# slew to the sessions of the mode.
set dropin_limit  [expr {[info exists ::env(CLOCK_DROPIN_LIMIT)] ? $::env(CLOCK_DROPIN_LIMIT) : ""}]
set dropin        [expr {$dropin_limit ne ""}]
set run           [expr {$dropin ? "clock_dropin_${corner}" : "clock_${mode}_${corner}"}]

set faults 0

proc fault {text} {
  global run faults
  puts "OWN FAIL $run $text"
  incr faults
}

proc figure {name value} {
  global run
  puts [format "OWN %s_%s %.2f" $run $name $value]
}

proc finish {} {
  global run faults
  if {$faults} {
    exit 1
  }
  puts "OWN $run PASS"
  exit 0
}

foreach {label file} [list DEF $def_file SPEF $spef_file SDC $sdc_file] {
  if {$file eq "" || ![file exists $file]} {
    fault "no $label file ('$file')"
  }
}
if {![string is double -strict $balance_limit]} {
  fault "the balance limit '$balance_limit' is no number"
}
if {$dropin} {
  if {![string is double -strict $dropin_limit]} {
    fault "the drop-in limit '$dropin_limit' is no number"
  }
  if {$mode ne "func"} {
    fault "the drop-in figures are those of the functional mode, not of $mode"
  }
  if {![info exists released_clock_insertion] || ![info exists released_clock_load]} {
    fault "level $level_name has no released clock figures (released_clock_insertion, released_clock_load)"
  }
}
if {$faults} {
  finish
}

# ------------------------------------------------------------------------------
# Libraries, layout and parasitics
# ------------------------------------------------------------------------------

read_lef $tech_lef
foreach flavor $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $sram_lef

foreach flavor $vt_flavors {
  set vt ${flavor}VT
  foreach group [list AO_${vt}_${corner}_nldm_211120.lib.gz \
                      INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                      OA_${vt}_${corner}_nldm_211120.lib.gz \
                      SEQ_${vt}_${corner}_nldm_220123.lib \
                      SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_$group
  }
}
# The SRAM has one typical view, which serves every corner
read_liberty $sram_lib

read_def $def_file
read_spef $spef_file

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The port budgets then take a register at the mean arrival as reference pin
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# The timer passes no rising edge through an ICG whose SE is held at 1, so
# in shift the gated registers would have no arrival at all. The tree is the
# same in both modes, so test_mode is freed here and only the arrivals are
# read, not the mode's slack.
if {$mode eq "scan_shift"} {
  unset_case_analysis [get_ports test_mode]
}

set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
if {![llength $clocks]} {
  fault "$sdc_file defines no clock"
  finish
}

# ------------------------------------------------------------------------------
# Clock tree sinks
# ------------------------------------------------------------------------------

# A sink is a flop or SRAM clock pin, and its arrival is taken midway between
# its early and late rise, as the port budgets measure it. A sink that the
# rising edge of its clock does not reach has no insertion delay and fails
# the check.
foreach clock $clocks {
  set arrivals($clock) {}
  set srams($clock)    {}
}
set no_rise {}
foreach pin [all_registers -clock_pins] {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] ||
      abs($early) > 1e6 || abs($late) > 1e6} {
    lappend no_rise [get_full_name $pin]
    continue
  }
  set arrival [expr {($early + $late) / 2.0}]
  set cell    [get_cells -of_objects $pin]
  set is_sram [expr {[get_property $cell ref_name] eq $sram_cell}]
  foreach clock [lmap found [get_property $pin clocks] { get_name $found }] {
    if {![info exists arrivals($clock)]} continue
    lappend arrivals($clock) $arrival
    if {$is_sram} {
      lappend srams($clock) [list [get_full_name $cell] $arrival]
    }
  }
}
puts [format "OWN %s_sinks_without_rise %d" $run [llength $no_rise]]
if {[llength $no_rise]} {
  fault "[llength $no_rise] sinks get no rising clock edge, the first [lindex [lsort $no_rise] 0]"
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# ------------------------------------------------------------------------------
# Insertion delay
# ------------------------------------------------------------------------------

foreach clock $clocks {
  set values $arrivals($clock)
  puts [format "OWN %s_%s_sinks %d" $run $clock [llength $values]]
  if {![llength $values]} {
    fault "$clock reaches no flop or SRAM"
    continue
  }
  set insertion($clock) [mean $values]
  figure ${clock}_insertion_min  [tcl::mathfunc::min {*}$values]
  figure ${clock}_insertion_mean $insertion($clock)
  figure ${clock}_insertion_max  [tcl::mathfunc::max {*}$values]
  figure ${clock}_spread         [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]

  puts [format "OWN %s_%s_sram_sinks %d" $run $clock [llength $srams($clock)]]
  if {![llength $srams($clock)]} continue
  set values [lmap sram $srams($clock) { lindex $sram 1 }]
  figure ${clock}_sram_min  [tcl::mathfunc::min {*}$values]
  figure ${clock}_sram_mean [mean $values]
  figure ${clock}_sram_max  [tcl::mathfunc::max {*}$values]
  foreach sram [lsort -index 0 -dictionary $srams($clock)] {
    lassign $sram name arrival
    figure ${clock}_sram_[string trim [regsub -all {[^A-Za-z0-9]+} $name _] _] $arrival
  }
}

# ------------------------------------------------------------------------------
# Drop-in figures
# ------------------------------------------------------------------------------

# The top balances its tree against the released insertion delays, so each
# mean must stay within the limit of the released one. The clock pin load is
# the port net's capacitance as the Liberty view gives it (input pins plus
# wire), rounded as the view writes it, and it may not exceed the released
# load. The released views hold no TT load.
proc compare {name value released unit digits limit} {
  global faults
  set difference [expr {$value - $released}]
  set shown      [expr {round($difference * 10 ** $digits) / double(10 ** $digits)}]
  puts [format "OWN %s %.*f released %.*f difference %.*f" \
          $name $digits $value $digits $released $digits $shown]
  if {$limit eq ""} {
    set over [expr {round($value * 10 ** $digits) > round($released * 10 ** $digits)}]
    set text [format "%.*f %s is larger than the released %.*f %s" $digits $value $unit $digits $released $unit]
  } else {
    set over [expr {abs($difference) > $limit}]
    set text [format "%.*f %s differs from the released %.*f %s by %.*f %s, over %s %s" \
                $digits $value $unit $digits $released $unit $digits $shown $unit $limit $unit]
  }
  if {$over} {
    puts "OWN FAIL $name $text"
    incr faults
  }
}

if {$dropin} {
  foreach clock [lsort -unique [concat $clocks [dict keys $released_clock_insertion] \
                                               [dict keys $released_clock_load]]] {
    if {$clock ni $clocks} {
      fault "$clock has released figures but $sdc_file defines no such clock"
      continue
    }
    if {![dict exists $released_clock_insertion $clock $corner]} {
      fault "no released insertion delay of $clock at $corner"
    } elseif {[info exists insertion($clock)]} {
      compare clock_dropin_${clock}_$corner $insertion($clock) \
        [dict get $released_clock_insertion $clock $corner] ps 2 $dropin_limit
    }

    set net [get_nets -quiet $clock]
    if {$net eq ""} {
      fault "no net $clock at the clock port"
      continue
    }
    set scene [sta::parse_scene_or_default {}]
    set load  [expr {[$net capacitance $scene max] * 1e15}]
    set pins  [expr {[$net pin_capacitance $scene max] * 1e15}]
    set wire  [expr {[$net wire_capacitance $scene max] * 1e15}]
    puts [format "OWN clock_dropin_load_%s_%s_pins %.4f" $clock $corner $pins]
    puts [format "OWN clock_dropin_load_%s_%s_wire %.4f" $clock $corner $wire]
    if {[dict exists $released_clock_load $clock $corner]} {
      compare clock_dropin_load_${clock}_$corner $load \
        [dict get $released_clock_load $clock $corner] fF 4 ""
    } else {
      puts [format "OWN clock_dropin_load_%s_%s %.4f released none" $clock $corner $load]
    }
  }
  finish
}

# ------------------------------------------------------------------------------
# Skew
# ------------------------------------------------------------------------------

# The timer's skew holds the clock uncertainty and the common path credit
foreach check {setup hold} {
  # The report goes through a file, because capture into a variable came
  # back empty once the port budgets had been read
  set report_file [file join $report_dir ${mode}_${corner}_skew_$check.rpt]
  file delete $report_file
  sta::redirect_file_begin $report_file
  report_clock_skew -$check -digits 2
  sta::redirect_file_end
  set in [open $report_file]
  set text [read $in]
  close $in
  if {[string trim $text] eq ""} {
    fault "report_clock_skew -$check is empty"
  }
  set clock ""
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^-+$} $line]} continue
    if {[regexp {^Clock (\S+)$} $line -> clock]} continue
    if {[regexp {^-?[0-9.]+ (source latency|target latency) \S+ [\^v]$} $line]} continue
    if {[regexp {^-?[0-9.]+ (clock uncertainty|CRPR)$} $line]} continue
    if {$clock ne "" && [regexp "^(-?\[0-9.\]+) $check skew\$" $line -> value]} {
      set skew($check,$clock) $value
      continue
    }
    fault "unparsed line of report_clock_skew -$check: $line"
  }
}
foreach clock $clocks {
  foreach check {setup hold} {
    if {[info exists skew($check,$clock)]} {
      figure ${clock}_skew_$check $skew($check,$clock)
    } else {
      fault "report_clock_skew -$check gives no skew of $clock"
    }
  }
}

# ------------------------------------------------------------------------------
# Balance of the clocks
# ------------------------------------------------------------------------------

# Both trees are balanced to one insertion delay, because sign-off holds the
# registers on port paths to 30 ps of the mean arrival
set measured [lmap clock $clocks { if {[info exists insertion($clock)]} { set clock } else continue }]
if {[llength $measured] != 2} {
  fault "two clocks with sinks are needed for their balance, found [llength $measured] ($measured)"
} else {
  lassign $measured first second
  set difference [expr {$insertion($first) - $insertion($second)}]
  figure mean_difference $difference
  if {abs($difference) > $balance_limit} {
    fault [format "mean arrivals of %s and %s differ by %.2f ps, over %s ps" \
             $first $second $difference $balance_limit]
  }
}

# ------------------------------------------------------------------------------
# Clock path slew limit
# ------------------------------------------------------------------------------

# A limit given as a variable or expression can't be read from the file and
# fails the check
set in [open $sdc_file]
set limits [regexp -all -inline -line {^\s*set_max_transition\s.*-clock_path.*$} [read $in]]
close $in
if {![llength $limits]} {
  puts "OWN $run clock path slew limit none, $sdc_file sets no set_max_transition -clock_path"
} else {
  set slew_limit ""
  foreach line $limits {
    if {![regexp {^\s*set_max_transition\s+([0-9.]+)\s} $line -> value]} {
      fault "unparsed slew limit line: [string trim $line]"
      continue
    }
    if {$slew_limit eq "" || $value < $slew_limit} {
      set slew_limit $value
    }
  }
  if {$slew_limit ne ""} {
    figure slew_limit $slew_limit
    set worst 0.0
    set over  0
    set tree  0
    foreach pin [get_pins *] {
      if {![sta::is_clock $pin]} continue
      incr tree
      foreach property {slew_max_rise slew_max_fall} {
        set slew [get_property $pin $property]
        if {![string is double -strict $slew]} {
          fault "no slew at clock tree pin [get_full_name $pin]"
          continue
        }
        set worst [expr {max($worst, $slew)}]
        if {$slew > $slew_limit} {
          incr over
        }
      }
    }
    puts [format "OWN %s_slew_pins %d" $run $tree]
    figure slew_max $worst
    if {!$tree} {
      fault "no clock tree pin found for the slew limit"
    } elseif {$over} {
      fault [format "%d clock tree slews over %s ps, the worst %.2f ps" $over $slew_limit $worst]
    }
  }
}

# ------------------------------------------------------------------------------
# Clock pin slew of the settings
# ------------------------------------------------------------------------------

# A level whose settings give clock_slew_limit holds every pin of its clock
# trees to it in every mode and corner, and each macro clock pin and the
# output of the gate that drives it are listed
if {[info exists clock_slew_limit]} {
  figure settings_slew_limit $clock_slew_limit
  set worst 0.0
  set worst_pin ""
  set over  0
  set tree  0
  foreach pin [get_pins *] {
    if {![sta::is_clock $pin]} continue
    incr tree
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $property]
      if {![string is double -strict $slew]} {
        fault "no slew at clock tree pin [get_full_name $pin]"
        continue
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
      if {$slew > $clock_slew_limit} {
        incr over
      }
    }
  }
  puts [format "OWN %s_settings_slew_pins %d" $run $tree]
  figure settings_slew_max $worst
  puts "OWN ${run}_settings_slew_worst_pin $worst_pin"
  foreach cell [lsort -dictionary [lmap cell [get_cells *] {
                  if {[get_property $cell ref_name] ne $sram_cell} continue
                  get_full_name $cell }]] {
    set label [string trim [regsub -all {[^A-Za-z0-9]+} $cell _] _]
    set pin   [get_pins $cell/$sram_clock_pin]
    figure macro_slew_$label [get_property $pin slew_max_rise]
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      figure gate_slew_$label [get_property $driver slew_max_rise]
    }
  }
  if {!$tree} {
    fault "no clock tree pin found for the slew limit of the settings"
  } elseif {$over} {
    fault [format "%d clock tree slews over the settings' %s ps, the worst %.2f ps at %s" \
             $over $clock_slew_limit $worst $worst_pin]
  }
}

finish
