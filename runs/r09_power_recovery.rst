r09: clock-network power recovery (release 1.1)
===============================================

RTL of commit ``425f888`` (frozen, unchanged), on the outline fixed at RTL
freeze. 12 threads in every stage of the flow. Synthesis, floorplan and
placement were built again from a clean build folder and equal release 1.0's
(``3_place.odb`` SHA-1 ``572cfae43dc7...``, as in rel1 and rel2). The tree step
and everything after it changed.

Where the power went
--------------------

Sign-off's power check of release 1.0's closed base (run rel2; tt, 1.80 V,
25 C, the workload, extracted parasitics), summed per instance from its
instance table, put 20 of the standard cells' 25.15 mW in the clock network:
the pixel clock's H-tree (283 branch drivers, 5.54 mW; 120 taps, 2.21 mW), the
888 clock gates (4.61 mW, 645 of them copies at the leaves), the registers'
clock pins (6.32 mW with the rest of the registers' power) and the other clock
cells (about 1.3 mW). The H-tree spanned 3,575 x 1,089 um at depth 8 alike
everywhere, while the registers lie in the middle and east of the corridor; a
gate copy's clock pin takes its internal power in every cycle, open or not.

Attempts at the tree step
-------------------------

Each was judged on the same placement at the tree step, before routing: the
sinks' arrival at ss with nominal delays and placement parasitics
(``make clock-tree``'s measure, or the same timer session for the ss column of
the two middle rows), and the clock network's power estimated at tt with
OpenSTA's default activity (``make clock-power``, ``scripts/clock_power.tcl``).
The estimate gives the ungated tree cells their exact clock activity and the
gates and registers a guessed one, so it ranks trees; it is not sign-off's
figure. "Clock network" is the tree drivers, taps, gates and the other clock
cells of both clocks.

========================================  ============  ========  ========  =============  ==============
tree (tree step, same placement)          sinks ss ns   skew ss   taps      clock network  standard cells
                                                                  (pixel)   mW (estimate)  mW (estimate)
========================================  ============  ========  ========  =============  ==============
release 1.0: H-tree, gate copies          3.194-3.536   0.343     120       15.11          133.40
fitted tree (fanouts 2,2,2,4,4)           2.974-3.249   0.275     108       13.34          131.61
gates above leaf buffers, stand-ins       3.071-3.529   0.458     70        10.34          128.37
the same, fanouts 2,6,6                   2.941-3.483   0.542     70        10.17          128.23
the same, balanced below the taps (r09)   3.255-3.482   0.227     70        10.64          128.67
========================================  ============  ========  ========  =============  ==============

The fitted tree alone (commit ``16df4d2``) took the branch drivers from 283 to
108 but kept the tree's wire (about 36,000 um of branch nets in both), and saved
a fifth of the network. Moving the gates above their leaf buffers (commit
``ce9f1b7``) cut the gates from 697 to 229 on the pixel clock and the leaves
that the taps serve from 770 to 269, but left the stand-ins' registers 0.4 ns
early: a stand-in buffer is faster than a gate. The last row balances each
gate and stand-in at its registers, by a smaller size or a delay buffer ahead
of it (172 resized, 99 delay buffers on the pixel clock), which took the skew
below release 1.0's.

.. code-block:: none

   [INFO FLW-0941] clock tree pix_clk: 760 leaf buffers (63 ungated), 10 macro leaf buffers, 229 clock gates (177 copies), 40 stand-ins
   [INFO FLW-0942] clock tree pix_clk: 70 taps below 3 levels of fanouts 2,6,6
   [INFO FLW-0941] clock tree hclk: 198 leaf buffers (7 ungated), 0 macro leaf buffers, 79 clock gates (56 copies), 3 stand-ins
   [INFO FLW-0942] clock tree hclk: 10 taps below 3 levels of fanouts 2,3,3
   [INFO FLW-0943] clock tree pix_clk_trunk: 155 drivers resized, 23 delay buffers, leaf drivers from 2.627 to 2.810 ns, 0.362 ns apart before
   [INFO FLW-0943] clock tree hclk_trunk: 15 drivers resized, 2 delay buffers, leaf drivers from 1.506 to 1.612 ns, 0.240 ns apart before
   [INFO FLW-0944] clock tree pix_clk: 172 gates and stand-ins resized, 99 delay buffers, sinks from 3.415 to 3.646 ns, 0.547 ns apart before
   [INFO FLW-0944] clock tree hclk: 60 gates and stand-ins resized, 13 delay buffers, sinks from 2.287 to 2.462 ns, 0.476 ns apart before

``make clock-tree`` on r09's tree-step database (placement estimate):

===========  =============  ======  ========  =========  ========  ========  ===================
corner       pins           sinks   min ns    mean ns    max ns    skew ns   release 1.0 skew ns
===========  =============  ======  ========  =========  ========  ========  ===================
slow         sinks          3153    3.255     3.397      3.482     0.227     0.343
slow         gates          229     2.510     2.665      2.968     0.458     0.228 (697 gates)
typical      sinks          3153    1.864     1.952      2.018     0.154     0.176
fast         sinks          3153    1.291     1.358      1.416     0.124     0.144
===========  =============  ======  ========  =========  ========  ========  ===================

The repair after the tree ended at -0.37 ns on the flow's estimate (release
1.0: -0.16 ns), on a fabric-clock output path (``hrdata[4]``), and added 1,185
hold buffers.

Global and detailed route
-------------------------

Global route (13 min): no overflow, 14.8% of the derated resources used,
3,554,735 um of wire. Its repair started from 233 failing endpoints at
-1.115 ns on the global-route estimate and ended at +0.002 ns (134 cells
resized, 25 buffers added), then 16 hold buffers. Detailed route took 69 min:
the first pass reached no violation at its 9th iteration in 30 min, and five
antenna rounds followed (65, 7, 1, 1 and 1 violations). The last pin stayed:

.. code-block:: none

   Net: u_state_banks/net14645
     Pin:   u_state_banks/_1445_/B (sky130_fd_sc_hd__nor2_1)
       Layer: met1
         Partial area ratio: 1334.86
         Required ratio:  400.00 (Side area) (VIOLATED)

``make clock-tree`` on the routed base (the flow's extraction), against
release 1.0's routed base r08:

===========  =======  ======  ========  =========  ========  ========  =============
corner       pins     sinks   min ns    mean ns    max ns    skew ns   r08 skew ns
===========  =======  ======  ========  =========  ========  ========  =============
slow         sinks    3153    2.820     3.041      3.273     0.453     0.564
slow         gates    229     2.092     2.322      2.633     0.541     0.439
typical      sinks    3153    1.631     1.751      1.883     0.251     0.328
fast         sinks    3153    1.136     1.220      1.307     0.172     0.244
===========  =======  ======  ========  =========  ========  ========  =============

Power of the routed base
------------------------

``signoff run signoff/lfm.toml --only parasitics,power -D work=lfm`` on r09
before the closure ECO gave ``power_mw=97.914``; ``scripts/power_split.py`` on
that run's report put the standard cells at 21.005 mW.

Closure ECO
-----------

``make closure`` extracted r09 with sign-off (``--only parasitics``) and ran the
closure ECO on it. With sign-off's parasitics it read setup -0.195 ns (tns
-0.349 ns) and 857 slew misses, and its repairs reached +0.056 ns and no slew or
capacitance miss (72 cells resized, 118 added). Four tries were needed to
route it, each from the same routed base:

=====  ===========  ===========================================================  ===============================================
try    commit       change in the closure ECO                                    result
=====  ===========  ===========================================================  ===============================================
1      ``8604a29``  a diode beside the pin that the antenna rounds left          one SRAM output over its 30 fF limit stood after
                                                                                  the repairs (``u_bank_b2/u_macro/dout0[19]``;
                                                                                  ``repair_design`` does not buffer at a macro
                                                                                  pin); the route stopped with DRT-1231 on
                                                                                  ``u_cfg_sync/cfg_ratio_v[6]``'s ``RESET_B``
2      ``36506ed``  the nets of every cell within 5 um of a changed one routed    no capacitance miss; DRT-1231 on the same pin
                    again (``62a85b1``); a ``buf_2`` beside a macro output pin
                    over its limit
3      ``49930a2``  one site of padding beside every changed cell                DRT-1231 on the same pin, which has no changed
                                                                                  cell within 10 um
4      ``ca6b515``  when the router names a pin without access point, the nets   the second route stopped on another register of
                    of every cell within 5 um of it lose their wires and the      the same kind (``u_cfg_sync/noise_x[183]``,
                    route runs again                                              ``RESET_B``), and the third stood at 4,406
                                                                                  faults (3,578 shorts), left by wires that the
                                                                                  stopped routes had written; stopped
5      ``ab2b120``  after such a stop, every net routed again so far loses its   two stops (``cfg_ratio_v[6]``, then
                    wires once more, with those of every cell on the named        ``noise_x[183]``); the third route fell from
                    pin's net and within 5 um of one                              12,185 faults to 4,709 in three iterations,
                                                                                  on the same course as try 4, and was stopped
6      ``d107557``  registers held don't-touch through the repairs; only the     ``repair_design`` stopped with RSZ-3006 (it
                    changed cells' nets routed again (no neighbours)              could not buffer the registers' inputs)
7      ``def5a29``  the register cells don't-use through the repairs in place    setup +0.056 ns, hold +0.052 ns on sign-off's
                    of don't-touch; the grouped sizing skips registers            parasitics, 70 cells resized and 121 added,
                                                                                  302 nets to route; DRT-1231 again on
                                                                                  ``cfg_ratio_v[6]`` and then ``noise_x[183]``,
                                                                                  and the third route stood at 1,167 faults
                                                                                  for 60 iterations; stopped at the session's
                                                                                  end
=====  ===========  ===========================================================  ===============================================

The closure of r09 is therefore open. Try 7 sized no register, so the reset net
of ``u_cfg_sync`` is routed again for another reason: a cell that the repairs
add on it (most likely a ``repair_design`` buffer for the slew misses, 857 of
them at the start) or a neighbour's change. The next step is to find that
cell in try 7's change list and keep the reset nets out of the ECO, or to clear
the wires around every pin of each reset net that the ECO routes again before
its first route. Release 1.0's closure (run r08c) routed 326 nets with no
such stop.

State at the end of the session
-------------------------------

Release 1.1 is not signed off. Built and measured: r09's tree step, routed
base, its sign-off power (``--only parasitics,power``) and its clock tree. Not
run: a closed base, revision B on it, the sign-off of either revision, the
hand-off views, and ``make signoff`` from a clean checkout. runs/signoff.csv
still holds release 1.0's figures.

Layout picture: not made for r09 (``doc/layout.png`` is release 1.0's closed
base).
