Elberta-LFM specification
=========================

The LED flicker mitigation unit (``lfm``) sits in the camera ISP between the
staggered-exposure line aligner and the HDR merge. Each clock it takes two
pixels, each with a long, a short and a very short exposure. It flags pixels
whose long exposure is inconsistent with the scaled shorter ones, keeps a
per-tile LED state across frames, and blends every pixel toward its brightest
consistent exposure. The block is one flat sky130hd layout with ten SRAM
macros, the pixel clock ``pix_clk`` (80 MHz) and the AHB-Lite fabric clock
``hclk`` (50 MHz, asynchronous to ``pix_clk``).

This document fixes the function bit for bit, the pipeline and its latency,
the memories, the resets, the clocks and the floorplan. The ports and registers
are specified in the interface document (doc/interface.rst). The reference
model in ``model/lfm_model.py`` implements this specification.

Pixel data
----------

A pixel pair carries two pixels of one line. Lane 0 is the pixel at the even
position ``x`` and lane 1 the pixel at ``x + 1``. Each pixel holds three
12-bit exposures, long ``L``, short ``S`` and very short ``V``.

==========  ==================  ==========================================
lane        input bits          output bits
==========  ==================  ==========================================
0           ``[35:0]``          ``[61:0]``
1           ``[71:36]``         ``[123:62]``
==========  ==================  ==========================================

Within a lane the input is ``{V, S, L}`` with ``L`` in the low bits, and the
output is ``{select[1:0], linear[23:0], V, S, L}``. The three exposures leave
the block unchanged.

Frames, lines and position
--------------------------

A pair is accepted when ``pix_in_valid`` is high at a rising edge of
``pix_clk`` while the pixel domain is out of reset. ``pix_in_sof`` and
``pix_in_sol`` are read only with an accepted pair. Every accepted pair leaves
the block exactly 9 clocks later, whatever its framing.

Position follows these rules, applied to each accepted pair in order:

* ``sof`` high: a frame starts. The pair is at ``x = 0, y = 0``.
* ``sol`` high and ``sof`` low: a line starts. ``y`` increases by one and the
  pair is at ``x = 0``.
* otherwise the pair is at ``x`` plus two.

``x`` stops at 2046 and ``y`` at 2047. Both matter only inside a frame.

The frame size is ``W`` x ``H`` pixels from the active registers (see
Configuration). ``W`` is a multiple of 32 from 64 to 1920 and ``H`` is 32 to
1088 lines. A pair is *inside* when a frame has started since the last pixel
reset, ``x < W`` and ``y < H``, where ``W`` and ``H`` are the size of the pair's
own frame: the size in effect at that frame's start, also for pairs that arrive
after the frame is complete. A line is complete when its pair at
``x = W - 2`` is accepted, and the frame is complete when line ``H - 1`` is
complete.

The block accepts any blanking. The line aligner gives at least 16 clocks of
horizontal and 512 clocks of vertical blanking. The block itself needs no
horizontal blanking at all. Below 512 clocks of vertical blanking a frame start
can meet unfinished update jobs, which is the overrun case below.

Framing faults
~~~~~~~~~~~~~~

Each fault sets a sticky status bit (interface document, ``STATUS``) and
never changes the latency or drops a pair.

==============  ==============================================================
fault           case and outcome
==============  ==============================================================
outside         An accepted pair that is not inside (before the first frame
                start, past ``W`` or past ``H``). It leaves with
                ``linear = base`` and the base select, and adds nothing to the
                statistics. Sets ``OUTSIDE``.
short line      A line start while the current line of the frame has started
                and is not complete. The unfinished tile segment of that line
                is dropped and the frame is marked damaged. Sets
                ``LINE_LENGTH``. Lines past ``H``, and lines before the first
                frame start, never set it.
early frame     A frame start while the current frame has started and is not
                complete. Its queued update jobs are cancelled and its bank is
                never marked valid. Sets ``EARLY_FRAME``.
overrun         A frame start while update jobs of the previous, complete frame
                remain. They are cancelled and that frame's bank is never marked
                valid. Sets ``OVERRUN``.
==============  ==============================================================

A damaged frame runs its update jobs but never marks its bank valid, so the
next frame sees no history.

Per-pixel function
------------------

Each lane is processed alone. Names below are for one pixel. All arithmetic
is on unsigned integers unless stated, ``>>`` is a right shift (floor), and
``NS`` is ``NOISE_SEGMENTS``.

Normalization
~~~~~~~~~~~~~

The ratios ``RATIO_S`` and ``RATIO_V`` are unsigned 16-bit values with four
fraction bits (1.0 is 16).

.. code-block:: none

   nL = L
   nS = (S * RATIO_S) >> 4
   nV = (V * RATIO_V) >> 4

The largest product, 4095 x 65535 / 16, is below 2\ :sup:`24`, so each
normalized value fits 24 bits without saturation. An exposure is *saturated*
when its raw value is at least ``SAT_LEVEL``: ``satL = L >= SAT_LEVEL`` and
likewise ``satS`` and ``satV``.

Noise model
~~~~~~~~~~~

The noise model is a piecewise-linear function of a normalized value ``n``,
with ``NS`` segments. Segment ``k`` starts at ``X[k]`` (24 bits) with base
``N[k]`` (16 bits) and slope ``G[k]`` (16 bits, 16 fraction bits). ``X[0]`` is
zero and is not stored.

.. code-block:: none

   k     = the largest j in 0 .. NS-1 with X[j] <= n
   d     = n - X[k]
   noise = min(N[k] + ((d * G[k]) >> 16), 65535)

The search takes the largest index, so a table whose breakpoints do not
increase still gives one defined segment. The model is evaluated for ``nS``
(``noiseS``) and ``nV`` (``noiseV``).

Consistency and select
~~~~~~~~~~~~~~~~~~~~~~

The long exposure is inconsistent when it falls below a scaled shorter
exposure by more than that exposure's noise:

.. code-block:: none

   flag = !satL and ((!satS and nS > nL + noiseS) or (!satV and nV > nL + noiseV))

Two exposures are chosen for each pixel. The *base* is the longest exposure
that is not saturated. The *brightest consistent* exposure is the one with the
largest normalized value among those that are not saturated, and on equal
values the longer exposure wins. Select codes are 0 long, 1 short, 2 very short
and 3 for a pixel whose three exposures are all saturated, which uses ``nV``.

==================  ===========================  ==========================
condition           base (value, select)         brightest (value, select)
==================  ===========================  ==========================
all saturated       ``nV``, 3                    ``nV``, 3
otherwise           longest unsaturated          largest unsaturated
==================  ===========================  ==========================

Blend
~~~~~

The substitute follows the chosen exposure ``E`` of the pixel's own tile in the
previous frame (see Interpolation): ``nS`` with select 1 when ``E = 1`` and
``satS`` is low, ``nV`` with select 2 when ``E = 2`` and ``satV`` is low, and
otherwise the brightest consistent value and select.

The weight ``w`` (0 to 256) is the interpolated LED confidence ``c`` (0 to 255)
raised by ``FLAG_BOOST`` for a flagged pixel. It is zero for a pair that is not
inside, and when ``CONTROL.ENABLE`` is low.

.. code-block:: none

   w      = min(256, c + (flag ? FLAG_BOOST : 0))
   linear = base + floor((sub - base) * w / 256)      (signed product)
   select = (w >= 128) ? sub select : base select

The result always lies between ``base`` and ``sub``, so it fits 24 bits.

Tile statistics
---------------

The frame is divided into tiles of 32 x 32 pixels, ``TW = W / 32`` columns and
``TH = ceil(H / 32)`` rows. The last row has ``r = H - 32 * (TH - 1)`` lines
(1080 lines give a last row of 24), and every other row 32. A pair lies in tile
``(x / 32, y / 32)``, and both pixels of a pair always share a tile.

For every inside pixel the block adds to its tile:

====  =====  ================================================================
sum   bits   per pixel
====  =====  ================================================================
F     11     ``flag``
FV    11     ``flag`` and a brightest consistent select of 2
B     26     ``base >> 8``
====  =====  ================================================================

The sums of the current tile row are kept in the two partial-sum SRAMs (see
Memories). Within each line a tile segment of 32 pixels is summed in registers,
and at the segment's last pair the block reads the tile's partial sums, adds the
segment and writes them back. On the first line of a tile row it writes without
reading, so no clearing pass is needed. When the last line of a tile row is
complete, its row is handed to the temporal update as a job.

Frame state and temporal update
-------------------------------

Each tile has a 32-bit state word:

=======  =========  ==========================================================
bits     field      meaning
=======  =========  ==========================================================
7:0      conf       LED confidence, 0 to 255
11:8     persist    frames left before the confidence may fall
27:12    mean       mean brightness, ``base >> 8`` averaged over frames
                    (in the last tile row scaled by ``r / 32``, Update job)
29:28    exposure   chosen exposure of the tile (0 none, 1 short, 2 very short)
31:30    --         zero
=======  =========  ==========================================================

Two banks hold the state: bank A (four SRAMs in the north row) and bank B (four
in the south row). At every frame start the banks swap. The frame reads the
bank that the previous frame wrote (the *old* bank) and writes the other one
(the *new* bank). The first frame after a pixel reset writes bank A.

Each bank records the tile width ``TWb`` and height ``THb`` of the frame that
wrote it, and a valid bit. The valid bit of the new bank clears at the frame
start, and is set with the extent when the job of the frame's last tile row has
been written, unless the frame is damaged. A pixel reset clears both valid bits.
A word of the old bank *has history* when the bank is valid and its tile lies
within ``TWb`` x ``THb``. Any other read counts as a zero word.

Update job
~~~~~~~~~~

A job for tile row ``ty`` carries its own bank, frame size, motion offset and
parameters, so it ends correctly after the next frame start. For each tile
``tx`` from 0 to ``TW - 1`` the job reads the row's sums ``F``, ``FV`` and
``B``, and reads the old bank at the motion-shifted tile:

.. code-block:: none

   sx   = clamp(tx + MOTION_DX, 0, TW - 1)
   sy   = clamp(ty + MOTION_DY, 0, TH - 1)
   hist = old bank valid and sx < TWb and sy < THb
   old  = hist ? word(sx, sy) : 0

``MOTION_DX`` and ``MOTION_DY`` lie in -2 to +2. The new word is then:

.. code-block:: none

   thr     = (LED_MIN_FLAGS * r) >> 5
   likely  = F > 0 and F >= thr
   m       = B >> 10
   changed = hist and (m > mean + (mean >> 1) or m + (mean >> 1) < mean)

   if likely:
       persist' = PERSIST_FRAMES
       conf'    = conf + (((255 - conf) * ALPHA_RISE + 255) >> 8)
   elif persist > 0 and not changed:
       persist' = persist - 1
       conf'    = conf
   else:
       persist' = 0
       conf'    = conf - ((conf * ALPHA_FALL + 255) >> 8)

   mean'     = hist ? (mean + m + 1) >> 1 : m
   exposure' = F == 0 ? exposure : (2 * FV > F ? 2 : 1)

``m = B >> 10`` in every row, so in the last row of ``r`` lines it is the
tile's mean brightness times ``r / 32`` (the missing lines count as zero). A
tile whose brightness has moved by more than half of its mean has changed its
content, for example because an object moved through it, so its persistence
ends at once. ``conf'`` stays within 0 to 255 and ``persist'`` within 0 to 15.
The new word is written to tile ``(tx, ty)`` of the new bank.

The update engine starts a tile at most every two clocks and holds one running
and one waiting job. A row takes at most ``2 * TW + 16`` clocks, counted from
the capture of the row's last pair, when its memory ports are free. That is
well within a line, and the last row of a 1920-pixel frame takes at most 136
clocks, within the 512 clocks of vertical blanking. The point from which the
time counts decides when a frame start is an overrun.

Interpolation
-------------

The LED confidence at a pixel is interpolated bilinearly between the centres of
the four tiles around it, from the old bank. For the pixel at ``x`` (and alike
for ``y`` with ``TH``):

.. code-block:: none

   u = x - 16
   if u < 0:               tx0 = 0,      fx = 0
   elif (u >> 5) >= TW-1:  tx0 = TW - 1, fx = 0
   else:                   tx0 = u >> 5, fx = u & 31
   tx1 = min(tx0 + 1, TW - 1)

With ``cij`` the conf field of tile ``(txi, tyj)`` (zero without history):

.. code-block:: none

   top    = c00 * (32 - fx) + c10 * fx
   bottom = c01 * (32 - fx) + c11 * fx
   c      = (top * (32 - fy) + bottom * fy) >> 10

The chosen exposure ``E`` comes from the pixel's own tile ``(x / 32, y / 32)``,
which is always one of the four. Outside pairs get ``c = 0`` and ``E = 0``.

Configuration
-------------

Software writes the staging registers on ``hclk`` and then writes ``COMMIT``.
The commit is a four-phase handshake: the request level is held until an
acknowledge rises, and the acknowledge until the request falls, each crossing
through a two-flop synchronizer. The pixel side has two acknowledges, *done*
and *cancelled*. Both levels and the request are low after either reset.

The pixel domain copies the staging registers into the active registers while
it is *idle*: no frame is in progress (none started, or the last one complete)
and the update engine has no job, or the capture stage holds a frame start. A
frame start ends the frame before it and drops that frame's jobs, and the
decode of its first pair does not depend on the frame size. A copy reaches only
the pairs of the frame that starts with it and of the frames after it. Each
group of active registers loads in the clock in which that frame's first pair
reaches the stage that reads the group: the frame size, ``RATIO`` and
``SAT_LEVEL`` at edge 2, the noise table at edge 3 and ``ENABLE`` and
``FLAG_BOOST`` at edge 6 (Pipeline). So the pairs ahead of a frame start, of a
complete frame that the frame start overruns or of a cut frame, keep their
frame's values. Every group takes the values that the staging registers hold
in the copy clock: the noise table and the blend values are written then into
registers of their own, from which they load, so a fabric reset that returns
the staging registers to their defaults after the copy changes no group. A copy made between frames holds the frame size, ``RATIO`` and
``SAT_LEVEL`` until the next frame start, so the pairs of the complete frame
that arrive after the copy (outside pairs past ``W`` or ``H``) keep its size
and normalization; the noise table and the blend values change only the flag
and weight, which outside pairs do not use, and the update values (motion,
``LED_MIN_FLAGS``, ``ALPHA_*``, ``PERSIST_FRAMES``) are read by the update
jobs, which have ended before such a copy. So a commit takes effect at the
next frame start, also when that frame start overruns the jobs of a complete
frame or cuts a frame short, and before the first frame after a reset the copy
follows the commit within a few clocks. The *done* acknowledge rises after the
last group has loaded, four clocks after the copy, so the staging registers
hold still until then. Every copy also clears the pixel-domain status bits.

A commit written while one is pending joins it. A write to a staging register
while a commit is pending is refused with an AHB ERROR response and sets
``LOCKED_WRITE``, because the copy reads the staging registers across the clock
domains and they must hold still.

After a pixel reset the pixel side is *disarmed* until it sees the request low.
A request that it sees high while disarmed was pending across the reset, so it
answers *cancelled* without a copy, and the fabric side sets
``COMMIT_CANCELLED``.

Resets
------

``pix_rst_n`` is asserted asynchronously and released through a two-flop reset
synchronizer. Its release ends the internal reset at the second rising edge of
``pix_clk``, and the first pair accepted is the one sampled at the third rising
edge. In ``test_mode`` the synchronizer is bypassed, and the first pair accepted
is the one sampled at the first rising edge after ``pix_rst_n`` rises.
``hresetn`` is released synchronously to ``hclk`` by the system, as AHB-Lite
defines, and resets the fabric domain directly, so a transfer whose address
phase is sampled at the first rising edge after the release is served.

===================  =========================================================
reset                effect
===================  =========================================================
``pix_rst_n`` alone  Pixel pipeline emptied (pairs in flight are lost, the
                     outputs go invalid). Active registers to their defaults,
                     pending commit cancelled (reported on the fabric side),
                     except as the interface document gives under Where
                     requests meet. Both bank valid bits cleared, jobs
                     cancelled, no frame in progress, pixel status cleared. The fabric side keeps
                     running and keeps its staging registers.
``hresetn`` alone    Request dropped at once, so no copy starts. AHB state and
                     the fabric status bits cleared. The staging registers
                     return to their defaults once ``hresetn`` has been low at
                     four rising edges of ``hclk``, so they hold still while
                     the pixel side may still see the request. The active
                     registers and the pixel stream are not affected.
===================  =========================================================

``hresetn`` must be held low for at least four ``hclk`` cycles. A shorter pulse
resets the AHB state and the fabric status bits and leaves the staging
registers as they were. The SRAM
contents are undefined after either reset and are never read as history
before they are written.

Pipeline and latency
--------------------

Every register stage of the pixel path has its own clock gate, enabled by the
valid bit entering it. The valid bits themselves run every clock.

=====  ======================  ====================================================
edge   stage                   work
=====  ======================  ====================================================
1      port capture            input pins to registers at the west edge
2      frame decode            position, inside, tile and cell, frame and line
                               events, bank swap
3      normalize               ``nS``, ``nV``, saturation. Interpolation: column
                               read address registered
4      segment search          segment ``k``, ``d``, ``G[k]`` and ``N[k]``, with
                               ``v - X[j]`` formed for every ``j`` at once.
                               Interpolation: SRAM samples the address
5      noise evaluation        ``noiseS``, ``noiseV``. Interpolation: read data
                               captured at the macro, column registers
6      consistency, select     flag, base, brightest, substitute differences.
                               Interpolation: ``c`` and ``E``
7      blend weight            ``w``, ``sub - base``, ``select``
8      blend sum               ``(sub - base) * w``, ``linear``
9      output register         output registers at the east edge
=====  ======================  ====================================================

A pair sampled at the input pins at rising edge ``n`` is on the output pins
from edge ``n + 8`` and is sampled by the HDR merge at edge ``n + 9``, so the
latency is exactly 9 clocks. Frame decode acts on the captured frame start at
edge 2, before the pair is normalized at edge 3 or interpolated from edge 3, so
the first pair of every frame already uses the new configuration and the new
old bank. A copy made while that frame start is in the capture stage loads each
group of active registers as the first pair reaches the stage that reads it
(edges 2, 3 and 6, Configuration), so the pairs ahead of it keep the values of
their own frame. The tile statistics leave the pipeline after edge 6.

Memories
--------

==========  ======================================  =====  ====================
memory      macro                                   count  use
==========  ======================================  =====  ====================
partial     ``sky130_sram_1kbyte_1rw1r_32x256_8``   2      current row's sums
state       ``sky130_sram_2kbyte_1rw1r_32x512_8``   8      banks A and B
==========  ======================================  =====  ====================

Tile ``(tx, ty)`` of a bank lies in SRAM ``2 * (ty % 2) + tx % 2`` of that bank
at address ``(ty / 2) * 30 + tx / 2``, so the two rows of a tile column lie in
two different SRAMs and the four tiles around any pixel in four.

The interpolation reads each tile column of its two rows once per line, ahead
of use: column 0 at ``x = 0``, column 1 at ``x = 2`` and column ``j + 2`` at
``x = 32 j + 18``. It keeps the vertical interpolation and the exposures of the
left, right and next columns in its own registers, so only the pair at
``x = 0`` uses read data in the clock after its capture, and an update read may
use the SRAM between two interpolation reads. Tiles without history are not
read. The partial sums of tile ``tx`` lie
at address ``128 * (ty % 2) + tx``, ``F`` and ``FV`` in the first SRAM
(bits 10:0 and 26:16) and ``B`` in the second.

Only port 0 of each macro is used. Port 1 is deselected and its inputs are tied
low. Port 0 is shared as follows, the first named winning:

* state SRAMs of the old bank: interpolation reads, then update reads.
* state SRAMs of the new bank: update writes only.
* partial-sum SRAMs: tile statistics reads and writes, then update reads.

The SRAMs give read data after the falling edge of their clock. Each macro's
read data is captured in its wrapper by a register placed at the macro's pins.

Clocks, modes and test
----------------------

==========  ======  ========  ====================  ===========================
clock       mode    period    uncertainty (hold,    notes
                              setup)
==========  ======  ========  ====================  ===========================
pix_clk     func    12.5 ns   0.05, 0.35 ns         insertion at most 3.5 ns,
                                                    skew at most 0.6 ns
hclk        func    20 ns     0.6, 0.6 ns
both        shift   40 ns     as in func
==========  ======  ========  ====================  ===========================

Every register is a scan register. The 16 scan chains never cross a clock
domain. ``scan_en`` drives the test enable of every clock gate, and
``test_mode`` bypasses the pixel reset synchronizer, so the tester controls both
resets. In the RTL ``scan_out`` is tied low and scan insertion connects the
chains.

Floorplan
---------

The outline is a 2:1 rectangle, long east-west, at 46% utilization, counted as
OpenROAD reports it: standard cells, taps and macros over the core area. The
floorplan scripts find every macro and port by query and derive the sizes
below from the synthesized netlist, so they follow the design.

.. code-block:: none

                          north: AHB pins, hclk
   +--------------------------------------------------------------------------+
   | [A0] [A1] [A2] |AHB| [A3] [P0]              R0, port 0 faces south       |
   | west: pixel in -> decode, normalize, noise, flag -> blend -> east: out   |
   |        statistics, update engine, interpolation, active registers       |
   | [B0] [B1] [B2] [B3] [P1]   east strip      MX, port 0 faces north        |
   +-----------------^------------------------------------^------------------+
                  pix_clk                              scan pins

The two macro rows stand against the north and south core edges, bank A and the
first partial-sum SRAM in the north row, bank B and the second in the south row,
with port 0 facing the corridor between them. Each macro has its port-0 control
pins on its west edge, so every macro has a channel on its west side. The pixel
datapath runs along the corridor from the west pins to the east pins and crosses
the die once, in order. The AHB pins stand at the mouth of a channel near the
middle of the north row, and ``pix_clk`` enters at the south channel nearest the
middle of the south row. The south row stops short of the east edge and leaves a
strip free of cells for revision B's output wires.

Until RTL freeze the core was sized so that the synthesized cells, counted as
scan registers, the taps and the macros fill 46% of it at the 2:1 aspect. From
RTL freeze on, it is sized from the placed area of run r05, which also counts
the placement's repair buffers, as the table under RTL freeze gives. The
channels share the width that the south row and the strip leave, and the AHB
channel takes what the north row leaves. Each macro's corridor edge lies 0.8 um above a 6.9 um routing-cell line,
and rows are cut within 7 um above and below every macro, which keeps taps within
reach and the grid's channels closed.

=========================  ======================  ===========================
item                       value                   derived from
=========================  ======================  ===========================
cell area (scan)           364,487 um\ :sup:`2`     synthesized netlist (r06)
macro area                 2,657,733 um\ :sup:`2`   eight 683.1 x 416.54 um and
                                                   two 479.78 x 397.5 um
core                       3,686.44 x 1,843.10 um  46% of the placed area of r05
die                        3,729.72 x 1,864.86 um  four rows of margin north
                                                   and south
macro channels             70.84 um                at least 50 um
AHB channel                120.06 um               at least 100 um
east strip                 120.06 um               at least 120 um
corridor                   1,005.8 um              core less two macro rows
=========================  ======================  ===========================

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ``425f888``. From then on an RTL change needs a
reason from a report, a review or a failing test. One change since: commit
``a11b183`` loads each group of active registers as a frame's first pair
reaches the stage that reads it, and holds the frame size and normalization
values of a copy between frames until the next frame start (Configuration),
for the bench cases ``overrun_commit`` and ``late_size``, which failed on the
frozen RTL. Run r05 placed that RTL, and
its placed area gives the outline at 46% and 2:1, with the die margin of four
rows north and south as before.

===============================  =========================================
item                             value
===============================  =========================================
standard cells and taps, placed  467,540 um\ :sup:`2` (run r05)
macros                           2,657,730 um\ :sup:`2`
placed area                      3,125,270 um\ :sup:`2`
core                             3,686.44 x 1,843.10 um (6,794,477 um\ :sup:`2`)
die                              3,729.72 x 1,864.86 um (6,955,456 um\ :sup:`2`)
===============================  =========================================

Power grid
----------

Standard-cell rails run on met1, vertical met4 straps at a pitch of 27.14 um
wherever no macro stands, and horizontal met5 straps at the chip's pitch of
27.2 um and offset of 13.6 um across the whole block, over the macros too. The
met5 straps reach the west and east die edges, where they meet the chip's
straps, and are the block's supply pins. Each SRAM's ``vccd1`` and ``vssd1``
run upright on met4 along its edges and join the met5 straps above them.

Clock tree
----------

The stock tree builder cannot meet the pixel clock's limits on this floorplan.
It balances the SRAMs' internal clock latency with eight delay buffers ahead of
the registers, and a clock gate that drives hundreds of registers through three
buffer levels stays 2 ns behind the free registers. The flow therefore builds
the pixel-clock tree itself, before the stock step (flow/scripts/clock_tree.tcl):

* a ``clkbuf_16`` root at the ``pix_clk`` pin, so that the chip's driver sees a
  short wire, and a trunk from it to the centre of the register area;
* an H-tree of inverters with equal arms on each level, long arms with their
  own drivers, balanced by sizing its inverters from the top down;
* at the taps, leaf buffers for the registers without a gate and for each
  SRAM clock pin, and copies of every clock gate, each copy driving one compact
  group of about 30 fF (four or five registers). A gate copy shares its enable
  and test enable with the original, so the gating is unchanged and the gates
  stand at the leaves. Every register and SRAM is thus one leaf cell below a
  tap; hung on the taps directly, the SRAMs were the earliest sinks of the tree
  (run r07).

``hclk`` gets a root at its pin and the same structure over the fabric
registers. The stock step is handed only the clock ports and builds nothing.
The clock nets route on met3 and met4 (``set_routing_layers -clock`` in the
global-route hook) with the default rule. A rule of twice the
width and spacing on the nets above the leaf drivers stopped the global router's
incremental step after the repair (GRT-0183, run r07), so it is not used.

The pixel clock's insertion and skew are measured over the clock pins of the
registers and the SRAMs (``make clock-tree``). A clock gate's own clock input
is reported on a separate line and is not counted in the skew, because it sits
one gate delay ahead of its registers by design and is timed by its own
clock-gating check.

Closure
-------

The routed base is closed by a scripted ECO on its final database
(``make closure``, flow/scripts/closure.tcl), so that the repairs see the
layout as sign-off does. Sign-off first extracts the routed base; the ECO
reads that SPEF at ss and ff (``read_spef -corner``) and then, in order:

* puts ``buf_8`` repeaters, at most 300 um apart, on every output net whose
  driver stands more than 600 um from its pin (the scan outputs);
* repairs slew and capacitance with a 10% margin, again while the misses fall;
* sizes up the cells that most failing setup paths share, one size at a time,
  keeping a change only if the total negative slack falls, then runs the
  resizer's setup repair with a 50 ps margin and hold repair with a 50 ps
  margin;
* sizes no register, latch or clock gate, so that no reset, scan or clock net
  of hundreds of pins has to be routed again;
* legalizes with every unchanged cell locked, so that only new and resized
  cells move, and routes again every net of a changed cell, with antenna
  rounds after it. Where that incremental route stops on a pin without an
  access point (DRT-1231, runs r09 and r10), every signal net loses its wires
  and the detailed route runs over the whole block on the kept global-route
  guides.

The first round times the nets that it changes on the global route's
estimate, so a second round (``CLOSURE_ROUND`` 2) repairs the first round's
routed result with sign-off's extraction of it; it adds no port repeaters
again, and buffers any SRAM output pin over its capacitance limit, which
``repair_design`` does not. The second round's database is the base that
sign-off judges and that revision B starts from.

Size
----

The requirements estimate about 37,000 cells. ``NOISE_SEGMENTS`` is set after
the first synthesis to come nearest that figure within 8 to 24. The first
synthesis with the flow's settings (mapping for delay at the slow corner) gave
65,963 cells at 16 segments and 57,112 at 8, about 1,100 cells a segment in the
four noise-model copies and the two register copies of the table. So
``NOISE_SEGMENTS`` is 8, the setting nearest the estimate. The planned size is
the frozen RTL's measured count, 59,536 cells at synthesis (commit ``425f888``),
about 1.6 times the estimate, because the delay mapping uses many small cells.
Its standard-cell area at synthesis is 0.33 mm\ :sup:`2`, below the estimate's
0.5 mm\ :sup:`2`. The specification's cell limit of 74,000 is a ceiling that
synthesis settings cannot trip, not the size target.
