# ==============================================================================
# scan_stitch.tcl  Scan chains stitched by location
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Net tracing
# ------------------------------------------------------------------------------

# The input port behind a net, through buffers, inverters and the clock input
# of clock gates; empty where logic stands in the way.
proc source_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inputs [lmap iterm [[$driver getInst] getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set iterm
    }]
    set clock [[$driver getInst] findITerm CLK]
    if {$clock ne "NULL"} {
      set net [$clock getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# ------------------------------------------------------------------------------
# Flops by clock domain
# ------------------------------------------------------------------------------

set domains {}
set first_stages {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [source_port [[$inst findITerm CLK] getNet]]
  if {$clock eq ""} {
    error "no clock port found for [$inst getName]"
  }
  dict lappend domains $clock $inst
  if {[source_port [[$inst findITerm D] getNet]] in $async_inputs} {
    lappend first_stages $inst
  }
}

# Each domain takes chains by its share of the flops, one at least
set total 0
dict for {clock flops} $domains {
  incr total [llength $flops]
}
set chain_counts {}
foreach clock [lsort [dict keys $domains]] {
  set share [expr {max(1, round($scan_chains * [llength [dict get $domains $clock]] / double($total)))}]
  dict set chain_counts $clock $share
}
# The largest domain absorbs the rounding
set biggest [lindex [lsort -stride 2 -index 1 -integer -decreasing $chain_counts] 0]
dict set chain_counts $biggest [expr {[dict get $chain_counts $biggest] + $scan_chains - \
                                      [tcl::mathop::+ {*}[dict values $chain_counts]]}]

# ------------------------------------------------------------------------------
# Order by location
# ------------------------------------------------------------------------------

# A domain is cut into vertical stripes of equal flop count, one per chain.
# Each chain runs up its stripe in bands of five microns, turning at the end
# of every band.
set band [ord::microns_to_dbu 5.0]

proc location {inst} {
  lassign [$inst getLocation] x y
  list $x $y $inst
}

set chains {}
foreach clock [lsort [dict keys $domains]] {
  set flops [lsort -integer -index 0 [lmap inst [dict get $domains $clock] { location $inst }]]
  set count [dict get $chain_counts $clock]
  set size  [expr {int(ceil([llength $flops] / double($count)))}]
  for {set stripe 0} {$stripe < $count} {incr stripe} {
    set members [lrange $flops [expr {$stripe * $size}] [expr {($stripe + 1) * $size - 1}]]
    set ordered {}
    foreach member $members {
      lassign $member x y inst
      set row [expr {$y / $band}]
      set key [expr {$row % 2 ? -$x : $x}]
      lappend ordered [list $row $key $inst]
    }
    set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $ordered]] {
      lindex $item 2
    }]
    # A chain never ends on the first stage of a reset synchronizer
    if {[lindex $ordered end] in $first_stages} {
      set ordered [lreplace $ordered end-1 end [lindex $ordered end] [lindex $ordered end-1]]
    }
    lappend chains [list $clock $ordered]
  }
}

# The clock tree stage orders each chain again by leaf, and must keep to the
# same rule
foreach inst $first_stages {
  odb::dbBoolProperty_create $inst reset_first_stage 1
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

set report [open $report_dir/scan_chains.rpt w]
puts $report [format "%-6s %-9s %6s  %s" chain clock flops "first / last"]

set index 0
foreach chain $chains {
  lassign $chain clock flops

  set scan_in [$block findBTerm "$scan_in_port\[$index\]"]
  set source  [$scan_in getNet]
  foreach inst $flops {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $source
    set source [[$inst findITerm QN] getNet]
    odb::dbIntProperty_create $inst scan_chain $index
  }

  # The tie cell that held the scan output low gives way to the chain's end
  set scan_out [$block findBTerm "$scan_out_port\[$index\]"]
  set old_net  [$scan_out getNet]
  foreach iterm [$old_net getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    if {![llength [lmap other [$tie getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set other } else continue
        }]]} {
      odb::dbInst_destroy $tie
    }
  }
  $scan_out disconnect
  $scan_out connect $source
  odb::dbNet_destroy $old_net

  puts $report [format "%-6d %-9s %6d  %s / %s" $index $clock [llength $flops] \
                  [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  incr index
}
close $report

check_constraints
save_stage
write_verilog $stage_out.v
