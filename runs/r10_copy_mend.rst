r10: the configuration-copy mend, laid out again and signed off (release 1.2)
============================================================================

Two defects of the frozen RTL (commit ``425f888``) were found with legal input
at the rated clocks, both data errors at a configuration copy. Commit
``a11b183`` mends them in the RTL, and r10 lays the mended RTL out again with
release 1.0's flow, closure ECO and revision B ECO, and signs both revisions
off. Release 1.1's power recovery (run r09) is deferred; its scripts sit in
eco/release_1_1 outside the build.

The two cases
-------------

Each case was added to the bench (``model/gen_cases.py``, runs
``overrun_commit`` and ``late_size`` in ``design.json``) before the mend, run
on the frozen RTL and seen to fail, then run on the mended RTL. The other nine
cases are unchanged: ``make cases-check`` with the mended model gave the
committed files byte for byte.

``overrun_commit``: FRAME_SIZE 64 x 32, a frame of dark pixels, then a frame
of L = 100, S = 200, V = 1 during which FLAG_BOOST 255 and RATIO_S 0x0200 are
staged and committed, ended two idle clocks before the next frame start, so
that the frame start overruns the last row's job and the commit is copied
there. On the frozen RTL (Verilator, ``+test=overrun_commit``)::

   error at 46162.5 ns: pair 2046 (pixel command 2113, frame 1 x 60 y 31, sampled at edge 3685): lane 0 select 1 linear 0x000c73, expected select 0 linear 0x00036b
   BENCH FAIL 4 errors, first: pair 2046 (pixel command 2113, frame 1 x 60 y 31, sampled at edge 3685): lane 0 select 1 linear 0x000c73, expected select 0 linear 0x00036b

0xc73 is 3187, the old RATIO_S's nS = 3200 blended with the new FLAG_BOOST;
the frame's own configuration gives 875 (0x36b) and select 0.

``late_size``: FRAME_SIZE 256 x 64, LED_MIN_FLAGS 4 and ALPHA_RISE 255, three
flagged frames, then 64 x 64 and two frames of L = 1000, S = 70, V = 4; then
256 x 64 staged and committed during a frame of 32 pairs a line whose last line
carries 128 pairs, so that the copy comes while pairs past the frame's width
still arrive; then a frame of 256 x 64. On the frozen RTL::

   error at 492837.5 ns: pair 30739 (pixel command 31128, frame 5 x 102 y 63, sampled at edge 39419): lane 0 select 1 linear 0x000451, expected select 0 linear 0x0003e8
   BENCH FAIL 10 errors, first: pair 30739 (pixel command 31128, frame 5 x 102 y 63, sampled at edge 39419): lane 0 select 1 linear 0x000451, expected select 0 linear 0x0003e8

0x451 is 1105 for an outside pair that must leave with its base, 1000. The run
stops at the bench's error limit of 10, before the last frame; in the model
that frame's lane 1 at ``x = 49, y = 0`` is 1095, with no history read from
tile 2, which the frame before never wrote.

With the mend, ``make bench`` passed 11 of 11 runs and ``make bench-icarus``
both four-state runs. Sign-off's function checks on the mended RTL
(``signoff run signoff/lfm.toml --only lock,design,bench,coverage,mutants``):
lock, design and bench (15 of 15 items) passed; coverage 100% of lines (753 of
753) and 99.63% of branches (271 of 272, the uncovered one in
``lfm_reset_sync.sv`` as before); mutants 29 of 30 and 19 of 20 caught, the
survivors being the SRAM wrapper's read-capture enable stuck at 1 as in release
1.0.

The mend
--------

- ``lfm_cfg_sync``: each group of active registers loads in the clock in which
  the first pair of the frame that starts with the copy reaches the stage that
  reads it: the frame size, RATIO and SAT_LEVEL at edge 2, the noise table one
  clock later (segment search, edge 3), ENABLE and FLAG_BOOST four clocks later
  (blend weight, edge 6). The *done* acknowledge follows the last group, and no
  new copy starts meanwhile. The frame size, RATIO and SAT_LEVEL are the frame's
  own: a copy between frames loads them into next values, which the next frame
  start applies; a copy at a frame start or before the first frame applies them
  at once.
- ``lfm_input`` gives ``lfm_cfg_sync`` its capture-stage frame start and
  whether a frame has started since the pixel reset.
- The model gives each frame its own configuration, taken at its frame start,
  which every pair up to the next frame start uses.

Layout
------

A clean clone of commit ``1398cbe`` (the mended RTL, release 1.0's flow
scripts), with no build folder, beside the project's locked limits; 12 threads
in every flow stage; ``make revb NUM_CORES=12`` built the base. Synthesis gave
59,841 cells (sign-off's count of the netlist: 59,831; release 1.0: 59,526).
Stage times: global placement 502 s, resizer 70 s, detailed placement 106 s,
tree 257 s, global route 478 s (no overflow; the flow's estimate -0.05 ns),
detailed route 2,187 s (0 violations, 0 antenna violations), final report
262 s. ``make clock-tree`` on the routed base: pixel clock at ss 2.754 to
3.298 ns, skew 0.544 ns (limit 0.6).

Sign-off's extraction of the routed base (``make closure``'s first step),
read by the closure ECO: setup -0.179 ns (tns -0.737 ns), hold +0.056 ns, 778
slew misses.

Closure
-------

Each round ran ``flow/scripts/closure.tcl`` on the round before's routed
result with sign-off's SPEF of that result (``--only parasitics``), then the
flow's final report and GDS. Rounds and tries, in order:

=====  ===========  ==================================================  ========================================================
try    commit       closure ECO                                          result
=====  ===========  ==================================================  ========================================================
1      ``1398cbe``  release 1.0's closure, one round                     repairs to +0.051 ns (sizing two ``u_cfg_sync``
                                                                         registers among them); incremental route stopped with
                                                                         DRT-1231 on ``u_cfg_sync/next_ratio_v[7]``'s ``RESET_B``
2      ``15d850c``  no register, latch or clock gate sized; on           repairs to +0.058 ns (76 resized, 113 added, 311 nets);
                    DRT-1231 the whole block routed again on its         DRT-1231 on the same pin, although its net was not among
                    global-route guides                                  those routed again; the whole-block route ended with 0
                                                                         violations, antennas repaired. Sign-off of it: setup
                                                                         -0.916 ns (a ``clkbuf_1`` that ``repair_design`` had
                                                                         added, ``wire19289``, drove 102 fF in 1.5 ns), 9 slew
                                                                         and 2 capacitance misses (one an SRAM output, 29.5 fF
                                                                         for 27.56)
3      ``87e6bef``  second round on try 2's result, with sign-off's      repairs to +0.054 ns (12 resized, 4 added, one
                    SPEF of it; SRAM outputs over their limit            ``buf_2`` at ``u_tile_stats/u_psum1`` ``dout0[6]``);
                    buffered                                             incremental route of 37 nets, 0 violations. Sign-off:
                                                                         setup +0.054 ns, hold +0.049 ns, 6 slew misses at ss
                                                                         on one hclk enable net (``u_regs/g_noise[3].u_ng_gate``,
                                                                         1.139 ns), loaded by an antenna diode of the round
4      ``d99998d``  third round, slew margin 20%                         44 cells added and 69 resized; sign-off: 32 slew and
                                                                         4 capacitance misses, all on nets of buffers that the
                                                                         round had added (``wire19326``: 115 fF, 2.1 ns). The
                                                                         repairs time a net that they create with wire-load
                                                                         estimates (EST-0027)
5      ``436a650``  third round, slew margin 10%, no buffer smaller      1 cell resized, 2 nets routed again, 0 violations
                    than a 4 (from the third round on)
=====  ===========  ==================================================  ========================================================

Tries 1 and 2 were the first round (try 2's result is build/lfm_closed1), try
3 the second (build/lfm_closed2), try 5 the third (build/lfm_closed, the
closed base). After each change to the script the earlier rounds were not run
again: each change acts only in a later round (``CLOSURE_ROUND``) or only
where the checker names an SRAM output over its limit, which the first round
had none of (its log: 0 capacitance misses after its repairs), so their
results are those that the committed script gives; their files were given new
time stamps so that ``make`` takes them as up to date, and sign-off's SPEF of
each was the one of its sign-off check, copied to the folder that the Makefile
names.

Sign-off of the closed base, ``signoff run signoff/lfm.toml --record --only
design,bench,size,structure,equiv,crossings,antenna,placement,grid,parasitics,electrical,slack,corners,gatesim,macros,exceptions,clocks,constrained,sdc,rtl,routing,power,goals
-j 8`` (drc, lvs, ir, lock, coverage and mutants left for the release run)::

   PASS  electrical   19 of 19 items passed, 320 s
   PASS  slack        48 of 48 items passed, 322 s
   PASS  power        4 of 4 items passed, 483 s
   PASS  gatesim      22 of 22 items passed, 521 s
   PASS  routing      6 of 6 items passed, 522 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: bench_pixels_per_cycle=2 bench_latency_min_cycles=9 bench_latency_max_cycles=9 synth_cells=59831 die_area_um2=6.9554e+06 core_area_um2=6.7884e+06 cell_area_um2=4.6983e+05 wire_length_um=2.7808e+06 power_mw=102.23 period_ns=12.5 setup_slack_ns=0.05358 hold_slack_ns=0.049521 timed_endpoints=19546 exceptions=7 excepted_endpoints=4154 max_delays_ns=12.5 latency_spread_cycles=0 die_aspect=2
   SIGNOFF PARTIAL lfm (not signed off): 23 passed; not applicable: record; not run: lock, coverage, mutants, frozen, ir, drc, lvs, rebuilt, levels, faults

(all 23 run checks passed). ``scripts/power_split.py`` on that run's power
report: standard cells 25.321 mW (clock branch 5.595, taps 2.239, gates
4.705, other clock cells 1.329, registers 6.334, buffers 2.916, logic 2.203),
SRAMs 20.909 mW from Liberty plus 56 mW assumed; total 102.230 mW.
``make clock-tree`` on the closed base: pixel clock at ss 2.753 to 3.293 ns,
mean 3.037, skew 0.540 ns; tt mean 1.767, skew 0.353 ns; ff mean 1.247, skew
0.277 ns; hclk means 1.993, 1.135 and 0.788 ns. PASS.

CI
--

``.ci/run`` on a clean clone of commit ``1398cbe`` (empty HOME), with run r10's
placement running beside it: 9 passed, 0 failed, 499 s.
Release run rel3
----------------

In the same clone, after the record was committed (commit ``9377584``) and
pulled, ``make signoff NUM_CORES=12 SIGNOFF_JOBS=7`` took the flow stages,
the three closure rounds and revision B as up to date and ran both sign-off
runs with the release bars side by side, then the project's own checks. Exit
status 0::

   SIGNOFF PASS lfm: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS lfm_revb: 31 passed; not applicable: rebuilt, levels, faults

Record checks 20 of 20 and 21 of 21 items; IR drop 0.39% and 0.40%; DRC 236
rules, 0 (density not checked); LVS clean; revision B's frozen check 0 changes
to logic, clock tree and outline, 254 ECO cells; power split 25.321 and
25.720 mW of standard cells; scan shift, clock tree, Icarus runs, placement
and floorplan checks passed.

Hand-off views
--------------

In the same checkout, after the release run, ``make handoff NUM_CORES=3``
took the closure and revision B as up to date and wrote both revisions' views
in build/handoff (about 5 minutes; exit status 0). Each corner's SPEF and
Liberty view came from a session with only that corner loaded.
``scripts/check_views.py`` on each revision: 362 delay arcs, 0 out of corner
order, fast over slow at the first entry 0.31 to 0.39, pass. SHA-1 of the
views (the GDS carries a time stamp and differs between builds):

===============  ==========================================  ==========================================
view             base                                        revision B
===============  ==========================================  ==========================================
lfm_slow.lib     b42d6b67cbfef007dbc1def87d58c86d6d81a431    727cd7b53c410051d7c4bb1ccf4330156c2e7b44
lfm_typical.lib  8a9e042c52a1a0a414b664109267d99a8bcc477a    d641960a33e7b661269a63940caa93a1bc4fe2f1
lfm_fast.lib     9c94d3fc39716e7647d67421e4aba394182ba3d2    9626e1ee99b3e23b64be818ce98a7f83647e4987
lfm.lef          76371949be652ae989deac3bb98b8ad273911bd9    97128bb3c0e0383199baf40e99da7f3d31faf0ea
lfm.v            5156b18100a5c03c22f9e9c90cc279dd6ee8fb95    7ba82611b2ca51e4ad0c261aab14fb2d0fb68636
===============  ==========================================  ==========================================

The final databases read there: base 6_final.odb
``e4be767237ae8b22f70bf9704270f159c1006823``, revision B
``fb38f14084f5605020ed0afb4778b307a7dfd383``.

``.ci/run`` on a clean clone of commit ``9377584`` beside it: 9 passed, 0
failed, 584 s.
