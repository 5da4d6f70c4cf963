# functional mode, revision B
set lfm_mode func
set lfm_case {scan_en 0 test_mode 0}
set lfm_revision b
source [file join [file dirname [info script]] lfm.sdc]
