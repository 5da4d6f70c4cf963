source [file join [file dirname [info script]] legalize.tcl]

set ::block [ord::get_db_block]
set ::micron [$::block getDbUnitsPerMicron]

# loads in fF
# The platform estimates clock wires on met3 before routing, at 0.215 fF/um.
set ::wire_capacitance 0.215

proc pin_capacitance {iterm} {
    set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
    if {![info exists ::pin_capacitance($key)]} {
        set pin [lindex [get_lib_pins -quiet */$key] 0]
        set ::pin_capacitance($key) [expr {$pin ne "" ? 1000.0 * [get_property $pin capacitance] : 2.0}]
    }
    return $::pin_capacitance($key)
}

# An item is {iterm x y capacitance}, with x and y in um.
proc item_of {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $iterm [expr {double($x) / $::micron}] [expr {double($y) / $::micron}] [pin_capacitance $iterm]]
}

proc median_point {items} {
    set xs [lsort -real [lmap item $items {lindex $item 1}]]
    set ys [lsort -real [lmap item $items {lindex $item 2}]]
    set middle [expr {[llength $items] / 2}]
    return [list [lindex $xs $middle] [lindex $ys $middle]]
}

# The wire is the rectilinear spanning tree over the pins and a driver at their median.
proc group_load {items} {
    set points [list [median_point $items]]
    set load 0.0
    foreach item $items {
        lappend points [lrange $item 1 2]
        set load [expr {$load + [lindex $item 3]}]
    }
    set count [llength $points]
    set distance [lrepeat $count 1e30]
    set used [lrepeat $count 0]
    lset distance 0 0.0
    set length 0.0
    for {set step 0} {$step < $count} {incr step} {
        set best -1
        for {set i 0} {$i < $count} {incr i} {
            if {![lindex $used $i] && ($best < 0 || [lindex $distance $i] < [lindex $distance $best])} {
                set best $i
            }
        }
        lset used $best 1
        set length [expr {$length + [lindex $distance $best]}]
        lassign [lindex $points $best] bx by
        for {set i 0} {$i < $count} {incr i} {
            if {![lindex $used $i]} {
                lassign [lindex $points $i] x y
                set d [expr {abs($x - $bx) + abs($y - $by)}]
                if {$d < [lindex $distance $i]} {
                    lset distance $i $d
                }
            }
        }
    }
    return [expr {$load + $length * $::wire_capacitance}]
}

# equal groups across the longer side
proc split_items {items count} {
    if {$count <= 1 || [llength $items] <= 1} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
    set first [expr {$count / 2}]
    set cut [expr {int(round(double([llength $sorted]) * $first / $count))}]
    return [concat [split_items [lrange $sorted 0 [expr {$cut - 1}]] $first] \
        [split_items [lrange $sorted $cut end] [expr {$count - $first}]]]
}

# halves until each load is within the limit
proc partition {items limit} {
    if {[llength $items] <= 1 || [group_load $items] <= $limit} {
        return [list $items]
    }
    set groups {}
    foreach half [split_items $items 2] {
        lappend groups {*}[partition $half $limit]
    }
    return $groups
}

proc place_cell {inst point} {
    set master [$inst getMaster]
    lassign $point x y
    $inst setLocation [expr {int($x * $::micron - [$master getWidth] / 2)}] \
        [expr {int($y * $::micron - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    return $net
}

proc move_loads {items net} {
    foreach item $items {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $net
    }
}

proc new_driver {master prefix point} {
    if {![info exists ::driver_count($prefix)]} {
        set ::driver_count($prefix) 0
    }
    set name ${prefix}_$::driver_count($prefix)
    incr ::driver_count($prefix)
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    [output_pin $inst] connect [new_net $name]
    place_cell $inst $point
    return $inst
}

proc split_box {box} {
    lassign $box x0 y0 x1 y1
    if {$x1 - $x0 >= $y1 - $y0} {
        set middle [expr {($x0 + $x1) / 2.0}]
        return [list [list $x0 $y0 $middle $y1] [list $middle $y0 $x1 $y1]]
    }
    set middle [expr {($y0 + $y1) / 2.0}]
    return [list [list $x0 $y0 $x1 $middle] [list $x0 $middle $x1 $y1]]
}

proc box_centre {box} {
    lassign $box x0 y0 x1 y1
    return [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

# An item on the middle line goes to the first half.
proc split_region {box items} {
    set halves {}
    foreach half [split_box $box] {
        lassign $half x0 y0 x1 y1
        set mine {}
        set rest {}
        foreach item $items {
            lassign $item iterm x y
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                lappend mine $item
            } else {
                lappend rest $item
            }
        }
        lappend halves $half $mine
        set items $rest
    }
    return $halves
}

proc region_taps {box items depth} {
    if {$depth == 0} {
        return [llength [partition $items $::tap_limit]]
    }
    set most 0
    foreach {half mine} [split_region $box $items] {
        if {[llength $mine]} {
            set most [expr {max($most, [region_taps $half $mine [expr {$depth - 1}]])}]
        }
    }
    return $most
}

# A region's drivers sit at its centre. An arm of the arm length or more gets a driver of its own,
# and shorter arms share one. At the bottom, one driver feeds the region's taps, which share its
# leaf drivers out in equal numbers. The inputs of the region's drivers are returned.
proc build_region {box items depth name} {
    set centre [box_centre $box]
    if {$depth == 0} {
        set driver [new_driver $::branch_cell ${name}_branch $centre]
        lappend ::tree_drivers $driver
        foreach group [split_items $items [llength [partition $items $::tap_limit]]] {
            set tap [new_driver $::branch_cell ${name}_tap [median_point $group]]
            lappend ::tree_drivers $tap
            move_loads $group [[output_pin $tap] getNet]
            [$tap findITerm A] connect [[output_pin $driver] getNet]
        }
        return [list [$driver findITerm A]]
    }
    set halves [split_region $box $items]
    set arm 0.0
    foreach coordinate [box_centre [lindex $halves 0]] middle $centre {
        set arm [expr {$arm + abs($coordinate - $middle)}]
    }
    set inputs {}
    set driver ""
    foreach {half mine} $halves {
        if {![llength $mine]} {
            continue
        }
        set below [build_region $half $mine [expr {$depth - 1}] $name]
        if {$driver eq "" || $arm >= $::arm_length} {
            set driver [new_driver $::branch_cell ${name}_branch $centre]
            lappend ::tree_drivers $driver
            lappend inputs [$driver findITerm A]
        }
        foreach iterm $below {
            $iterm connect [[output_pin $driver] getNet]
        }
    }
    return $inputs
}

proc sta_pin {iterm} {
    return [get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
}

proc latest {pins} {
    set late 0.0
    foreach pin $pins {
        set late [expr {max($late, [get_property $pin arrival_max_rise])}]
    }
    return $late
}

proc earliest {pins} {
    set early 1e30
    foreach pin $pins {
        set early [expr {min($early, [get_property $pin arrival_max_rise])}]
    }
    return $early
}

proc output_slew {inst} {
    set pin [sta_pin [output_pin $inst]]
    return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# The resizer drops the parasitics of a changed cell's nets, so they are estimated again.
proc estimate_nets {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            est::estimate_parasitic_net [get_nets [string map {\\ {}} [$net getName]]]
        }
    }
}

proc resize {inst master} {
    replace_cell [get_cells [string map {\\ {}} [$inst getName]]] [lindex [get_lib_cells */$master] 0]
    estimate_nets $inst
}

proc loads_of {inst} {
    set loads {}
    foreach iterm [[[output_pin $inst] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc leaves_below {inst} {
    set pins {}
    foreach iterm [loads_of $inst] {
        set load [$iterm getInst]
        if {[info exists ::is_driver($load)]} {
            lappend pins {*}[leaves_below $load]
        } else {
            lappend pins [sta_pin $iterm]
        }
    }
    return $pins
}

proc family_of {inst} {
    foreach family $::families {
        if {[lsearch -exact $family [[$inst getMaster] getName]] >= 0} {
            return $family
        }
    }
}

# Every size of the driver's kind is tried, and the one whose latest leaf comes closest to the
# target without passing it, with its output slew within the limit, is kept. The sizes fall in a
# different order of delay for the rising and the falling edge, so none is skipped.
proc slow_down {inst leaves target slew_limit} {
    set current [[$inst getMaster] getName]
    set best $current
    set best_late [latest $leaves]
    if {$best_late > $target + $::tolerance / 2} {
        set best_late -1.0
    }
    foreach cell [family_of $inst] {
        if {$cell eq $current} {
            continue
        }
        resize $inst $cell
        set late [latest $leaves]
        if {$late <= $target + $::tolerance / 2 && $late > $best_late && [output_slew $inst] <= $slew_limit} {
            set best $cell
            set best_late $late
        }
    }
    if {[[$inst getMaster] getName] ne $best} {
        resize $inst $best
    }
    return [expr {$best ne $current}]
}

# A driver that is still early at every size gets a delay buffer ahead of it, and is sized again.
proc pad {inst leaves target slew_limit} {
    set input [$inst findITerm A]
    set parent [$input getNet]
    set point [lmap value [$inst getLocation] {expr {double($value) / $::micron}}]
    set buffer [new_driver [lindex $::pad_cells 0] "[$inst getName]_delay" $point]
    set ::is_driver($buffer) 1
    lappend ::tree_drivers $buffer
    $input disconnect
    $input connect [[output_pin $buffer] getNet]
    [$buffer findITerm A] connect $parent
    estimate_nets $buffer
    resize $inst [lindex [family_of $inst] 0]
    set best ""
    foreach cell $::pad_cells {
        resize $buffer $cell
        if {[latest $leaves] > $target + $::tolerance / 2} {
            break
        }
        set best $cell
    }
    if {$best eq ""} {
        $input disconnect
        set net [[output_pin $buffer] getNet]
        set ::tree_drivers [lsearch -all -inline -not -exact $::tree_drivers $buffer]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        $input connect $parent
        estimate_nets $inst
        slow_down $inst $leaves $target $slew_limit
        return 0
    }
    if {[[$buffer getMaster] getName] ne $best} {
        resize $buffer $best
    }
    slow_down $inst $leaves $target $slew_limit
    return 1
}

# tree per clock
# Leaf groups load a gate or leaf buffer with 30 fF at most, taps load an inverter with 120 fF at
# most, and the h-tree is split until no bottom region needs more than six taps.
set gate_cell sky130_fd_sc_hd__sdlclkp_4
set leaf_cell sky130_fd_sc_hd__clkbuf_4
set root_cell sky130_fd_sc_hd__clkbuf_16
set ::branch_cell sky130_fd_sc_hd__clkinv_16
set leaf_limit 30
set ::tap_limit 120
set region_limit 6
set ::arm_length 200
set ::tree_drivers {}
set trunks {}
foreach clock [all_clocks] {
    set port [$::block findBTerm [get_name [lindex [get_property $clock sources] 0]]]
    if {$port eq "NULL"} {
        continue
    }
    set root_net [$port getNet]
    set name [$root_net getName]

    # clock gates at the leaves
    # Each gate is copied, so that every copy drives one compact group of registers with no
    # buffer between, because a buffered group adds its tree to the skew between the gate's own
    # clock pin and its registers.
    set leaves {}
    set registers {}
    set macros {}
    set copies 0
    foreach iterm [$root_net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            lappend macros [item_of $iterm]
            continue
        }
        if {![string match *__sdlclkp_* [$master getName]]} {
            if {[$iterm isInputSignal]} {
                lappend registers [item_of $iterm]
            }
            continue
        }
        set gated_net [[$inst findITerm GCLK] getNet]
        set loads {}
        foreach load [$gated_net getITerms] {
            if {[$load isInputSignal]} {
                if {[string match *__sdlclkp_* [[[$load getInst] getMaster] getName]]} {
                    utl::error FLW 940 "clock tree: [$inst getName] drives another clock gate"
                }
                lappend loads [item_of $load]
            }
        }
        $inst swapMaster [[ord::get_db] findMaster $gate_cell]
        set index 0
        foreach group [partition $loads $leaf_limit] {
            if {$index == 0} {
                set copy $inst
            } else {
                set copy [odb::dbInst_create $::block [$inst getMaster] "[$inst getName]_$index"]
                foreach pin {GATE SCE} {
                    [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
                }
                set net [new_net "[$gated_net getName]_$index"]
                [$copy findITerm GCLK] connect $net
                move_loads $group $net
                incr copies
            }
            place_cell $copy [median_point $group]
            lappend leaves [item_of [$copy findITerm CLK]]
            incr index
        }
    }

    # ungated registers
    # Their leaf buffer has the drive of a gate, so that both kinds of leaf take the same delay.
    set groups [partition $registers $leaf_limit]
    foreach group $groups {
        set buffer [new_driver $leaf_cell ${name}_leaf [median_point $group]]
        move_loads $group [[output_pin $buffer] getNet]
        lappend leaves [item_of [$buffer findITerm A]]
    }

    # SRAM clock pins
    # Each takes a leaf buffer beside its pin, as a group of registers does. Hung on a tap
    # directly, the macros were clocked a gate's delay before the registers: in run r07 they were
    # the earliest sinks of the tree, 0.47 ns before the tree's own estimate at the slow corner.
    foreach item $macros {
        set buffer [new_driver $leaf_cell ${name}_macro_leaf [lrange $item 1 2]]
        move_loads [list $item] [[output_pin $buffer] getNet]
        lappend leaves [item_of [$buffer findITerm A]]
    }
    utl::info FLW 941 "clock tree $name: [llength $leaves] leaf drivers, $copies gate copies, [llength $groups] leaf buffers, [llength $macros] macro leaf buffers"

    # h-tree
    # Arms of one level have equal length, so that the drivers of a level see equal loads. The
    # depth is even, so that every leaf is behind an even number of inverters.
    foreach item $leaves {
        [lindex $item 0] disconnect
    }
    set xs [lmap item $leaves {lindex $item 1}]
    set ys [lmap item $leaves {lindex $item 2}]
    set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
        [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
    set depth 0
    while {$depth < 16 && [region_taps $box $leaves $depth] > $region_limit} {
        incr depth 2
    }
    set inputs [build_region $box $leaves $depth $name]
    utl::info FLW 942 [format "clock tree %s: h-tree of depth %d over %.0f x %.0f um" $name $depth \
        [expr {[lindex $box 2] - [lindex $box 0]}] [expr {[lindex $box 3] - [lindex $box 1]}]]

    # root at the pin
    # The port's driver sees only the short wire to the root buffer, which drives the trunk to
    # the centre of the h-tree.
    set root [odb::dbInst_create $::block [[ord::get_db] findMaster $root_cell] ${name}_root]
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    set core [$::block getCoreArea]
    set x [expr {min(max([$pin_box xCenter], [$core xMin]), [$core xMax])}]
    set y [expr {min(max([$pin_box yCenter], [$core yMin]), [$core yMax])}]
    place_cell $root [list [expr {double($x) / $::micron}] [expr {double($y) / $::micron}]]
    foreach iterm [$root_net getITerms] {
        $iterm disconnect
    }
    [$root findITerm A] connect $root_net
    set trunk [new_net ${name}_trunk]
    [$root findITerm X] connect $trunk
    foreach iterm $inputs {
        $iterm connect $trunk
    }
    lappend trunks $trunk
}

# legal places and enables
# The gate copies share their gate's enable and scan enable, whose nets are buffered again. The
# tree is balanced on legal places, because legalizing afterwards would change the loads that
# its sizes are chosen for.
proc legalize {} {
    if {[info exists ::env(DETAIL_PLACEMENT_ARGS)]} {
        detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
    } else {
        detailed_placement
    }
}
legalize
# This hook runs before the stock step sets the platform's don't-use list. Without it, run r05's
# repair here chose a probe cell (probec_p_8), whose met5 supply pin no strap reaches.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design
legalize

# balance
# Drivers whose leaves come early are made slower, from the top of the tree down, until the
# clock pin of every leaf driver is within 20 ps of the latest one. The first pass aims 50 ps
# late, to leave each driver room for a size. Tap outputs keep a sharp edge, because a clock
# gate's delay grows with the slew at its clock pin.
set ::families {
    {sky130_fd_sc_hd__inv_16 sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__inv_12 sky130_fd_sc_hd__inv_8
        sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__inv_6 sky130_fd_sc_hd__inv_4 sky130_fd_sc_hd__clkinv_4
        sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__clkinv_2 sky130_fd_sc_hd__inv_1 sky130_fd_sc_hd__clkinv_1
        sky130_fd_sc_hd__bufinv_16 sky130_fd_sc_hd__bufinv_8}
}
set ::pad_cells {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4
    sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkdlybuf4s15_1
    sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s50_1}
set ::tolerance 0.02
set headroom 0.05
set pad_threshold 0.1
set tap_slew 0.15
set branch_slew 0.5
foreach inst $::tree_drivers {
    set ::is_driver($inst) 1
}
# Clock nets get no parasitics while their clocks are ideal.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach trunk $trunks {
    set front [lmap iterm [$trunk getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
    set order {}
    while {[llength $front]} {
        set next {}
        foreach inst $front {
            lappend order $inst
            set below($inst) [leaves_below $inst]
            set is_tap($inst) 1
            foreach iterm [loads_of $inst] {
                if {[info exists ::is_driver([$iterm getInst])]} {
                    lappend next [$iterm getInst]
                    set is_tap($inst) 0
                }
            }
        }
        set front $next
    }
    set all_leaves [concat {*}[lmap inst $order {expr {$is_tap($inst) ? $below($inst) : [continue]}}]]
    set before [expr {[latest $all_leaves] - [earliest $all_leaves]}]
    set resized 0
    set padded 0
    foreach margin [list $headroom 0.0] {
        set target [expr {[latest $all_leaves] + $margin}]
        foreach inst $order {
            set slew_limit [expr {$is_tap($inst) ? $tap_slew : $branch_slew}]
            if {$target - [latest $below($inst)] > $::tolerance &&
                [slow_down $inst $below($inst) $target $slew_limit]} {
                incr resized
            }
            if {$target - [latest $below($inst)] > $pad_threshold} {
                incr padded [pad $inst $below($inst) $target $slew_limit]
            }
        }
    }
    utl::info FLW 943 [format "clock tree %s: %d drivers resized, %d delay buffers, leaf drivers from %.3f to %.3f ns, %.3f ns apart before" \
        [$trunk getName] $resized $padded [earliest $all_leaves] [latest $all_leaves] $before]
}

# The stock tree step first clones every inverter of a clock network next to each of its loads,
# which would take this tree apart, so the tree's cells are held until the step is over.
global_connect
foreach inst $::tree_drivers {
    $inst setDoNotTouch 1
}
