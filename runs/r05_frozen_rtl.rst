r05: the RTL frozen at 425f888, through global route
===================================================

RTL of commit ``425f888``, flow of commits ``425f888`` to ``c1626db``, 6 threads.
The RTL changes came from r04's global-route estimate (worst -1.99 ns at ss, own
probe with the flow's layer adjustments):

=========================================================  =======  =======
path                                                       r04 GRT  r05 GRT
=========================================================  =======  =======
active noise breakpoints to ``u_noise_v/e4_offset``        -1.99    met
``u_normalize/out_ns`` to ``u_noise_s/e4_offset``          -1.04    met
``u_interp/conf0`` to ``u_blend/e7_scaled``                -1.03    met
``u_state_banks/capture_bank`` to ``u_interp/conf1``       -0.93    met
``u_noise_*/e4_offset`` to ``out_noise`` (the product)     -0.47    -0.81
=========================================================  =======  =======

Synthesis gave 59,536 cells (57,169 before), placement WNS -0.055 ns (r02:
-0.33), and the post-CTS repair left setup +0.07 ns and hold +0.10 ns on 7
endpoints. Global routing had no overflow. Before the repair that now runs after
global routing, the worst path was the noise product at -0.81 ns; the repair
ended at +0.001 ns with 68 resized and 10 added cells, and one hold buffer.

The step then stopped in antenna repair:

.. code-block:: none

   [INFO GRT-0012] Found 1037 antenna violations.
   [INFO GRT-0302] Inserted 445 jumpers for 406 nets.
   [INFO GRT-0012] Found 642 antenna violations.
   [INFO DPL-0034] Detailed placement failed on the following 11 instances:
   [ERROR DPL-0036] Detailed placement failed.

All eleven diodes belong to one net: the tie of the partial-sum SRAM P1's
``csb1``, a port-1 pin on the edge that faces the east strip. The legalizer had
put the tie 413 um away, above the strip, and the diodes at the pin had no legal
site, since the strip is blocked. ``flow/scripts/macro_ties.tcl`` now moves a tie
that lies more than 200 um from its one macro pin to the nearest free site and
opens the strip's blockage around it. On this database it moved P1's three such
ties, and the stock repair then placed 2,433 diodes, leaving 46 nets for the
repair after detailed routing.

The database also holds one probe cell (``probec_p_8``), chosen by the repair in
the pre-CTS hook before the stock step had set the don't-use list. Its supply
pins reach met5, where no strap meets them: r04's final report stopped on it
(PSM-0069). The hook sets the list itself from commit ``009e2ce`` on.

r05 is routed with the tie fix applied to its global-route database by a one-off
script, as a check of the later stages; the outline derived from its placed
area (3,125,270 um\ :sup:`2` at 46%) is the frozen one, and r06 is the run on it.

Detailed routing took 56 minutes to no violation, and three antenna rounds
followed (92, 8 and 0 violations). Sign-off ran on r05 under a copy of the
configuration that named its folder, and was stopped once r06's layout was
ready. What it showed:

==========  ============================================================================
group       result
==========  ============================================================================
timing      setup -0.235 ns at ss on 4 endpoints (noise-segment search); hold met at
            every corner; clocks pass; 29 slew misses at ss, worst the state SRAMs'
            din0[30] at 3.74 ns; 397 nets with partial parasitics, most of them nets
            of the own clock tree
logic       Yosys could not read the final netlist: each tree cell's output net has
            the cell's own name, so equiv, rtl, structure and crossings did not run.
            Fixed by renaming those nets before the netlist is written (``cbcfc83``)
layout      placement passes; grid, routing (three shorts) and LVS (VDD in three
            pieces, the smallest at the well pin of a tie that macro_ties.tcl had
            moved) fail; the probe cell accounts for the shorts
function    gate-level simulation of the synthesized netlist passes
==========  ============================================================================
