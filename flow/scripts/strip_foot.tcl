# foot of the east strip
# The strip beside the south row is blocked up to the row's top, about 150 rows, and the
# legalizer of the repairs in global routing reaches only 100 rows. A repeater that the repair
# put on a scan port's net in the middle of the strip then found no site (run r06, DPL-0036).
# The lowest ten rows of the strip are opened for such cells and for the ties of the macro's
# port-1 pins, from the macro's edge on, so that fillers join a tie's well to the row's taps.
# Revision B's repeaters stand far above them.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set strip_x [$core xMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        if {[$box yMax] < $middle && [$box xMax] > $strip_x} {
            set strip_x [$box xMax]
        }
    }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set foot_x $strip_x
set foot_y [expr {[$core yMin] + 10 * $row_height}]
set opened 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        continue
    }
    set box [$blockage getBBox]
    if {[$box yMax] > $foot_y || [$box xMax] <= $foot_x} {
        continue
    }
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    odb::dbBlockage_destroy $blockage
    if {$x0 < $foot_x} {
        odb::dbBlockage_create $block $x0 $y0 $foot_x $y1
    }
    incr opened
}
utl::info FLW 935 "strip foot: $opened blockage pieces opened east of [expr {double($foot_x) / $micron}] um"
