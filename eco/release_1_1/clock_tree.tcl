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

# fitted tree
# The taps are split in equal numbers across the longer side of their spread, once for each level,
# into as many parts as the level's fanout. A driver sits at the centre of the places that it
# drives, so that its arms reach only where its taps are. Every tap is behind the same number of
# levels, an odd number, so that every leaf is behind an even number of inverters.
proc tree_fanouts {count} {
    if {$count <= 4} {
        return [list $count]
    }
    set fanout [expr {int(ceil(sqrt($count / 2.0)))}]
    if {$fanout <= 6} {
        return [list 2 $fanout $fanout]
    }
    set fanout [expr {int(ceil(sqrt($count / 8.0)))}]
    return [list 2 2 2 $fanout $fanout]
}

proc centre_of {items} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]]
}

# The items of the bottom level are the taps' inputs. An arm of the arm length or more gets a
# driver of its own at the centre, and shorter arms share one, so that no driver carries two long
# arms. The inputs of the subtree's drivers are returned, as items at its centre.
proc build_tree {items fanouts name} {
    set rest [lrange $fanouts 1 end]
    set children {}
    if {[llength $rest]} {
        foreach group [split_items $items [lindex $fanouts 0]] {
            if {[llength $group]} {
                lappend children [build_tree $group $rest $name]
            }
        }
    } else {
        foreach item $items {
            lappend children [list $item]
        }
    }
    lassign [centre_of [concat {*}$children]] cx cy
    set inputs {}
    set shared ""
    foreach child $children {
        lassign [lindex $child 0] iterm x y
        set long [expr {abs($x - $cx) + abs($y - $cy) >= $::arm_length}]
        if {$long || $shared eq ""} {
            set driver [new_driver $::branch_cell ${name}_branch [list $cx $cy]]
            lappend ::tree_drivers $driver
            lappend inputs [item_of [$driver findITerm A]]
            if {!$long} {
                set shared $driver
            }
        } else {
            set driver $shared
        }
        foreach item $child {
            [lindex $item 0] connect [[output_pin $driver] getNet]
        }
    }
    return $inputs
}

# A leaf buffer for each group of registers of the leaf limit or less, at the group's median. The
# buffers' inputs are returned as items.
proc leaf_buffers {items name} {
    set inputs {}
    if {![llength $items]} {
        return $inputs
    }
    foreach group [partition $items $::leaf_limit] {
        set buffer [new_driver $::leaf_cell ${name}_leaf [median_point $group]]
        move_loads $group [[output_pin $buffer] getNet]
        lappend inputs [item_of [$buffer findITerm A]]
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

# the clock pins two cells below a gate or stand-in, behind its leaf buffers
proc sinks_below {inst} {
    set pins {}
    foreach iterm [loads_of $inst] {
        foreach sink [loads_of [$iterm getInst]] {
            lappend pins [sta_pin $sink]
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
    set input [$inst findITerm [expr {[string match *__sdlclkp_* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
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
# Leaf groups load a leaf buffer with 30 fF at most, the leaf buffers load a gate or stand-in with
# 45 fF at most, taps load an inverter with 120 fF at most, and tree arms of 200 um or more have a
# driver each.
set gate_cell sky130_fd_sc_hd__sdlclkp_4
set ::leaf_cell sky130_fd_sc_hd__clkbuf_4
set stem_cell sky130_fd_sc_hd__clkbuf_4
set root_cell sky130_fd_sc_hd__clkbuf_16
set ::branch_cell sky130_fd_sc_hd__clkinv_16
set ::leaf_limit 30
set gate_limit 45
set ::tap_limit 120
set ::arm_length 200
set ::tree_drivers {}
set ::leaf_drivers {}
set trunks {}
foreach clock [all_clocks] {
    set port [$::block findBTerm [get_name [lindex [get_property $clock sources] 0]]]
    if {$port eq "NULL"} {
        continue
    }
    set root_net [$port getNet]
    set name [$root_net getName]

    # clock gates above their leaf buffers
    # Every register group of 30 fF or less has a leaf buffer. A gate drives the leaf buffers of
    # its own registers, and is copied only where they spread beyond 45 fF of load, each copy
    # beside its buffers. In release 1.0 each gate was copied down to every group of registers
    # (645 copies of 697 pixel-clock gates): each copy's clock pin takes its internal power in
    # every cycle, enabled or not (sign-off's power report: 4.6 mW for the gates), and the 770
    # leaves loaded 108 taps. A leaf buffer behind a gate switches only while the gate is open.
    # Ungated registers and the SRAM clock pins have their leaf buffers behind a stand-in buffer
    # in place of the gate, so that every sink is the same number of cells below the taps.
    set leaves {}
    set registers {}
    set macros {}
    set copies 0
    set buffers 0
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
        set buffered [leaf_buffers $loads $name]
        incr buffers [llength $buffered]
        set index 0
        foreach group [partition $buffered $gate_limit] {
            if {$index == 0} {
                set copy $inst
                set net $gated_net
            } else {
                set copy [odb::dbInst_create $::block [$inst getMaster] "[$inst getName]_$index"]
                foreach pin {GATE SCE} {
                    [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
                }
                set net [new_net "[$gated_net getName]_$index"]
                [$copy findITerm GCLK] connect $net
                incr copies
            }
            move_loads $group $net
            place_cell $copy [median_point $group]
            lappend leaves [item_of [$copy findITerm CLK]]
            dict lappend ::leaf_drivers $name $copy
            incr index
        }
    }

    # ungated registers and SRAM clock pins
    # Each SRAM clock pin takes a leaf buffer beside it, as a group of registers does. Hung on a
    # tap directly, the macros were clocked a gate's delay before the registers: in run r07 they
    # were the earliest sinks of the tree, 0.47 ns before the tree's own estimate at the slow
    # corner.
    set buffered [leaf_buffers $registers $name]
    set ungated [llength $buffered]
    foreach item $macros {
        set buffer [new_driver $::leaf_cell ${name}_macro_leaf [lrange $item 1 2]]
        move_loads [list $item] [[output_pin $buffer] getNet]
        lappend buffered [item_of [$buffer findITerm A]]
    }
    set stems 0
    foreach group [partition $buffered $gate_limit] {
        set stem [new_driver $stem_cell ${name}_stem [median_point $group]]
        move_loads $group [[output_pin $stem] getNet]
        lappend leaves [item_of [$stem findITerm A]]
        dict lappend ::leaf_drivers $name $stem
        incr stems
    }
    utl::info FLW 941 "clock tree $name: [expr {$buffers + $ungated}] leaf buffers ($ungated ungated), [llength $macros] macro leaf buffers, [expr {[llength $leaves] - $stems}] clock gates ($copies copies), $stems stand-ins"

    # taps and tree
    # Release 1.0 spread an inverter h-tree of depth 8 evenly over the whole spread of the leaves,
    # with a driver at each of its 283 branch points: in sign-off's power report they took 5.5 mW,
    # and the taps below them 2.2 mW, of the standard cells' 25.2 mW, while most leaves lie in the
    # middle and east of the corridor. The tree fitted to the taps has a driver for every four taps
    # or so at its bottom level, and fewer above.
    foreach item $leaves {
        [lindex $item 0] disconnect
    }
    set taps {}
    foreach group [partition $leaves $::tap_limit] {
        set tap [new_driver $::branch_cell ${name}_tap [median_point $group]]
        lappend ::tree_drivers $tap
        move_loads $group [[output_pin $tap] getNet]
        lappend taps [item_of [$tap findITerm A]]
    }
    set fanouts [tree_fanouts [llength $taps]]
    set inputs [lmap item [build_tree $taps $fanouts $name] {lindex $item 0}]
    utl::info FLW 942 [format "clock tree %s: %d taps below %d levels of fanouts %s" $name [llength $taps] \
        [llength $fanouts] [join $fanouts ,]]

    # root at the pin
    # The port's driver sees only the short wire to the root buffer, which drives the trunk to
    # the tree's top driver.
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

# gates and stand-ins
# Below the taps, a gate or stand-in whose registers are clocked early is made slower by a size or
# two, or by a delay buffer ahead of it, which takes out at the sinks the spread of the gates'
# loads and the gates' own delay against the stand-ins'. Smaller gates take less power too. Their output edge is held to a slew
# that keeps the leaf buffers' delay close to the rest.
set leaf_slew 0.35
lappend ::families {sky130_fd_sc_hd__sdlclkp_4 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_1} \
    {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1}
dict for {clock insts} $::leaf_drivers {
    set all_sinks {}
    foreach inst $insts {
        set sinks_of($inst) [sinks_below $inst]
        lappend all_sinks {*}$sinks_of($inst)
    }
    set target [latest $all_sinks]
    set before [expr {$target - [earliest $all_sinks]}]
    set resized 0
    set padded 0
    foreach inst $insts {
        if {$target - [latest $sinks_of($inst)] > $::tolerance &&
            [slow_down $inst $sinks_of($inst) $target $leaf_slew]} {
            incr resized
        }
        if {$target - [latest $sinks_of($inst)] > $pad_threshold} {
            incr padded [pad $inst $sinks_of($inst) $target $leaf_slew]
        }
    }
    utl::info FLW 944 [format "clock tree %s: %d gates and stand-ins resized, %d delay buffers, sinks from %.3f to %.3f ns, %.3f ns apart before" \
        $clock $resized $padded [earliest $all_sinks] [latest $all_sinks] $before]
}

# The stock tree step first clones every inverter of a clock network next to each of its loads,
# which would take this tree apart, so the tree's cells are held until the step is over.
global_connect
foreach inst $::tree_drivers {
    $inst setDoNotTouch 1
}
