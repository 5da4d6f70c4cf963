r08: the base without the register move, and its closure ECO
=============================================================

RTL of commit ``425f888`` (frozen), on the outline fixed at RTL freeze. Flow of
commit ``494ab53``, 12 threads in every stage. Synthesis, floorplan and
placement are r07's databases, which the flow of this commit gives unchanged
(r07's register move ran in the tree step, and the stages before it have not
changed since). The tree step and everything after it ran again. The changes
against r07, each from one of r07's reports:

========================================  ==============================================
r07 finding                               change
========================================  ==============================================
the register move packed about 500        ``config_places.tcl`` removed (commit
registers over the noise copies; setup    ``db75b4e``)
-1.067 ns, 1,206 slew misses, routing
3 h 35 min
the SRAMs' clock pins, hung on the taps,  a leaf buffer beside every SRAM clock pin
were the tree's earliest sinks, 0.47 ns   (``clock_tree.tcl``), as the ungated registers
before the tree's estimate at ss          have
the tree is balanced on the estimate of   clock nets routed on met3 and met4 only
clock wires on met3; 2.5% of its global   (``global_route.tcl``)
route segments were on met1 and met2
========================================  ==============================================

Clock tree step
---------------

.. code-block:: none

   [INFO FLW-0941] clock tree pix_clk: 770 leaf drivers, 645 gate copies, 63 leaf buffers, 10 macro leaf buffers
   [INFO FLW-0942] clock tree pix_clk: h-tree of depth 8 over 3575 x 1089 um
   [INFO FLW-0943] clock tree pix_clk_trunk: 288 drivers resized, 2 delay buffers, leaf drivers from 3.101 to 3.340 ns, 0.515 ns apart before

``make clock-tree`` on the tree step's database (placement estimate):

===========  =======  ======  ========  =========  ========  ========  =============
corner       pins     sinks   min ns    mean ns    max ns    skew ns   r07 skew ns
===========  =======  ======  ========  =========  ========  ========  =============
slow         sinks    3153    3.194     3.387      3.536     0.343     0.575
slow         gates    697     2.953     3.033      3.181     0.228     0.279
typical      sinks    3153    1.876     1.975      2.052     0.176     0.312
fast         sinks    3153    1.309     1.397      1.452     0.144     0.231
===========  =======  ======  ========  =========  ========  ========  =============

The SRAMs are no longer the earliest sinks; the earliest and latest are now
registers (``frame_flags[5]``, ``u_cfg_sync/cfg_alpha_rise[7]``). The repair
after the tree left -0.16 ns of setup on the estimate and added 1,162 hold
buffers (r07: -0.43 ns, 983).

Global route
------------

No overflow; 14.9% of the derated resources used, 3,580,623 um of wire. The
repair after it started from 227 failing endpoints and ended at -0.08 ns
(130 cells resized, 14 buffers added), with no hold miss. The stock antenna
repair inserted about 2,700 diodes and left one net; the margin repair
(30%) about 3,500, leaving none. The tree nets' global-route segments now lie
on met3 (57.0%) and met4 (42.2%), with 0.8% on met1 and met2 where they meet
their pins.

Detailed route
--------------

The first pass reached no violation at its 8th iteration in 28 minutes
(r07: 19 iterations, 80 minutes). Two antenna rounds followed (75 violations and
193 diodes, then 9 and 12 diodes), each routing to no violation, and the last
check found no antenna violation. Routing took 54 minutes in all (r07: 3 hours
35 minutes).

The flow's final report (kit's maximum rules) reads +0.20 ns of setup at ss and
slew misses on the scan outputs and on antenna-diode nets.

``make clock-tree`` on the routed database, with the flow's SPEF:

===========  =======  ======  ========  =========  ========  ========  ======  =============
corner       pins     sinks   min ns    mean ns    max ns    skew ns   result  r07 skew ns
===========  =======  ======  ========  =========  ========  ========  ======  =============
slow         sinks    3153    2.730     3.026      3.295     0.564     pass    1.065
slow         gates    697     2.496     2.686      2.935     0.439
typical      sinks    3153    1.589     1.766      1.917     0.328     pass    0.660
fast         sinks    3153    1.115     1.251      1.360     0.244     pass    0.484
===========  =======  ======  ========  =========  ========  ========  ======  =============

.. code-block:: none

   6_final slow pix_clk: earliest u_tile_stats/u_psum0/read_pending$_DFF_PN0_/CLK, latest u_cfg_sync/cfg_alpha_rise[7]$_DFF_PN0_/CLK
   clock tree: PASS

Insertion at most 3.295 ns and skew 0.564 ns at ss meet the limits of 3.5 and
0.6 ns at every corner on the routed tree.

Sign-off's timing of the routed base
------------------------------------

``signoff run signoff/lfm.toml --only parasitics,timing -D work=lfm`` on r08,
whose SPEF the closure ECO reads:

.. code-block:: none

   PASS  parasitics   3 of 3 items passed, 336 s
   OPEN  electrical   13 of 19 items passed, 336 s
         fail slew/func/ss_100C_1v60: 961 pins over; worst scan_out[1] 2.16 ns (at most 1), scan_out[2] 1.844 ns (at most 1)
         fail slew/func/tt_025C_1v80: 3 pins over; worst scan_out[1] 1.576 ns (at most 1), scan_out[2] 1.292 ns (at most 1)
         fail slew/func/ff_n40C_1v95: 1 pins over; worst scan_out[1] 1.067 ns (at most 1)
   OPEN  slack        47 of 48 items passed, 336 s
         fail setup/func/ss_100C_1v60: -0.18634 ns (at least 0), u_cfg_sync/noise_x[168]$_DFF_PN0_/Q to g_lane[0].u_noise_s/e4_slope[8]$_DFF_P_/D; 10 of 8692 endpoints miss, by 0.5905 ns in all
   PASS  corners      12 of 12 items passed, 337 s

Of the 961 slew misses at ss, 871 are antenna diodes' pins on the nets they
protect and about 90 are SRAM address and data inputs, held to the SDC's 1 ns.
The five worst failing paths in sign-off's report run from the noise
breakpoint ``noise_x[168]`` into lane 0's noise search (-0.186 and -0.109 ns)
and from lane 1's normalizer (``out_nv[1]``) into lane 1's noise offset
(-0.075 to -0.047 ns); the closure ECO counts ``noise_x[168]`` on 5 of the 10
failing endpoints' paths.

Closure ECO
-----------

``make closure`` (``flow/scripts/closure.tcl`` of this run's final commit) on
r08's final database, 12 threads, timed with the SPEF above (ss and ff, read
by ``read_spef -corner``). Its first line equals sign-off's figures again
(-0.186 ns, 0.590 ns over 10 endpoints, 961 slew misses):

.. code-block:: none

   closure with sign-off's parasitics: setup -0.186 ns (tns -0.590), hold 0.054 ns, slew misses 961, capacitance misses 0
   closure: 104 repeaters on 16 output nets
   closure after the output repeaters: setup -0.186 ns (tns -0.590), hold 0.054 ns, slew misses 957, capacitance misses 0
   closure after repair_design, first round 1: setup -0.186 ns (tns -0.590), hold 0.022 ns, slew misses 0, capacitance misses 0
   closure: u_cfg_sync/noise_x[168]$_DFF_PN0_ sky130_fd_sc_hd__sdfrtp_1 to sky130_fd_sc_hd__sdfrtp_2, expected 5 paths, cleared 4 endpoints, tns -0.590 to -0.278 ns
   closure: g_lane[0].u_noise_s/_07589_ sky130_fd_sc_hd__nand3_1 to sky130_fd_sc_hd__nand3_2, expected 5 paths, cleared 1 endpoints, tns -0.278 to -0.239 ns
   closure: g_lane[1].u_noise_v/_07220_ sky130_fd_sc_hd__nand2_1 to sky130_fd_sc_hd__nand2_2, expected 5 paths, cleared 5 endpoints, tns -0.239 to 0.000 ns
   closure after path-grouped sizing: setup 0.002 ns (tns 0.000), hold 0.022 ns, slew misses 0, capacitance misses 0
   closure after setup repair: setup 0.066 ns (tns 0.000), hold 0.022 ns, slew misses 0, capacitance misses 0
   closure after hold repair: setup 0.066 ns (tns 0.000), hold 0.054 ns, slew misses 0, capacitance misses 0
   closure: cells 75 resized, 116 added
   closure: 326 nets to route again

The sixteen scan outputs end at port buffers that placement left beside the
last register of each chain, 1.6 to 2.9 mm from the ``scan_out`` pins in the
die's south-east corner; a first closure trial on this database without
repeaters kept four slew misses after its repairs (sign-off's worst was
``scan_out[1]`` at 2.16 ns), and was stopped during its routing. The ECO now
puts a ``buf_8`` at most every 300 um along the corridor and down the east
strip's column on every output net whose driver stands more than 600 um from
its pin (104 repeaters, on the sixteen ``scan_out`` nets only). The strip's
blockages hold the column's repeaters off, and legalization put them at the
corridor's east end: 62 of the 104 stand between x 3,411 and 3,703 um and y 430
and 1,428 um, so the last stretch to each pin, 430 um or more, is unbuffered. One round of
``repair_design`` then cleared the remaining misses, most of them antenna diodes
on long nets whose drivers it sized up. Three gates sized up by the path-grouped
sizing cleared the ten failing endpoints (+0.002 ns), and ``repair_timing``
sized up seven more (+0.066 ns); no base cell moved.

The incremental detailed route reached no violation at its 8th iteration
(7 minutes); one antenna round (5 diodes) routed clean again, and the last
check found no antenna violation. The flow's final report (maximum rules) reads
+0.39 ns of setup and one slew miss (``u_bank_b1`` ``din0[28]`` at 1.05 ns).

``make clock-tree`` on the closed database:

===========  =======  ======  ========  =========  ========  ========  ======
corner       pins     sinks   min ns    mean ns    max ns    skew ns   result
===========  =======  ======  ========  =========  ========  ========  ======
slow         sinks    3153    2.730     3.025      3.297     0.567     pass
slow         gates    697     2.497     2.686      2.937     0.441
typical      sinks    3153    1.589     1.766      1.918     0.330     pass
fast         sinks    3153    1.115     1.250      1.361     0.245     pass
===========  =======  ======  ========  =========  ========  ========  ======

Sign-off of the closed base
---------------------------

Before this run the pending rows of the base's setup, electrical, record and
clock tree were removed. ``signoff run signoff/lfm.toml -j 4 --record`` on the
closed base (``build/lfm_closed``, commit ``b0f7525``):

.. code-block:: none

   PASS  crossings    5 of 5 items passed, 595 s
   PASS  electrical   19 of 19 items passed, 920 s
   PASS  slack        48 of 48 items passed, 921 s
   PASS  clocks       16 of 16 items passed, 1425 s
   PASS  power        4 of 4 items passed, 1652 s
   PASS  lvs          11 of 11 items passed, 2008 s
   PASS  routing      6 of 6 items passed, 2097 s
   PASS  gatesim      18 of 18 items passed, 2280 s
   PASS  ir           2 of 2 items passed, 2316 s
   PASS  mutants      2 of 2 items passed, 2497 s
   PASS  drc          3 of 3 items passed, 3110 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: bench_pixels_per_cycle=2 bench_latency_min_cycles=9 bench_latency_max_cycles=9 synth_cells=59526 die_area_um2=6.9554e+06 core_area_um2=6.7884e+06 cell_area_um2=4.6436e+05 wire_length_um=2.7609e+06 power_mw=102.06 period_ns=12.5 setup_slack_ns=0.059016 hold_slack_ns=0.068661 timed_endpoints=19116 exceptions=7 excepted_endpoints=3776 max_delays_ns=12.5 latency_spread_cycles=0 die_aspect=2
   SIGNOFF PASS lfm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The other checks (lock, design, size, structure, equiv, coverage, bench,
antenna, grid, parasitics, corners, placement, constrained, exceptions, sdc,
macros, rtl) pass too. Setup is +0.059 ns at ss against the ECO's +0.066 ns
before its routing, and hold +0.069 ns; LVS compared 579,201 instances and
67,193 nets; the kit's DRC deck ran 236 rules and found nothing (density not
checked, the SRAMs black boxes); IR drop 0.40% on VDD and 0.39% on VSS, fed at
the 134 and 136 strap ends; power on the workload 102.06 mW; coverage 100% of
lines and 99.62% of branches; mutants 29 of 30 and 19 of 20 caught. A first
start of this run had failed the crossings check on ``scan_out[14]`` and
``[15]``: the SDC's walk from a scan port to its chain's clock stopped after 8
cells, short of the registers behind the new repeaters, and took the two hclk
chains for pix_clk's. The walk now goes 64 cells deep (commit ``b0f7525``), and
the run was started again from the beginning.

Before and after, sign-off's figures at ss unless named:

=========================  =================  ===================  ===================
figure                     r07                r08 (routed)         r08 closed
=========================  =================  ===================  ===================
setup                      -1.067 ns, 160     -0.186 ns, 10        +0.059 ns
                           endpoints          endpoints
setup TNS                  -74.32 ns          -0.590 ns            0
hold, every corner         +0.058 ns          +0.054 ns            +0.069 ns
slew misses                1,206              961                  0
capacitance misses         13                 0                    0
clock skew, own script     1.065 ns           0.564 ns             0.567 ns
clock insertion            3.596 ns           3.295 ns             3.297 ns
detailed routing           3 h 35 min         54 min               7 min (ECO)
verdict                    not signed off     (timing only)        SIGNOFF PASS
=========================  =================  ===================  ===================

Weaknesses that the run names: 4 of 11,928 equivalence compare points rest on
20,000 random cycles, not on a proof; sign-off's own notes on the SRAMs (typical
view only, black boxes to DRC and LVS, power by ``macro_mw``) stand.

Project scripts on the closed base: ``make scan-sim`` PASS (16 chains,
3,706 registers, 597 cycles), ``make bench-icarus`` PASS, ``make clock-tree``
PASS (above), ``check_floorplan.tcl`` PASS on the floorplan and the closed
final database.

Revision B on the closed base
-----------------------------

``make revb`` (``eco/revb.tcl``, unchanged since commit ``db75b4e``) on the
closed base's final database, 12 threads:

.. code-block:: none

   [INFO FLW-0940] revision B: 254 repeaters on 127 output nets
   [INFO FLW-0941] revision B: 453 nets to route again

The incremental detailed route reached no violation at its 4th iteration, and
the antenna check after it found none, so no antenna round was needed. On the
global-route estimate the outputs had +3.298 ns at the 6.5 ns budget and
+0.529 ns of hold. The flow's final report reads +0.39 ns of setup. DRT-1231
did not occur.

Before the run the pending rows of revision B were removed.
``signoff run signoff/lfm_revb.toml -j 4 --record``:

.. code-block:: none

   PASS  frozen       3 of 3 items passed, 581 s
   PASS  electrical   19 of 19 items passed, 577 s
   PASS  slack        48 of 48 items passed, 578 s
   PASS  drc          3 of 3 items passed, 3062 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: bench_pixels_per_cycle=2 bench_latency_min_cycles=9 bench_latency_max_cycles=9 synth_cells=59526 die_area_um2=6.9554e+06 core_area_um2=6.7884e+06 cell_area_um2=4.6818e+05 wire_length_um=2.8287e+06 power_mw=102.45 period_ns=12.5 setup_slack_ns=0.059007 hold_slack_ns=0.068661 timed_endpoints=19116 exceptions=7 excepted_endpoints=3776 max_delays_ns=12.5 latency_spread_cycles=0 die_aspect=2 eco_cells=254
   SIGNOFF PASS lfm_revb: 30 passed; not applicable: rebuilt, levels, faults, record

Revision B's four exit criteria:

1. Sign-off with its own budgets (6.25 ns in, 6.5 ns out) and pin places:
   SIGNOFF PASS above. The worst output path at ss has 1.948 ns to spare
   (``output_setup``: ``u_regs/data_addr[4]`` to ``hrdata[28]``), so every
   pixel output meets its 6.5 ns budget with at least that.
2. The frozen check, with logic, clock tree and outline kept:

   .. code-block:: none

      logic pass 0 changes
      clock_tree pass 0 changes
      outline pass 0 changes

   Its figures: 254 cells added, 0 removed, 0 resized, 0 moved, 432 nets
   routed again. No cell moved, so no macro is among the moved cells.
3. The goal on the sum of added, resized and moved cells: ``eco_cells pass 254
   (at most 1500)``.
4. The gate-level runs of revision B's synthesized and final netlists print, in
   each of their 72 runs:

   .. code-block:: none

      FIGURE pixels_per_cycle 2.000
      FIGURE latency_min_cycles 9
      FIGURE latency_max_cycles 9

The other checks pass too: IR drop 0.40% on VDD and 0.39% on VSS, LVS over
579,303 instances and 67,447 nets, DRC 0, power 102.45 mW, port skew at the
port registers 0.227 ns for pix_clk at ss (limit 0.5), clock slew at most
107.8 ps at tt (limit 150).

Hand-off views
--------------

``make handoff`` (run as ``make -o closure -o revb handoff-base handoff-revb``
on the databases above) wrote, for each revision, GDS, abstract LEF, final
netlist, an SDC per mode (func, shift), and SPEF and a Liberty view at the
slow, typical and fast corners, each corner in a session of its own. Each
Liberty view's comment names its corner and says that the SRAM-based figures
are estimates.

Repeated from a clean checkout
------------------------------

``make gds`` in a clean clone of commit ``006d5c2`` (12 threads, the machine
otherwise running CI for its first half hour) rebuilt the base from the RTL.
The first 20 hex digits of each database's SHA-1:

======================  ======================  ======================
database                clean clone             r08
======================  ======================  ======================
1_synth.odb             79cec904a33f79d8faf1    79cec904a33f79d8faf1
2_floorplan.odb         01ac821c743e6a2b6799    01ac821c743e6a2b6799
3_place.odb             572cfae43dc7805a8c0e    572cfae43dc7805a8c0e
4_1_cts.odb             33ee639a126aee4945a2    33ee639a126aee4945a2
5_1_grt.odb             7c0723d9974306ea19e1    7c0723d9974306ea19e1
5_2_route.odb           caa67c2544dd0da4199b    caa67c2544dd0da4199b
6_final.odb             69036f793a826c1d0636    69036f793a826c1d0636
6_final.v               451fd02282d4e3386f89    451fd02282d4e3386f89
6_final.gds             a282897c0ad89f60eda2    6849ee169e186712703f
======================  ======================  ======================

The detailed router's violation counts ran the same, iteration for iteration.
The synthesised netlist differs only in the source paths of its ``src``
attributes, and the GDS, of equal size, in 2,880 bytes that begin with the
time stamp in its header; it was not compared further. So r08's placement is
what the committed flow gives, and the closure ECO started from the database
that a clean checkout builds. ``make closure`` in the same clone (sign-off's
parasitics of its routed base, the ECO, the final report and GDS) then logged
the same figures as above, line for line, and wrote the same closed database:

======================  ======================  ======================
database                clean clone             signed-off closed base
======================  ======================  ======================
6_final.odb             4263e548de78bb747539    4263e548de78bb747539
6_final.v               3428144f9211543c9552    3428144f9211543c9552
======================  ======================  ======================

Revision B and the sign-off runs were not repeated in the clone.

Not done in this run
--------------------

The results above come from databases that the committed flow built in steps:
r07's synthesis, floorplan and placement, r08's tree step and routing, then
``make closure`` and ``make revb``. ``make signoff`` on a clean checkout, which
builds all of it and signs both revisions off in one run, was made later as
the release run; its record is release_1_0.rst, and it gave the same databases.
