# ==============================================================================
# eco2_load.tcl  Database of the spliced ECO 2 layout
# ==============================================================================

source [file join [file dirname [info script]] config.tcl]

set_thread_count $::env(THREADS)

read_lef $tech_lef
foreach flavor $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $sram_lef
read_def $::env(FLOW_IN)

write_db $::env(FLOW_OUT).odb
