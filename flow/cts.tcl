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

# On the 128-word derivative each macro's clock comes from a clock gate of
# its own, and the gate's clock input takes the macro's place on the tree
proc bank_clock_gate {inst} {
  global sram_clock_pin
  set net [[$inst findITerm $sram_clock_pin] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set gate [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match ICG* [[$gate getMaster] getName]]} {
      return $gate
    }
  }
  return ""
}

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
  set gate [bank_clock_gate $inst]
  if {$gate ne ""} {
    set pin [$gate findITerm CLK]
  }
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
  {*}[tree_options]

# The root cell behind a clock port moves to the pin below, and where it
# drives the tree's branches itself, its net would then run from the pin to
# every branch across the die. Where the settings list the port in
# clock_trunk_ports, a trunk buffer of clock_trunk_cell at the root's place
# takes over its loads, so that the root drives one wire to the trunk.
if {[info exists clock_trunk_ports]} {
  foreach port $clock_trunk_ports {
    set root [[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst]
    set root_net [[$root findITerm Y] getNet]
    set loads [lmap iterm [$root_net getITerms] {
      if {[$iterm getInst] eq $root} continue
      set iterm
    }]
    if {[llength $loads] < 2} continue
    set trunk [odb::dbInst_create $block [[ord::get_db] findMaster $clock_trunk_cell] clkbuf_trunk_$port]
    set trunk_net [odb::dbNet_create $block clknet_trunk_$port]
    $trunk_net setSigType CLOCK
    $trunk_net setNonDefaultRule [$root_net getNonDefaultRule]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $trunk_net
    }
    [$trunk findITerm A] connect $root_net
    [$trunk findITerm Y] connect $trunk_net
    lassign [$root getLocation] x y
    $trunk setLocation $x $y
    $trunk setPlacementStatus PLACED

    # The root goes to its pin now, so that the balance of the two trees
    # below sees the wire from the pin to the trunk. The fix at the pin
    # below puts it on a free site.
    set pin [[$block findBTerm $port] getBBox]
    $root setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]
    puts "Clock tree: trunk [$trunk getName] takes the [llength $loads] loads of [$root getName]"
  }
}

# ------------------------------------------------------------------------------
# Banks ahead of their registers
# ------------------------------------------------------------------------------

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The SRAM needs 50 ps of hold on every input, at every corner, while its
# read path has over 500 ps to spare. Each bank is therefore clocked from a
# buffer of its own, fed from the net a few levels above the register leaf
# nearest to it. The bank's clock then leads the registers that drive its
# inputs by about that many buffer delays, so that the tree, and not delay
# cells, gives most of the hold. A leaf behind a clock gate would stop the
# bank with its registers, so only plain leaves are candidates.
set bank_clock_master [[ord::get_db] findMaster [lindex $clock_buffers end]]
set bank_count 0
foreach {bank root} $bank_roots {
  set bank_inst [$block findInst $bank]
  set pin [$bank_inst findITerm $sram_clock_pin]
  lassign [$pin getAvgXY] found x y
  set xy [expr {$found ? [list $x $y] : [inst_center $bank_inst]}]

  set best ""
  set best_distance 0
  foreach name [dict get $bank_peers $root] {
    set leaf [[[$block findInst $name] findITerm CLK] getNet]
    set driver [net_driver $leaf]
    if {$driver eq "" || [string match ICG* [[[$driver getInst] getMaster] getName]]} continue
    set gap [distance $xy [inst_center [$driver getInst]]]
    if {$best eq "" || $gap < $best_distance} {
      set best $leaf
      set best_distance $gap
    }
  }
  if {$best eq ""} {
    error "no register leaf of $root found for $bank"
  }

  set feed $best
  set levels 0
  while {$levels < $bank_clock_lead} {
    set driver [net_driver $feed]
    if {$driver eq ""} break
    set input [lindex [lmap iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set iterm } else continue
    }] 0]
    if {$input eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set feed [$input getNet]
    incr levels
  }

  # A gated macro's gate stands beside its clock pin, where the bank's buffer
  # would stand. Its clock input loads the feed more than that buffer's, so
  # where the settings name bank_gate_buffer_cell, a buffer of that cell
  # beside the gate drives it and the feed sees only the buffer's input.
  set gate [bank_clock_gate $bank_inst]
  if {$gate ne ""} {
    if {[info exists bank_gate_cell]} {
      $gate swapMaster [[ord::get_db] findMaster $bank_gate_cell]
    }
    set gate_clock $feed
    if {[info exists bank_gate_buffer_cell]} {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $bank_gate_buffer_cell] \
                    clkbuf_bank_$bank_count]
      set gate_clock [odb::dbNet_create $block clknet_bank_$bank_count]
      $gate_clock setSigType CLOCK
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $gate_clock
      set at $xy
      if {[info exists bank_gate_buffer_at_feed] && [net_driver $feed] ne ""} {
        set at [inst_center [[net_driver $feed] getInst]]
      }
      $buffer setLocation [lindex $at 0] [lindex $at 1]
      $buffer setPlacementStatus PLACED
      # Where the settings give bank_gate_repeater_cell, a repeater of that
      # cell halfway between the buffer and the gate splits the long wire
      # from the feed into two, each driven by its own cell
      if {[info exists bank_gate_repeater_cell]} {
        set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $bank_gate_repeater_cell] \
                        clkbuf_bank_rep_$bank_count]
        set repeated [odb::dbNet_create $block clknet_bank_rep_$bank_count]
        $repeated setSigType CLOCK
        [$repeater findITerm A] connect $gate_clock
        [$repeater findITerm Y] connect $repeated
        set gate_clock $repeated
        lassign $at bx by
        lassign $xy gx gy
        $repeater setLocation [expr {($bx + $gx) / 2}] [expr {($by + $gy) / 2}]
        $repeater setPlacementStatus PLACED
      }
      incr bank_count
    }
    [$gate findITerm CLK] connect $gate_clock
    [[$gate findITerm GCLK] getNet] setSigType CLOCK
    $gate setLocation [lindex $xy 0] [lindex $xy 1]
    $gate setPlacementStatus PLACED
    puts [format "Clock tree: %-40s gate fed from %-36s %d levels above its leaf" $bank \
            [$feed getName] $levels]
    continue
  }

  set buffer [odb::dbInst_create $block $bank_clock_master clkbuf_bank_$bank_count]
  set net    [odb::dbNet_create $block clknet_bank_$bank_count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [lindex $xy 0] [lindex $xy 1]
  $buffer setPlacementStatus PLACED
  puts [format "Clock tree: %-26s fed from %-36s %d levels above its leaf" $bank \
          [$feed getName] $levels]
  incr bank_count
}

# A gated macro's gate adds its own delay and a long wire from a feed high in
# the tree, so where the settings name bank_register_delay_cell, the bank's
# pin registers take their clock one such buffer later, one buffer for each
# leaf that they share. The lead then comes from a buffer beside the
# registers and not from a longer wire to the gate.
if {[info exists bank_register_delay_cell]} {
  set delayed 0
  set groups {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(g_bank\\?\[\d+\\?\]\.u_bank)\.} [$inst getName] -> bank] ||
        ![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    set clock_pin [$inst findITerm CLK]
    dict lappend groups [list $bank [[$clock_pin getNet] getName]] "[$inst getName]/CLK"
  }
  dict for {key pins} $groups {
    lassign $key bank leaf
    set xs {}
    set ys {}
    foreach name $pins {
      lassign [inst_center [$block findInst [file dirname $name]]] x y
      lappend xs $x
      lappend ys $y
    }
    set x [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]]
    set y [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    insert_buffer -load_pins [get_pins $pins] -buffer_cell $bank_register_delay_cell \
      -location [list $x $y] -buffer_name clkbuf_bank_regs_$delayed -net_name clknet_bank_regs_$delayed
    incr delayed
  }
  puts "Clock tree: pin registers of the banks behind $delayed delay buffers"
}

# ------------------------------------------------------------------------------
# Scan chains by clock leaf
# ------------------------------------------------------------------------------

# The chains were stitched by location before the tree existed, so most shift
# paths ran between registers of different leaves and needed hold delay.
# Each chain keeps its flops and its ports, and is stitched again one leaf
# at a time, so that nearly every shift path starts and ends under one leaf
# buffer. The next leaf is the one nearest to the last flop, and within a
# leaf the next flop is the nearest one.
proc nearest {point items} {
  set best 0
  set best_distance ""
  set index 0
  foreach item $items {
    set gap [distance $point [lrange $item 0 1]]
    if {$best_distance eq "" || $gap < $best_distance} {
      set best $index
      set best_distance $gap
    }
    incr index
  }
  return $best
}

# The net at a scan port, through the port buffer if there is one
proc scan_port_net {bterm} {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![string match BUF* [$master getName]]} continue
    if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
    if {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
      return [[[$iterm getInst] findITerm A] getNet]
    }
  }
  return $net
}

set chains {}
foreach inst [$block getInsts] {
  set chain [odb::dbIntProperty_find $inst scan_chain]
  if {$chain ne "NULL"} {
    dict lappend chains [$chain getValue] $inst
  }
}
if {[dict size $chains] != $scan_chains} {
  error "[dict size $chains] scan chains found in the database, not $scan_chains"
}

# The clock of each chain, from the stitching stage's report
set chain_clocks {}
set in [open $report_dir/scan_chains.rpt]
gets $in
while {[gets $in line] >= 0} {
  dict set chain_clocks [lindex $line 0] [lindex $line 1]
}
close $in

set report [open $report_dir/scan_chains.rpt w]
puts $report [format "%-6s %-9s %6s  %s" chain clock flops "first / last"]
set leaf_changes 0
for {set index 0} {$index < $scan_chains} {incr index} {
  set flops [dict get $chains $index]
  set scan_in  [$block findBTerm "$scan_in_port\[$index\]"]
  set scan_out [$block findBTerm "$scan_out_port\[$index\]"]
  set source   [scan_port_net $scan_in]
  set end_net  [scan_port_net $scan_out]

  set leaves {}
  foreach inst $flops {
    dict lappend leaves [[$inst findITerm CLK] getNet] [list {*}[inst_center $inst] $inst]
  }
  set box  [$scan_in getBBox]
  set here [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set ordered {}
  while {[dict size $leaves]} {
    set closest ""
    set closest_distance ""
    dict for {leaf members} $leaves {
      set gap [distance $here [lrange [lindex $members [nearest $here $members]] 0 1]]
      if {$closest_distance eq "" || $gap < $closest_distance} {
        set closest $leaf
        set closest_distance $gap
      }
    }
    set members [dict get $leaves $closest]
    dict unset leaves $closest
    while {[llength $members]} {
      set next [nearest $here $members]
      set here [lrange [lindex $members $next] 0 1]
      lappend ordered [lindex $members $next 2]
      set members [lreplace $members $next $next]
    }
    incr leaf_changes
  }
  if {[odb::dbBoolProperty_find [lindex $ordered end] reset_first_stage] ne "NULL"} {
    set ordered [lreplace $ordered end-1 end [lindex $ordered end] [lindex $ordered end-1]]
  }

  foreach inst $ordered {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $source
    set source [[$inst findITerm QN] getNet]
  }

  # The scan output, or its port buffer, moves to the new last flop
  foreach iterm [$end_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI" &&
        [string match BUF* [[[$iterm getInst] getMaster] getName]] &&
        [[[$iterm getInst] findITerm Y] getNet] eq [$scan_out getNet]} {
      $iterm disconnect
      $iterm connect $source
    }
  }
  if {[$scan_out getNet] eq $end_net} {
    $scan_out disconnect
    $scan_out connect $source
  }

  puts $report [format "%-6d %-9s %6d  %s / %s" $index [dict get $chain_clocks $index] \
                  [llength $ordered] [[lindex $ordered 0] getName] [[lindex $ordered end] getName]]
}
close $report
puts "Clock tree: chains stitched again over $leaf_changes leaf groups"

# Buffers that only drove a scan input before are left without loads
set removed 0
set last -1
while {$removed != $last} {
  set last $removed
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] eq "CLOCK"} continue
    if {[llength [$output getITerms]] == 1 && ![llength [$output getBTerms]]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
    }
  }
}
puts "Clock tree: $removed buffers without loads removed"

# ------------------------------------------------------------------------------
# Port buffers of the clocks
# ------------------------------------------------------------------------------

# Where the settings name clock_port_buffer_cell, the clock ports of
# clock_port_buffer_ports get a buffer of that cell at their pin, ahead of
# the root that the tree builder placed. The buffer drives the wire to the
# root, which the port's driver alone brought to the root at 60.7 ps of slew
# at SS. The settings then fix the buffer at the pin as the cell behind its
# port.
if {[info exists clock_port_buffer_cell]} {
  foreach port $clock_port_buffer_ports {
    set bterm [$block findBTerm $port]
    set box   [$bterm getBBox]
    set x     [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y     [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    insert_buffer -net [$bterm getNet] -buffer_cell $clock_port_buffer_cell -location [list $x $y] \
      -buffer_name ${port}_port_buffer -net_name ${port}_port_buffered
    puts [format "Clock tree: %s behind %s at %.3f %.3f um" $clock_port_buffer_cell $port $x $y]
  }
}

# ------------------------------------------------------------------------------
# Clock tree slew
# ------------------------------------------------------------------------------

# Where the settings give clock_tree_slew_target (ps), the driver of every
# clock net with a load pin above it on the placement estimate at the slow
# corner takes the next larger cell of its kind and threshold flavour, round
# by round, until no pin is over or no driver can grow. Fixed cells stay as
# they are. The own clock check holds the routed tree to the settings'
# clock_slew_limit, and the target leaves room below it for the routed wires.
set clock_size_ladders {
  {BUFx4 BUFx8 BUFx12f BUFx16f BUFx24}
  {ICGx1 ICGx2 ICGx2p67DC ICGx3 ICGx4 ICGx4DC ICGx5 ICGx5p33DC ICGx6p67DC ICGx8DC}
}

proc larger_clock_master {name} {
  global clock_size_ladders
  if {![regexp {^(.+)(_ASAP7_75t_[A-Z]+)$} $name -> base flavour]} {
    return ""
  }
  foreach ladder $clock_size_ladders {
    set at [lsearch -exact $ladder $base]
    if {$at >= 0 && $at + 1 < [llength $ladder]} {
      return [lindex $ladder [expr {$at + 1}]]$flavour
    }
  }
  return ""
}

# The cells behind the clock ports keep their masters, so that the ports'
# loads stay those of the settings
proc at_clock_port {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [llength [$net getBTerms]] > 0} {
      return 1
    }
  }
  return 0
}

proc clock_slew_drivers {target} {
  set drivers {}
  set worst 0.0
  foreach pin [get_pins *] {
    if {![sta::is_clock $pin] || [get_property $pin direction] ne "input"} continue
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set worst [expr {max($worst, $slew)}]
    if {$slew <= $target} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  return [list [dict keys $drivers] $worst]
}

if {[info exists clock_tree_slew_target]} {
  estimate_parasitics -placement
  set grown 0
  for {set round 1} {$round <= 4} {incr round} {
    lassign [clock_slew_drivers $clock_tree_slew_target] drivers worst
    puts [format "Clock tree: round %d, %d drivers of pins over %s ps, the worst pin at %.1f ps" \
            $round [llength $drivers] $clock_tree_slew_target $worst]
    set changed 0
    foreach name $drivers {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [$inst getPlacementStatus] eq "FIRM" ||
          [$inst getPlacementStatus] eq "LOCKED" || [at_clock_port $inst]} continue
      set master [larger_clock_master [[$inst getMaster] getName]]
      if {$master eq "" || [[ord::get_db] findMaster $master] eq "NULL"} continue
      $inst swapMaster [[ord::get_db] findMaster $master]
      incr changed
    }
    incr grown $changed
    if {!$changed} break
    estimate_parasitics -placement
  }
  lassign [clock_slew_drivers $clock_tree_slew_target] drivers worst
  puts [format "Clock tree: %d clock drivers grown, %d drivers still over %s ps, the worst pin at %.1f ps" \
          $grown [llength $drivers] $clock_tree_slew_target $worst]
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
# added. The first guess of that step is 15 ps. Where the settings give
# clock_balance_margin (ps), the gap is held that much above zero on the
# placement estimate.
set root   [[$block findBTerm ctrl_clk] getNet]
set delay  0
set step   15.0
set margin [expr {[info exists clock_balance_margin] ? $clock_balance_margin : 0.0}]
set gap    [insertion_gap SS]
puts [format "Clock tree: ctrl_clk arrives %.1f ps before core_clk at SS" $gap]
while {$gap > $margin + $step / 2} {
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

# A second revision must load the SoC's clock no more than its release did,
# so the cell behind each clock port that its settings list is fixed at the
# site nearest to the pin, clear of taps, end caps and fixed cells, and the
# repair's detailed placement moves any other cell out of its way. Where
# clock_pin_cell_share gives a port a share below one, the cell goes only
# that share of the way from its place in the tree to the pin. The cell
# takes the master that the settings name, on every listed port or on those
# of clock_pin_cell_ports where they list some.
set pin_cells {}
if {[info exists clock_cells_at_pins]} {
  foreach port $clock_cells_at_pins {
    set bterm [$block findBTerm $port]
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] != 1} {
      error "clock port $port drives [llength $loads] pins, not one"
    }
    set inst   [[lindex $loads 0] getInst]
    set width  [[$inst getMaster] getWidth]
    set pin    [$bterm getBBox]
    set pin_x  [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y  [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {[info exists clock_pin_cell_share] && [dict exists $clock_pin_cell_share $port]} {
      set share   [dict get $clock_pin_cell_share $port]
      set cell    [$inst getBBox]
      set pin_x   [expr {round(([$cell xMin] + [$cell xMax]) / 2 * (1.0 - $share) + $pin_x * $share)}]
      set pin_y   [expr {round(([$cell yMin] + [$cell yMax]) / 2 * (1.0 - $share) + $pin_y * $share)}]
    }

    # Sites within 5 um of the pin, or of the point on its way
    set reach [ord::microns_to_dbu 5.0]
    set best ""
    foreach row [$block getRows] {
      set box  [$row getBBox]
      set site [[$row getSite] getWidth]
      if {abs(([$box yMin] + [$box yMax]) / 2 - $pin_y) > $reach} continue
      set taken {}
      foreach other [$block getInsts] {
        if {![$other isFixed] && [[$other getMaster] getType] ni {CORE_WELLTAP ENDCAP}} continue
        set other_box [$other getBBox]
        if {[$other_box yMin] == [$box yMin]} {
          lappend taken [list [$other_box xMin] [$other_box xMax]]
        }
      }
      set first [expr {[$box xMin] + max(0, ($pin_x - $reach - [$box xMin]) / $site) * $site}]
      for {set x $first} {$x + $width <= min([$box xMax], $pin_x + $reach)} {incr x $site} {
        set free 1
        foreach span $taken {
          if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
            set free 0
            break
          }
        }
        if {!$free} continue
        set gap [expr {abs($x + $width / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
        if {$best eq "" || $gap < [lindex $best 0]} {
          set best [list $gap $x [$box yMin] [$row getOrient]]
        }
      }
    }
    if {$best eq ""} {
      error "no free site found for the cell behind $port"
    }
    lassign $best gap x y orient

    # The tree's double width and spacing would only add to the port's load
    [$bterm getNet] setNonDefaultRule NULL
    if {[info exists clock_pin_cell] &&
        (![info exists clock_pin_cell_ports] || $port in $clock_pin_cell_ports)} {
      $inst swapMaster [[ord::get_db] findMaster $clock_pin_cell]
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend pin_cells $inst
    puts [format "Clock tree: %s behind %s fixed at %.3f %.3f um" [$inst getName] $port \
            [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
}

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
repair_timing -setup {*}[setup_repair_options]
report_hold_classes $report_dir/cts_hold_classes_before.rpt
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement
foreach inst $pin_cells {
  $inst setPlacementStatus PLACED
}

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
report_hold_classes $report_dir/cts_hold_classes.rpt

save_stage
