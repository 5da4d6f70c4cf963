Release 1.1 scripts, not in the build
=====================================

These are the power-recovery scripts of release 1.1 (run r09,
runs/r09_power_recovery.rst): the fitted clock tree with each clock gate above
the leaf buffers of its own registers (``clock_tree.tcl``,
``clock_tree_release.tcl``), the closure ECO with its retry of the incremental
route (``closure.tcl``) and revision B's ECO with ``buf_4`` repeaters
(``revb.tcl``). The closure ECO did not route on r09's base, and release 1.1's
power recovery is deferred, so the flow builds with release 1.0's tree,
closure and revision B scripts (flow/scripts, eco/revb.tcl). Neither the
Makefile nor CI reads this folder.

They run as they stand at commit ``5911c42``, where they sit in flow/scripts
and eco/: check that commit out and run ``make closure``.
