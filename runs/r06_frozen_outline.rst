r06: frozen RTL on the derived outline, to GDS and the whole sign-off
=====================================================================

RTL of commit ``425f888`` (frozen), flow of commits ``1d19a0e`` to ``cbcfc83``,
6 threads to global routing and 7 for detailed routing. The outline is derived
from r05's placed area (3,125,270 um\ :sup:`2` at 46%): die 3,729.72 x
1,864.86 um, core 3,686.4 x 1,843.1 um, macro channels 70.84 um, AHB channel and
east strip 120.06 um, corridor 1,005.8 um.

======================  ==========  ===========  ===========  =========
stage                   minutes     setup ns     hold ns      util
======================  ==========  ===========  ===========  =========
synthesis               2.5         --           --           --
placement               26          +0.13        --           46.1%
clock tree and repair   6           +0.07 [1]_   +0.10 [1]_   46.5%
global route, repaired  15          -0.053       +0.106       46.8%
detailed route          106         --           --           --
final (flow's RCX)      6           +0.141       +0.040       46.8%
======================  ==========  ===========  ===========  =========

.. [1] the post-CTS repair's own figures, from the step's log

Global routing passed its repairs only after two more changes, both from this
run's first attempts: a repeater that repair_design put in the middle of the
east strip found no site within the legalizer's 100 rows (DPL-0036), so the
lowest ten rows of the strip are opened before global routing
(``strip_foot.tcl``); and the pre-CTS hook now sets the don't-use list before its
repair, which had chosen a probe cell. Detailed routing reached no violation
at its ninth iteration; then five antenna rounds added diodes (73, 4, 2, 2 and 2
violations), and two nets were still over the ratio when the rounds ran out.
The flow's final report read all supply shapes connected, and renamed 519 tree
nets apart from their cells.

``make clock-tree`` with the flow's SPEF:

=========  ========  ======  ========  =========  ========  ========  ======
database   corner    sinks   min ns    mean ns    max ns    skew ns   result
=========  ========  ======  ========  =========  ========  ========  ======
4_cts      slow      3850    2.953     3.321      3.520     0.567     FAIL
6_final    slow      3850    2.482     2.966      3.286     0.804     FAIL
6_final    typical   3850    1.468     1.731      1.897     0.428     pass
6_final    fast      3850    1.033     1.226      1.346     0.313     pass
=========  ========  ======  ========  =========  ========  ========  ======

Insertion is inside 3.5 ns at every corner once routed. The skew at ss misses
by 0.20 ns, between a clock gate's clock input in the blend (earliest) and an
active configuration register behind the copy gate's copies (latest); the
placement estimate had it 0.02 ns over the limit on the latest sink alone.

``signoff run signoff/lfm.toml -j 12`` ran whole on r06 (53 minutes, the kit's
DRC deck the longest check):

==========  ============================================================================
result      checks
==========  ============================================================================
pass        lock, design, bench, coverage (100% lines, 99.62% branches), mutants (29 of
            30, 19 of 20), gatesim (synthesized and final netlists), size, equiv, rtl,
            structure, crossings, placement, macros, grid, routing, power (102.1 mW on
            the workload at tt), ir (0.04% on each rail), drc (0), corners, parasitics,
            clocks (port skew 0.24 ns, clock slew 113 ps), sdc, constrained,
            exceptions, goals (2 pixels a clock, latency 9 to 9)
open        slack: setup -0.272 ns at ss, 20 of 8,692 endpoints, all from the active
            noise breakpoints into the noise-segment search; hold met everywhere
open        electrical: 151 slew misses at ss, worst the state SRAMs' din0[31] at 2.86
            ns on the one tie that holds their unused write-data bits 31:30; P1
            dout0[5] 30.09 fF for 27.56
fail        antenna: 2 nets (ratios 1,400 and 1,862 for 400) after five repair rounds
fail        lvs: VDD in three pieces, the smallest at the well of P1's csb1 tie, which
            macro_ties.tcl moved into the band beside the macro that strip_foot.tcl
            kept blocked, so no filler joins its well to the row's taps
open        record: not recorded
==========  ============================================================================

Some checks were reported as failing only because the list of open items
still named checks that now pass (gatesim, equiv, rtl, power, ir, clocks, drc,
parasitics, goals); those rows were removed after the run. Project scripts on
the same layout: scan shift simulation PASS (16 chains, 597 cycles), Icarus
four-state runs PASS, check_floorplan PASS on the floorplan (45.4%) and final
(46.8%) databases.
