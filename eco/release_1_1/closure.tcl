# Run through the flow's 'run' target with CLOSURE_START (the routed final database),
# CLOSURE_SPEF_SLOW and CLOSURE_SPEF_FAST (sign-off's extraction of that database at the slow
# and fast corners) and CLOSURE_RESULT set. Writes the repaired database for the flow's final
# report and GDS.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLOSURE_START)
set ::clock_tree_built 1
read_sdc $::env(LFM_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# sign-off's parasitics
# The flow's estimates and its own extraction missed sign-off's setup slack by 0.41 ns on run
# r06, so the repairs time the layout with sign-off's own extraction. Nets that a repair
# changes are estimated from the global route.
read_spef -corner slow $::env(CLOSURE_SPEF_SLOW)
read_spef -corner fast $::env(CLOSURE_SPEF_FAST)

proc lfm_figures {label} {
    set setup [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] slack]
    set hold [get_property [lindex [find_timing_paths -path_delay min -sort_by_slack] 0] slack]
    utl::info FLW 960 [format "closure %s: setup %.3f ns (tns %.3f), hold %.3f ns, slew misses %d, capacitance misses %d" \
        $label $setup [expr {1e9 * [sta::total_negative_slack_cmd max]}] $hold \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
lfm_figures "with sign-off's parasitics"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# failing paths by shared cells
# Cells that many failing paths pass through are listed with the number of paths and their summed
# deficit, so that the run record can compare them with what the repair changed.
proc lfm_shared_cells {count} {
    set weight {}
    set paths 0
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0] {
        set slack [get_property $path_end slack]
        incr paths
        set seen {}
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            set cell [get_full_name [get_cells -of_objects $pin]]
            if {[dict exists $seen $cell]} {
                continue
            }
            dict set seen $cell 1
            dict incr weight "$cell paths" 1
            dict set weight "$cell deficit" [expr {([dict exists $weight "$cell deficit"] ? [dict get $weight "$cell deficit"] : 0.0) - $slack}]
        }
    }
    set rows {}
    dict for {key value} $weight {
        lassign $key cell kind
        if {$kind eq "paths"} {
            lappend rows [list $cell $value [dict get $weight "$cell deficit"]]
        }
    }
    utl::info FLW 961 "closure: $paths failing endpoints"
    set top [lrange [lsort -real -decreasing -index 2 $rows] 0 [expr {$count - 1}]]
    foreach row $top {
        lassign $row cell count deficit
        utl::info FLW 962 [format "closure: shared cell %s (%s) on %d failing paths, deficit %.3f ns" \
            $cell [get_property [get_cells $cell] ref_name] $count $deficit]
    }
    return $top
}
lfm_shared_cells 20

proc lfm_failing {} {
    return [llength [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 -slack_max 0.0]]
}

# the next drive strength of a cell's own kind
proc lfm_larger {master} {
    if {![regexp {^(.*_)([0-9]+)$} $master -> stem drive]} {
        return ""
    }
    set best ""
    set best_drive 0
    foreach cell [get_lib_cells -quiet */${stem}*] {
        set name [get_name $cell]
        if {[regexp "^[string map {. \\.} $stem](\[0-9\]+)\$" $name -> size] && $size > $drive
                && ($best eq "" || $size < $best_drive) && ![get_property $cell dont_use]} {
            set best $name
            set best_drive $size
        }
    }
    return $best
}

# path-grouped sizing
# The cells that carry most of the failing paths' deficit are sized up first, one size at a time.
# A change that does not reduce the total negative slack is taken back. Each change is logged with
# the paths that it was expected to clear and the failing endpoints that it cleared.
proc lfm_grouped_sizing {rounds count} {
    for {set round 0} {$round < $rounds} {incr round} {
        set changes 0
        foreach row [lfm_shared_cells $count] {
            lassign $row cell paths deficit
            set instance [get_cells $cell]
            set master [get_property $instance ref_name]
            if {[dict exists $::lfm_registers $cell]} {
                continue
            }
            set larger [lfm_larger $master]
            if {$larger eq ""} {
                continue
            }
            set tns [sta::total_negative_slack_cmd max]
            set failing [lfm_failing]
            replace_cell $instance [lindex [get_lib_cells */$larger] 0]
            if {[sta::total_negative_slack_cmd max] <= $tns} {
                replace_cell $instance [lindex [get_lib_cells */$master] 0]
                continue
            }
            incr changes
            utl::info FLW 965 [format "closure: %s %s to %s, expected %d paths, cleared %d endpoints, tns %.3f to %.3f ns" \
                $cell $master $larger $paths [expr {$failing - [lfm_failing]}] [expr {1e9 * $tns}] \
                [expr {1e9 * [sta::total_negative_slack_cmd max]}]]
        }
        if {$changes == 0 || [lfm_failing] == 0} {
            break
        }
    }
}

# registers
# The repairs size no register. On run r09 the path-grouped sizing had sized up two registers of
# u_cfg_sync (sdfrtp_2 to sdfrtp_4), whose reset net, routed again for them, then stopped the
# incremental route with DRT-1231 on other registers of that net in every try; release 1.0's
# closure had sized no register. Every flip-flop and latch cell is left out of the resizer's
# choice, and the path-grouped sizing skips the registers. (Held as don't-touch instead, the
# registers stopped repair_design with RSZ-3006, since it then could not buffer their inputs.)
set ::lfm_registers {}
foreach cell [all_registers -cells] {
    dict set ::lfm_registers [get_full_name $cell] 1
}
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__df* */sky130_fd_sc_hd__sdf* */sky130_fd_sc_hd__edf*
    */sky130_fd_sc_hd__sedf* */sky130_fd_sc_hd__dlx* */sky130_fd_sc_hd__dlr* */sky130_fd_sc_hd__sdlclkp*
    */sky130_fd_sc_hd__dlclkp*}]
utl::info FLW 976 "closure: [dict size $::lfm_registers] registers, none of them sized"

# repairs
# Every base cell is locked, so that only new and resized cells move when the changes are
# legalized.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
remove_fillers
global_route -start_incremental
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {NONE UNPLACED}} {
        $inst setPlacementStatus LOCKED
    }
}

# long output nets
# The scan chains end at port buffers that the placer left beside the last register of each
# chain, 1.6 to 2.9 mm from the scan_out pins in the die's south-east corner (run r08), and
# repair_design did not buffer those nets on sign-off's parasitics: scan_out[1] kept 2.16 ns of
# slew at ss. An output net whose driver stands more than 600 um from its pin gets a buf_8 every
# 300 um or less, the spacing of revision B's repeaters, along the corridor to the east strip's
# column and down it toward the pin. Where the strip's blockages hold a repeater off,
# legalization puts it in the nearest free rows, at the corridor's east end. The port keeps its
# own net, which the last repeater drives.
proc lfm_port_repeaters {} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
    set spacing [expr {300 * $micron}]
    set column [expr {[$core xMax] - 12 * $micron}]
    set added 0
    set nets 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} {
            continue
        }
        set net [$bterm getNet]
        set box [$bterm getBBox]
        set px [expr {([$box xMin] + [$box xMax]) / 2}]
        set py [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || [llength [$net getITerms]] != 1} {
            continue
        }
        lassign [[$driver getInst] getLocation] dx dy
        if {abs($px - $dx) + abs($py - $dy) <= 600 * $micron} {
            continue
        }
        # the path: east along the driver's row to the strip's column, then along the column
        set across [expr {abs($column - $dx)}]
        set length [expr {$across + abs($py - $dy)}]
        set count [expr {int($length / $spacing)}]
        set stem "closure_[regsub -all {[^A-Za-z0-9]} [$bterm getName] _]"
        set upstream [odb::dbNet_create $block "${stem}_in"]
        $driver disconnect
        $driver connect $upstream
        for {set index 1} {$index <= $count} {incr index} {
            set repeater [odb::dbInst_create $block $master "${stem}_$index"]
            if {$index < $count} {
                set downstream [odb::dbNet_create $block "${stem}_${index}_out"]
            } else {
                set downstream $net
            }
            [$repeater findITerm A] connect $upstream
            [$repeater findITerm X] connect $downstream
            set step [expr {double($length) * $index / ($count + 1)}]
            if {$step <= $across} {
                set x [expr {$dx + ($column > $dx ? 1 : -1) * $step}]
                set y $dy
            } else {
                set x $column
                set y [expr {$dy + ($py > $dy ? 1 : -1) * ($step - $across)}]
            }
            $repeater setLocation [expr {int($x)}] [expr {int($y)}]
            $repeater setPlacementStatus PLACED
            set upstream $downstream
            incr added
        }
        incr nets
    }
    global_connect
    utl::info FLW 966 "closure: $added repeaters on $nets output nets"
}
lfm_port_repeaters
lfm_figures "after the output repeaters"

# antenna pins left by the flow's router
# The flow's last antenna rounds on run r09 left one gate pin over the met1 side-area ratio,
# on a net that already had a diode elsewhere, which the router's own repair leaves alone
# (GRT-0243). Each gate pin that check_antennas still reports gets a diode of its own beside it;
# as an added cell, its net is routed again below.
proc lfm_antenna_diodes {} {
    set block [ord::get_db_block]
    set report [file join $::env(REPORTS_DIR) closure_antennas_before.log]
    if {[check_antennas -report_file $report] == 0} {
        utl::info FLW 970 "closure: 0 antenna diodes"
        return
    }
    set channel [open $report]
    set lines [split [read $channel] "\n"]
    close $channel
    set pins {}
    set net ""
    set pin ""
    foreach line $lines {
        if {[regexp {^Net: (\S+)} $line -> net]} {
            set pin ""
        } elseif {[regexp {^\s+Pin:\s+(\S+)/(\S+) } $line -> inst_name mterm]} {
            set pin [list $net $inst_name $mterm]
        } elseif {[string match *VIOLATED* $line]} {
            if {$pin eq ""} {
                utl::error FLW 967 "closure: a violation in $report names no pin"
            }
            dict set pins $pin 1
        }
    }
    if {![dict size $pins]} {
        utl::error FLW 971 "closure: check_antennas found violations, and $report names none"
    }
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
    set index 0
    foreach key [dict keys $pins] {
        lassign $key net_name inst_name mterm
        set net [$block findNet $net_name]
        set inst [$block findInst $inst_name]
        if {$net eq "NULL" || $inst eq "NULL"} {
            utl::error FLW 968 "closure: antenna pin $inst_name/$mterm on $net_name is not in the database"
        }
        set diode [odb::dbInst_create $block $master "closure_antenna_$index"]
        lassign [$inst getLocation] x y
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm DIODE] connect $net
        utl::info FLW 969 "closure: diode closure_antenna_$index for $inst_name/$mterm on $net_name"
        incr index
    }
    global_connect
    utl::info FLW 970 "closure: $index antenna diodes"
}
lfm_antenna_diodes

# Electrical repair runs again while it lowers the count of slew and capacitance misses: on run
# r07 one round left 207 of sign-off's 1,206 slew misses.
proc lfm_electrical {label} {
    for {set round 1} {$round <= 3} {incr round} {
        set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
        if {$misses == 0} {
            break
        }
        repair_design -slew_margin 10 -cap_margin 10
        lfm_figures "after repair_design, $label round $round"
        if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] >= $misses} {
            break
        }
    }
}
lfm_electrical "first"

# SRAM outputs over their capacitance limit
# repair_design left one SRAM output pin on run r09 over the macro's 30 fF limit
# (u_state_banks/u_bank_b2/u_macro/dout0[19]), since it does not buffer a net at a macro's pin.
# Each macro output pin that the checker still names gets a buf_2 beside it, which takes the net
# and leaves the pin only the short wire to its input.
proc lfm_macro_outputs {} {
    set block [ord::get_db_block]
    with_output_to_variable report {
        report_check_types -max_capacitance -violators
    }
    set buffers 0
    foreach line [split $report "\n"] {
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> pin_name]} {
            continue
        }
        if {![regexp {^(.*)/([^/]+)$} $pin_name -> inst_name mterm]} {
            continue
        }
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
            continue
        }
        set iterm [$inst findITerm [string map {\\ {}} $mterm]]
        if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
            utl::error FLW 972 "closure: $pin_name is not an output pin of a macro"
        }
        set net [$iterm getNet]
        set stem "closure_macro_out_$buffers"
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] $stem]
        set pin_net [odb::dbNet_create $block ${stem}_in]
        $iterm disconnect
        $iterm connect $pin_net
        [$buffer findITerm A] connect $pin_net
        [$buffer findITerm X] connect $net
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [$inst getLocation] x y
        }
        $buffer setLocation [expr {int($x)}] [expr {int($y)}]
        $buffer setPlacementStatus PLACED
        utl::info FLW 973 "closure: $stem on $pin_name"
        incr buffers
    }
    global_connect
    utl::info FLW 974 "closure: $buffers buffers at macro output pins"
}
lfm_macro_outputs
lfm_figures "after the macro output buffers"
lfm_grouped_sizing 3 10
lfm_figures "after path-grouped sizing"
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 500
lfm_figures "after setup repair"
lfm_electrical "after setup repair"
repair_timing -hold -hold_margin 0.05
lfm_figures "after hold repair"

# legal places
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        dict set changed $name added
        $inst setPlacementStatus PLACED
    } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        dict set changed $name resized
        $inst setPlacementStatus PLACED
    }
}
# A changed cell keeps a site free on either side, so that it covers no neighbour's pin access.
# It was added on run r09 against a DRT-1231 that it did not remove on its own (see the route
# below).
set_placement_padding -instances [lmap name [dict keys $changed] {get_cells [string map {\\ {}} $name]}] -left 1 -right 1
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] master location orient status
        if {![dict exists $changed $name] && ($location ne [$inst getLocation] || $orient ne [$inst getOrient])} {
            dict set changed $name moved
        }
        $inst setPlacementStatus $status
    }
}
check_placement -verbose
set kinds {}
dict for {name kind} $changed {
    dict incr kinds $kind
}
utl::info FLW 963 "closure: cells [join [lmap {kind count} $kinds {concat $count $kind}] {, }]"

# routing
# The nets of every added, resized or moved cell lose their wires and are routed again.
set dirty {}
dict for {name kind} $changed {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set dirty [$net getName] 1
        }
    }
}
foreach name [dict keys $dirty] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::info FLW 964 "closure: [dict size $dirty] nets to route again"
global_route -end_incremental
global_connect

set route_args [list -output_drc $::env(REPORTS_DIR)/closure_route_drc.rpt -verbose 1]
if {[info exists ::env(OR_SEED)]} {
    lappend route_args -or_seed $::env(OR_SEED)
}
# A pin without an access point
# On run r09 the incremental route stopped three times with DRT-1231 on
# u_cfg_sync/cfg_ratio_v[6]'s RESET_B, a register that no changed cell stands beside (none within
# 10 um), also with the changed cells padded and the nets of every cell within 5 um of them
# routed again; routed again around that one cell, the next try stopped on another register of
# the same reset net, and the wires that the stopped routes had written left thousands of shorts.
# When the router names such a pin, the nets of every cell on the pin's net and of every cell
# within 5 um of one of them lose their wires, as does every net routed again so far, and the
# route runs again, five times at most.
proc lfm_detailed_route {route_args} {
    global dirty
    set block [ord::get_db_block]
    set reach [expr {5 * [$block getDbUnitsPerMicron]}]
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route {*}$route_args} message]
        set text [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        if {$attempt > 5 || ![regexp {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $text -> inst_name mterm]} {
            error $message
        }
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL" || [$inst findITerm [string map {\\ {}} $mterm]] eq "NULL"} {
            error "closure: the router named $inst_name/$mterm, which is not in the database"
        }
        # every cell on the pin's net, and every cell within 5 um of one of them
        set boxes {}
        foreach iterm [[[$inst findITerm [string map {\\ {}} $mterm]] getNet] getITerms] {
            lappend boxes [[$iterm getInst] getBBox]
        }
        set nets {}
        set cells 0
        foreach other [$block getInsts] {
            set other_box [$other getBBox]
            foreach box $boxes {
                if {[$other_box xMax] + $reach > [$box xMin] && [$other_box xMin] - $reach < [$box xMax]
                        && [$other_box yMax] + $reach > [$box yMin] && [$other_box yMin] - $reach < [$box yMax]} {
                    incr cells
                    foreach iterm [$other getITerms] {
                        set net [$iterm getNet]
                        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                            dict set nets [$net getName] $net
                        }
                    }
                    break
                }
            }
        }
        # The failed route may have written wires of the nets that it was routing: every net
        # routed again so far loses its wires once more.
        foreach name [dict keys $dirty] {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                dict set nets $name $net
            }
        }
        dict for {name net} $nets {
            odb::dbWire_destroy [$net getWire]
            dict set dirty $name 1
        }
        utl::info FLW 975 "closure: $inst_name/$mterm had no access point; the wires of [dict size $nets] nets of $cells cells on or within 5 um of its net are routed again"
    }
}
lfm_detailed_route $route_args

# Rerouted long nets can break the antenna rule again.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    lfm_detailed_route $route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/closure_antennas.log

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(CLOSURE_RESULT)
write_sdc -no_timestamp [file rootname $::env(CLOSURE_RESULT)].sdc
