source /opt/signoff/sdc.tcl

# The flow reads this file as it stands, with the test inputs free so that shift paths are
# repaired too. The sign-off modes set lfm_mode and lfm_case before sourcing it.
if {![info exists lfm_mode]} {
    set lfm_mode flow
}
if {![info exists lfm_case]} {
    set lfm_case {}
}
if {![info exists lfm_revision]} {
    set lfm_revision base
}
set shift [expr {$lfm_mode eq "shift"}]

# pixel clock
create_clock -name pix_clk -period [expr {$shift ? 40.0 : 12.5}] [get_ports pix_clk]
set_clock_uncertainty -setup 0.35 [get_clocks pix_clk]
set_clock_uncertainty -hold 0.05 [get_clocks pix_clk]

# fabric clock
create_clock -name hclk -period [expr {$shift ? 40.0 : 20.0}] [get_ports hclk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.6 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test controls
# Each mode holds scan_en and test_mode at its own values (lfm_case), which selects the scan
# path or the functional path of every scan register and the pixel reset bypass.
dict for {port value} $lfm_case {
    set_case_analysis $value [get_ports $port]
}

# drivers and loads
# The hand-off timing views (lfm_views) leave the driving cell out, because the model would
# count it into every arc from an input.
if {![info exists lfm_views]} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
}
set_load 0.015 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their delays carry twice the derate.
set sram_cells [get_lib_cells */sky130_sram_*]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# slew limit
# The SRAM pins carry no limit in the run-time Liberty, because the kit's 0.04 ns is below what
# any driver gives. This design-wide limit holds them, and every other net, to 1.0 ns.
set_max_transition 1.0 [current_design]

# Port budgets count from the mean clock arrival at the registers.
foreach clock {pix_clk hclk} {
    set outside($clock) [at_mean_arrival $clock]
}

# pixel stream
# In revision B both neighbours hold their port registers deeper, which takes 6.25 ns of the
# input period and 6.5 ns of the output period outside the block.
if {$shift} {
    lassign {10.0 10.0} input_budget output_budget
} elseif {$lfm_revision eq "b"} {
    lassign {6.25 6.5} input_budget output_budget
} else {
    lassign {5.0 5.0} input_budget output_budget
}
set pixel_inputs [get_ports {pix_in_valid pix_in_sof pix_in_sol pix_in_data[*]}]
set_input_delay {*}$outside(pix_clk) -max $input_budget $pixel_inputs
set_input_delay {*}$outside(pix_clk) -min 0.0 $pixel_inputs
set pixel_outputs [get_ports {pix_out_valid pix_out_sof pix_out_sol pix_out_data[*]}]
set_output_delay {*}$outside(pix_clk) -max $output_budget $pixel_outputs
set_output_delay {*}$outside(pix_clk) -min 0.0 $pixel_outputs

# pixel reset
# pix_rst_n is asserted asynchronously and released through the reset synchronizer (bypassed
# under test_mode), so only its delay is bounded, to one pixel clock period.
set_max_delay 12.5 -ignore_clock_latency -from [get_ports pix_rst_n]
# no hold check on an asynchronous reset
set_false_path -hold -from [get_ports pix_rst_n]

# ahb-lite
set budget [expr {$shift ? 10.0 : 9.0}]
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hready hwdata[*]}]
set_input_delay {*}$outside(hclk) -max $budget $ahb_inputs
set_input_delay {*}$outside(hclk) -min 0.0 $ahb_inputs
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_output_delay {*}$outside(hclk) -max $budget $ahb_outputs
set_output_delay {*}$outside(hclk) -min 0.0 $ahb_outputs

# clock domain crossings
# Every path between pix_clk and hclk ends on a synchronizer or on a register that a
# synchronized handshake qualifies, so its delay is bounded to one pixel clock period.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks hclk]
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks pix_clk]
# no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks pix_clk]

# scan
# Each chain lies in one clock domain, and its ports are timed against that clock, a quarter of
# its period outside. The domain is read from the register that the port meets through buffers,
# and an unstitched port, which meets none, takes pix_clk. The walk goes up to 64 cells deep: the
# closure ECO puts up to nine repeaters on a scan output (run r08), and with a walk of 8 cells
# scan_out[14] and scan_out[15], whose chains are hclk's, were taken for pix_clk's.
proc lfm_scan_clock {port} {
    if {[get_property $port direction] eq "input"} {
        lassign {input output} toward away
    } else {
        lassign {output input} toward away
    }
    set nets [get_nets [get_name $port]]
    for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
        set next {}
        foreach pin [get_pins -of_objects $nets -filter "direction == $toward"] {
            set cell [get_cells -of_objects $pin]
            foreach clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
                foreach clock [get_property $clock_pin clocks] {
                    return [get_name $clock]
                }
            }
            foreach other [get_pins -of_objects $cell -filter "direction == $away"] {
                lappend next {*}[get_nets -of_objects $other]
            }
        }
        set nets $next
    }
    return pix_clk
}

foreach port [get_ports {scan_in[*] scan_out[*]}] {
    set clock [lfm_scan_clock $port]
    set budget [expr {0.25 * [get_property [get_clocks $clock] period]}]
    if {[get_property $port direction] eq "input"} {
        set_input_delay {*}$outside($clock) -max $budget $port
        set_input_delay {*}$outside($clock) -min 0.0 $port
    } else {
        set_output_delay {*}$outside($clock) -max $budget $port
        set_output_delay {*}$outside($clock) -min 0.0 $port
    }
}

# The enables reach registers of both clocks and are timed against pix_clk.
set test_inputs [get_ports {scan_en test_mode}]
set budget [expr {0.25 * [get_property [get_clocks pix_clk] period]}]
set_input_delay {*}$outside(pix_clk) -max $budget $test_inputs
set_input_delay {*}$outside(pix_clk) -min 0.0 $test_inputs
if {$lfm_mode eq "flow"} {
    # The enables change only between shift and capture, and the modes hold them constant. In the
    # flow their paths to hclk's registers get slew repair only, because the crossing bound
    # would count pix_clk's tree latency against them.
    set_false_path -from $test_inputs -to [get_clocks hclk]
}
