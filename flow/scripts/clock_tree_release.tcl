# The tree's cells were held through the stock tree step (clock_tree.tcl), and are free again for
# the repairs that follow.
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch] && [regexp {_(branch|tap)_[0-9]+(_delay_[0-9]+)?$} [$inst getName]]} {
        $inst setDoNotTouch 0
    }
}
source [file join [file dirname [info script]] post_cts.tcl]
