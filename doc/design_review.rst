Design review
=============

The plan was reviewed against the requirements before design work, by working
concrete cases through it: ordinary operation, limits, mode changes, resets and
the budgets across boundaries and corners. Findings R1 to R12 came from that
review. R13 onwards were found while the specification and the RTL were
written, and were reviewed the same way. Each row names the test or run that
covers it. Bench runs are named as ``+test=NAME`` in ``design.json``.

.. list-table::
   :header-rows: 1
   :widths: 5 8 34 30 23

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - R1
     - high
     - AHB read after an idle cycle. With every AHB pin going only to a
       register and every output coming from one, ``hreadyout`` in the data
       phase cannot tell a read from IDLE, so the read returns stale data or
       every IDLE gets a wait state.
     - The pin-register rule covers the pixel ports only. ``hreadyout`` and
       ``hrdata`` come from the registered address phase through decode and
       read mux, within the 11 ns that the AHB budget leaves.
     - Bench ``ahb``: read after IDLE, back-to-back reads and writes, IDLE and
       BUSY with zero wait. Sign-off timing of the AHB ports.
   * - R2
     - high
     - Revision B moves the 127 output registers about 600 um south. Their
       frozen leaf nets gain 130 to 170 fF, which breaks the 150 ps clock slew
       limit, and no clock buffer may be added or resized.
     - No register moves. The ECO buffers the output nets down the east strip
       to the new pins.
     - Revision B sign-off (clocks, slack, frozen clock tree) and the ECO's
       cell count. Revision B on r08's closed base: SIGNOFF PASS. The ECO added
       254 repeaters and resized, moved and removed nothing (sign-off's frozen
       check, with logic, clock tree and outline kept: 0 changes each); clock
       slew at most 107.8 ps at tt against 150 ps, and setup +0.059 ns at ss.
   * - R3
     - high
     - With one valid bit per bank, a change from 640 x 480 to 1920 x 1080
       reads 1,740 tiles that were never written, and the blend carries them
       into later frames. An early frame start leaves stale rows the same way.
     - Each bank records the extent of the frame that wrote it and is valid
       only once that frame's last tile row is written. Reads outside the
       extent or from an invalid bank count as zero. Jobs carry their own bank,
       offset and size.
     - Bench ``resize`` (size up and down, early frame start). Gate-level runs
       from random memory contents.
   * - R4
     - high
     - A toggle-based commit with one-sided resets: a pixel reset during a
       commit loses it while the fabric side reports it done, and a fabric
       reset makes the pixel side copy defaults that nobody committed.
     - Four-phase request and acknowledge levels, both low after either reset,
       with separate *done* and *cancelled* acknowledges. A pixel reset restores
       the defaults and answers a pending commit with *cancelled*, unless the
       reset ends before the fabric raises that commit's request (interface
       document, Where requests meet: the commit then ends done). A fabric
       reset drops the request and keeps the active set.
     - Bench ``pix_reset`` and ``ahb_reset``: each reset alone, inside and
       outside a commit, after odd and even numbers of commits.
   * - R5
     - medium
     - A second commit while one is pending cancels both under a toggle scheme.
       With no frame start the commit window never closes, so a staging-write
       rule either hangs the bus or blocks set-up.
     - A commit during a pending one joins it. The copy happens whenever the
       pixel side is idle, also before the first frame after reset. A staging
       write while pending gets an ERROR response and ``LOCKED_WRITE``.
     - Bench ``commit``: two commits before a frame start, staging write while
       pending, commit before video starts.
   * - R6
     - medium
     - Frame-start actions one clock late: the first pair of a frame is
       normalized with the old ratios and interpolated from the retiring bank.
     - A frame decode stage between port capture and normalize, and the copy
       only while idle.
     - Bench ``commit``: the first pair after a commit and line 0 after each
       bank swap are checked against the model.
   * - R7
     - low
     - The plan listed eight register stages for a latency of 9 clocks.
     - Nine stages with frame decode, counted edge by edge in the
       specification.
     - Bench figures ``latency_min_cycles`` and ``latency_max_cycles`` equal 9,
       on the RTL and the netlists.
   * - R8
     - medium
     - A reset synchronizer on ``hresetn`` keeps the AHB interface in reset for
       two clocks after the release, so a write there is lost.
     - ``hresetn`` resets the fabric domain directly and its release is timed
       as an AHB input. The specification states when a frame start is
       accepted after ``pix_rst_n``.
     - Bench ``ahb_reset`` (write in the first cycle after release) and
       ``pix_reset`` (frame start at the first and third edge).
   * - R9
     - medium
     - South row: 3,212 um of macros, five 50 um channels and a 250 um strip
       make 3,712 um against a 3,705 um core.
     - The strip is sized to its contents (at least 120 um). The floorplan
       script checks that both rows fit.
     - Floorplan script and the floorplan check in CI.
   * - R10
     - medium
     - With ``pix_clk`` at the west edge the far sinks are 3.6 mm away, 3.4 to
       4.3 ns at the slow corner against 3.5 ns of insertion.
     - ``pix_clk`` enters at the middle of the south edge, with a met4 trunk to
       the corridor centre and the gates at the leaves.
     - The tree's insertion and skew measured at every corner
       (``make clock-tree``). The closed base of run r08 (routed, flow's
       SPEF): insertion 2.73 to 3.30 ns and skew 0.567 ns at ss, 0.330 ns
       typical, 0.245 ns fast, over the registers' and SRAMs' clock pins. Met
       (r07 had missed with 1.07 ns at ss, before every SRAM clock pin got a
       leaf buffer).
   * - R11
     - medium
     - A 50 um AHB channel gives 97 to 122 vertical tracks for 96 AHB signals
       and the macro's own pins, and is not at the middle.
     - The channel is at least 100 um, with the AHB pins at its mouth.
     - Global route congestion at the channel. Run r08, the base that the
       closure ECO closed: no overflow anywhere, the channel included, with
       14.9% of the derated routing resources used.
   * - R12
     - low
     - The 1080p60 blanking was counted at 74.25 MHz, which overstates the
       workload's activity by 8%.
     - Figures derived at 80 MHz: about 225 clocks of line and 53,000 of frame
       blanking.
     - Bench ``workload`` line timing.
   * - R13
     - high
     - A frame start a few clocks after the last pair of a frame meets the
       last row's read-modify-write still in flight. Its job would reach the
       engine after the bank swap and write the bank that the new frame reads.
     - Jobs carry the bank of their frame and the engine drops any job of
       another bank. Jobs count as pending from the frame's completion, so
       such a frame start is an overrun and the bank stays invalid.
     - Bench ``blanking`` (vertical blanking of 2 clocks).
   * - R14
     - medium
     - The capture register at each state SRAM is shared by interpolation and
       update reads. An update read between two pairs of one interpolation
       cell overwrites the words that the later pairs still need.
     - The interpolation keeps its own copy of the four corners' confidence and
       exposure fields (40 bits).
     - Bench ``workload`` and ``basic`` (update jobs run during the next tile
       row's lines).
   * - R15
     - medium
     - A short first line of a tile row leaves the partial sums of the tiles
       beyond it from two rows earlier, or undefined after reset, and the
       update writes them into the new bank.
     - A short line marks the frame damaged, so its bank never becomes valid
       and the next frame sees no history.
     - Bench ``blanking`` (short lines, then a frame checked for zero
       confidence).
   * - R16
     - low
     - Default noise breakpoints of ``k << 20`` overflow 24 bits beyond 16
       segments.
     - Defaults of ``k << 19``, which fit for 24 segments.
     - Bench ``ahb`` (default readback).
   * - R17
     - low
     - A fabric reset shorter than four clocks would leave the staging
       registers as they were, since they clear only after four clocks of
       reset so that the pixel side can finish a copy.
     - None in the logic. The interface requires ``hresetn`` to be low for at
       least four ``hclk`` cycles, as a system rule. The clear happens only
       while ``hresetn`` is low, so a write in the first cycle after a reset of
       any length is kept.
     - Bench ``ahb_reset`` (staging back to defaults after a four-cycle reset,
       and a two-cycle reset with a write in its first cycle after release).
   * - R18
     - high
     - The active height is 1080 and the sensor switches to 720 lines. A commit
       written during a frame waits for a frame that completes, which never
       comes, and the commit that would correct the height stays pending while
       staging writes are refused. A pixel reset in live traffic ends the same
       way when the default height exceeds the stream's.
     - A frame start ends the frame before it and drops its jobs, so a commit
       that the pixel side has seen is copied at the next frame start at the
       latest. The first pair's decode does not read the active registers.
     - Bench ``resize`` (frames of 40 lines at a height of 72, commit during
       one) and ``pix_reset`` (reset, then frames shorter than the default
       height). Both fail on the RTL before the fix.
   * - R19
     - high
     - The locked limits of revision B repeat the base pixel budgets of 5.0 ns.
       An ECO output path that needs 7.0 ns from the mean clock arrival passes
       against 12.5 - 0.35 - 5.0 = 7.15 ns, where the revision B budget of
       6.5 ns leaves 5.65 ns.
     - Revision B's limits and constraints carry 6.25 ns in and 6.5 ns out.
     - Revision B sign-off with its own constraints. The locked limits now
       carry 6.25 ns and 6.5 ns. Revision B on r08's closed base: SIGNOFF PASS
       with those budgets; the worst output path at ss has 1.948 ns to spare
       (``hrdata[28]``), so every pixel output meets 6.5 ns with at least that.
   * - R20
     - medium
     - A one-clock pixel reset during a pending commit. If the request
       synchronizer restarted low, the pixel side would see the request
       again, be armed, and copy a commit that the fabric side reports as
       cancelled.
     - The request synchronizer is outside the pixel reset, and after a reset
       the pixel side copies nothing until it has seen the request low.
     - Bench ``pix_reset`` (one-clock reset in mid-frame with a pending commit,
       pairs after it checked against the defaults).
   * - R21
     - high
     - A commit pending at a frame start that overruns the jobs of a complete
       frame (vertical blanking below 9 clocks). The copy at that frame start
       changed the blend and noise values under the complete frame's last pairs,
       which were still in the stages after decode: lane 0 at ``x = 60`` of the
       last line left with linear 3187 and select 1 in place of 875 and 0, a
       mix of the old ``RATIO_S`` and the new ``FLAG_BOOST``.
     - Each group of active registers loads as the new frame's first pair
       reaches the stage that reads it (decode, segment search, blend weight),
       and the copy is answered after the last group.
     - Bench ``overrun_commit``. Fails on the RTL before the fix (commit
       ``425f888``).
   * - R22
     - high
     - A commit copied after a complete frame, while pairs past that frame's
       width still arrive in its last line. Inside was judged by the active
       size, so those pairs became inside under the new width: blended,
       counted, and the last row's job ran again and marked the bank valid with
       an extent that the frame never wrote, whose stale tiles the next frame
       read as history.
     - The frame size and the normalization values are the frame's own: a copy
       between frames holds them until the next frame start.
     - Bench ``late_size``. Fails on the RTL before the fix (commit
       ``425f888``).
   * - R23
     - high
     - A fabric reset that falls late in an ``hclk`` cycle, just after the
       pixel side has seen a commit's request. The pixel side copies, and the
       noise table and the blend values, which load one and four clocks after
       the copy, were read from the staging registers after the reset had
       returned them to their defaults: a commit copied in part, which the
       interface does not allow (FLAG_BOOST 64 with the new ``RATIO``).
     - The copy clock writes the noise table and the blend values into
       registers of their own, and the later groups load from those.
     - Bench ``reset_copy`` (ten commits, each followed by a four-cycle reset
       that falls 19 ns after its edge, over every phase of the pixel clock).
       Fails on the RTL before the fix (commit ``27dcb03``).
