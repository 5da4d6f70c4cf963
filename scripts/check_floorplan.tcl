# usage: CHECK_ODB=build/lfm/results/sky130hd/lfm/base/3_place.odb openroad -exit -no_init scripts/check_floorplan.tcl
# Utilization is held on a floorplan database only, and the scan chains on a placed one.

set root [file normalize [file join [file dirname [info script]] ..]]
set failures 0
proc check {condition message} {
    global failures
    if {$condition} {
        puts "PASS $message"
    } else {
        puts "FAIL $message"
        incr failures
    }
}

if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
    puts "FAIL no database: set CHECK_ODB"
    exit 1
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set placed [regexp {/[3-6]_[^/]*\.odb$} $::env(CHECK_ODB)]
proc um {value} {
    return [format %.2f [expr {double($value) / $::micron}]]
}

# flow settings
set channel [open [file join $root flow config.mk]]
set settings [read $channel]
close $channel
foreach {name value} {LFM_UTILIZATION 46 LFM_ASPECT_RATIO 2 MIN_ROUTING_LAYER met1 MAX_ROUTING_LAYER met4} {
    check [regexp -line "^export $name = $value\\s*$" $settings] "flow setting $name = $value"
}

# outline
set die_width [expr {[$die xMax] - [$die xMin]}]
set die_height [expr {[$die yMax] - [$die yMin]}]
check [expr {abs($die_width - 2.0 * $die_height) <= 0.001 * $die_width}] \
    "die [um $die_width] x [um $die_height] um is 2:1"
set core_area [expr {double([$core dx]) * [$core dy]}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isFiller]} {
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
}
set utilization [expr {100.0 * $used / $core_area}]
if {$placed} {
    puts [format "INFO utilization %.2f%% after placement" $utilization]
} else {
    check [expr {abs($utilization - 46.0) <= 1.0}] [format "utilization %.2f%% is 46%% within one point" $utilization]
}

# macros
proc lfm_macro {block master pattern} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp "(^|\[./\])${pattern}\[./\]" [$inst getName]]} {
            lappend found $inst
        }
    }
    check [expr {[llength $found] == 1}] "one $master matches $pattern"
    return [lindex $found 0]
}
set bank sky130_sram_2kbyte_1rw1r_32x512_8
set psum sky130_sram_1kbyte_1rw1r_32x256_8
set north {}
set south {}
foreach index {0 1 2 3} {
    lappend north [lfm_macro $block $bank u_bank_a$index]
    lappend south [lfm_macro $block $bank u_bank_b$index]
}
lappend north [lfm_macro $block $psum u_psum0]
lappend south [lfm_macro $block $psum u_psum1]
if {$failures} {
    puts "FAIL check_floorplan: $failures failures"
    exit 1
}

set gcell [expr {round(6.9 * $micron)}]
foreach row [list $north $south] edge {north south} orient {R0 MX} {
    set west [$core xMin]
    foreach inst $row {
        set name [$inst getName]
        set box [$inst getBBox]
        check [expr {[$inst getOrient] eq $orient && [$inst isFixed]}] "$name is fixed in $orient"
        check [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}] \
            "$name lies in the core"
        if {$edge eq "north"} {
            set standoff [expr {[$core yMax] - [$box yMax]}]
            set phase [expr {[$box yMin] % $gcell}]
            set wanted [expr {round(6.1 * $micron)}]
        } else {
            set standoff [expr {[$box yMin] - [$core yMin]}]
            set phase [expr {[$box yMax] % $gcell}]
            set wanted [expr {round(0.8 * $micron)}]
        }
        check [expr {$standoff >= 0 && $standoff < $gcell}] "$name stands [um $standoff] um off the $edge core edge"
        check [expr {$phase == $wanted}] "$name corridor edge at [um $phase] um in its routing cell"
        set gap [expr {[$box xMin] - $west}]
        set least [expr {$inst eq [lindex $north 3] ? 100 : 50}]
        check [expr {$gap >= $least * $micron}] "$name has [um $gap] um to the west (at least $least)"
        set west [$box xMax]
    }
}
set strip [expr {[$core xMax] - [[[lindex $south end] getBBox] xMax]}]
check [expr {$strip >= 120 * $micron}] "east strip [um $strip] um wide (at least 120)"

# keep-outs
# Hard blockages fill the rows of the east strip between its taps, and the channel ends beside
# port 1, one row each. No standard cell may lie in one once placed; tie cells stand at their
# loads until the placer moves them.
set hard {}
set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        incr soft
    } else {
        lappend hard [$blockage getBBox]
    }
}
set last [[lindex $south end] getBBox]
set strip_x0 [$last xMax]
set strip_y1 [$last yMax]
foreach inst $south {
    set strip_y1 [expr {max($strip_y1, [[$inst getBBox] yMax])}]
}
set covered {}
foreach box $hard {
    if {[$box xMin] >= $strip_x0 && [$box yMax] <= $strip_y1} {
        dict incr covered [$box yMin] [expr {[$box xMax] - [$box xMin]}]
    }
}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP" && [$box xMin] >= $strip_x0 && [$box yMax] <= $strip_y1} {
        dict incr covered [$box yMin] [expr {[$box xMax] - [$box xMin]}]
    }
}
# The lowest ten rows are the strip's foot, which global routing opens (strip_foot.tcl).
set open_rows 0
set strip_rows 0
set foot_y [expr {[$core yMin] + 10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $strip_x0 || [$box yMax] > $strip_y1 || [$box yMin] < $foot_y} {
        continue
    }
    incr strip_rows
    set length [expr {[$box xMax] - max([$box xMin], $strip_x0)}]
    if {![dict exists $covered [$box yMin]] || [dict get $covered [$box yMin]] < $length} {
        incr open_rows
    }
}
check [expr {$strip_rows > 0 && $open_rows == 0}] "hard blockages and taps fill all $strip_rows rows of the east strip above its foot ($open_rows open)"
check [expr {$soft >= 10}] "$soft soft blockages at the channel mouths"
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_bottoms {}
foreach row [$block getRows] {
    dict set row_bottoms [[$row getBBox] yMin] 1
}
set by_row {}
foreach area $hard {
    foreach bottom [dict keys $row_bottoms] {
        if {$bottom < [$area yMax] && $bottom + $row_height > [$area yMin]} {
            dict lappend by_row $bottom $area
        }
    }
}
set intruders {}
foreach inst [expr {$placed ? [$block getInsts] : {}}] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    if {![dict exists $by_row [$box yMin]]} {
        continue
    }
    foreach area [dict get $by_row [$box yMin]] {
        if {[$box xMin] < [$area xMax] && [$box xMax] > [$area xMin]} {
            lappend intruders [$inst getName]
            break
        }
    }
}
check [expr {[llength $intruders] == 0}] "no cell in a hard blockage [lrange $intruders 0 4]"

# pins
proc lfm_side {box die} {
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    return none
}
set third [expr {$die_height / 3}]
set a2 [[lindex $north 2] getBBox]
set a3 [[lindex $north 3] getBBox]
set channels {}
set west [$core xMin]
foreach inst $south {
    lappend channels [list $west [[$inst getBBox] xMin]]
    set west [[$inst getBBox] xMax]
}
set misplaced {}
set tech [[ord::get_db] getTech]
set top_layer [[$tech findLayer met4] getRoutingLevel]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set pins [$bterm getBPins]
    if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] == 0} {
        lappend misplaced "$name unplaced"
        continue
    }
    set shape [lindex [[lindex $pins 0] getBoxes] 0]
    set box [[lindex $pins 0] getBBox]
    set side [lfm_side $box $die]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set middle_third [expr {$y >= [$die yMin] + $third && $y <= [$die yMax] - $third}]
    if {[[$shape getTechLayer] getRoutingLevel] > $top_layer} {
        lappend misplaced "$name above met4"
    }
    if {[regexp {^(pix_in_|pix_rst_n)} $name]} {
        set good [expr {$side eq "west" && $middle_third}]
    } elseif {[regexp {^pix_out_} $name]} {
        set good [expr {$side eq "east" && $middle_third}]
    } elseif {[regexp {^h} $name]} {
        set good [expr {$side eq "north" && $x > [$a2 xMax] && $x < [$a3 xMin]}]
    } elseif {$name eq "pix_clk"} {
        set good 0
        foreach span $channels {
            if {$side eq "south" && $x > [lindex $span 0] && $x < [lindex $span 1]} {
                set good 1
            }
        }
    } elseif {[regexp {^(scan_|test_mode)} $name]} {
        set good [expr {$side eq "south" && $x > [$last xMax] && $x < [$core xMax]}]
    } else {
        set good 0
    }
    if {!$good} {
        lappend misplaced "$name on the $side edge"
    }
}
check [expr {[llength $misplaced] == 0}] "every port on its edge and in its place [lrange $misplaced 0 4]"

# Signal wires above met4 are sign-off's routing check (its top layer), and not repeated here.

# scan chains
# Each chain is traced from its scan_in port through SCD and Q, past buffers, to its scan_out
# port. Its clock is the port that its registers' clock pins trace back to.
proc lfm_loads {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found $bterm
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] ne "SIGNAL"} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[regexp {__(buf|clkbuf|dlygate|clkdlybuf)} [$master getName]]} {
                foreach other [[$iterm getInst] getITerms] {
                    if {[$other getIoType] eq "OUTPUT" && [$other getNet] ne "NULL"} {
                        lappend pending [$other getNet]
                    }
                }
            } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found $iterm
            }
        }
    }
    return $found
}
proc lfm_clock_root {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return none
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach other [$net getITerms] {
            if {[$other getIoType] eq "OUTPUT"} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "NULL"} {
            return none
        }
        set iterm [$driver findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$driver findITerm A]
        }
        if {$iterm eq "NULL"} {
            return none
        }
    }
    return none
}

if {$placed} {
    set registers 0
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] ne "NULL"} {
            incr registers
        }
    }
    set lengths {}
    set problems {}
    set seen 0
    for {set port 0} {$port < 16} {incr port} {
        set bterm [$block findBTerm "scan_in\[$port\]"]
        set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
        set length 0
        set roots {}
        set end ""
        while {$net ne "NULL" && $length <= $registers} {
            set loads [lfm_loads $net]
            if {[llength $loads] != 1} {
                lappend problems "scan_in\[$port\] chain forks or stops after $length registers"
                break
            }
            set load [lindex $loads 0]
            if {[string match *BTerm* $load]} {
                set end [$load getName]
                break
            }
            set inst [$load getInst]
            incr length
            dict incr roots [lfm_clock_root $inst]
            set net [[$inst findITerm Q] getNet]
        }
        incr seen $length
        if {$end ne "scan_out\[$port\]"} {
            lappend problems "scan_in\[$port\] ends at '$end'"
        }
        if {[dict size $roots] != 1} {
            lappend problems "scan_in\[$port\] spans clocks [dict keys $roots]"
        }
        dict lappend lengths [lindex [dict keys $roots] 0] $length
    }
    check [expr {[llength $problems] == 0}] "16 chains from scan_in to scan_out, one clock each [lrange $problems 0 3]"
    check [expr {$seen == $registers}] "the chains hold all $registers scan registers ($seen found)"
    dict for {clock counts} $lengths {
        set counts [lsort -integer $counts]
        check [expr {[lindex $counts end] - [lindex $counts 0] <= 1}] "$clock chains balanced: $counts"
    }
}

if {$failures} {
    puts "FAIL check_floorplan: $failures failures"
    exit 1
}
puts "PASS check_floorplan"
