Elberta-LFM interface
=====================

This document specifies what is seen at the ports and registers of ``lfm``,
fully enough to verify the block from. The function behind the ports is in the
specification (doc/plan.rst).

Ports
-----

=================  =====  =====  ==========  =========================================
port               dir    bits   clock       use
=================  =====  =====  ==========  =========================================
pix_clk            in     1      --          pixel clock, 80 MHz
pix_rst_n          in     1      async       pixel reset, low active, released inside
                                             through a synchronizer
pix_in_valid       in     1      pix_clk     a pixel pair is on pix_in_data
pix_in_sof         in     1      pix_clk     first pair of a frame
pix_in_sol         in     1      pix_clk     first pair of a line
pix_in_data        in     72     pix_clk     lane 1 in 71:36, lane 0 in 35:0,
                                             each ``{V, S, L}``
pix_out_valid      out    1      pix_clk     pix_in_valid delayed 9 clocks
pix_out_sof        out    1      pix_clk     pix_in_sof delayed 9 clocks
pix_out_sol        out    1      pix_clk     pix_in_sol delayed 9 clocks
pix_out_data       out    124    pix_clk     lane 1 in 123:62, lane 0 in 61:0, each
                                             ``{select, linear, V, S, L}``
hclk               in     1      --          AHB clock, 50 MHz
hresetn            in     1      hclk        AHB reset, low active, released
                                             synchronously
hsel ... hwdata    in     --     hclk        AHB-Lite slave inputs
hrdata             out    32     hclk        read data
hreadyout          out    1      hclk        transfer done
hresp              out    1      hclk        0 OKAY, 1 ERROR
scan_en            in     1      --          scan shift enable, clock gate test enable
test_mode          in     1      --          bypasses the pixel reset synchronizer
scan_in            in     16     --          scan chain inputs
scan_out           out    16     --          scan chain outputs (low in the RTL)
=================  =====  =====  ==========  =========================================

The AHB inputs are ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``,
``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``, ``hmastlock``, ``hready`` and
``hwdata[31:0]``.

Pixel stream
~~~~~~~~~~~~

There is no backpressure. A pair is accepted at every rising edge of
``pix_clk`` with ``pix_in_valid`` high, and ``pix_in_valid`` may be low between
any two pairs. ``pix_out_sof`` and ``pix_out_sol`` repeat the input flags of
the same pair. While ``pix_out_valid`` is low, ``pix_out_sof`` and
``pix_out_sol`` are low and ``pix_out_data`` holds the last pair that left, so
the output bus does not toggle between pairs. Before the first pair after a
pixel reset the value of ``pix_out_data`` is undefined.

The latency is exactly 9 clocks: a pair sampled at rising edge ``n`` is sampled
at the outputs at edge ``n + 9``. The block sustains two pixels every clock
without limit. While the pixel domain is in reset no pair is accepted and
``pix_out_valid`` is low. After ``pix_rst_n`` rises, the first pair accepted is
the one sampled at the third rising edge of ``pix_clk``. Pairs sampled at the
first and second edges are ignored, a frame start among them too. In
``test_mode`` the first pair accepted is the one sampled at the first rising
edge.

AHB-Lite slave
~~~~~~~~~~~~~~

A transfer is taken when ``hsel``, ``hready`` and ``htrans[1]`` are high at a
rising edge of ``hclk`` (the address phase). Every access is a 32-bit access
to the word at ``haddr[11:2]``. ``hsize``, ``hburst``, ``hprot`` and
``hmastlock`` are not used. IDLE and BUSY transfers, and cycles without
``hsel``, get a zero-wait OKAY response. While ``hresetn`` is low,
``hreadyout`` is high and ``hresp`` is OKAY.

Reads and writes complete with no wait state and OKAY, including a read right
after an IDLE cycle and back-to-back reads and writes. A read returns the value
written by a write in the transfer before it. ``hreadyout`` and ``hrdata`` are
driven from the registered address phase.

A write to a staging register while a commit is pending gets a two-cycle ERROR
response (``hreadyout`` low with ``hresp`` high, then both high) and is not
performed.

Registers
---------

Addresses are byte offsets. Unmapped addresses read as zero and ignore writes,
with OKAY. The staging registers are marked S. Fields that are not listed read
as zero.

========  ===============  =====  ========================================================
offset    name             kind   fields (reset value)
========  ===============  =====  ========================================================
0x000     ID               RO     31:0 ``0x4C464D01``
0x004     PARAMS           RO     4:0 ``NOISE_SEGMENTS``
0x008     CONTROL          S      0 ``ENABLE`` (1)
0x00C     COMMIT           W/R    0 write 1: request a commit. Read: commit pending
0x010     STATUS           R/W1C  see below
0x014     FRAME_SIZE       S      10:5 ``WIDTH / 32`` (60), 26:16 ``HEIGHT`` (1080)
0x018     RATIO            S      15:0 ``RATIO_S`` (``0x0100``), 31:16 ``RATIO_V``
                                  (``0x1000``)
0x01C     SATURATION       S      11:0 ``SAT_LEVEL`` (4032)
0x020     MOTION           S      2:0 ``MOTION_DX`` (0), 10:8 ``MOTION_DY`` (0), two's
                                  complement
0x024     LED_DETECT       S      10:0 ``LED_MIN_FLAGS`` (64), 23:16 ``FLAG_BOOST`` (64)
0x028     TEMPORAL         S      7:0 ``ALPHA_RISE`` (64), 15:8 ``ALPHA_FALL`` (16),
                                  19:16 ``PERSIST_FRAMES`` (4)
0x100+8k  NOISE_X(k)       S      23:0 ``X[k]`` (``k << 19``), k = 1 .. NS-1. ``k = 0``
                                  reads as zero and ignores writes, and, like the
                                  other staging registers, is refused with ERROR
                                  and ``LOCKED_WRITE`` while a commit is pending
0x104+8k  NOISE_NG(k)      S      15:0 ``N[k]`` (``256 * (k + 1)``), 31:16 ``G[k]`` (0),
                                  k = 0 .. NS-1
========  ===============  =====  ========================================================

Some fields are limited when they are written, and read back as stored:

* ``WIDTH / 32`` below 2 is stored as 2 and above 60 as 60. Bits 4:0 of the
  width are not stored.
* ``HEIGHT`` below 32 is stored as 32 and above 1088 as 1088.
* ``MOTION_DX`` and ``MOTION_DY`` below -2 are stored as -2 and above 2 as 2.

STATUS
~~~~~~

=====  ==================  ======  ==========================================================
bit    name                domain  set by, cleared by
=====  ==================  ======  ==========================================================
0      COMMIT_PENDING      fabric  read-only copy of ``COMMIT`` bit 0
1      COMMIT_CANCELLED    fabric  pixel side answered *cancelled*. Set in the ``hclk``
                                   cycle in which ``COMMIT_PENDING`` clears, so a read
                                   that shows pending low for a cancelled commit shows
                                   this bit high. Write 1 to clear
2      LOCKED_WRITE        fabric  staging write refused. Write 1 to clear
8      EARLY_FRAME         pixel   framing fault (specification, Framing faults)
9      LINE_LENGTH         pixel   framing fault
10     OUTSIDE             pixel   framing fault
11     OVERRUN             pixel   framing fault
=====  ==================  ======  ==========================================================

The fabric bits are cleared by ``hresetn``. The pixel bits are set in the pixel
domain, read through two-flop synchronizers (so they appear a few ``hclk``
cycles late), and cleared by a pixel reset and by every configuration copy. A
fault raised by the frame start at which a copy is made is set after that
copy's clear, so it is kept. ``hresetn`` also clears their synchronizers, so a
read in the first transfer after ``hresetn`` rises shows them as zero. Writing
them has no effect.

Where requests meet
-------------------

==========================================  ==============================================
case                                        outcome
==========================================  ==============================================
staging write while a commit is pending     ERROR response, write dropped, ``LOCKED_WRITE``
                                            set
transfer right after a ``COMMIT`` write     the commit is pending from the end of the
                                            write's data phase: a staging write gets the
                                            ERROR response, a read of ``COMMIT`` returns 1
``COMMIT`` written while one is pending     joins the pending commit, OKAY
``COMMIT`` written in the clock in which    starts a new commit, which copies again
the previous commit completes
``COMMIT`` written before video starts      copied within a few pixel clocks (the pixel
                                            side is idle), pending clears
commit during a frame                       copied after the frame is complete and its
                                            update jobs are done. The next frame uses it;
                                            pairs of the complete frame that arrive after
                                            the copy keep its size and values
commit during a frame that is cut short     copied at the frame start that cuts it, which
                                            uses it
commit pending at a frame start during an   copied at that frame start, which uses it. The
overrun                                     complete frame's pairs still in the pipeline
                                            keep its values
frame start during an overrun               accepted. Remaining jobs cancelled, the old
                                            frame's bank stays invalid, ``OVERRUN`` set
frame start before the frame is complete    accepted as a new frame, ``EARLY_FRAME`` set
frame start too soon after ``pix_rst_n``    ignored when sampled at the first or second
                                            edge after the release
AHB transfer in the first cycle after       served normally (the fabric domain is reset
``hresetn`` rises                           directly)
``pix_rst_n`` during a pending commit       commit cancelled, except as below.
                                            ``COMMIT_CANCELLED`` set once the pixel domain
                                            is out of reset
``pix_rst_n`` outside a commit              active registers to defaults. Software must
                                            commit again
``hresetn`` during a pending commit         request dropped. The copy happens only if the
                                            pixel side had already started it. Staging
                                            returns to defaults
``hresetn`` outside a commit                active registers and the pixel stream are not
                                            affected
write of 1 to ``COMMIT_CANCELLED`` in the   the bit stays set
cycle in which a new cancel arrives
interpolation and update read one SRAM      the interpolation read wins, the update waits
statistics and update use one SRAM          the statistics access wins, the update waits
==========================================  ==============================================

Five cases have a free order. Pairs of a cut frame that are still in the
pipeline when the next frame starts can be processed with the values of a copy
made at that frame start (the block keeps the cut frame's values for them, as
for a complete frame). Pairs that are not inside and are still in the pipeline
when a copy is made can be processed with the old values, the new ones or a
mix of both. After ``hresetn`` during a pending commit, the copy completes if
the pixel side saw the request before it dropped and was idle, and otherwise
never happens; a copy that completes loads the whole commit, as the staging
registers held it at the copy, however soon after it they return to their
defaults. After ``pix_rst_n`` that follows a copy before the fabric side
has seen the *done* acknowledge, the commit ends either as done or as
cancelled. Either way the active registers hold their defaults after the pixel
reset. A ``pix_rst_n`` that ends before the fabric raises the request of a
pending commit (one ``hclk`` cycle after its ``COMMIT`` write) can let the
pixel side copy that commit after the reset. The commit then ends done, and the
active registers hold its values. Software reads ``STATUS`` and commits again
after either reset.
