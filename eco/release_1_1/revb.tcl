# Run through the flow's 'run' target with ECO_START (the base's final database) and
# ECO_RESULT set. Writes the revision B database, ready for the flow's final report and GDS.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(LFM_ROOT)/flow/sdc/lfm_revb.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Every cell of the base keeps its place. Only the repeaters added here are legalized.
set base_status {}
foreach inst [$block getInsts] {
    dict set base_status [$inst getName] [$inst getPlacementStatus]
}

set_routing_layers -signal met1-met4
remove_fillers
global_route -start_incremental
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "NONE"} {
        $inst setPlacementStatus LOCKED
    }
}

# output pins
# The bus keeps its bit order and its pitch of four met3 tracks, and moves to the top of the
# southern third of the east edge, as near the corridor as that third allows.
set names [list pix_out_valid pix_out_sof pix_out_sol]
for {set bit 0} {$bit < 124} {incr bit} {
    lappend names "pix_out_data\[$bit\]"
}
set layer [$tech findLayer met3]
set grid [$block findTrackGrid $layer]
set tracks [$grid getGridY]
set pitch [expr {4 * [$layer getPitch]}]
set length [expr {[llength $names] * $pitch}]
set third [expr {[$die yMin] + ([$die yMax] - [$die yMin]) / 3}]
set first [expr {$third - $length - 10 * $micron}]
set start [lindex $tracks [lsearch -sorted -integer -bisect $tracks $first]]
set width [expr {double([$layer getWidth]) / $micron}]
set east [expr {double([$die xMax]) / $micron}]

set moved {}
foreach name $names {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set old_y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict set moved $name [list $net $old_y $start]
    place_pin -pin_name $name -layer met3 -location [list $east [expr {double($start) / $micron}]] \
        -pin_size [list 2.0 $width] -force_to_die_boundary
    incr start $pitch
}

# repeaters
# Each output net runs from its port buffer at the old pin down the east strip to the new pin.
# A buf_4 every 300 um keeps the slew within the limit on that length of met3 and met4 (at ss
# about 0.36 ns into 80 fF, by the Liberty tables). Release 1.0 had
# a buf_8 there, which took twice the internal power (sign-off's power report: revision B's 254
# repeaters added 0.39 mW on the workload). The port
# keeps its own net, which the last repeater drives, and the port buffer drives a new net. A
# port on a net of another name is written out with the old net still named as the port, so that
# the port buffer and the last repeater fight (revision B's trial on run r07).
set repeater_master [$db findMaster sky130_fd_sc_hd__buf_4]
set spacing [expr {300 * $micron}]
set column [expr {[$core xMax] - 12 * $micron}]
set added 0
dict for {name entry} $moved {
    lassign $entry net old_y new_y
    set stem "revb_[regsub -all {[^A-Za-z0-9]} $name _]"
    set drop [expr {$old_y - $new_y}]
    set count [expr {max(1, int(ceil(double(abs($drop)) / $spacing)))}]
    set upstream [odb::dbNet_create $block "${stem}_in"]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        if {[$iterm isOutputSignal]} {
            $iterm connect $upstream
        } else {
            utl::error FLW 942 "revision B: $name has a load inside the block ([[$iterm getInst] getName])"
        }
    }
    for {set index 1} {$index <= $count} {incr index} {
        set tag "${stem}_$index"
        set repeater [odb::dbInst_create $block $repeater_master $tag]
        if {$index < $count} {
            set downstream [odb::dbNet_create $block "${tag}_out"]
        } else {
            set downstream $net
        }
        [$repeater findITerm A] connect $upstream
        [$repeater findITerm X] connect $downstream
        set y [expr {$old_y - $drop * ($index - 0.5) / $count}]
        $repeater setLocation $column [expr {int($y)}]
        $repeater setPlacementStatus PLACED
        set upstream $downstream
        incr added
    }
}
utl::info FLW 940 "revision B: $added repeaters on [dict size $moved] output nets"
global_connect

detailed_placement
check_placement -verbose

# Base cells return to their own status, the repeaters stay where legalizing put them.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $base_status $name]} {
        $inst setPlacementStatus [dict get $base_status $name]
    }
}

# The output nets lose their wires, since their pins moved or a repeater now loads them. So do
# the nets of every cell within 5 um of a repeater: on r06's database the incremental route
# stopped on such a neighbour's pin, whose access point a repeater now covered (DRT-1231).
set dirty {}
dict for {name entry} $moved {
    dict set dirty [[lindex $entry 0] getName] 1
}
set reach [expr {5 * $micron}]
set repeaters {}
foreach inst [$block getInsts] {
    if {[string match "revb_*" [$inst getName]]} {
        lappend repeaters [$inst getBBox]
    }
}
set band_x0 [tcl::mathfunc::min {*}[lmap box $repeaters {$box xMin}]]
set band_y0 [tcl::mathfunc::min {*}[lmap box $repeaters {$box yMin}]]
set band_x1 [tcl::mathfunc::max {*}[lmap box $repeaters {$box xMax}]]
set band_y1 [tcl::mathfunc::max {*}[lmap box $repeaters {$box yMax}]]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] || [$box xMax] + $reach < $band_x0 || [$box xMin] - $reach > $band_x1
            || [$box yMax] + $reach < $band_y0 || [$box yMin] - $reach > $band_y1} {
        continue
    }
    foreach repeater $repeaters {
        if {[$box xMax] + $reach > [$repeater xMin] && [$box xMin] - $reach < [$repeater xMax]
                && [$box yMax] + $reach > [$repeater yMin] && [$box yMin] - $reach < [$repeater yMax]} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    dict set dirty [$net getName] 1
                }
            }
            break
        }
    }
}
foreach name [dict keys $dirty] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::info FLW 941 "revision B: [dict size $dirty] nets to route again"
global_route -end_incremental

estimate_parasitics -global_routing
report_checks -path_delay max -to [get_ports pix_out_*] -format full_clock_expanded -digits 3
report_checks -path_delay min -to [get_ports pix_out_*] -digits 3
report_check_types -max_slew -max_capacitance -violators

set route_args [list -output_drc $::env(REPORTS_DIR)/revb_route_drc.rpt -verbose 1]
if {[info exists ::env(OR_SEED)]} {
    lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args

# The long output nets can break the antenna rule once routed.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/revb_antennas.log

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(ECO_RESULT)
write_sdc -no_timestamp [file rootname $::env(ECO_RESULT)].sdc
