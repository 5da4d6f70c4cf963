# the flow's constraints for the revision B ECO, with the test inputs free as in the base flow
set lfm_revision b
source [file join [file dirname [info script]] lfm.sdc]
