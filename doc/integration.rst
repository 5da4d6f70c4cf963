Elberta-LFM integration notes
=============================

``lfm`` is a flat sky130hd hard block with ten SRAM macros. The chip places it
between the staggered-exposure line aligner to the west and the HDR merge to the
east. The pixel stream enters on the west edge and leaves on the east edge 9
``pix_clk`` cycles later, a constant latency that the HDR merge matches in its
side-band. Input pins go straight to port registers at the west edge, and output
pins are driven straight from output registers at the east edge. The
configuration registers are reached through an AHB-Lite slave on ``hclk``. The
ports and registers are specified in the Elberta-LFM interface document and the
function in the Elberta-LFM specification.

The block is delivered in two revisions with the same logic, macros, clock tree
and scan chains. Revision B is an ECO on the base layout. It gives the pixel
ports larger budgets outside the block and moves the 127 pixel output pins from
the middle of the east edge to its southern third. Its output registers stay
where the base placed them, and each output net runs down the east strip through
two ``sky130_fd_sc_hd__buf_8`` repeaters to its new pin.

Outline and pins
----------------

The die is 3,729.72 x 1,864.86 um, long east-west. Coordinates in this document
are in um from its south-west corner. The core is 3,686.44 x 1,843.10 um, with
four rows (10.88 um) of margin to the north and south. Signals route inside the
block on met1 to met4 and met5 carries the supply straps, so the block occupies
every metal layer of the PDK and the chip routes nothing over it.

Signal pins are placed on met2 on the north and south edges and on met3 on the
west and east edges. Each pin is 2.0 um deep and one minimum wire wide (0.14 um
on met2, 0.3 um on met3) and is centred on a routing track. A group is placed in
the order listed, from south to north on the west and east edges and from west
to east on the north and south edges, at a pitch of four met3 tracks (2.72 um)
or two met2 tracks (0.92 um).

==============  =====  =====  ===========================================  ==========  ==========
group           edge   layer  pins in order                                first pin   last pin
==============  =====  =====  ===========================================  ==========  ==========
pixel input     west   met3   ``pix_rst_n``, ``pix_in_valid``,             y 828.58    y 1,032.58
                              ``pix_in_sof``, ``pix_in_sol``,
                              ``pix_in_data[0]`` to ``[71]``
pixel output    east   met3   ``pix_out_valid``, ``pix_out_sof``,          y 759.22    y 1,101.94
                              ``pix_out_sol``, ``pix_out_data[0]`` to
                              ``[123]`` (moved in revision B)
AHB-Lite        north  met2   ``hwdata[0]`` to ``[31]``, ``haddr[0]`` to   x 2,299.31  x 2,386.71
                              ``[11]``, ``htrans``, ``hsize``,
                              ``hburst`` and ``hprot`` (each from bit 0),
                              ``hclk``, ``hresetn``, ``hsel``,
                              ``hwrite``, ``hmastlock``, ``hready``,
                              ``hreadyout``, ``hresp``, ``hrdata[0]`` to
                              ``[31]``
pixel clock     south  met2   ``pix_clk``                                  x 1,564.23
scan            south  met2   ``scan_en``, ``test_mode``, ``scan_in[0]``   x 3,632.39  x 3,662.75
                              to ``[15]``, ``scan_out[0]`` to ``[15]``
==============  =====  =====  ===========================================  ==========  ==========

The pixel groups are centred on the middle of their edges and lie within its
middle third. The AHB-Lite group is centred on the mouth of the AHB channel
between the north-row macros A2 and A3 (``hclk`` at x 2,350.83), ``pix_clk`` on
the channel between the south-row macros B1 and B2, which is the channel nearest
the middle of that row, and the scan group on the east strip beside the south
row. A group's first pin lies on the nearest track at or below its centre less
half its length. The positions above are computed from these rules, the die and
the kit's track grid (met2 tracks at 0.23 + 0.46 k, met3 tracks at
0.34 + 0.68 k), not read from a database. The north and south positions also
rest on the macro and channel widths of the floorplan (macro channels 70.84 um,
AHB channel and east strip 120.06 um). The LEF view of each revision gives the
placed positions.

Revision B output pins
~~~~~~~~~~~~~~~~~~~~~~

Revision B keeps every other pin of the base. The pixel output group keeps its
order and its pitch of four met3 tracks and moves to the top of the southern
third of the east edge. The third ends at y 621.62, one third of the die height.
The 127 pins take 345.44 um, and the first pin is placed on the nearest met3
track at or below 621.62 - 345.44 - 10 = 266.18, which is y 265.54. Pin number
``k`` of the order (``k`` = 0 for ``pix_out_valid``, ``k`` = 3 + ``n`` for
``pix_out_data[n]``) lies at y = 265.54 + 2.72 ``k``. The last pin,
``pix_out_data[123]``, is at y 608.26, 13.36 um below the end of the third. The
base places the same group by the same pitch from y 759.22, so each output pin
moves 493.68 um south. These figures are computed from the ECO script's rule and
the die, not read from a database.

======================  ==================  ===================  ===================
pins                    field               revision B y         base y
======================  ==================  ===================  ===================
``pix_out_valid``                           265.54               759.22
``pix_out_sof``                             268.26               761.94
``pix_out_sol``                             270.98               764.66
``pix_out_data[11:0]``  lane 0, ``L``       273.70 to 303.62     767.38 to 797.30
``[23:12]``             lane 0, ``S``       306.34 to 336.26     800.02 to 829.94
``[35:24]``             lane 0, ``V``       338.98 to 368.90     832.66 to 862.58
``[59:36]``             lane 0, linear      371.62 to 434.18     865.30 to 927.86
``[61:60]``             lane 0, select      436.90 to 439.62     930.58 to 933.30
``[73:62]``             lane 1, ``L``       442.34 to 472.26     936.02 to 965.94
``[85:74]``             lane 1, ``S``       474.98 to 504.90     968.66 to 998.58
``[97:86]``             lane 1, ``V``       507.62 to 537.54     1,001.30 to 1,031.22
``[121:98]``            lane 1, linear      540.26 to 602.82     1,033.94 to 1,096.50
``[123:122]``           lane 1, select      605.54 to 608.26     1,099.22 to 1,101.94
======================  ==================  ===================  ===================

Within each range the bits rise by one every 2.72 um, the lowest bit to the
south.

Clocks
------

=============  ========  ========  ================  =================================
clock          func      shift     uncertainty       domain
                                   (setup, hold)
=============  ========  ========  ================  =================================
``pix_clk``    12.5 ns   40 ns     0.35 ns, 0.05 ns  pixel datapath, SRAMs, active
                                                     registers
``hclk``       20 ns     40 ns     0.6 ns, 0.6 ns    AHB-Lite slave, staging registers
=============  ========  ========  ================  =================================

The two clocks are asynchronous and may have any phase relation. Every path
between them ends at a synchronizer or at a register that a synchronized
handshake qualifies, and is bounded to 12.5 ns without a hold check. Each clock
pin drives a single ``sky130_fd_sc_hd__clkbuf_16`` placed at the pin, which
drives the block's tree, so the chip's clock driver sees a short wire and one
buffer input. Revision B keeps the base clock tree unchanged.

On the closed base layout (run r11 after the third closure round,
``make clock-tree`` in the release run rel5), the mean ``pix_clk`` arrival
at the block's registers and SRAMs is 2.99 ns at the slow corner, 1.73 ns at
the typical corner and 1.22 ns at the fast corner (2.67 to 3.19 ns at the slow
corner), and the mean ``hclk`` arrival at its registers 1.98, 1.13 and
0.78 ns.

Resets
------

==============  ==================================================================
reset           behaviour at the pin
==============  ==================================================================
``pix_rst_n``   Low active and asserted asynchronously. The release passes a
                two-flop synchronizer on ``pix_clk`` and ends the internal reset
                at the second rising edge, so the first pair accepted is the one
                sampled at the third rising edge. Under ``test_mode`` the
                synchronizer is bypassed and the pin resets the pixel domain
                directly, so the first pair accepted is the one sampled at the
                first rising edge after the release.
``hresetn``     Low active and released synchronously to ``hclk``, as AHB-Lite
                defines. It resets the fabric domain directly, with no
                synchronizer, so a transfer whose address phase is sampled at the
                first rising edge after the release is served. It must be held low
                for at least four ``hclk`` cycles to return the staging registers
                to their defaults. A shorter pulse resets the AHB state and the
                fabric status bits only.
==============  ==================================================================

Either reset may be asserted alone. A pixel reset returns the active
configuration to its defaults, so software must commit the configuration again
afterwards. An AHB reset leaves the pixel stream running. The effect of each
reset on every register is given in the specification, section Resets.

Port timing
-----------

Every port budget is an external delay referenced to the clock at the block's
registers, not at its clock pin. The constraints take as reference the register
clock pin whose arrival is nearest the mean arrival of that clock's registers at
every corner. The chip must therefore time a neighbour's port registers against
the mean clock arrival inside the block. The Liberty views count from the clock
pin instead and include the block's insertion delay.

The budgets below are the largest external delays. The smallest is 0 ns on every
port.

============================================  =====  ========  ============
ports                                         mode   base      revision B
============================================  =====  ========  ============
``pix_in_valid``, ``pix_in_sof``,             func   5.0 ns    6.25 ns
``pix_in_sol``, ``pix_in_data``
``pix_out_valid``, ``pix_out_sof``,           func   5.0 ns    6.5 ns
``pix_out_sol``, ``pix_out_data``
AHB-Lite inputs (``hresetn`` included) and    func   9.0 ns    9.0 ns
outputs
``scan_in``, ``scan_out`` of ``pix_clk``      func   3.125 ns  3.125 ns
chains
``scan_in``, ``scan_out`` of ``hclk`` chains  func   5.0 ns    5.0 ns
``scan_en``, ``test_mode``                    func   3.125 ns  3.125 ns
all of the above                              shift  10.0 ns   10.0 ns
============================================  =====  ========  ============

A scan port takes a quarter of the period of its chain's clock, and ``scan_en``
and ``test_mode`` a quarter of the ``pix_clk`` period. ``pix_rst_n`` has no
budget against a clock. Its delay from the pin is bounded to 12.5 ns and it has
no hold check.

The block's sign-off assumes that each input is driven by a
``sky130_fd_sc_hd__buf_2`` and that each output drives 15 fF. It applies 5%
on-chip variation to cells and wires, 10% to the SRAMs, and a transition limit
of 1.0 ns on every net. A chip wire at a pin that loads the block more than this
must be buffered by the chip near the pin, or timed at chip level with the
block's extracted netlist.

Power grid
----------

The block has one voltage domain with the supply nets ``VDD`` and ``VSS``
(1.8 V nominal). The standard cells' ``VPWR`` and ``VPB`` and the SRAMs'
``vccd1`` join ``VDD``, and ``VGND``, ``VNB`` and ``vssd1`` join ``VSS``.

=====  ===========  ========  =============  ========  =====================================
layer  direction    width     pitch          offset    extent
=====  ===========  ========  =============  ========  =====================================
met1   east-west    0.48 um   one row        none      standard-cell rails
met4   north-south  1.6 um    27.14 um       13.57 um  core, wherever no macro stands
met5   east-west    1.6 um    27.2 um        13.6 um   whole die, over the macros, from the
                                                       west to the east die edge
=====  ===========  ========  =============  ========  =====================================

The pitch is counted between straps of one net, and ``VDD`` and ``VSS`` straps
alternate. Offsets are counted from the core's lower left corner. The SRAMs'
``vccd1`` and ``vssd1`` pins run north-south on met4 along the macro edges and
join the met5 straps above them.

The met5 straps are the block's supply pins, and the chip's met5 straps of the
same net meet them at the west and east die edges. In die coordinates the
``VSS`` straps are centred at y = 24.48 + 27.2 ``k`` (68 straps, up to
y 1,846.88) and the ``VDD`` straps at y = 38.08 + 27.2 ``k`` (67 straps, up to
y 1,833.28). The chip must place the block at a height where these centres fall
on its own ``VDD`` and ``VSS`` strap tracks. The grid is the same in both
revisions.

IR drop
~~~~~~~

The block's static IR drop is held within 3% of the supply (54 mV) on each rail.
Sign-off feeds each rail only at the west and east ends of each of its met5
straps, where the chip's straps meet the block. ``scripts/ir_sources.tcl``
writes these 270 points (134 for ``VDD`` and 136 for ``VSS``, at x 0.80 and
x 3,728.92, half a strap width inside the die edges) from the floorplan
database into ``signoff/lfm.sources.toml``, which the sign-off of both
revisions reads. The SRAMs have no power data, so each 512x32 SRAM is counted at
6 mW and each 256x32 SRAM at 4 mW, 56 mW for the ten. These are assumed
figures. Sign-off adds them to the SRAMs' own Liberty power, which covers their
clock pins only (20.9 mW for the ten on the workload), so each SRAM counts at
about 8.2 or 5.5 mW: 76.9 mW for the ten, which is on the safe side for the
drop. The power of the logic comes from the testbench's sustained workload.

The 3% is the block's share only. The chip's own drop up to the strap ends adds
to it and must be budgeted at chip level. The measured drop, with the run that
produced it, is given in the README.

Scan and test
-------------

The block is full scan. All registers are scan registers, and ``scan_en``
drives their scan enables and the test enable of each clock gate. ``test_mode`` bypasses the pixel reset synchronizer, so the tester
controls both resets.

The 16 chains run from ``scan_in[i]`` to ``scan_out[i]``. Each chain lies in one
clock domain, and the chains are shared between the two clocks in proportion to
their registers, with the ``pix_clk`` chains on the lowest port numbers. The
chains of one clock differ in length by one register at most. Where a chain
contains falling-edge registers, they stand at its head. Each ``scan_out`` is
driven from the last register of its chain through a buffer beside that
register and a string of ``buf_8`` repeaters along the corridor to its east
end (closure ECO), from where the net runs 430 um or more to the pin. In the RTL
``scan_out`` is tied low, and the chains exist only in the final netlist. The
placement step writes the port, clock and length of each chain
(``scan_chains.txt`` among the flow's results).
Revision B adds and moves no register, so its chains are those of the base.

=======  ===========  =============  =============================================
mode     ``scan_en``  ``test_mode``  use
=======  ===========  =============  =============================================
func     0            0              normal operation, ``pix_clk`` at 80 MHz and
                                     ``hclk`` at 50 MHz
shift    1            1              scan shift, both clocks at 25 MHz
=======  ===========  =============  =============================================

Only these two modes are constrained. Capture is not timed as a mode of its own.
While it shifts, the tester holds ``pix_rst_n`` and ``hresetn`` high.

Hand-off views
--------------

``make handoff`` builds the views of both revisions from their final
databases, the base in ``build/handoff/base`` and revision B in
``build/handoff/revb``.

=========  ======================================================================
view       content
=========  ======================================================================
GDS        final layout, with the SRAM layouts merged in
LEF        abstract with the outline, the signal pins, the met5 supply pins and
           obstructions
Liberty    timing model of the ports at the slow (ss, 1.60 V, 100 C), typical
           (tt, 1.80 V, 25 C) and fast (ff, 1.95 V, -40 C) corners, one file
           per corner
netlist    final gate-level Verilog, with the scan chains and the clock tree
SPEF       parasitics extracted from the final layout, one file per corner
SDC        constraints of the func and shift modes, with the revision's budgets
=========  ======================================================================

Each Liberty view is written in a session with only its own corner loaded.
With several corners loaded, the fast view takes its clock-to-output delay from
the slow corner and hides hold misses at chip level. ``make handoff`` then
checks the three views of each revision against each other
(``scripts/check_views.py``): every delay arc, the clock-tree arcs among them,
must be slower at the slow corner than at the typical one and slower there
than at the fast one. Release 1.3's views pass for both revisions, 362 arcs
each, with the fast arc 0.32 to 0.39 times the slow one at the smallest load
(``make handoff`` in the checkout of the release run rel5, commit ``b3d2cb3``,
on its signed-off databases).

The views leave out the following:

* The Liberty views model the ports only, as timing arcs between the clock pins
  and the other ports and as pin capacitances. Internal paths and the clock-domain crossings are covered
  by the block's own sign-off.
* The SRAMs have a typical view only (tt, 1.80 V, 25 C), which all three corners
  use. Every Liberty figure that rests on an SRAM is therefore an estimate, at
  the slow and fast corners as at the typical one.
* The LEF obstructs every occupied layer over the whole block.
* The netlist has no supply connections and no physical-only cells (taps,
  fillers and decaps).
* No view carries power or IR drop, and the chain list is not among the views.

The README gives the sign-off state of each revision and its open items.
