# usage: VIEWS_ODB=... VIEWS_LIBS=<folder of the SRAM run-time Liberty> VIEWS_OUT=... VIEWS_SDC=<mode's SDC>
#        VIEWS_CORNER=slow|typical|fast | VIEWS_MODE=NAME   openroad -exit -no_init handoff_views.tcl
# One session writes one corner's SPEF and timing view, or one mode's SDC, so that no view takes
# another corner's delays.

set kit [file join $::env(PDK_ROOT) sky130A]
set out $::env(VIEWS_OUT)
file mkdir $out
set corners {
    slow    {ss_100C_1v60 max}
    typical {tt_025C_1v80 nom}
    fast    {ff_n40C_1v95 min}
}

# libraries
# The SRAMs have a typical view only, which stands in at every corner.
set corner [expr {[info exists ::env(VIEWS_CORNER)] ? $::env(VIEWS_CORNER) : "typical"}]
lassign [dict get $corners $corner] library rules
read_liberty [file join $kit libs.ref sky130_fd_sc_hd lib sky130_fd_sc_hd__$library.lib]
foreach lib [glob [file join $::env(VIEWS_LIBS) *.lib]] {
    read_liberty $lib
}
read_db $::env(VIEWS_ODB)

# constraints
# The timing view is written without the input driving cell, which the model would otherwise
# count into every arc from an input.
set ::clock_tree_built 1
set lfm_views 1
read_sdc $::env(VIEWS_SDC)

if {[info exists ::env(VIEWS_MODE)]} {
    write_sdc -no_timestamp [file join $out lfm_$::env(VIEWS_MODE).sdc]
    exit 0
}

# parasitics at the corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $kit libs.tech openlane rules.openrcx.sky130A.$rules.calibre]
write_spef [file join $out lfm_$corner.spef]
read_spef [file join $out lfm_$corner.spef]

# timing view
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name lfm_$library -cell_name lfm [file join $out lfm_$corner.lib]

# The view says in its comment that its SRAM-based figures are estimates.
set path [file join $out lfm_$corner.lib]
set channel [open $path]
set text [read $channel]
close $channel
set note "Elberta-LFM at $library. Written by flow/scripts/handoff_views.tcl. The SRAM macros have a typical view only (tt, 1.80 V, 25 C), which stands in at every corner: every figure of a path through an SRAM is an estimate."
if {[regsub {comment\s*:\s*"";} $text "comment : \"$note\";" text] != 1} {
    utl::error FLW 950 "hand-off views: no empty comment in $path"
}
set channel [open $path w]
puts -nonewline $channel $text
close $channel

# abstract, once
if {$corner eq "typical"} {
    write_abstract_lef -bloat_occupied_layers [file join $out lfm.lef]
}
