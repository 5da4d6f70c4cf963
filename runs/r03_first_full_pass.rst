r03: first full pass to GDS, stock clock tree
=============================================

RTL of commit ``29ff72b``, flow of commit ``9e83658`` (stock clock tree), 8
threads: placement 21 minutes, CTS with repair 12, global route 3, detailed
route with three antenna rounds 92, final report 7, GDS 1. Sign-off was run in
parts (``--only``), each in its own folder.

The stock tree builder put the SRAMs and the clock gates on a macro tree and
inserted delay buffers to balance the SRAMs' internal latency:

.. code-block:: none

   [INFO CTS-0036]  inserted 13 delay buffers
   [INFO CTS-0036]  inserted 60 delay buffers
   [INFO CTS-0037] Total number of delay buffers: 73

Insertion reached 3.49 to 6.83 ns at the slow corner with 3.34 ns of skew,
against 3.5 and 0.6 ns. Timing repair after global routing then turned 290
rounds on the interpolation's first-column path between -1.03 and -1.10 ns, and
was stopped. The flow now leaves it out (``SKIP_INCREMENTAL_REPAIR``), and the
tree is the project's own from r04 on.

Detailed routing converged from 27,418 violations to none in 18 iterations.
Antenna repair needed three rounds (109, 8 and 1 violations). Global routing
used 15% of the resources with no overflow.

Sign-off's findings on this layout, by group:

==========  ============================================================================
group       result
==========  ============================================================================
logic       size, structure, crossings pass once the crossings and unused AHB bits
            were listed (first run: 540 unlisted crossings, 3 unread inputs)
layout      placement, macros, grid, routing, antenna pass
timing      corners, sdc, constrained, exceptions pass. Setup -1.68 ns (interpolation,
            172 endpoints), hrdata output -0.31 ns, hold -0.07 ns (10 endpoints),
            scan_out output hold -0.31 ns; 476 slew misses (B-bank SRAM din0[30],
            3.56 ns); port-register skew 0.75 ns and clock-pin slew 271 ps; 32 nets
            without full parasitics
scan        scan shift simulation of 6_final.v: PASS, 16 chains, 597 shift cycles
tree        make clock-tree on 6_final.odb with its SPEF: pix_clk insertion 2.77 to
            5.36 ns, skew 2.59 ns (slow); 1.56 to 3.04 ns, 1.48 ns (typical);
            1.06 to 2.07 ns, 1.01 ns (fast): FAIL
==========  ============================================================================

LVS (sign-off's extraction with Magic, 28 minutes) passes. DRC with the kit's
deck passes (``signoff run --only drc``, 54 minutes at two threads, the SRAMs
black boxes as the kit's own, density not checked). Not run on this layout:
gatesim, equiv, rtl, power and IR drop.
