Run rel4: release 1.2 from an empty build folder
================================================

A clean clone of commit ``cfab146``, whose RTL, flow, scripts, SDC, ECO
scripts and sign-off configuration are those of commit ``9377584``, with an
empty build folder, beside the project's locked limits. In the release run
rel3 the flow stages and the first two closure rounds were taken as up to date
from run r10, whose first two rounds had been built with earlier versions of
the closure script; rel4 runs every step with the committed scripts. 12
threads, nothing else of the flow on the machine; the hand-off views of rel3
(one thread) were written during its first minutes::

   make signoff NUM_CORES=12 SIGNOFF_JOBS=7 && make handoff NUM_CORES=12

It started at 14:07 and ``make signoff`` ended at 16:37 (2 h 30 min) with
exit status 0; ``make handoff`` then took 7 minutes, exit status 0. Times
from the results' file times:

===================================  ========  ==========
step                                 ended     took
===================================  ========  ==========
synthesis                            14:07:42  1 min
floorplan                            14:08:10  0.5 min
placement                            14:16:06  8 min
clock tree                           14:19:33  3.5 min
global route                         14:26:21  7 min
detailed route                       14:54:03  28 min
final report                         14:54:13  --
sign-off's extraction of the base    14:59:41  5.5 min
closure round 1                      15:23:40  24 min
sign-off's extraction of round 1     15:28:43  5 min
closure round 2                      15:36:07  7.5 min
sign-off's extraction of round 2     15:41:32  5.5 min
closure round 3                      15:46:02  4.5 min
revision B                           15:55:33  9.5 min
both sign-off runs, own checks       16:37:20  42 min
===================================  ========  ==========

Round 1 printed FLW-0978: its incremental route stopped on a pin without
access point, and the whole block was routed again on its guides, as in run
r10.

Databases
---------

Every database equals run r10's (the databases of run rel3's checkout) by
SHA-1 (first 12 digits):

================================================  ================  ================
database                                          rel4              r10 / rel3
================================================  ================  ================
``lfm/.../2_floorplan.odb``                       ``0e8860563053``  ``0e8860563053``
``lfm/.../3_place.odb``                           ``679844f60e27``  ``679844f60e27``
``lfm/.../4_cts.odb``                             ``81c14e6a9bba``  ``81c14e6a9bba``
``lfm/.../5_route.odb``                           ``e60f9ad088f9``  ``e60f9ad088f9``
``lfm/.../6_final.odb``                           ``20306a4d3cf1``  ``20306a4d3cf1``
``lfm_closed1/.../6_final.odb``                   ``291f713d7b66``  ``291f713d7b66``
``lfm_closed2/.../6_final.odb``                   ``b0c5737b65a1``  ``b0c5737b65a1``
``lfm_closed/.../6_final.odb`` (closed base)      ``e4be767237ae``  ``e4be767237ae``
``lfm_revb/.../6_final.odb`` (revision B)         ``fb38f14084f5``  ``fb38f14084f5``
================================================  ================  ================

So the shortcut of run r10 (earlier rounds not run again after a change to
the closure script) changed nothing: the committed script builds the same
rounds.

Sign-off, release bars
----------------------

``signoff run signoff/lfm.toml --release -j 7`` beside the same for revision B
(lines as printed, notes left out):

.. code-block:: none

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 14 s
   PASS  bench        15 of 15 items passed, 14 s
   PASS  coverage     3 of 3 items passed, 16 s
   PASS  structure    7 of 7 items passed, 38 s
   PASS  equiv        6 of 6 items passed, 75 s
   PASS  crossings    5 of 5 items passed, 113 s
   PASS  grid         7 of 7 items passed, 177 s
   PASS  placement    4 of 4 items passed, 182 s
   PASS  antenna      1 of 1 items passed, 240 s
   PASS  parasitics   3 of 3 items passed, 326 s
   PASS  electrical   19 of 19 items passed, 329 s
   PASS  slack        48 of 48 items passed, 329 s
   PASS  corners      12 of 12 items passed, 331 s
   PASS  macros       11 of 11 items passed, 505 s
   PASS  exceptions   3 of 3 items passed, 511 s
   PASS  clocks       16 of 16 items passed, 511 s
   PASS  constrained  19 of 19 items passed, 511 s
   PASS  sdc          23 of 23 items passed, 514 s
   PASS  rtl          7 of 7 items passed, 550 s
   PASS  power        4 of 4 items passed, 598 s
   PASS  routing      6 of 6 items passed, 662 s
   PASS  gatesim      22 of 22 items passed, 733 s
   PASS  mutants      2 of 2 items passed, 776 s
   PASS  ir           2 of 2 items passed, 898 s
   PASS  lvs          11 of 11 items passed, 1056 s
   PASS  drc          3 of 3 items passed, 1951 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS lfm: 30 passed; not applicable: frozen, rebuilt, levels, faults

   SIGNOFF PASS lfm_revb: 31 passed; not applicable: rebuilt, levels, faults

Sign-off's figures: base setup +0.05358 ns, hold +0.049521 ns, 19,546
endpoints timed, power 102.23 mW, 59,831 cells synthesized, cell area
0.46983 mm2; revision B setup and hold the same, power 102.63 mW, cell area
0.47365 mm2. Record checks 20 of 20 and 21 of 21.

Own checks (``make signoff``): power split 25.321 mW (base) and 25.720 mW
(revision B) of standard cells, pass; scan shift of the closed netlist, pass;
``make clock-tree`` on the closed base, pass (pixel clock at ss 2.753 to
3.293 ns, skew 0.540 ns; tt skew 0.353 ns; ff skew 0.277 ns); Icarus runs
(ahb, commit),
placement and floorplan checks, pass.

Hand-off views
--------------

``make handoff`` wrote both revisions' views; ``check_views.py``: 362 delay
arcs, 0 out of corner order, fast over slow 0.31 to 0.39, pass, for each.
The Liberty views, the LEF and the netlist equal those written in run rel3's
checkout by SHA-1 (record of run r10, Hand-off views).
