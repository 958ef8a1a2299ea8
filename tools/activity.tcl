# ==============================================================================
# activity.tcl  Activity setters of the drop script for laypnr
# ==============================================================================

# Sign-off's activity file hands each entry to these two setters of the timer,
# in transitions per second. laypnr lacks both, so they are defined on its
# set_power_activity, whose density counts transitions per time unit.
namespace eval ::sta {
  if {[info commands set_power_pin_activity] eq ""} {
    proc set_power_pin_activity {pin density duty} {
      set_power_activity -pins $pin -density [expr {$density * [time_ui_sta 1.0]}] -duty $duty
    }
  }

  if {[info commands set_power_input_port_activity] eq ""} {
    proc set_power_input_port_activity {port density duty} {
      set_power_activity -input_ports $port -density [expr {$density * [time_ui_sta 1.0]}] \
        -duty $duty
    }
  }
}
