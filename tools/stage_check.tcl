source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

# Shift mode is left out: there the functional ports are false paths by
# design, so their port registers have no timed input. Sign-off's early run
# in CI judges the shift constraints.
open_stage $::env(CHECK_STAGE) 0 {func capture mbist}
estimate_parasitics -placement
check_setup -verbose
check_run -last {placement power_grid clocked timed}
