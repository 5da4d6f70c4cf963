# Clock-network power of a database before sign-off, for judging a tree at the tree step or at
# global route: the typical corner, the flow's SDC with the tree built, parasitics estimated from
# the placement (or from the global route with CLOCK_POWER_PARASITICS=global_routing), and
# OpenSTA's default activity, which gives the tree's ungated cells their exact clock activity and
# the clock gates, registers and data path a guessed one. The figure that counts is sign-off's
# power check on the final layout (scripts/power_split.py). Groups by instance name and cell:
# tree branch drivers, taps, clock gates, other clock cells, registers, the rest.
#   CLOCK_POWER_ODB=DB CLOCK_POWER_VIEWS=WORK/views openroad -exit -no_init scripts/clock_power.tcl
set root [file dirname [file dirname [file normalize [info script]]]]
foreach name {CLOCK_POWER_ODB CLOCK_POWER_VIEWS} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "clock power: FAIL, $name is not set or does not exist"
        exit 1
    }
}
set parasitics [expr {[info exists ::env(CLOCK_POWER_PARASITICS)] ? $::env(CLOCK_POWER_PARASITICS) : "placement"}]
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
foreach lib [glob $::env(CLOCK_POWER_VIEWS)/*_TT_1p8V_25C.lib] {
    read_liberty $lib
}
read_db $::env(CLOCK_POWER_ODB)
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/sky130hd"}]
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $root/flow/sdc/lfm.sdc
estimate_parasitics -$parasitics

proc group_of {name cell} {
    if {[regexp {_branch_[0-9]+(_delay_[0-9]+)?$} $name]} { return branch }
    if {[regexp {_tap_[0-9]+(_delay_[0-9]+)?$} $name]} { return tap }
    if {[string match *__sdlclkp_* $cell]} { return gate }
    if {[regexp {^(pix_clk|hclk)_(root|leaf|macro_leaf|stem)} $name]} { return other_clock }
    if {[regexp {_delay_[0-9]+$} $name]} { return other_clock }
    if {[regexp {__(s?e?dfx|s?e?dfr|s?e?dfs|s?e?dfb|dlx|dlr|dfxbp|sdfx|sdfr|sedf|edf)} $cell]} { return register }
    if {[string match *sky130_sram* $cell]} { return sram }
    return rest
}
foreach group {branch tap gate other_clock register sram rest} {
    set total($group) 0.0
    set count($group) 0
}
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    set group [group_of [string map {\\ {}} [get_full_name $inst]] $cell]
    lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage all
    set total($group) [expr {$total($group) + $all}]
    incr count($group)
}
set sum 0.0
foreach group {branch tap gate other_clock register sram rest} {
    puts [format "clock power: %-12s %6d cells %8.3f mW" $group $count($group) [expr {1e3 * $total($group)}]]
    if {$group ne "sram"} {
        set sum [expr {$sum + $total($group)}]
    }
}
puts [format "clock power: standard cells %.3f mW (estimate, default activity, %s parasitics)" [expr {1e3 * $sum}] $parasitics]
