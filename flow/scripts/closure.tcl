# Run through the flow's 'run' target with CLOSURE_START (the routed final database),
# CLOSURE_SPEF_SLOW and CLOSURE_SPEF_FAST (sign-off's extraction of that database at the slow
# and fast corners) and CLOSURE_RESULT set, and CLOSURE_ROUND 2 or 3 for a later round on the
# round before's routed result. Writes the repaired database for the flow's final report and GDS.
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
            if {[dict exists $::lfm_registers $cell]} {
                continue
            }
            set instance [get_cells $cell]
            set master [get_property $instance ref_name]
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
# The repairs size no register. A register's reset and scan nets reach hundreds of registers, and
# a net whose wires are destroyed is routed again whole: on run r10 the path-grouped sizing sized
# up two registers of u_cfg_sync (sdfrtp_1 to sdfrtp_2), and the incremental route of their reset
# net stopped with DRT-1231 on another register of that net (next_ratio_v[7], RESET_B), as it
# had on run r09. Every flip-flop, latch and clock-gate cell is left out of the resizer's choice,
# and the path-grouped sizing skips the registers. (Held as don't-touch instead, the registers
# stopped repair_design with RSZ-3006 on run r09, since it then could not buffer their inputs.)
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
# The second round starts from the first one's result, whose output nets already have them.
set round [expr {[info exists ::env(CLOSURE_ROUND)] ? $::env(CLOSURE_ROUND) : 1}]
utl::info FLW 979 "closure: round $round"
# The repairs time a net that they create with wire-load estimates (EST-0027), so a small buffer
# that they add can meet its routed net much heavier: on run r10 a clkbuf_1 of the first round
# drove 102 fF in 1.5 ns once routed, and a third round that left 20% of the slew limit free
# added 44 cells, whose routed nets then broke the slew limit on 32 pins. From the third round
# on, no buffer smaller than a 4 is used, so that a buffer that a round adds or resizes drives
# what its net turns out to be.
if {$round >= 3} {
    set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__buf_1 */sky130_fd_sc_hd__buf_2 */sky130_fd_sc_hd__clkbuf_1
        */sky130_fd_sc_hd__clkbuf_2}]
}
if {$round == 1} {
    lfm_port_repeaters
    lfm_figures "after the output repeaters"
}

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
# repair_design leaves an SRAM output pin over the macro's limit, since it does not buffer a net
# at a macro's pin (run r09: u_state_banks/u_bank_b2/u_macro/dout0[19]; run r10 after the first
# round's route: u_tile_stats/u_psum1/u_macro/dout0[6], 29.5 fF for 27.56).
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
    set net [$block findNet $name]
    set pins [llength [$net getITerms]]
    if {$pins > 50} {
        set cells {}
        foreach iterm [$net getITerms] {
            set cell [[$iterm getInst] getName]
            if {[dict exists $changed $cell]} {
                lappend cells "$cell ([dict get $changed $cell])"
            }
        }
        utl::info FLW 977 "closure: net $name of $pins pins routed again for [join $cells {, }]"
    }
    set wire [$net getWire]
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
# The incremental route can stop with DRT-1231, a pin of a net routed again that has no access
# point among the wires that stay (run r09 in seven tries, run r10 once). Then every signal net
# loses its wires, keeps its global-route guide, and the detailed route runs over the whole
# block, which computes every pin's access before it routes.
utl::teeStringBegin
set failed [catch {detailed_route {*}$route_args} message]
set text [utl::teeStringEnd]
if {$failed} {
    if {![regexp {DRT-1231} $text]} {
        error $message
    }
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    utl::info FLW 978 "closure: the incremental route stopped on a pin without access point; $count nets lose their wires and the whole block is routed again on its guides"
    detailed_route {*}$route_args
}

# Rerouted long nets can break the antenna rule again.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/closure_antennas.log

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(CLOSURE_RESULT)
write_sdc -no_timestamp [file rootname $::env(CLOSURE_RESULT)].sdc
