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
