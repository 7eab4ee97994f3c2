set core_period 833
set ring_period 4000
set ring_in_phase 0
set test_mode 0
set scan_enable 0
set bist_running 0

source [file join [file dirname [info script]] block.sdc]
