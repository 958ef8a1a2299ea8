# ==============================================================================
# eco1.tcl  ECO 1, the output stall counter, on a released layout
# ==============================================================================

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]

set_routing_layers -signal [join $route_layers -] -clock [join $clock_route_layers -]

# ------------------------------------------------------------------------------
# Released layout
# ------------------------------------------------------------------------------

# The routed wires of the release were extracted before the fillers went in
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_SPEF)
}

set released {}
set fillers  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    lappend fillers [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient] \
                       [$inst getSourceType]]
    continue
  }
  dict set released [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}

set released_nets {}
set released_pins {}
foreach net [$block getNets] {
  lappend released_nets [$net getName]
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set released_pins [$net getName] [net_pins $net]
  }
}
puts "ECO: [dict size $released] released cells, [llength $fillers] fillers"

# Flops by register name, the part of the cell name before the mapper's suffix
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  dict set flops [lindex [split [$inst getName] \$] 0] $inst
}

# Names of bus bits keep the escaped brackets of the netlist
proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

proc flop {register} {
  global flops
  set register [escaped $register]
  if {![dict exists $flops $register]} {
    error "no flop of register $register"
  }
  return [dict get $flops $register]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc signal_inputs {inst} {
  lmap iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }
}

proc signal_output {inst} {
  set outputs [lmap iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set iterm
  }]
  if {[llength $outputs] != 1} {
    error "[$inst getName] has [llength $outputs] outputs"
  }
  return [lindex $outputs 0]
}

# Logic that a cone is copied through: no flop, gate, macro or tie cell
proc is_logic {inst} {
  set name [[$inst getMaster] getName]
  expr {![[$inst getMaster] isBlock] && ![string match {SDFH*} $name] &&
        ![string match {ICG*} $name] && ![string match {TIE*} $name]}
}

proc is_buffer {inst} {
  string match {BUF*} [[$inst getMaster] getName]
}

# ------------------------------------------------------------------------------
# New cells and nets
# ------------------------------------------------------------------------------

set eco_cells {}
set eco_nets  {}
set eco_index 0
set start_at  {}

proc new_net {} {
  global block eco_nets eco_index
  set net [odb::dbNet_create $block "eco1_net_[incr eco_index]"]
  lappend eco_nets $net
  return $net
}

# $connections alternates pin names and nets; the output gets a new net
proc new_cell {master_name name connections} {
  global db block eco_cells
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$master_name has no pin $pin"
    }
    $iterm connect $net
  }
  lappend eco_cells $inst
  return $inst
}

proc new_gate {master_name connections} {
  global eco_index
  set inst [new_cell $master_name "eco1_cell_[incr eco_index]" $connections]
  set output [new_net]
  [signal_output $inst] connect $output
  return $output
}

# A flop of the same cell as its template, on the template's clock and scan
# enable unless given another clock
proc new_flop {register template {clock ""}} {
  global flops
  set register [escaped $register]
  set name "$register\$[lindex [split [$template getName] \$] 1]"
  set inst [new_cell [[$template getMaster] getName] $name [list \
              CLK [expr {$clock eq "" ? [pin_net $template CLK] : $clock}] \
              SE  [pin_net $template SE]]]
  [$inst findITerm QN] connect [new_net]
  dict set flops $register $inst
  dict set ::start_at [$inst getName] [$template getLocation]
  return $inst
}

# ------------------------------------------------------------------------------
# Cone copies
# ------------------------------------------------------------------------------

# A cone is copied from a released one where the RTL repeats a structure.
# Every cell whose inputs reach a mapped net is copied, with the mapped nets
# in place of the originals, and every other net is shared. Buffers in the
# copy are left out, since the repair sizes the new nets itself.
proc reaches_map {net} {
  global cone_map cone_reach
  set key [$net getName]
  if {[dict exists $cone_map $key]} {
    return 1
  }
  if {[dict exists $cone_reach $key]} {
    return [dict get $cone_reach $key]
  }
  dict set cone_reach $key 0
  set driver [net_driver $net]
  set result 0
  if {$driver ne "" && [is_logic [$driver getInst]]} {
    foreach input [signal_inputs [$driver getInst]] {
      if {[reaches_map [$input getNet]]} {
        set result 1
      }
    }
  }
  dict set cone_reach $key $result
  return $result
}

proc copied_net {net} {
  global cone_map cone_copy
  set key [$net getName]
  if {[dict exists $cone_map $key]} {
    return [dict get $cone_map $key]
  }
  if {![reaches_map $net]} {
    return $net
  }
  if {[dict exists $cone_copy $key]} {
    return [dict get $cone_copy $key]
  }
  set original [[net_driver $net] getInst]
  if {[is_buffer $original]} {
    set copy [copied_net [[lindex [signal_inputs $original] 0] getNet]]
  } else {
    set connections {}
    foreach input [signal_inputs $original] {
      lappend connections [[$input getMTerm] getName] [copied_net [$input getNet]]
    }
    set copy [new_gate [[$original getMaster] getName] $connections]
    dict set ::start_at [[[net_driver $copy] getInst] getName] [$original getLocation]
  }
  dict set cone_copy $key $copy
  return $copy
}

# $map pairs released nets with the nets that take their place; $targets
# pairs the released pins whose cones are copied with the new pins they feed
proc copy_cones {map targets} {
  global cone_map cone_reach cone_copy
  set cone_map   {}
  set cone_reach {}
  set cone_copy  {}
  foreach {from to} $map {
    dict set cone_map [$from getName] $to
  }
  foreach {source target} $targets {
    $target connect [copied_net [$source getNet]]
  }
}

# A released cone is changed in place where the RTL widens it. Every cell of
# the cone that reaches a mapped net must feed that cone alone, so that no
# other logic changes, and its pins on mapped nets are moved to the new nets.
proc rewire_cone {map target} {
  global cone_map cone_reach
  set cone_map   {}
  set cone_reach {}
  foreach {from to} $map {
    dict set cone_map [$from getName] $to
  }
  set cells {}
  set pending [list [$target getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {![reaches_map $net] || [dict exists $cone_map [$net getName]]} continue
    set inst [[net_driver $net] getInst]
    dict set cells [$inst getName] $inst
    foreach input [signal_inputs $inst] {
      lappend pending [$input getNet]
    }
  }
  dict for {name inst} $cells {
    foreach load [[[signal_output $inst] getNet] getITerms] {
      if {[$load isOutputSignal] || $load eq $target} continue
      if {![dict exists $cells [[$load getInst] getName]]} {
        error "$name feeds [[$load getInst] getName], outside the cone of [[$target getInst] getName]"
      }
    }
  }
  set moved 0
  dict for {name inst} $cells {
    foreach input [signal_inputs $inst] {
      set key [[$input getNet] getName]
      if {![dict exists $cone_map $key]} continue
      $input disconnect
      $input connect [dict get $cone_map $key]
      incr moved
    }
  }
  return $moved
}

# A released flop's D pin takes a new net, and its old net becomes an input
# of the gate that drives the new one
proc insert_at_d {inst master_name connections} {
  set d [$inst findITerm D]
  set old [$d getNet]
  set new [new_gate $master_name [string map [list OLD_D $old] $connections]]
  $d disconnect
  $d connect $new
}

# ------------------------------------------------------------------------------
# Edit
# ------------------------------------------------------------------------------

global_route -start_incremental

# Stall register in the output stage: credit_return's structure with the
# stream ready inverted
set credit  [flop u_output_stage.credit_return]
set ready   [$block findBTerm m_axis_wgt_tready]
set ready_net [$ready getNet]
set ready_loads [lmap iterm [$ready_net getITerms] { set iterm }]
if {[llength $ready_loads] == 1 && [is_buffer [[lindex $ready_loads 0] getInst]]} {
  set ready_net [[signal_output [[lindex $ready_loads 0] getInst]] getNet]
}
set stall   [new_flop u_output_stage.stall $credit]
set stalled [new_gate INVx1_ASAP7_75t_R [list A $ready_net]]
copy_cones [list $ready_net $stalled] [list [$credit findITerm D] [$stall findITerm D]]

# COUNT_CLEAR bit 5: the structure of bit 4 on write data bit 5
set clear4 [flop {u_control_regs.count_clear[4]}]
set clear5 [new_flop {u_control_regs.count_clear[5]} $clear4]
copy_cones [list [pin_net [flop {u_control_regs.write_data_q[4]}] QN] \
                 [pin_net [flop {u_control_regs.write_data_q[5]}] QN]] \
           [list [$clear4 findITerm D] [$clear5 findITerm D]]

# Counter 5 and its clock gate: the structure of counter 0 on the stall
# register and clear bit 5
set gate0 [$block findInst [escaped {u_control_regs.g_counter[0].u_gate.u_icg}]]
if {$gate0 eq "NULL"} {
  error "no clock gate of counter 0"
}
set gate5 [new_cell [[$gate0 getMaster] getName] [escaped {u_control_regs.g_counter[5].u_gate.u_icg}] \
             [list CLK [pin_net $gate0 CLK] SE [pin_net $gate0 SE]]]
dict set start_at [$gate5 getName] [$gate0 getLocation]
set gated_clock [new_net]
$gated_clock setSigType [[pin_net $gate0 GCLK] getSigType]
[$gate5 findITerm GCLK] connect $gated_clock

set map [list [pin_net [flop u_output_stage.report_done] QN] [pin_net $stall QN] \
              [pin_net [flop {u_control_regs.count_clear[0]}] QN] [pin_net $clear5 QN]]
set targets [list [$gate0 findITerm ENA] [$gate5 findITerm ENA]]
set count_flops {}
for {set bit 0} {$bit < 16} {incr bit} {
  set released_bit [flop "u_control_regs.counts\[$bit\]"]
  set new_bit [new_flop "u_control_regs.counts\[[expr {80 + $bit}]\]" $released_bit $gated_clock]
  lappend count_flops $new_bit
  lappend map [pin_net $released_bit QN] [pin_net $new_bit QN]
  lappend targets [$released_bit findITerm D] [$new_bit findITerm D]
}
copy_cones $map $targets

# The clear seen in the core domain now takes bit 5 too. The flops hold
# their values inverted at QN, so the OR of bits 4 and 5 is an AND there.
set seen [flop u_control_regs.count_clear_seen]
set clear45 [new_gate AND2x2_ASAP7_75t_R [list A [pin_net $clear4 QN] B [pin_net $clear5 QN]]]
set moved [rewire_cone [list [pin_net $clear4 QN] $clear45] [$seen findITerm D]]
puts "ECO: $moved pins of the clear-seen cone moved to bits 4 and 5"

# Address decodes of 0x028 (word 10), low where the address is 10
proc word10_low {register} {
  set qn [lmap bit {0 1 2 3 4 5 6 7 8 9} { pin_net [flop "$register\[$bit\]"] QN }]
  set zeros1 [new_gate AND5x1_ASAP7_75t_R [list A [lindex $qn 0] B [lindex $qn 2] C [lindex $qn 4] \
                                             D [lindex $qn 5] E [lindex $qn 6]]]
  set zeros2 [new_gate AND3x1_ASAP7_75t_R [list A [lindex $qn 7] B [lindex $qn 8] C [lindex $qn 9]]]
  set ones   [new_gate NOR2x1_ASAP7_75t_R [list A [lindex $qn 1] B [lindex $qn 3]]]
  new_gate NAND3x1_ASAP7_75t_R [list A $zeros1 B $zeros2 C $ones]
}

# Read data and response: the old multiplexer gives 0 and SLVERR at word 10
set read_low [word10_low u_control_regs.read_addr_q]
for {set bit 0} {$bit < 16} {incr bit} {
  set count_bit [new_gate NOR2x1_ASAP7_75t_R [list A $read_low B [pin_net [lindex $count_flops $bit] QN]]]
  insert_at_d [flop "u_control_regs.s_axil_rdata\[$bit\]"] OR2x2_ASAP7_75t_R \
    [list A OLD_D B $count_bit]
}
insert_at_d [flop {u_control_regs.s_axil_rresp[1]}] AND2x2_ASAP7_75t_R [list A OLD_D B $read_low]

# Write response: a write to word 10 is taken with OKAY while awready is high
set write_low [word10_low u_control_regs.write_addr_q]
insert_at_d [flop {u_control_regs.s_axil_bresp[1]}] OA21x2_ASAP7_75t_R \
  [list A1 [pin_net [flop u_control_regs.s_axil_awready] QN] A2 $write_low B OLD_D]

set new_flops [concat [list $stall $clear5] $count_flops]
puts "ECO: [llength $eco_cells] cells and [llength $eco_nets] nets added, [llength $new_flops] flops"

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Each new cell starts at the cell it copies, or at the mean of the released
# pins on its nets, and then moves to the mean of the pins on its nets a few
# times over. A flop follows its D input alone, so the stall register stays
# in the output stage. Clock, scan enable and reset trees are left out.
proc pin_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc placement_nets {inst} {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    return [list [pin_net $inst D]]
  }
  lmap iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} continue
    set net
  }
}

proc net_mean {net inst placed_only} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$net getITerms] {
    set other [$iterm getInst]
    if {$other eq $inst} continue
    if {$placed_only && [$other getPlacementStatus] eq "NONE"} continue
    lassign [pin_centre $iterm] px py
    incr x $px
    incr y $py
    incr count
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  expr {$count ? [list [expr {$x / $count}] [expr {$y / $count}] $count] : ""}
}

proc move_to_mean {inst placed_only} {
  set x 0.0
  set y 0.0
  set weight 0
  foreach net [placement_nets $inst] {
    set mean [net_mean $net $inst $placed_only]
    if {$mean eq ""} continue
    lassign $mean mx my
    set x [expr {$x + $mx}]
    set y [expr {$y + $my}]
    incr weight
  }
  if {!$weight} {
    return 0
  }
  set box [$inst getBBox]
  set half_width  [expr {([$box xMax] - [$box xMin]) / 2}]
  set half_height [expr {([$box yMax] - [$box yMin]) / 2}]
  $inst setLocation [expr {round($x / $weight) - $half_width}] [expr {round($y / $weight) - $half_height}]
  $inst setPlacementStatus PLACED
  return 1
}

foreach inst $eco_cells {
  if {[dict exists $start_at [$inst getName]]} {
    $inst setLocation {*}[dict get $start_at [$inst getName]]
    $inst setPlacementStatus PLACED
  }
}
foreach inst $eco_cells {
  if {[$inst getPlacementStatus] eq "NONE" && ![move_to_mean $inst 1]} {
    error "[$inst getName] has no placed neighbour"
  }
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $eco_cells {
    move_to_mean $inst 0
  }
}

# The fillers are taken out and the released cells locked, so that only the
# new cells move to legal sites. The fillers that no new cell covers go back
# in their places after routing.
proc remove_fillers {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      odb::dbInst_destroy $inst
    }
  }
}

proc legalize_new_cells {} {
  global released block
  set status {}
  dict for {name record} $released {
    set inst [$block findInst $name]
    dict set status $name [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name value} $status {
    [$block findInst $name] setPlacementStatus $value
  }
  check_placement
}

remove_fillers
legalize_new_cells

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Chains are walked from scan_out back to scan_in through flops, buffers and
# inverters, and each QN inverts
proc walk_chain {chain} {
  global block scan_in_port scan_out_port
  set net [[$block findBTerm "$scan_out_port\[$chain\]"] getNet]
  set source "$scan_in_port\[$chain\]"
  set flops {}
  set inverted 0
  while {[lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] $source] < 0} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      error "chain $chain stops at net [$net getName]"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend flops $inst
      set inverted [expr {!$inverted}]
      set net [pin_net $inst SI]
    } elseif {[string match {BUF*} $master] || [string match {HB*} $master]} {
      set net [pin_net $inst A]
    } elseif {[string match {INV*} $master]} {
      set inverted [expr {!$inverted}]
      set net [pin_net $inst A]
    } else {
      error "chain $chain passes through [$inst getName] ($master)"
    }
    if {[llength $flops] > 100000} {
      error "chain $chain does not end"
    }
  }
  list [lreverse $flops] $inverted
}

# Clock of each chain, from the released report
set chain_clocks {}
set in [open $::env(ECO_SCAN_REPORT)]
gets $in
while {[gets $in line] >= 0} {
  if {[llength $line] >= 3} {
    dict set chain_clocks [lindex $line 0] [lindex $line 1]
  }
}
close $in

set released_chains {}
set members  {}
set chain_of {}
dict for {chain clock} $chain_clocks {
  lassign [walk_chain $chain] chain_flops inverted
  dict set released_chains $chain [list [llength $chain_flops] $inverted]
  foreach inst $chain_flops {
    dict lappend members $clock [list $chain $inst]
    dict set chain_of [$inst getName] $chain
  }
}

# The pin or port that takes a flop's scan output, behind any buffers
proc scan_successor {net} {
  global scan_out_port
  foreach bterm [$net getBTerms] {
    if {[string match "$scan_out_port*" [$bterm getName]]} {
      return $bterm
    }
  }
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found $iterm
    } elseif {[string match {BUF*} $master] || [string match {HB*} $master] ||
              [string match {INV*} $master]} {
      set next [scan_successor [[signal_output $inst] getNet]]
      if {$next ne ""} {
        lappend found $next
      }
    }
  }
  if {[llength $found] > 1} {
    error "net [$net getName] feeds [llength $found] scan inputs"
  }
  lindex $found 0
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# Each new flop follows the nearest new flop of its clock within 10 um, so
# that a group of them enters its chain once, or else the nearest released
# flop of its clock. The net that feeds the group's first flop stays open to
# the hold repair, since its clock arrives behind a gate.
set templates [list $stall $credit $clear5 $clear4]
foreach inst $count_flops {
  lappend templates $inst [flop {u_control_regs.counts[0]}]
}
set group_reach [ord::microns_to_dbu 10.0]
set inserted {}
set new_members {}
set scan_feeds {}
foreach {inst template} $templates {
  set clock [dict get $chain_clocks [dict get $chain_of [$template getName]]]
  set best ""
  if {[dict exists $new_members $clock]} {
    foreach entry [dict get $new_members $clock] {
      lassign $entry chain candidate
      set gap [distance $inst $candidate]
      if {$gap <= $group_reach && ($best eq "" || $gap < [lindex $best 0])} {
        set best [list $gap $chain $candidate]
      }
    }
  }
  if {$best eq ""} {
    foreach entry [dict get $members $clock] {
      lassign $entry chain candidate
      set gap [distance $inst $candidate]
      if {$best eq "" || $gap < [lindex $best 0]} {
        set best [list $gap $chain $candidate]
      }
    }
  }
  lassign $best gap chain previous
  set successor [scan_successor [pin_net $previous QN]]
  if {$successor eq ""} {
    error "no scan successor of [$previous getName]"
  }
  set feed [$successor getNet]
  [$inst findITerm SI] connect $feed
  $successor disconnect
  $successor connect [pin_net $inst QN]
  if {[lsearch -exact $released_nets [$feed getName]] >= 0} {
    lappend scan_feeds [$feed getName]
  }
  odb::dbIntProperty_create $inst scan_chain $chain
  dict lappend new_members $clock [list $chain $inst]
  dict set chain_of [$inst getName] $chain
  lappend inserted [list [$inst getName] $chain [$previous getName] [expr {$gap / 1000.0}]]
}

set report [open $report_dir/scan_chains.rpt w]
puts $report [format "%-6s %-9s %6s  %s" chain clock flops "first / last"]
set summary [open $report_dir/eco1_chains.rpt w]
puts $summary [format "%-6s %-9s %9s %9s %9s %9s" chain clock released eco1 "inverted" "inverted"]
puts $summary [format "%-6s %-9s %9s %9s %9s %9s" "" "" flops flops released eco1]
dict for {chain clock} $chain_clocks {
  lassign [walk_chain $chain] chain_flops inverted
  puts $report [format "%-6d %-9s %6d  %s / %s" $chain $clock [llength $chain_flops] \
                  [[lindex $chain_flops 0] getName] [[lindex $chain_flops end] getName]]
  lassign [dict get $released_chains $chain] released_length released_inverted
  puts $summary [format "%-6d %-9s %9d %9d %9d %9d" $chain $clock $released_length \
                   [llength $chain_flops] $released_inverted $inverted]
}
puts $summary ""
puts $summary [format "%-36s %6s  %-36s %10s" "new flop" chain "after" "gap (um)"]
foreach entry $inserted {
  puts $summary [format "%-36s %6d  %-36s %10.2f" {*}$entry]
}
close $report
close $summary
puts [read [set file [open $report_dir/eco1_chains.rpt]]][close $file]

# ------------------------------------------------------------------------------
# Repair at the new cells
# ------------------------------------------------------------------------------

# Released cells and nets are held, so the repair can only size and buffer
# the new cells and nets. The ends that the ECO leaves alone keep their
# released slack.
proc hold_released {value} {
  global released released_nets block
  dict for {name record} $released {
    [$block findInst $name] setDoNotTouch $value
  }
  foreach name $released_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      $net setDoNotTouch $value
    }
  }
}

proc timer_cells {insts} {
  lmap inst $insts { get_cells [$inst getName] }
}

proc report_new_paths {stem} {
  global report_dir new_flops
  set gates [get_pins eco1_cell_*/Y]
  set flops [timer_cells $new_flops]
  report_checks -path_delay max -scenes SS -from [lindex $flops 0] -fields {slew cap fanout} \
    > $report_dir/${stem}_stall_setup.rpt
  report_checks -path_delay max -scenes SS -through $gates -group_path_count 5 -fields {slew cap fanout} \
    > $report_dir/${stem}_setup_paths.rpt
  report_checks -path_delay max -scenes SS -to $flops -group_path_count 3 \
    >> $report_dir/${stem}_setup_paths.rpt
  report_checks -path_delay min -scenes FF -through $gates -group_path_count 5 \
    > $report_dir/${stem}_hold_ff_paths.rpt
  report_checks -path_delay min -scenes FF -to $flops -group_path_count 5 \
    >> $report_dir/${stem}_hold_ff_paths.rpt
  report_checks -path_delay min -scenes FF -from $flops -group_path_count 5 \
    >> $report_dir/${stem}_hold_ff_paths.rpt
}

proc all_net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set pins [$net getName] [net_pins $net]
  }
  return $pins
}

proc repair_new {} {
  global block scan_feeds hold_cells hold_margin
  hold_released 1
  foreach name $scan_feeds {
    [$block findNet $name] setDoNotTouch 0
  }
  repair_design
  repair_timing -setup
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin {*}[hold_repair_options]
  set_dont_use $hold_cells
  hold_released 0
  legalize_new_cells
}

# Worst setup at SS and hold at FF of the paths through the new cells
proc new_path_slack {} {
  global new_flops
  set gates [get_pins eco1_cell_*/Y]
  set flops [timer_cells $new_flops]
  set slacks {}
  foreach {delay scene} {max SS min FF} {
    set worst ""
    foreach path [concat [find_timing_paths -path_delay $delay -scenes $scene -through $gates] \
                         [find_timing_paths -path_delay $delay -scenes $scene -to $flops] \
                         [find_timing_paths -path_delay $delay -scenes $scene -from $flops]] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    lappend slacks $worst
  }
  return $slacks
}

# Nets whose pins changed since $before lose their wires and are routed
# again with the new ones
proc route_changed {before round} {
  global block report_dir route_layers
  set count 0
  dict for {name pins} [all_net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr count
  }
  global_route -end_incremental
  detailed_route \
    -output_drc           $report_dir/eco1_drc_$round.rpt \
    -bottom_routing_layer [lindex $route_layers 0] \
    -top_routing_layer    [lindex $route_layers 1] \
    -verbose 1
  report_route_faults $report_dir/eco1_drc_$round.rpt $report_dir/eco1_faults.rpt
  return $count
}

proc extract_and_read {} {
  global platform_dir stage_out corners
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $stage_out.spef
  foreach corner $corners {
    read_spef -corner $corner $stage_out.spef
  }
}

# ------------------------------------------------------------------------------
# Repair and route
# ------------------------------------------------------------------------------

# The first repair works on estimated wires of the new nets. Each further
# round repairs on the extracted wires, until the new paths meet the flow's
# hold margin and setup, three rounds at most.
repair_new
report_new_paths eco1_placed
set touched [route_changed $released_pins 1]
puts "ECO: round 1, $touched nets routed again"
extract_and_read
for {set round 2} {$round <= 3} {incr round} {
  lassign [new_path_slack] setup hold
  puts [format "ECO: new paths after round %d, setup %.2f ps, hold %.2f ps" [expr {$round - 1}] $setup $hold]
  if {$setup >= 0 && $hold >= $hold_margin} break
  set before [all_net_pins]
  global_route -start_incremental
  repair_new
  set count [route_changed $before $round]
  puts "ECO: round $round, $count nets routed again"
  extract_and_read
}

set rerouted 0
dict for {name pins} $released_pins {
  set net [$block findNet $name]
  if {$net eq "NULL" || [net_pins $net] ne $pins} {
    incr rerouted
  }
}
puts "ECO: $rerouted released nets changed their pins"

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# A released filler goes back where no new cell covers it, and the rest of
# the free sites are filled again
proc overlaps {box x y width height} {
  expr {[$box xMin] < $x + $width && $x < [$box xMax] && [$box yMin] < $y + $height && $y < [$box yMax]}
}

set new_boxes {}
foreach inst [$block getInsts] {
  if {![dict exists $released [$inst getName]]} {
    lappend new_boxes [$inst getBBox]
  }
}
set restored 0
set removed {}
foreach filler $fillers {
  lassign $filler name master_name x y orient source
  set master [$db findMaster $master_name]
  set width  [$master getWidth]
  set height [$master getHeight]
  set covered 0
  foreach box $new_boxes {
    if {[overlaps $box $x $y $width $height]} {
      set covered 1
      break
    }
  }
  if {$covered} {
    lappend removed $name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setSourceType $source
  $inst setPlacementStatus PLACED
  incr restored
}
set before_fill [llength [$block getInsts]]
filler_placement $fill_cells
set refilled [expr {[llength [$block getInsts]] - $before_fill}]
check_placement

save_stage
write_verilog $stage_out.v

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

set added {}
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]] || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
  lappend added $inst
}
set moved 0
dict for {name record} $released {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne $record} {
    incr moved
  }
}

set out [open $report_dir/eco1_cells.rpt w]
puts $out [format "%-28s %8d" "cells added" [llength $added]]
puts $out [format "%-28s %8d" "flops added" [llength $new_flops]]
puts $out [format "%-28s %8d" "released cells changed" $moved]
puts $out [format "%-28s %8d" "fillers removed" [llength $removed]]
puts $out [format "%-28s %8d" "fillers restored" $restored]
puts $out [format "%-28s %8d" "fillers added" $refilled]
puts $out [format "%-28s %8d" "released nets with new pins" $rerouted]
puts $out ""
puts $out [format "%-44s %-24s %10s %10s" cell master "x (um)" "y (um)"]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $added] {
  lassign [$inst getLocation] x y
  puts $out [format "%-44s %-24s %10.3f %10.3f" [$inst getName] [[$inst getMaster] getName] \
               [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
close $out
puts [read [set file [open $report_dir/eco1_cells.rpt]]][close $file]

# Names as the DEF gives them, for the picture
set out [open $report_dir/eco1_cells.lst w]
foreach inst $added {
  puts $out [$inst getName]
}
close $out

if {$moved} {
  error "$moved released cells moved, resized or removed"
}

check_constraints
report_clock_slack $report_dir/eco1_clock_slack.rpt
puts [read [set file [open $report_dir/eco1_clock_slack.rpt]]][close $file]
report_new_paths eco1_routed
report_checks -path_delay max -scenes SS -group_path_count 5 -fields {slew cap fanout} \
                                        > $report_dir/eco1_setup_paths.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 > $report_dir/eco1_hold_ff_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
                                        > $report_dir/eco1_limits.rpt
report_design_area
report_hold_classes $report_dir/eco1_hold_classes.rpt
