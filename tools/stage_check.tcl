source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

open_stage $::env(CHECK_STAGE)
estimate_parasitics -placement
check_setup -verbose
check_run -last {placement power_grid clocked timed}
