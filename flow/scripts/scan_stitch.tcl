set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16
set clocks {pix_clk hclk}

# scan registers by clock and edge
set total 0
foreach clock $clocks {
    foreach edge {fall rise} {
        set found($clock,$edge) {}
        foreach cell [all_registers -cells -edge_triggered -${edge}_clock $clock] {
            set inst [sta::sta_to_db_inst $cell]
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            if {[$inst findITerm SCD] eq "NULL"} {
                utl::error FLW 930 "scan: [$inst getName] is no scan register"
            }
            lappend found($clock,$edge) $inst
            set clock_of($inst) $clock
            set falling($inst) [expr {$edge eq "fall"}]
        }
        incr total [llength $found($clock,$edge)]
    }
}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && ![info exists clock_of($inst)]} {
        utl::error FLW 931 "scan: [$inst getName] has no clock"
    }
}

# synchronizer first stages
# A register whose data comes straight from a register of the other clock, or from a tie cell
# (a reset synchronizer), and whose output feeds only the data pin of one register of its own
# clock, is a synchronizer's first stage. No chain ends on one, because scan_out would then load
# a stage that must feed only the next.
foreach inst [array names clock_of] {
    set foreign 0
    set net [[$inst findITerm D] getNet]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            set driver [$iterm getInst]
            if {[$iterm getIoType] eq "OUTPUT" && ([string match *__conb_* [[$driver getMaster] getName]] ||
                ([info exists clock_of($driver)] && $clock_of($driver) ne $clock_of($inst)))} {
                set foreign 1
            }
        }
    }
    set net [[$inst findITerm Q] getNet]
    if {!$foreign || $net eq "NULL" || [llength [$net getBTerms]]} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend loads $iterm
        }
    }
    set next [[lindex $loads 0] getInst]
    if {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D" &&
        [info exists clock_of($next)] && $clock_of($next) eq $clock_of($inst)} {
        set first_stage($inst) 1
    }
}

# chains per clock
# Each clock gets chains in proportion to its registers, one at least, and the pixel clock's
# chains take the lower port numbers.
set pixel_count [expr {[llength $found(pix_clk,rise)] + [llength $found(pix_clk,fall)]}]
set pixel_chains [expr {min($chain_count - 1, max(1, round(double($chain_count) * $pixel_count / $total)))}]
set chains(pix_clk) $pixel_chains
set chains(hclk) [expr {$chain_count - $pixel_chains}]

# order by location
# The registers of a clock are ordered up and down 20 um columns from west to east, and the order
# is cut into chains whose lengths differ by one at most. Falling-edge registers lead their chain,
# so that a rising-edge register never feeds one within a shift cycle.
set column [expr {20 * [$block getDbUnitsPerMicron]}]
set port 0
set report {}
foreach clock $clocks {
    set keyed {}
    foreach inst [concat $found($clock,fall) $found($clock,rise)] {
        lassign [$inst getLocation] x y
        set band [expr {$x / $column}]
        lappend keyed [list $band [expr {$band % 2 ? -$y : $y}] $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    set size [llength $ordered]
    for {set chain 0} {$chain < $chains($clock)} {incr chain} {
        set members [lrange $ordered [expr {$chain * $size / $chains($clock)}] [expr {($chain + 1) * $size / $chains($clock) - 1}]]
        set leading {}
        set trailing {}
        foreach inst $members {
            if {$falling($inst)} {
                lappend leading $inst
            } else {
                lappend trailing $inst
            }
        }
        set members [concat $leading $trailing]

        # no chain ends on a synchronizer first stage
        set last [expr {[llength $members] - 1}]
        for {set index $last} {$index >= 0} {incr index -1} {
            set inst [lindex $members $index]
            if {![info exists first_stage($inst)] && $falling($inst) == $falling([lindex $members $last])} {
                break
            }
        }
        if {$index < 0} {
            utl::error FLW 932 "scan: chain $port can only end on a synchronizer first stage"
        }
        set members [lreplace $members $index $index]
        lappend members $inst

        # stitch
        set previous [[$block findBTerm "scan_in\[$port\]"] getNet]
        foreach inst $members {
            [$inst findITerm SCD] connect $previous
            set previous [[$inst findITerm Q] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName].scan_q"]
                [$inst findITerm Q] connect $previous
            }
        }

        # scan_out drive
        # The port's tie cell goes, and a buffer beside the last register drives the port.
        set output [[$block findBTerm "scan_out\[$port\]"] getNet]
        foreach iterm [$output getITerms] {
            set tie [$iterm getInst]
            $iterm disconnect
            set used 0
            foreach other [$tie getITerms] {
                if {[$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL"} {
                    set used 1
                }
            }
            if {!$used} {
                odb::dbInst_destroy $tie
            }
        }
        set buffer [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__buf_2] "scan_out_buffer_$port"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm X] connect $output
        $buffer setLocation {*}[$inst getLocation]
        $buffer setPlacementStatus PLACED

        lappend report [format "scan_in\[%d\] scan_out\[%d\] %s %d" $port $port $clock [llength $members]]
        incr port
    }
}
global_connect

set channel [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $channel [join $report "\n"]
close $channel
utl::info FLW 933 "scan: $total registers in $chain_count chains, $chains(pix_clk) on pix_clk and $chains(hclk) on hclk"
