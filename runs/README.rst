Runs
====

Every run of the flow that decided something. Timing is at the slow corner
(ss, 1.60 V, 100 C), from the flow's own estimate for placement and from
sign-off's extracted timing for routed runs (r04: the flow's global-route
estimate, since sign-off was not run on it). Hold is the worst at any corner.
Overflow is the global router's, DRC the detailed router's count, and cell area
the standard cells and taps of the last stage reached. r08c is r08's closed base
(``make closure``) and r08b revision B on it (``make revb``). rel1 is the
release run, ``make signoff`` from a clean checkout of commit ``cf01d27``: it
rebuilt r08, r08c and r08b with the same databases and signed both revisions
off with the release bars. rel2 is ``make handoff`` from a clean checkout of
commit ``cf02165``, with the closure and revision B as file targets, and the
sign-off of both revisions on its databases. r09 is release 1.1's power
recovery (new clock tree); its WNS is the closure ECO's reading of sign-off's
extraction of the routed base, and its closure is open. rel3 is the release
run of release 1.2 in run r10's checkout; rel4 is ``make signoff`` and
``make handoff`` for release 1.2 from an empty build folder, which rebuilt r10's
databases equal by SHA-1 and signed both revisions off. r11 is release 1.3's
layout of the reset-copy mend from an empty build folder (``make revb``) and its
three closure rounds; rel5 is ``make signoff`` in r11's checkout once the
record was committed, which took its databases as up to date and signed both
revisions off; rel6 is ``make signoff`` for release 1.3 from an empty build
folder, which rebuilt r11's databases equal by SHA-1 and signed both revisions
off.

=====  ================================  =======  ========  ======  ========  ===========  ============  ==========================
run    stage reached                     WNS ns   TNS ns    hold    overflow  DRC          cell area     record
=====  ================================  =======  ========  ======  ========  ===========  ============  ==========================
r01    global placement (detail failed)  -0.58    -2.57     --      --        --           --            r01_first_floorplan.rst
r02    placement                         -0.33    -3.15     --      --        --           0.388 mm2     r02_trial_placement.rst
r03    GDS, sign-off in parts            -1.68    -116.4    -0.07   0         0            --            r03_first_full_pass.rst
r04    routed, final report stopped      -1.70    -95.3     -0.14   0         0            --            r04_own_clock_tree.rst
r05    GDS, sign-off in parts            -0.235   -0.51     met     0         0            --            r05_frozen_rtl.rst
r06    GDS, whole sign-off               -0.272   -1.79     met     0         0            0.521 mm2     r06_frozen_outline.rst
r07    GDS, whole sign-off               -1.067   -74.32    met     0         0            0.531 mm2     r07_closure.rst
r08    GDS, sign-off's timing            -0.186   -0.59     met     0         0            0.531 mm2     r08_closure.rst
r08c   closure ECO, SIGNOFF PASS         +0.059   0         met     0         0            0.531 mm2     r08_closure.rst
r08b   revision B ECO, SIGNOFF PASS      +0.059   0         met     0         0            0.535 mm2     r08_closure.rst
rel1   make signoff, clean checkout      +0.059   0         met     0         0            0.531 mm2     release_1_0.rst
rel2   make handoff, clean checkout      +0.059   0         met     0         0            0.531 mm2     rel2_rebuild.rst
r09    routed; closure ECO not routed    -0.195   -0.35     met     0         0            --            r09_power_recovery.rst
r10    closed in 3 rounds, SIGNOFF PASS  +0.054   0         met     0         0            0.470 mm2     r10_copy_mend.rst
rel3   make signoff, both revisions      +0.054   0         met     0         0            0.470 mm2     r10_copy_mend.rst
rel4   make signoff, empty build folder  +0.054   0         met     0         0            0.470 mm2     rel4_fresh_build.rst
r11    closed in 3 rounds                +0.079   0         met     0         0            0.487 mm2     r11_reset_copy.rst
rel5   make signoff, both revisions      +0.079   0         met     0         0            0.487 mm2     r11_reset_copy.rst
rel6   make signoff, empty build folder  +0.079   0         met     0         0            0.487 mm2     r11_reset_copy.rst
=====  ================================  =======  ========  ======  ========  ===========  ============  ==========================
