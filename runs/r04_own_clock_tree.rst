r04: own pixel-clock tree
=========================

r02's placement (RTL of commit ``29ff72b``), flow of commit ``a6ea419``: the
pre-CTS hook builds the tree, the stock step is handed only the clock ports.
CTS with the post-CTS repair took 6 minutes at 6 threads.

``make clock-tree`` on ``4_cts.odb`` (placement parasitics, nominal delays):

=========  ======  ========  =========  ========  ========
corner     sinks   min ns    mean ns    max ns    skew ns
=========  ======  ========  =========  ========  ========
slow       3819    2.836     3.196      3.334     0.498
typical    3819    1.683     1.884      1.964     0.281
fast       3819    1.202     1.342      1.405     0.203
=========  ======  ========  =========  ========  ========

Against r03's stock tree at the same stage (3.49 to 6.83 ns, 3.34 ns), the
registers no longer wait for the SRAMs' internal latency, and no gate drives
more than a compact group. The flow's own post-CTS repair ended with setup
+0.20 ns and hold +0.05 ns (its repair estimate, flow SDC). The tree adds 810
gate copies, 471 inverters, 75 leaf buffers and two roots (0.031 mm2).

Global routing (12 minutes, no overflow) read the design quite differently from
the placement estimate: the flow's report gave -1.70 ns at ss, and a probe of
the same database with the flow's layer adjustments listed the misses by path:

.. code-block:: none

   -1.99  31 endpoints  u_cfg_sync/noise_x -> g_lane.u_noise_v/e4_offset
   -1.04  21 endpoints  g_lane.u_normalize/out_ns -> g_lane.u_noise_s/e4_offset
   -1.03  23 endpoints  u_interp/conf0 -> g_lane.u_blend/e7_scaled
   -0.93   7 endpoints  u_state_banks/capture_bank -> u_interp/conf1
   -0.47  16 endpoints  g_lane.u_noise_v/e4_offset -> g_lane.u_noise_v/out_noise

Each is logic depth, not wire: the noise search subtracted after its compare and
select, the blend's product sat behind the weight saturation, and the
interpolation's read passed a bank mux and a subtraction before its products.
These four were shortened in the RTL (commit ``425f888``, run r05).

Detailed routing of r04 took 45 minutes to no violation at 7 threads, and three
antenna rounds added 197 diodes and more. The flow's final report then stopped
on PSM-0069: three repair buffers were probe cells (``probec_p_8``), whose
supply pins reach met5 and meet no strap. The pre-CTS hook had run
``repair_design`` before the stock step set the don't-use list; it sets the list
itself from commit ``009e2ce`` on.

``make clock-tree`` on the routed database with the flow's SPEF:

=========  ======  ========  =========  ========  ========  ======
corner     sinks   min ns    mean ns    max ns    skew ns   result
=========  ======  ========  =========  ========  ========  ======
slow       3819    1.721     2.121      2.327     0.606     FAIL
typical    3819    1.006     1.225      1.340     0.334     pass
fast       3819    0.709     0.858      0.932     0.224     pass
=========  ======  ========  =========  ========  ========  ======

Insertion is well inside 3.5 ns once routed. The skew at ss misses 0.6 ns by 6
ps, between a clock gate's clock input (earliest) and an SRAM capture register
(latest). Sign-off was not run on r04, whose RTL is superseded.
