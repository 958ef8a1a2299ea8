# ==============================================================================
# cts.tcl  Clock trees, bank clocks and timing repair
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Clock wires
# ------------------------------------------------------------------------------

# The platform estimates clock wires at the resistance of the lower layers,
# about three times that of M5, where the trees are routed
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Banks off the tree
# ------------------------------------------------------------------------------

# The tree builder would put the banks on a tree of their own, clocked well
# ahead of the registers. Their clock pins are taken off the root while the
# trees are built, and each joins the register leaf nearest to it afterwards.
# The registers on the same root net are the candidates for that leaf.
# A bank's clock pin loads its leaf as much as some fifty registers, so each
# bank gets a leaf of its own, and that leaf's driver the strongest clock
# buffer.
set bank_roots {}
set bank_peers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_cell} continue
  set pin  [$inst findITerm $sram_clock_pin]
  set root [$pin getNet]
  dict set bank_roots [$inst getName] [$root getName]
  if {![dict exists $bank_peers [$root getName]]} {
    set peers {}
    foreach iterm [$root getITerms] {
      set peer [$iterm getInst]
      if {[string match SDFH* [[$peer getMaster] getName]]} {
        lappend peers [$peer getName]
      }
    }
    dict set bank_peers [$root getName] $peers
  }
  $pin disconnect
}
puts "Clock tree: [dict size $bank_roots] bank clock pins taken off the root"

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

clock_tree_synthesis \
  -buf_list      $clock_buffers \
  -root_buf      $clock_root_buffer \
  -max_skew      $clock_max_skew \
  -max_sink_slew $clock_sink_slew

# ------------------------------------------------------------------------------
# Banks on the register tree
# ------------------------------------------------------------------------------

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

proc inst_center {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set bank_leaves {}
foreach {bank root} $bank_roots {
  set pin [[$block findInst $bank] findITerm $sram_clock_pin]
  lassign [$pin getAvgXY] found x y
  if {!$found} {
    set xy [inst_center $pin]
  } else {
    set xy [list $x $y]
  }
  set best ""
  set best_distance 0
  foreach name [dict get $bank_peers $root] {
    set flop [$block findInst $name]
    set leaf [[$flop findITerm CLK] getNet]
    set driver ""
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    # A leaf behind a clock gate would stop the bank with its registers
    if {$driver eq "" || [string match ICG* [[[$driver getInst] getMaster] getName]]} continue
    if {[$leaf getName] in $bank_leaves} continue
    set gap [distance $xy [inst_center $driver]]
    if {$best eq "" || $gap < $best_distance} {
      set best $leaf
      set best_driver [$driver getInst]
      set best_distance $gap
    }
  }
  if {$best eq ""} {
    error "no register leaf of $root found for $bank"
  }
  $pin connect $best
  lappend bank_leaves [$best getName]
  $best_driver swapMaster [[ord::get_db] findMaster [lindex $clock_buffers end]]
  puts [format "Clock tree: %-26s on %-40s %6.1f um from its driver" $bank [$best getName] \
          [ord::dbu_to_microns $best_distance]]
}

# ------------------------------------------------------------------------------
# One insertion delay
# ------------------------------------------------------------------------------

# ctrl_clk has about a hundred registers, and its tree is far shorter than
# that of core_clk. Paths between the domains are single-cycle, so buffers
# ahead of its root bring its mean arrival at SS up to that of core_clk.
set ::clock_tree_built 1
estimate_parasitics -placement

proc insertion_gap {corner} {
  expr {[mean_clock_arrival core_clk $corner] - [mean_clock_arrival ctrl_clk $corner]}
}

# Buffers are added while the gap exceeds half of what the last one
# added. The first guess of that step is 15 ps.
set root  [[$block findBTerm ctrl_clk] getNet]
set delay 0
set step  15.0
set gap   [insertion_gap SS]
puts [format "Clock tree: ctrl_clk arrives %.1f ps before core_clk at SS" $gap]
while {$gap > $step / 2} {
  insert_buffer -net $root -buffer_cell $clock_delay_cell \
    -buffer_name ctrl_clk_delay_$delay -net_name ctrl_clk_delay_$delay
  estimate_parasitics -placement
  set step [expr {$gap - [insertion_gap SS]}]
  if {$step <= 0} {
    error "a delay buffer on ctrl_clk added no latency"
  }
  set gap [expr {$gap - $step}]
  incr delay
}
puts [format "Clock tree: %d delay buffers on ctrl_clk, %.1f ps apart at SS, %.1f at FF" \
        $delay [insertion_gap SS] [insertion_gap FF]]

# ------------------------------------------------------------------------------
# Constraints behind the tree
# ------------------------------------------------------------------------------

# The port budgets count from the mean arrival at the registers, which the
# tree has just set
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc report_clock_arrivals {file} {
  global corners
  set out [open $file w]
  puts $out [format "%-9s %-4s %12s" clock corner "mean (ps)"]
  foreach clock {core_clk ctrl_clk} {
    foreach corner $corners {
      puts $out [format "%-9s %-4s %12.1f" $clock $corner [mean_clock_arrival $clock $corner]]
    }
  }
  close $out
  puts [read [set file [open $file]]][close $file]
}
report_clock_arrivals $report_dir/cts_arrivals.rpt
report_clock_skew -digits 1 > $report_dir/cts_skew.rpt
report_clock_skew -digits 1

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

repair_design
repair_timing -setup
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
check_constraints
report_clock_slack $report_dir/cts_clock_slack.rpt
puts [read [set file [open $report_dir/cts_clock_slack.rpt]]][close $file]
report_checks -path_delay max -scenes SS -group_path_count 5 -fields {slew cap fanout} \
                                        > $report_dir/cts_setup_paths.rpt
report_checks -path_delay min -scenes SS -group_path_count 5 > $report_dir/cts_hold_paths.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 > $report_dir/cts_hold_ff_paths.rpt
report_design_area
report_design_area                      > $report_dir/cts_area.rpt

save_stage
