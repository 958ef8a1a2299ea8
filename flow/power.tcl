# ==============================================================================
# power.tcl  Supply connections and the power grid
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

# ------------------------------------------------------------------------------
# Supply connections
# ------------------------------------------------------------------------------

add_global_connection -net $power_net  -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
check_supplies

set_voltage_domain -name CORE -power $power_net -ground $ground_net

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# M6 and M8 both run horizontally, so vertical M7 straps join them. The M9
# straps carry the block's supply pins. The largest part of the static drop
# lies on the M1 and M2 rails between the M5 straps, so M5 is three times as
# dense as in the platform's grid. With the workload's power at SS and 4 mW
# a bank, the worst drop of run 005 was 0.29% on VDD and 0.26% on VSS. The
# placement's own estimate further down takes the timer's default activity,
# about six times the workload's logic power, and reads near 2%.
define_pdn_grid -name core -voltage_domains CORE -pins M9

#               layer     width         spacing         pitch        offset
add_pdn_stripe -layer M1 -width 0.018  -followpins
add_pdn_stripe -layer M2 -width 0.018  -followpins
add_pdn_stripe -layer M5 -width 0.120  -spacing 0.072  -pitch 1.62  -offset 0.300
add_pdn_stripe -layer M6 -width 0.288  -spacing 0.096  -pitch 2.16  -offset 0.513
add_pdn_stripe -layer M7 -width 0.544  -spacing 0.544  -pitch 10.80 -offset 2.000
add_pdn_stripe -layer M8 -width 1.600  -spacing 1.600  -pitch 10.80 -offset 2.000
add_pdn_stripe -layer M9 -width 1.600  -spacing 1.600  -pitch 10.80 -offset 2.000

# The default via arrays from M6 up break the cut spacing of the rule deck,
# so the cuts of V6 and V8 are spread.
add_pdn_connect -layers {M1 M2}
add_pdn_connect -layers {M2 M5}
add_pdn_connect -layers {M5 M6}
add_pdn_connect -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -layers {M7 M8}
add_pdn_connect -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Bank grid
# ------------------------------------------------------------------------------

# The banks' supply stripes on M4 meet the M5 straps that cross them
define_pdn_grid -name banks -macro -cells $sram_cell -voltage_domains CORE \
  -halo [list $bank_halo $bank_halo $bank_halo $bank_halo]
add_pdn_connect -grid banks -layers {M4 M5}

pdngen

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check_power_grid -net $power_net
check_power_grid -net $ground_net

save_stage
