r01: first floorplan and placement of the full block
====================================================

Commit ``150cf7b`` (``NOISE_SEGMENTS = 8``), ``make place`` with 6 threads.

The power grid failed at once on the real netlist:

.. code-block:: none

   [WARNING PDN-0178] Remaining channel (3128.3500, 1833.5800) - (3374.2100, 1838.9600) on met4 for nets: VSS, VDD
   [ERROR PDN-0179] Unable to repair all channels.

The north macros stand up to one 6.9 um routing cell off the core edge, so that
their corridor edge lies 0.8 um inside a routing cell. That left one or two
rows between each macro and the core edge, which the stock tap step keeps (its
halo is 2 um), and the grid found no strap for them. The tap step now cuts rows
within 7 um above and below every macro.

With that fixed, placement reached detailed placement, which stopped:

.. code-block:: none

   [WARNING DPL-0004] Placed in rows check failed (798).
   [ERROR DPL-0033] detailed placement checks failed.

All 798 cells were taps inside the hard blockages of the east strip and of the
port-1 routing gaps. The detailed placer takes a hard blockage as rows without
sites. The hard blockages are now rebuilt around the taps, which stay, so that
revision B finds taps for its repeaters in the east strip.

Global placement with timing repair (``3_4_place_resized``) was timed at the
slow corner with ideal clocks. The worst path was the new scene-change compare
on the state read path (capture register, bank mux, compare, persistence
select), and the next ones the interpolation's first-column arithmetic:

==============================  ============  ========================
endpoint                        slack (ns)    cause
==============================  ============  ========================
``u_temporal/update_persist``   -0.58         compare on the read path
``u_interp/conf0[7]``           -0.13         column read to confidence
worst setup, TNS                -0.58, -2.57
==============================  ============  ========================

The compare moved a clock later, onto registered copies of the old mean and the
new level (``lfm_temporal``), which takes it off the read path.
