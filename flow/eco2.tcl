# ==============================================================================
# eco2.tcl  ECO 2, the revision register, in spare gates
# ==============================================================================

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]

# The routed wires of the revision were extracted before the fillers went in
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_SPEF)
}

# ------------------------------------------------------------------------------
# Cells and nets
# ------------------------------------------------------------------------------

proc cell {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name"
  }
  return $inst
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

proc signal_outputs {inst} {
  lmap iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set iterm
  }
}

proc pin_point {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc cell_point {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc gap {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc combinational {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  expr {![$master isBlock] && [llength [signal_outputs $inst]] == 1 &&
        ![string match SDF* $name] && ![string match ICG* $name] && ![string match TIE* $name]}
}

# ------------------------------------------------------------------------------
# Truth tables
# ------------------------------------------------------------------------------

# A function of one ten-bit address register is held as an integer of 1,024
# bits, bit w being its value at word address w
set words   1024
set all_set [expr {(1 << $words) - 1}]

proc bit_table {bit} {
  global words
  set table 0
  for {set word 0} {$word < $words} {incr word} {
    if {($word >> $bit) & 1} {
      set table [expr {$table | (1 << $word)}]
    }
  }
  return $table
}
for {set bit 0} {$bit < 10} {incr bit} {
  set address_bit($bit) [bit_table $bit]
}

proc word_table {condition} {
  global words
  set table 0
  for {set word 0} {$word < $words} {incr word} {
    if [string map [list WORD $word] $condition] {
      set table [expr {$table | (1 << $word)}]
    }
  }
  return $table
}

# Liberty functions in the syntax of expr, one for each master
proc cell_function {master_name} {
  global functions
  if {![info exists functions($master_name)]} {
    set library_cell [lindex [get_lib_cells */$master_name] 0]
    set outputs [lmap pin [get_lib_pins -of_objects $library_cell] {
      if {[get_property $pin direction] ne "output"} continue
      set pin
    }]
    set function [get_property [lindex $outputs 0] function]
    if {[llength $outputs] != 1 || $function eq ""} {
      error "$master_name has no single output function"
    }
    regsub -all {[A-Za-z_][A-Za-z0-9_]*} [string map {! ~ * & + |} $function] {$value(&)} function
    set functions($master_name) $function
  }
  return $functions($master_name)
}

proc evaluate {inst tables} {
  global all_set
  foreach iterm [signal_inputs $inst] {
    set value([[$iterm getMTerm] getName]) [dict get $tables [[$iterm getNet] getName]]
  }
  expr "([cell_function [[$inst getMaster] getName]]) & $all_set"
}

# Every net within four gates of a register's outputs whose cone holds only
# that register, with its table. The register's D pins must take the input
# port bits through buffers alone, so each output is the inverse of its bit.
proc register_terms {register port_name offset} {
  global address_bit all_set
  set tables {}
  set frontier {}
  for {set bit 0} {$bit < 10} {incr bit} {
    set flop [cell "$register\\\[$bit\\\]\$_DFF_P_"]
    set net [pin_net $flop D]
    while {[set driver [net_driver $net]] ne ""} {
      set source [$driver getInst]
      if {![string match BUF* [[$source getMaster] getName]] &&
          ![string match HB* [[$source getMaster] getName]]} {
        error "[$flop getName]/D is driven by [$source getName], not a buffer"
      }
      set net [[lindex [signal_inputs $source] 0] getNet]
    }
    set port [lindex [$net getBTerms] 0]
    set expected "$port_name\[[expr {$bit + $offset}]\]"
    if {$port eq "" || [$port getName] ne $expected} {
      error "[$flop getName]/D does not come from $expected"
    }
    set output [pin_net $flop QN]
    dict set tables [$output getName] [expr {~$address_bit($bit) & $all_set}]
    lappend frontier $output
  }
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {[$load isOutputSignal] || ![combinational $inst]} continue
        set output [[lindex [signal_outputs $inst] 0] getNet]
        if {$output eq "NULL" || [dict exists $tables [$output getName]]} continue
        set known 1
        foreach input [signal_inputs $inst] {
          if {![dict exists $tables [[$input getNet] getName]]} {
            set known 0
          }
        }
        if {!$known} continue
        dict set tables [$output getName] [evaluate $inst $tables]
        lappend next $output
      }
    }
    set frontier $next
  }
  return $tables
}

# A product of address literals is a dict of bit and value. A term is a net
# that equals such a product (polarity P) or its inverse (polarity N).
proc product_of {table} {
  global address_bit all_set
  set literals {}
  set product $all_set
  for {set bit 0} {$bit < 10} {incr bit} {
    if {($table & ~$address_bit($bit)) == 0} {
      dict set literals $bit 1
      set product [expr {$product & $address_bit($bit)}]
    } elseif {($table & $address_bit($bit)) == 0} {
      dict set literals $bit 0
      set product [expr {$product & ~$address_bit($bit)}]
    }
  }
  expr {$product == $table && [dict size $literals] ? $literals : ""}
}

proc product_terms {tables} {
  global all_set
  set terms {}
  foreach name [lsort [dict keys $tables]] {
    set table [dict get $tables $name]
    foreach polarity {P N} value [list $table [expr {~$table & $all_set}]] {
      set literals [product_of $value]
      if {$literals ne ""} {
        lappend terms [list $name $polarity $literals]
      }
    }
  }
  return $terms
}

# ------------------------------------------------------------------------------
# New logic
# ------------------------------------------------------------------------------

# A gate of the plan is a list of kind, input nodes and table. A node is
# either net:NAME or gate:INDEX.
set plan {}

proc node_table {node tables} {
  global plan
  lassign [split $node :] kind name
  if {$kind eq "net"} {
    return [dict get $tables $name]
  }
  return [lindex $plan $name 2]
}

proc add_gate {kind inputs tables} {
  global plan all_set
  set values [lmap input $inputs { node_table $input $tables }]
  switch $kind {
    INV   { set table [expr {~[lindex $values 0] & $all_set}] }
    NAND2 { set table [expr {~([lindex $values 0] & [lindex $values 1]) & $all_set}] }
    NOR2  { set table [expr {~([lindex $values 0] | [lindex $values 1]) & $all_set}] }
  }
  lappend plan [list $kind $inputs $table]
  return "gate:[expr {[llength $plan] - 1}]"
}

# The fewest terms that cover the literals of a product, largest first
proc cover {literals terms} {
  set items {}
  set open $literals
  while {[dict size $open]} {
    set best ""
    set best_count 0
    foreach term $terms {
      lassign $term name polarity term_literals
      set inside 1
      set count 0
      dict for {bit value} $term_literals {
        if {![dict exists $literals $bit] || [dict get $literals $bit] != $value} {
          set inside 0
        } elseif {[dict exists $open $bit]} {
          incr count
        }
      }
      if {$inside && $count > $best_count} {
        set best $term
        set best_count $count
      }
    }
    if {$best eq ""} {
      error "no term covers literals $open"
    }
    lassign $best name polarity term_literals
    lappend items [list net:$name $polarity]
    foreach bit [dict keys $term_literals] {
      dict unset open $bit
    }
  }
  return $items
}

# AND of items in NAND2, NOR2 and INV gates. Two inverse items meet in a
# NOR2 and two true ones in a NAND2.
proc and_tree {items tables want} {
  while {[llength $items] > 1} {
    set inverse [lsearch -all -index 1 $items N]
    set true [lsearch -all -index 1 $items P]
    if {[llength $inverse] >= 2} {
      lassign $inverse first second
      set node [add_gate NOR2 [list [lindex $items $first 0] [lindex $items $second 0]] $tables]
      set polarity P
    } elseif {[llength $true] >= 2} {
      lassign $true first second
      set node [add_gate NAND2 [list [lindex $items $first 0] [lindex $items $second 0]] $tables]
      set polarity N
    } else {
      set first [lindex $true 0]
      set second [lindex $inverse 0]
      set inverted [add_gate INV [list [lindex $items $first 0]] $tables]
      set node [add_gate NOR2 [list $inverted [lindex $items $second 0]] $tables]
      set polarity P
    }
    set items [lreplace $items [expr {max($first, $second)}] [expr {max($first, $second)}]]
    set items [lreplace $items [expr {min($first, $second)}] [expr {min($first, $second)}]]
    lappend items [list $node $polarity]
  }
  lassign [lindex $items 0] node polarity
  if {$want ne "" && $polarity ne $want} {
    set node [add_gate INV [list $node] $tables]
    set polarity $want
  }
  list $node $polarity
}

# A factor is a product of literals, or the inverse of one
proc realize {factors tables terms} {
  set items {}
  foreach {literals inverse} $factors {
    if {!$inverse} {
      lappend items {*}[cover $literals $terms]
      continue
    }
    lassign [and_tree [cover $literals $terms] $tables ""] node polarity
    lappend items [list $node [expr {$polarity eq "P" ? "N" : "P"}]]
  }
  lindex [and_tree $items $tables P] 0
}

proc word_literals {word} {
  set literals {}
  for {set bit 0} {$bit < 10} {incr bit} {
    dict set literals $bit [expr {($word >> $bit) & 1}]
  }
  return $literals
}

proc check_node {node tables expected what} {
  if {[node_table $node $tables] != $expected} {
    error "the new logic of $what does not give its function"
  }
}

# ------------------------------------------------------------------------------
# Terms of the revision
# ------------------------------------------------------------------------------

set read_flops {
  {u_control_regs.s_axil_rdata\[2\]$_DFF_P_}
  {u_control_regs.s_axil_rdata\[8\]$_DFF_P_}
  {u_control_regs.s_axil_rresp\[1\]$_DFF_P_}
}
set write_flop {u_control_regs.s_axil_bresp\[1\]$_DFFE_PP_}

set read_tables  [register_terms u_control_regs.read_addr_q s_axil_araddr 2]
set write_tables [register_terms u_control_regs.write_addr_q s_axil_awaddr 2]
puts "ECO: [dict size $read_tables] read address terms, [dict size $write_tables] write address terms"

# Read: word 11 flips each of the three read flops' D values, which are the
# constant 0 of an unlisted address there
set read_word [realize [list [word_literals 11] 0] $read_tables [product_terms $read_tables]]
check_node $read_word $read_tables [word_table {WORD == 11}] "the read decode"
set read_gates [llength $plan]

# Write: the mapped term of the write response's D cone (word address 10
# and below) gives way to word 11 and below. The response loads it only
# under awready, so a response waiting for bready keeps its value.
set write_mapped ""
set pending [list [pin_net [cell $write_flop] D]]
set seen {}
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  if {[dict exists $write_tables [$net getName]] &&
      [dict get $write_tables [$net getName]] == [word_table {WORD <= 10}]} {
    lappend write_mapped $net
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "" || ![combinational [$driver getInst]]} continue
  foreach input [signal_inputs [$driver getInst]] {
    lappend pending [$input getNet]
  }
}
if {[llength $write_mapped] != 1} {
  error "the write response's D cone holds [llength $write_mapped] mapped terms, not one"
}
set upper_zero {}
for {set bit 4} {$bit < 10} {incr bit} {
  dict set upper_zero $bit 0
}
set write_limit [realize [list $upper_zero 0 {2 1 3 1} 1] $write_tables [product_terms $write_tables]]
check_node $write_limit $write_tables [word_table {WORD <= 11}] "the write decode"
puts "ECO: [llength $plan] gates planned, $read_gates for the read decode"

# ------------------------------------------------------------------------------
# Timing before the change
# ------------------------------------------------------------------------------

set touched_flops [concat $read_flops [list $write_flop]]

proc report_touched {file} {
  global touched_flops
  set out [open $file w]
  puts $out [format "%-44s %-9s %10s %10s" "D pin" from "setup SS" "hold FF"]
  foreach name $touched_flops {
    set pin [get_pins $name/D]
    foreach clock {core_clk ctrl_clk} {
      set slacks {}
      foreach {delay scene} {max SS min FF} {
        set path [lindex [find_timing_paths -from [get_clocks $clock] -to $pin \
                            -path_delay $delay -scenes $scene] 0]
        lappend slacks [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
      }
      puts $out [format "%-44s %-9s %10s %10s" [string map {\\ ""} $name] $clock {*}$slacks]
    }
  }
  close $out
  puts [read [set in [open $file]]][close $in]
}
report_touched $report_dir/eco2_touched_before.rpt

# ------------------------------------------------------------------------------
# Spare gates
# ------------------------------------------------------------------------------

# A spare is free while every input sits on its group's tie-low net and its
# output is open
set spare_kinds {INV INVx1 NAND2 NAND2x1 NOR2 NOR2x1 XOR2 XOR2x1}
set free_spares {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(g[0-9]+)_} [$inst getName] -> group]} continue
  set master [[$inst getMaster] getName]
  set kind ""
  foreach {name prefix} $spare_kinds {
    if {[string match ${prefix}_* $master]} {
      set kind $name
    }
  }
  if {$kind eq ""} continue
  set free 1
  foreach iterm [signal_inputs $inst] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "spare_${group}_lo"} {
      set free 0
    }
  }
  foreach iterm [signal_outputs $inst] {
    if {[$iterm getNet] ne "NULL"} {
      set free 0
    }
  }
  if {$free} {
    dict lappend free_spares $kind $inst
  }
}

proc take_spare {kind point} {
  global free_spares
  set best ""
  foreach inst [dict get $free_spares $kind] {
    set distance [gap [cell_point $inst] $point]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  if {$best eq ""} {
    error "no free spare $kind"
  }
  set inst [lindex $best 1]
  dict set free_spares $kind [lsearch -all -inline -not -exact [dict get $free_spares $kind] $inst]
  return $inst
}

# The XOR in front of each read flop lies in the group nearest the flop
set xor_spares {}
foreach name $read_flops {
  set d [[cell $name] findITerm D]
  dict set xor_spares $name [take_spare XOR2 [pin_point $d]]
}

# Each planned gate, loads first, takes the free spare of its kind nearest
# the mean of its placed neighbours' pins
set gate_spares {}
proc node_points {node} {
  global gate_spares
  lassign [split $node :] kind name
  if {$kind eq "gate"} {
    if {[dict exists $gate_spares $name]} {
      return [list [cell_point [dict get $gate_spares $name]]]
    }
    return {}
  }
  set driver [net_driver [[ord::get_db_block] findNet $name]]
  expr {$driver eq "" ? {} : [list [pin_point $driver]]}
}

for {set index [expr {[llength $plan] - 1}]} {$index >= 0} {incr index -1} {
  lassign [lindex $plan $index] kind inputs
  set points {}
  foreach input $inputs {
    lappend points {*}[node_points $input]
  }
  for {set load [expr {$index + 1}]} {$load < [llength $plan]} {incr load} {
    if {"gate:$index" in [lindex $plan $load 1]} {
      lappend points [cell_point [dict get $gate_spares $load]]
    }
  }
  if {"gate:$index" eq $read_word} {
    foreach name $read_flops {
      lappend points [cell_point [dict get $xor_spares $name]]
    }
  }
  if {"gate:$index" eq $write_limit} {
    foreach net $write_mapped {
      foreach load [$net getITerms] {
        if {![$load isOutputSignal]} {
          lappend points [pin_point $load]
        }
      }
    }
  }
  set x [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points])}]
  set y [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points])}]
  dict set gate_spares $index [take_spare $kind [list $x $y]]
}

# Gates needed by kind against the free spares of the register file's own
# groups and of every group within 40 um of the touched flops
set needed [dict create XOR2 [llength $read_flops]]
foreach gate $plan {
  dict incr needed [lindex $gate 0]
}
set region_of {}
set in [open $::env(ECO_SPARES_LIST)]
gets $in
while {[gets $in line] >= 0} {
  if {[regexp {^spare_(g[0-9]+)_} [lindex $line 0] -> group]} {
    dict set region_of $group [lindex $line 6]
  }
}
close $in
set centre [list 0 0]
foreach name $touched_flops {
  lassign [cell_point [cell $name]] x y
  set centre [list [expr {[lindex $centre 0] + $x / [llength $touched_flops]}] \
                   [expr {[lindex $centre 1] + $y / [llength $touched_flops]}]]
}
set out [open $report_dir/eco2_needed.rpt w]
puts $out [format "%-6s %7s %14s %14s" kind needed "register file" "within 40 um"]
dict for {kind count} $needed {
  set own 0
  set near 0
  foreach inst [concat [dict get $free_spares $kind] [dict values $gate_spares] [dict values $xor_spares]] {
    if {![string match ${kind}* [[$inst getMaster] getName]]} continue
    regexp {^spare_(g[0-9]+)_} [$inst getName] -> group
    if {[dict get $region_of $group] eq "register_file"} {
      incr own
    }
    if {[gap [cell_point $inst] $centre] <= [ord::microns_to_dbu 40.0]} {
      incr near
    }
  }
  puts $out [format "%-6s %7d %14d %14d" $kind $count $own $near]
}
close $out
puts [read [set in [open $report_dir/eco2_needed.rpt]]][close $in]

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------

set changed_nets {}
proc changed {net} {
  global changed_nets
  dict set changed_nets [$net getName] $net
}

# The spares' tie nets are kept from change, and are released only while a
# pin leaves them
proc connect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    changed $old
    set kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $kept
  }
  $iterm connect $net
  changed $net
}

proc node_net {node} {
  global gate_outputs
  lassign [split $node :] kind name
  if {$kind eq "gate"} {
    return [dict get $gate_outputs $name]
  }
  return [[ord::get_db_block] findNet $name]
}

set used {}
set gate_outputs {}
foreach index [lsort -integer [dict keys $gate_spares]] {
  set inst [dict get $gate_spares $index]
  set net [odb::dbNet_create $block "eco2_[string range [$inst getName] 6 end]"]
  dict set gate_outputs $index $net
}
dict for {index inst} $gate_spares {
  $inst setDoNotTouch 0
  foreach iterm [signal_inputs $inst] input [lindex $plan $index 1] {
    connect $iterm [node_net $input]
  }
  connect [lindex [signal_outputs $inst] 0] [dict get $gate_outputs $index]
  lappend used $inst
}

set read_net [node_net $read_word]
dict for {name inst} $xor_spares {
  $inst setDoNotTouch 0
  set d [[cell $name] findITerm D]
  set old [$d getNet]
  set new [odb::dbNet_create $block "eco2_[string range [$inst getName] 6 end]"]
  connect $d $new
  lassign [signal_inputs $inst] first second
  connect $first $old
  connect $second $read_net
  connect [lindex [signal_outputs $inst] 0] $new
  lappend used $inst
}

set write_net [node_net $write_limit]
foreach net $write_mapped {
  foreach load [$net getITerms] {
    if {![$load isOutputSignal]} {
      connect $load $write_net
    }
  }
}

foreach inst $used {
  foreach iterm [signal_inputs $inst] {
    if {[string match spare_*_lo [[$iterm getNet] getName]] ||
        [string match spare_*_hi [[$iterm getNet] getName]]} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is left on a tie net"
    }
  }
}

# ------------------------------------------------------------------------------
# Used spares
# ------------------------------------------------------------------------------

set out [open $report_dir/eco2_spares.rpt w]
puts $out "# Used spare cells of ECO 2 in $::env(ECO_LEVEL), written by flow/eco2.tcl"
puts $out [format "%-18s %-22s %-6s %-70s %s" instance cell group pins distance_um]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $used] {
  regexp {^spare_(g[0-9]+)_} [$inst getName] -> group
  set pins {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    lappend pins "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
  }
  set output [lindex [signal_outputs $inst] 0]
  set distance 0
  foreach load [[$output getNet] getITerms] {
    if {$load eq $output} continue
    set distance [expr {max($distance, [gap [pin_point $output] [pin_point $load]])}]
  }
  puts $out [format "%-18s %-22s %-6s %-70s %.2f" [$inst getName] [[$inst getMaster] getName] \
               $group [join $pins ,] [ord::dbu_to_microns $distance]]
}
close $out
puts [read [set in [open $report_dir/eco2_spares.rpt]]][close $in]

# Spares left in each region, by cell
set kinds {flop icg xor tiehi tielo inv buf nand nor aoi oai}
set regions {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(g[0-9]+)_([a-z]+)} [$inst getName] -> group kind]} continue
  set region [dict get $region_of $group]
  dict set regions $region 1
  dict set groups_of $region $group 1
  set key $region,$kind
  if {![info exists spare_count($key)]} {
    set spare_count($key) 0
  }
  if {$inst ni $used} {
    incr spare_count($key)
  } else {
    incr used_count($region)
  }
}
set out [open $report_dir/eco2_left.rpt w]
puts $out [format "%-14s %6s %5s %s" region groups used [join [lmap kind $kinds { format %5s $kind }]]]
foreach region [dict keys $regions] {
  set row [lmap kind $kinds { format %5d $spare_count($region,$kind) }]
  set used_here [expr {[info exists used_count($region)] ? $used_count($region) : 0}]
  puts $out [format "%-14s %6d %5d %s" $region [dict size [dict get $groups_of $region]] $used_here \
               [join $row]]
}
close $out
puts [read [set in [open $report_dir/eco2_left.rpt]]][close $in]

# ------------------------------------------------------------------------------
# Changed nets
# ------------------------------------------------------------------------------

# Every net whose pins changed loses its wires and is routed again in a
# session of its own, where all other wiring is held
set out [open $report_dir/eco2_nets.lst w]
foreach name [lsort [dict keys $changed_nets]] {
  set net [dict get $changed_nets $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $out $name
}
close $out
puts "ECO: [llength $used] spares used, [dict size $changed_nets] nets changed"

write_db  $stage_out.odb
write_def $stage_out.def
write_verilog $stage_out.v
