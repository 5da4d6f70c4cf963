r11: the reset-copy mend, laid out again and signed off (release 1.3)
======================================================================

Release 1.2's RTL let a fabric reset during a configuration copy leave part of
the commit uncopied: wrong data from legal input at the rated clocks, with
``NOISE_SEGMENTS`` 8 and 24. Commit ``91b4576`` mends it in the RTL, and r11
lays the mended RTL out again with release 1.2's flow, closure ECO and
revision B ECO, and signs both revisions off. No flow script, constraint, ECO
script or sign-off configuration changed.

The defect
----------

The interface (Where requests meet) lets a commit that ``hresetn`` interrupts
complete only as a whole or not at all. The noise table and the blend values
(``ENABLE``, ``FLAG_BOOST``) load one and four pixel clocks after the copy,
and they were loaded from the staging registers in those clocks. The staging
registers return to their defaults at the fourth ``hclk`` edge with
``hresetn`` low, and AHB-Lite lets ``hresetn`` fall at any time in the cycle.
A reset that falls late in a cycle, just after the pixel side has seen the
request, could so return the staging registers to their defaults between the
copy and the blend load: the frame then ran on the new ``RATIO`` with
``FLAG_BOOST`` 64.

The case
--------

The bench is the locked one again: bits 63:32 of a reset command delay the fall
of ``hresetn`` after the ``hclk`` edge, in ps. Case ``reset_copy``
(``model/gen_cases.py``, run ``+test=reset_copy`` in ``design.json``):
FRAME_SIZE 64 x 32; a frame of flagged pixels (L = 100, S = 200, V = 1) at the
defaults; an ordinary commit of FLAG_BOOST 204, RATIO_S 1700 and a noise table
of its own, and a frame; a plain four-cycle fabric reset; then ten trials, each
a commit of those same values written after 0 to 9 idle cycles, two idle
cycles, a four-cycle fabric reset that falls 19 ns after its ``hclk`` edge, and
a frame. The interface allows the commit to complete or never happen, and both
leave the output unchanged, so the model need not foresee which; a commit
copied in part changes the flagged output. The other eleven cases are
unchanged (``make cases-check``).

On the RTL before the mend (commit ``27dcb03``, Verilator)::

   error at 52862.5 ns: pair 2048 (pixel command 2121, frame 2 x 0 y 0, sampled at edge 4221): lane 0 select 1 linear 0x003930, expected select 1 linear 0x005302
   BENCH FAIL 10 errors, first: pair 2048 (pixel command 2121, frame 2 x 0 y 0, sampled at edge 4221): lane 0 select 1 linear 0x003930, expected select 1 linear 0x005302

0x5302 is 21250, the whole commit's value; the run stops at the bench's error
limit in the frame after the first trial. With the mend, ``make bench`` passed
12 of 12 runs. The same case at ``NOISE_SEGMENTS`` = 24 (a scratch copy with
the default changed and the case written again for it) failed on the old RTL
with the same first error (at edge 4323) and passed on the mended one.

A scratch copy of the mended RTL with ``$display`` probes on the copy, the blend
load, the staging defaults and the fall of ``hresetn`` showed, at the bench's
clock phases: the pixel side copied in all ten trials, 6 to 16 ns after
``hresetn`` fell; the staging registers returned to their defaults before the
blend load in the trials after 0, 4, 5 and 9 idle cycles (5 ns before it) and
after it in the other six (3 to 5 ns after). So the bench reaches the blend
group's window, and the outcome in which the commit never happens is not
reached at these phases. The noise table loads one clock after the copy, about
45 ns before the defaults at these clocks; the bench does not reach that
group's window, which the mend closes by the same registers.

Sign-off's function checks on the mended RTL
(``signoff run signoff/lfm.toml --only design,bench,coverage,mutants -j 3``):
all passed; coverage 100% of lines and 99.63% of branches, mutants 29 of 30
and 19 of 20, as in release 1.2.

The mend
--------

``lfm_cfg_sync``: the copy's gated clock also writes the noise table (without
the fixed first breakpoint) and the blend values into registers of their own,
``copied_*``: 433 flip-flops with ``NOISE_SEGMENTS`` = 8, without reset, since
every load from them follows a copy that wrote them. The noise table loads from
them one clock after the copy and the blend values four clocks after it, as
before. The frame size and normalization values and the update values were
already taken in the copy clock. The copy's timing, its answer after the last
group, latency, throughput and the four-edge rule are unchanged. The
crossing's structure is unchanged: the staging registers still enter the pixel
domain only through registers clocked by the copy.

Layout
------

A clean clone of commit ``91b4576``, with an empty build folder, beside the
project's locked limits; 12 threads in every flow stage::

   make revb NUM_CORES=12

It started at 19:45 and ended at 21:07 (1 h 21 min). Times from the results'
file times:

===================================  ========  ==========
step                                 ended     took
===================================  ========  ==========
synthesis                            19:46:17  1 min
floorplan                            19:46:50  0.5 min
placement                            19:56:00  9 min
clock tree                           19:59:01  3 min
global route                         20:04:10  5 min
detailed route                       20:24:41  20.5 min
final report and GDS                 20:27:46  3 min
sign-off's extraction of the base    20:30:18  2.5 min
closure round 1                      20:43:39  13.5 min
sign-off's extraction of round 1     20:46:11  2.5 min
closure round 2                      20:52:40  6.5 min
sign-off's extraction of round 2     20:55:03  2.5 min
closure round 3                      21:00:49  6 min
revision B                           21:06:40  6 min
===================================  ========  ==========

Synthesis gave 60,274 cells (sign-off's count: 60,264; release 1.2: 59,831).
Placement: the flow's estimate met (worst slack +0.29 ns before the tree). Tree:
the flow's estimate -0.06 ns. Global route: no overflow (met1 21.4%, met2
17.4%, met3 11.1%, met4 9.1%), 3,638,176 um, the flow's estimate -0.08 ns.
Detailed route: 0 violations.

Closure
-------

Each round ran ``flow/scripts/closure.tcl`` on the round before's routed
result with sign-off's SPEF of that result, then the flow's final report and
GDS. The readings are the closure ECO's own timing with sign-off's parasitics
(log lines FLW-0960):

===========================  ========================  ========================  ==========
figure                       round 1                   round 2                   round 3
===========================  ========================  ========================  ==========
input: setup                 +0.069 ns                 +0.081 ns                 +0.079 ns
input: hold                  +0.043 ns                 +0.022 ns                 +0.055 ns
input: slew misses           349                       28                        0
input: capacitance misses    1                         2                         0
after repair: setup          +0.052 ns                 +0.081 ns                 +0.079 ns
after repair: hold           +0.056 ns                 +0.055 ns                 +0.055 ns
cells changed                41 resized, 134 added     7 resized, 4 added        none
routing                      265 nets, 0 violations    19 nets, 0 violations     none
===========================  ========================  ========================  ==========

Round 1 added 113 repeaters on the 16 scan outputs and one buffer at an SRAM
output, and sized one buffer and one gate on the two paths that repair_design's
buffering had left 10 ps short. No incremental route stopped on a pin without
access point (no FLW-0978), so no round routed the whole block again. Round 3
found nothing to repair.

Databases (SHA-1, first 12 digits): ``lfm/.../5_route.odb``
``e1e2a296376e``, ``lfm/.../6_final.odb`` ``74b6c6a6353d``,
``lfm_closed1/.../6_final.odb`` ``a4f0ac32a5fd``,
``lfm_closed2/.../6_final.odb`` ``7fef004ad83e``, closed base
``lfm_closed/.../6_final.odb`` ``ee9909cb9015``, revision B
``lfm_revb/.../6_final.odb`` ``9d8e23693a1e``.

Revision B: ``eco/revb.tcl`` on the closed base, 254 repeaters on 127 output
nets, 489 nets routed again, as in release 1.2.

Sign-off's record
-----------------

``signoff run signoff/lfm.toml --record --only
design,bench,size,structure,equiv,crossings,antenna,placement,grid,parasitics,electrical,slack,corners,gatesim,macros,exceptions,clocks,constrained,sdc,rtl,routing,power,goals
-j 7``, and the same for revision B with frozen added, side by side (drc,
lvs, ir, lock, coverage and mutants left for the release run): 23 and 24
checks passed, and the figures written to runs/signoff.csv (commit
``b3d2cb3``)::

   figures: bench_pixels_per_cycle=2 bench_latency_min_cycles=9 bench_latency_max_cycles=9 synth_cells=60264 die_area_um2=6.9554e+06 core_area_um2=6.7884e+06 cell_area_um2=4.8692e+05 wire_length_um=2.8128e+06 power_mw=102.32 period_ns=12.5 setup_slack_ns=0.079076 hold_slack_ns=0.062223 timed_endpoints=21443 exceptions=7 excepted_endpoints=4354 max_delays_ns=12.5 latency_spread_cycles=0 die_aspect=2
   SIGNOFF PARTIAL lfm (not signed off): 23 passed; not applicable: record; not run: lock, coverage, mutants, frozen, ir, drc, lvs, rebuilt, levels, faults
   figures: ... power_mw=102.72 ... setup_slack_ns=0.079149 hold_slack_ns=0.062223 ... eco_cells=254
   SIGNOFF PARTIAL lfm_revb (not signed off): 24 passed; not applicable: record; not run: lock, coverage, mutants, ir, drc, lvs, rebuilt, levels, faults

The rtl check's note: 3 of 13,422 compare points rest on 20,000 random cycles
(``u_interp.conf0[6]`` and bit 24 of ``out_diff_bright`` in both lanes' flag
units), not on a proof.

Release run rel5
----------------

In the same clone, after the record was committed (commit ``b3d2cb3``) and
pulled (runs/signoff.csv alone changed), ``make signoff NUM_CORES=12
SIGNOFF_JOBS=7`` took the flow stages, the three closure rounds and revision
B as up to date (the flow's GDS merge of the routed base ran again) and ran
both sign-off runs with the release bars side by side, then the project's own
checks. It started at 21:47 and ended at 22:21; no make target failed::

   SIGNOFF PASS lfm: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS lfm_revb: 31 passed; not applicable: rebuilt, levels, faults

Record checks 20 of 20 and 21 of 21 items; IR drop 0.403% (VDD) and 0.389%
(VSS) on the base, 0.404% and 0.389% on revision B; DRC 236 rules, 0 (density
not checked, the SRAMs black boxes), 1,704 s and 1,814 s; LVS clean (11 of 11
items); revision B's frozen check 0 changes to logic, clock tree and outline;
coverage 100% of lines (759 of 759) and 99.63% of branches (271 of 272, the
uncovered one in ``lfm_reset_sync.sv`` as before); mutants 29 of 30 and 19 of
20, the survivors being the SRAM wrapper's read-capture enable stuck at 1 as
in release 1.2; the rtl check: 4,224 of 4,227 registers' next states proved,
0 differences in 64 random runs of 20,000 cycles.

The project's own checks, each PASS:

- ``make power-split``: standard cells 25.414 mW on the base (clock branch
  5.448, taps 2.468, gates 4.774, other clock cells 1.286, registers 6.336,
  buffers 2.913, logic 2.188), SRAMs 20.909 mW from Liberty plus 56 mW
  assumed, total 102.323 mW; revision B 25.813 mW (buffers 3.310), total
  102.722 mW.
- ``make scan-sim``: 16 chains, 4,204 scan registers, none off a chain, every
  chain shifted without mismatch.
- ``make clock-tree`` on the closed base: ``pix_clk`` at ss 2.672 to 3.187 ns,
  mean 2.993, skew 0.515 ns; tt mean 1.734, skew 0.298 ns; ff mean 1.223,
  skew 0.227 ns; ``hclk`` means 1.980, 1.129 and 0.784 ns. The latest sink at
  every corner is one of the new ``copied_noise_x`` registers.
- ``make bench-icarus``: both four-state runs pass.
- The placement check and the floorplan checks of the floorplan, the placed
  design and the closed base.

Hand-off views
--------------

``make handoff NUM_CORES=12`` in the same clone, 7 minutes, each Liberty view
from a session with only its own corner loaded. ``scripts/check_views.py`` on
each revision: 362 delay arcs, 0 out of corner order, fast over slow at the
first entry 0.32 to 0.39, pass. SHA-1 of the views (first 12 digits; the GDS
carries a time stamp and differs between builds):

=====================  ================  ================
view                   base              revision B
=====================  ================  ================
``lfm_slow.lib``       ``6a04d8021ba5``  ``80945c464000``
``lfm_typical.lib``    ``deadcb9e67e9``  ``997c835e251e``
``lfm_fast.lib``       ``851f789179a3``  ``976ee62f85ad``
``lfm.lef``            ``76371949be65``  ``97128bb3c0e0``
``lfm.v``              ``c62fe127ab10``  ``6297224db626``
=====================  ================  ================


CI
--

``.ci/run`` on a clean clone of commit ``b3d2cb3`` with an empty HOME, beside
run rel5's sign-off runs: 9 passed, 0 failed, 444 s.

Run rel6: release 1.3 from an empty build folder
------------------------------------------------

A clean clone of commit ``2767021`` (release 1.3's RTL, flow, scripts, SDC,
ECO scripts, sign-off configuration and record; the commits after
``b3d2cb3`` change documents only), with an empty build folder, beside the
project's locked limits, 12 threads, nothing else on the machine::

   make signoff NUM_CORES=12 SIGNOFF_JOBS=7 && make handoff NUM_CORES=12

It started at 22:30; the databases were built by 00:05 (1 h 35 min) and
``make signoff`` ended at 00:38 (2 h 08 min) with exit status 0::

   SIGNOFF PASS lfm: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS lfm_revb: 31 passed; not applicable: rebuilt, levels, faults

with the same figures as rel5 (setup +0.079 ns, hold +0.062 ns, power 102.32
and 102.72 mW), and power split, scan shift, clock tree, the Icarus runs and
the placement and floorplan checks passed. Every database equals run r11's by
SHA-1: ``2_floorplan.odb`` ``82f55474fe1a``, ``3_place.odb`` ``52763b1b3f2f``,
``4_cts.odb`` ``2af13d226f78``, ``5_route.odb`` ``e1e2a296376e``, the routed
base ``74b6c6a6353d``, the closure rounds ``a4f0ac32a5fd`` and
``7fef004ad83e``, the closed base ``ee9909cb9015`` and revision B
``9d8e23693a1e``. ``make handoff`` then took 6 minutes, exit status 0: the
view check passed for both revisions (362 arcs, 0.32 to 0.39), and every
Liberty view, LEF and netlist equals rel5's by SHA-1.
