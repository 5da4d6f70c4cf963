# scan shift at 25 MHz on both clocks, revision B
set lfm_mode shift
set lfm_case {scan_en 1 test_mode 1}
set lfm_revision b
source [file join [file dirname [info script]] lfm.sdc]
