set core_period 10000
set ring_period 10000
set ring_in_phase 1
set test_mode 1
set scan_enable 1
set bist_running 0

source [file join [file dirname [info script]] block.sdc]
