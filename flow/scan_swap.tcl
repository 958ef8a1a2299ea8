# ==============================================================================
# scan_swap.tcl  Every flop replaced by its scan twin
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

# DFFHQNx<n> becomes SDFHx<n> of the same flavor and name. Both have QN
# only, so the stored value keeps its polarity. The twin has two more pins,
# so each flop is made anew with its old connections. Every scan enable joins
# scan_en. Until the chains are stitched after the first placement, each scan
# input loops back from its own QN, which keeps the pin timed.

set scan_enable [$block findNet $scan_enable_port]
if {$scan_enable eq "NULL"} {
  error "no net on port $scan_enable_port"
}

set swapped 0
set plain   {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  set name [$master getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> size flavor]} {
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavor]
    set inst_name   [$inst getName]
    set nets        {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    if {![dict exists $nets QN]} {
      dict set nets QN [odb::dbNet_create $block "${inst_name}_scan_q"]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
    dict for {pin net} $nets {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    [$scan_inst findITerm SI] connect [dict get $nets QN]
    incr swapped
  } elseif {![string match SDFH* $name] && ![string match ICG* $name]} {
    lappend plain "[$inst getName] ($name)"
  }
}

# Clock gates are sequential cells of their own. Any other flop would stay out
# of the chains.
if {[llength $plain]} {
  error "[llength $plain] flops have no scan twin, first [lindex $plain 0]"
}
puts "Scan: $swapped flops swapped"

save_stage
