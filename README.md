# Elberta-LFM

Elberta-LFM is the LED flicker mitigation unit of an automotive camera ISP. It
takes two pixels a clock, each with a long, a short and a very short exposure,
flags pixels whose long exposure is inconsistent with the scaled shorter ones,
keeps a per-tile LED state across frames in ten SRAM macros, and blends every
pixel toward its brightest consistent exposure before the HDR merge. It is one
flat sky130hd block with an 80 MHz pixel clock and a 50 MHz AHB-Lite register
interface. The specification is [doc/plan.rst](doc/plan.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), the integration notes
in [doc/integration.rst](doc/integration.rst) and the review of the plan in
[doc/design_review.rst](doc/design_review.rst).

![layout of the closed base (run r11 after its third closure round, `make picture`): the two macro rows against the north and south edges, the AHB channel in the north row and the east strip beside the south row; met2 and met3 shown](doc/layout.png)

**Status: release 1.3 is signed off, and the head builds it.** Release 1.3 is
commit `b3d2cb3`: the RTL of commit `91b4576` with release 1.2's flow,
scripts, SDC, ECO scripts and sign-off configuration, and sign-off's record of
its layout. The commits after it change documents and run records only. `make
signoff` at the head builds release 1.3's base and revision B from the RTL and
signs both off: run r11 built them from an empty build folder in a clean clone
of commit `91b4576`, and run rel5, `make signoff` in that clone once the record
was committed, gave SIGNOFF PASS on both with the release bars; run rel6,
`make signoff` in a clean clone of commit `2767021` from an empty build
folder, gave the same databases by SHA-1 and SIGNOFF PASS on both (record
[runs/r11_reset_copy.rst](runs/r11_reset_copy.rst)). No sign-off check fails
at the head, so [signoff/pending](signoff/pending) is empty.

Release 1.3 mends a defect of release 1.2's RTL: a fabric reset that fell just
after the pixel side had seen a commit's request could return the staging
registers to their defaults before the noise table and the blend values were
loaded, so that a commit was copied in part (specification, Configuration).
Every group of active registers now takes the values that the staging
registers held at the copy. The block is laid out again with the same flow,
clock tree, closure ECO in three rounds and revision B ECO (run r11). Release
1.2 (commit `9377584`, run r10) mended two pixel-path defects around a
configuration copy; release 1.1's power recovery (run r09) is deferred and was
not released: its closure ECO did not route, its scripts stay in
[eco/release_1_1](eco/release_1_1) outside the build and CI and run as they
stand at commit `5911c42`, and its power goals have left the sign-off
configurations. Release 1.0 is commit `cf01d27` (run rel1); the Release
section says how to rebuild each release.

The RTL changes after the freeze have failing bench cases as their reason:
`overrun_commit` (a commit copied at a frame start that overruns a complete
frame changed that frame's last pairs in the pipeline) and `late_size` (a
commit copied after a complete frame, while pairs past its width still
arrived, applied the new size to them), the reason for release 1.2, both
failing on the frozen RTL; and `reset_copy` (ten commits, each followed by a four-cycle
fabric reset that falls 19 ns after its `hclk` edge, over every phase of the
pixel clock), which fails on release 1.2's RTL (commit `27dcb03`) and passes on
release 1.3's. The bench is the locked one, whose reset commands can delay the
fall of `hresetn` within the `hclk` cycle; the other bench runs and their cases
are unchanged.

## Targets and results

The base column is the closed base of run r11 (the routed base with three
rounds of the closure ECO), the revision B column `eco/revb.tcl` on it, both
built from commit `91b4576`. Sign-off's figures are those of `signoff run
--record` on each, which wrote runs/signoff.csv (commit `b3d2cb3`, with every
check but drc, lvs, ir, lock, coverage and mutants). The release run rel5, on
the same databases, gave SIGNOFF PASS on both revisions with the release bars,
every figure within 2% of the record; the IR drop, DRC, LVS, coverage, mutant,
clock-tree, power-split and scan figures are rel5's.

| target | limit | base | revision B | state |
|---|---|---|---|---|
| throughput | 2 pixels per clock | 2.000 (bench on RTL and both netlists) | 2.000 (both netlists) | met |
| latency | constant, at most 10 clocks | 9 to 9 | 9 to 9 | met |
| setup, every mode, ss 1.60 V 100 C | 12.5 ns, 0.35 ns uncertainty, 5% OCV | +0.079 ns (21,443 endpoints timed) | +0.079 ns | met |
| hold, every corner and mode | 50 ps uncertainty | +0.062 ns | +0.062 ns | met |
| pixel ports | base 5.0 ns; revision B 6.25 ns in, 6.5 ns out | met | met | met |
| AHB ports, fabric clock | 9 ns outside, 20 ns | met | met | met |
| pixel-clock tree, own script | insertion at most 3.5 ns, skew at most 0.6 ns | ss 2.67 to 3.19 ns, skew 0.515 ns; tt 0.298 ns; ff 0.227 ns | frozen (sign-off's frozen check) | met |
| clocks at the port registers | sign-off's clock checks | pass | pass | met |
| electrical | Liberty and SDC slew, capacitance, fanout | no miss at any corner | no miss | met |
| antenna | no violation | 0 | 0 | met |
| routing | met1 to met4, no violation, no overflow | 0 router violations, no overflow | 0 | met |
| static IR drop | 3% per rail, fed at the met5 strap ends, at sign-off's total power (SRAMs at their Liberty power plus 6 and 4 mW) | 0.40% (VDD), 0.39% (VSS) | 0.40%, 0.39% | met |
| power | workload, typical corner; each SRAM at its Liberty clock-pin power (20.91 mW for the ten) plus the assumed 6 or 4 mW (56 mW) | 102.32 mW | 102.72 mW | figure |
| standard-cell power (release 1.1's target of at most 21.4 mW deferred) | workload, tt, SRAM instances left out (`make power-split`) | 25.41 mW | 25.81 mW | figure; release 1.1's target open |
| DRC, LVS | no error | DRC 0 (kit deck, 236 rules; density not checked); LVS clean | DRC 0; LVS clean | met |
| outline | die 6,950,000 to 6,960,000 um², aspect 1.99 to 2.01 | 3,729.72 x 1,864.86 um (6,955,456 um², 2.0) | frozen | met |
| scan | 16 chains, 25 MHz shift | shift simulation of the closed netlist (`make scan-sim` in the release run): PASS, 4,204 scan registers; Icarus four-state runs: PASS | no register added or moved | met |
| revision B ECO size | at most 1,500 cells added, resized or moved | -- | 254 added, 0 resized, 0 moved (sign-off's frozen check: logic, clock tree and outline 0 changes) | met |
| size | about 37,000 cells (estimate), ceiling 74,000 | 60,264 in sign-off's count of the synthesized netlist with `NOISE_SEGMENTS` = 8, the nearest setting (release 1.2: 59,831) | -- | within the ceiling |
| coverage | 90% lines and branches | 100% lines (759 of 759), 99.63% branches (271 of 272) | -- | met |
| mutants | 85% and 70% caught | 29 of 30 and 19 of 20 | -- | met |

## What changed to close

The mended RTL adds 433 registers in `lfm_cfg_sync` (the noise table and the
blend values as the staging registers held them at the copy). It was laid out
from synthesis with the flow, clock tree and closure ECO of release 1.2 (run
r11): placement, tree and global route with no overflow, detailed route with
no violation in 20.5 minutes. The closure ECO's timing of the routed base with
sign-off's extraction read setup +0.069 ns, hold +0.043 ns, 349 slew misses
and one capacitance miss. The closure ECO times the layout with sign-off's own
SPEF, adds repeaters on the scan outputs, repairs slew, sizes the gates that
failing paths share and runs the resizer's setup and hold repair; it sizes no
register, latch or clock gate, and where an incremental route stops on a pin
without access point it routes the whole block again on the kept guides (not
needed in run r11). It runs three rounds, each on the round before's routed
result with sign-off's extraction of it, since its repairs time the nets that
they create with wire-load estimates.

| figure of each layout (closure ECO's timing with sign-off's SPEF, or sign-off's) | routed base | round 1 | round 2 | round 3 (closed base) |
|---|---|---|---|---|
| setup, ss | +0.069 ns | +0.081 ns | +0.079 ns | +0.079 ns (sign-off) |
| hold | +0.043 ns | +0.022 ns | +0.055 ns | +0.062 ns (sign-off) |
| slew misses | 349 | 28 | 0 | 0 (sign-off) |
| cells changed by the round that made it | -- | 41 resized, 134 added | 7 resized, 4 added | none |
| routing | 20.5 min, 0 violations | 265 nets, 0 violations | 19 nets, 0 violations | none |

## Open items

- **Mutants**: one survivor in each set, the SRAM wrapper's read-capture enable
  stuck at 1 (`lfm_sram_512x32.sv`). The captured read data is used only in the
  clock after its read, so capturing in every clock changes power and nothing
  that a test at the ports can see. Sign-off's proof that would set such a
  mutant aside (as it did the same mutant in the tile-statistics SRAMs) does
  not finish on the state banks. The mutant runs simulate a flattened netlist
  whose internal nets have generated names, so a bench can watch only the
  ports there, and no bench check was added for it.
- **Free order**: the interface lets pairs of a cut frame that are still in
  the pipeline when the next frame starts be processed with a commit copied
  at that frame start. Since commit `a11b183` the block keeps the cut frame's
  values for them, as for a complete frame, but the interface still allows
  either.
- **Pixel reset just after a commit**: a `pix_rst_n` that ends before the
  fabric raises a pending commit's request (one `hclk` cycle after its
  `COMMIT` write) lets the pixel side copy that commit after the reset, so the
  commit ends done instead of cancelled (interface, Where requests meet, one
  of its five free-order cases). It follows from the handshake in the RTL:
  the request rises one `hclk` cycle after the write's data phase, and a pixel
  side already out of reset then sees it low first and is armed. The bench
  has no case that drives that timing.
- **DRC scope**: the kit's deck does not check density, and the SRAMs are black
  boxes to it and to LVS. The SRAMs have a typical timing view only, so every
  path through one is an estimate at ss and ff, and their power is the 6 and
  4 mW given to sign-off.
- **Equivalence**: 3 of 13,422 compare points rest on 20,000 random cycles,
  not on a proof (sign-off's note, run rel5).
- **Scan outputs**: the closure ECO's repeaters stop at the corridor's east
  end, so the last stretch to each `scan_out` pin is unbuffered (430 um or
  more on release 1.2's layout; not measured on release 1.3's); sign-off's
  slew limit is met there.
- **CI's placement**: CI places the design with a placement of its own
  (`make ci-place`: global placement without the timing-driven passes, and no
  resizer repair before the detailed placement), which takes about 6 minutes
  where the flow's own takes 20 to 27. A change that breaks only the
  timing-driven passes or the repair passes CI; `make place`, `.ci/run --full`
  and `make signoff` run them. Record: [runs/ci_placement.rst](runs/ci_placement.rst).

- **Release 1.1's power recovery is deferred**: its standard-cell power target
  of 21.4 mW (release 1.0: 25.15 mW) is not met by release 1.3, which keeps
  release 1.0's clock tree (25.41 mW on the closed base). Run r09 reached
  21.005 mW on a routed base with its own tree, but its closure ECO did not
  route in seven tries (record
  [runs/r09_power_recovery.rst](runs/r09_power_recovery.rst)). Those scripts
  are in [eco/release_1_1](eco/release_1_1), outside the build and CI; they run
  as they stand at commit `5911c42`. The target is not a requirement and is not
  in the sign-off configurations.
- **Closure rounds**: the closure ECO's repairs time the nets that they create
  with wire-load estimates, which is why it takes three rounds; a layout change
  that makes it add many buffers may need another round. In run r11 the third
  round found nothing to repair.
- **Reach of the reset-copy case**: at the bench's clock phases the pixel side
  copied in all ten trials of `reset_copy`, and the staging registers returned
  to their defaults before the blend values loaded in four of them (a scratch
  probe of the mended RTL, record
  [runs/r11_reset_copy.rst](runs/r11_reset_copy.rst)). So the case reaches the
  blend values' window, but not the noise table's, which loads one clock after
  the copy, and not the outcome in which the commit never happens. The mend
  treats both groups alike.

[signoff/pending](signoff/pending) lists every open sign-off check; it is
empty, since no sign-off check fails at the head (run rel5).

## Release

Release 1.3 rebuilds in a clean clone, at its commit or at the head, beside
the project's locked limits:

    git clone <this repository> lfm-1.3 && cd lfm-1.3 && git checkout b3d2cb3
    make signoff NUM_CORES=12

which builds the base from the RTL, extracts it with sign-off, runs the three
closure rounds and revision B, runs `signoff run --release` on both revisions
side by side (`SIGNOFF_JOBS` threads each, 7 by default) and then the
project's own checks (`make power-split`, `make scan-sim`, `make clock-tree`,
`make bench-icarus`, the placement and floorplan checks). Run r11 built the
databases in a clean clone of commit `91b4576` with an empty build folder at
12 threads (`make revb`, 1 h 21 min), and run rel5 ran `make signoff` there
once the record (commit `b3d2cb3`, runs/signoff.csv alone) was pulled: exit
status 0 in 34 minutes, SIGNOFF PASS on both revisions (base 30 passed,
revision B 31 passed, record check within 2%), and power split, scan shift,
clock tree, Icarus runs and the placement and floorplan checks passed. Run
rel6 then ran `make signoff NUM_CORES=12 SIGNOFF_JOBS=7` alone in a clean
clone of commit `2767021` (release 1.3's build inputs; later commits change
documents only) with an empty build folder: exit status 0 in 2 h 08 min,
SIGNOFF PASS on both revisions, the project's own checks passed, and every
database from the floorplan to revision B equal to run r11's by SHA-1.

Release 1.2 rebuilds from commit `9377584` in the same way (run rel4, record
[runs/rel4_fresh_build.rst](runs/rel4_fresh_build.rst); its figures are in run
r10's record).

Release 1.0 rebuilds from its commit in the same way:

    git clone <this repository> lfm-1.0 && cd lfm-1.0 && git checkout cf01d27
    make signoff NUM_CORES=12

Its build gave rel1's databases by SHA-1 (run rel2 showed it for commit
`cf02165`), and its own README gives its figures; record
[runs/release_1_0.rst](runs/release_1_0.rst). Release 1.0's hand-off views
were built in its release checkout (`make handoff`). Release 1.3's hand-off
views were built by `make handoff` in run rel5's checkout from its signed-off
databases and again in run rel6, with equal Liberty views, LEF and netlist by
SHA-1, and the view check passed for both revisions (integration notes,
Hand-off views); release 1.2's in runs rel3 and rel4.

## Tools and commands

The project needs these tools:

- `signoff`, the machine's sign-off command. Only its verdict SIGNOFF PASS
  signs a layout off. signoff/lfm.toml and signoff/lfm_revb.toml configure it,
  signoff/pending lists what is open, and runs/signoff.csv holds the recorded
  figures.
- OpenROAD-flow-scripts in `$FLOW_HOME`, with OpenROAD and Yosys, and the
  sky130A kit with its SRAM macros in `$PDK_ROOT`.
- Verilator and Icarus Verilog for the testbench, KLayout for the layout
  picture, Python 3 with NumPy for the model.

| command | what it does |
|---|---|
| `make model-check` | the reference model's own examples |
| `make cases` / `make cases-check` | writes the bench's cases from the model / checks that the committed ones are current |
| `make bench`, `make bench-icarus` | bench runs in Verilator; four-state runs in Icarus (no output control unknown after reset) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final`, `gds` | the flow into build/lfm, each stage from the one before (12 threads) |
| `make check-place`, `make check-floorplan` | the placed design against its constraints; the floorplan targets |
| `make ci-place` | CI's own placement in build/ci: global placement without the timing-driven passes, detailed placement without the resizer's repair |
| `make closure` | the closure ECO on the routed base in three rounds (build/lfm_closed1, build/lfm_closed2, build/lfm_closed), each timed with sign-off's extraction of the round before: the signed-off base |
| `make revb` | revision B: eco/revb.tcl on the closed base, its final report and GDS, in build/lfm_revb |
| `make handoff` | GDS, LEF, netlist, SDC per mode, and SPEF and Liberty per corner of both revisions, in build/handoff |
| `make scan-sim`, `make clock-tree` | scan shift simulation of the closed netlist; clock-tree insertion and skew at every corner |
| `make ir-sources`, `make unit-places`, `make picture` | IR-drop feed points from the floorplan; where the units sit; the layout picture |
| `make power-split` | the standard cells' power by group from sign-off's power report of each revision, held to `POWER_STD_MAX` mW when given (run by `make signoff`, without a limit) |
| `make clock-power` | the clock network's power estimated on a database before sign-off (default: the tree step's), for judging a tree |
| `make signoff` | both revisions from a clean checkout, `signoff run --release` on each (side by side) and the project's own checks |
| `python3 scripts/gds_compare.py A B` | two GDS files record by record, time stamps left out |
| `openroad -python -exit -no_init scripts/odb_compare.py A B` | two databases part by part: instances, nets and guides, access points, pin-access indices, top-level pins, blockages |
| `python3 scripts/check_views.py SLOW TYPICAL FAST` | the hand-off timing views in corner order (run by `make handoff`) |

The test command is `.ci/run`: the model, the cases, sign-off's function
checks, CI's own placement of the design at full size (`make ci-place`),
`signoff run --early` on it and the placement and floorplan checks. It ends
with a line `N passed, M failed`. On a clean clone of commit `1398cbe` (the
mended RTL and its cases) with an empty HOME it passed 9 of 9 in 499 s, with
run r10's placement beside it; on a clean clone of commit `9377584` it passed
9 of 9 in 584 s, beside the release run; on a clean clone of commit `5253e8e`
it passed 9 of 9 in 411 s, alone on the machine; on a clean clone of commit
`b3d2cb3` (release 1.3) it passed 9 of 9 in 444 s, beside run rel5's sign-off
runs, and on a clean clone of commit `5880466` in 411 s, alone on the machine.
It took 914 s on a clean clone of
commit `cf02165` alone on the machine (run ci2,
[runs/ci_placement.rst](runs/ci_placement.rst)). `.ci/run --full` runs the
same on the flow's own placement (`make place`); with that placement CI took
2,113 s (run ci1, commit `985dbe8`).
