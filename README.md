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

![layout of the closed base (run r08 with the closure ECO): the two macro rows against the north and south edges, the AHB channel in the north row and the east strip beside the south row; met2 and met3 shown](doc/layout.png)

**Status: release 1.0 is signed off; release 1.1, a power recovery of both
revisions, is being closed.** Release 1.0 is commit `cf01d27` (run rel1), and
the Release section says how to rebuild it. Release 1.1 keeps release 1.0's
RTL (frozen at commit `425f888`), ports, outline and timing targets and changes
the clock tree (specification, Clock tree): a tree fitted to where the
registers are, and each clock gate above the leaf buffers of its own registers,
in place of release 1.0's H-tree over the whole corridor and a gate copy at
every group of registers. Its run r09
([runs/r09_power_recovery.rst](runs/r09_power_recovery.rst)) routed the base
with no router violation; on that routed base before the closure ECO,
sign-off's power check read `power_mw` 97.914 mW and `make power-split` put the
standard cells at 21.005 mW (release 1.0: 102.06 and 25.15 mW; target 21.4 mW),
and `make clock-tree` read a pixel-clock skew of 0.453 ns at ss, 0.251 at tt and
0.172 at ff, insertion at most 3.273 ns (release 1.0's routed base: 0.564 ns,
3.295 ns). The closure ECO of r09 did not route (Open items), so release 1.1
has no closed base and no sign-off yet; the table below is release 1.0's.
Figures of this paragraph: run r09 on commits `ce9f1b7` (tree) and `8604a29`
(routed base).

Every database of rel1 equals, by SHA-1, the one signed off before it in
steps (runs r08, r08c and r08b), apart from the global route's intermediate
`5_1_grt.odb`, whose only difference is explained under Release, and its GDS
files differ from those only in their time stamps. Figures come from the runs
named in each row; runs/ holds their records.

## Targets and results

The base column is the closed base (run r08 with the closure ECO, r08c), the
revision B column `eco/revb.tcl` on it (r08b). Sign-off's figures are those of
`signoff run --record` on each (flow and configurations of commit `b0f7525`,
record [runs/r08_closure.rst](runs/r08_closure.rst)), which wrote
runs/signoff.csv. The release run rel1 of commit `cf01d27` gave the same
figures on the same databases: its record check compared the recorded ones
within 2%, and each was equal. The own checks' figures (clock tree, scan) are
from rel1.

| target | limit | base | revision B | state |
|---|---|---|---|---|
| throughput | 2 pixels per clock | 2.000 (bench on RTL and both netlists) | 2.000 (both netlists) | met |
| latency | constant, at most 10 clocks | 9 to 9 | 9 to 9 | met |
| setup, every mode, ss 1.60 V 100 C | 12.5 ns, 0.35 ns uncertainty, 5% OCV | +0.059 ns (19,116 endpoints timed) | +0.059 ns; outputs at 6.5 ns with at least 1.948 ns to spare | met |
| hold, every corner and mode | 50 ps uncertainty | +0.069 ns | +0.069 ns | met |
| pixel ports | base 5.0 ns; revision B 6.25 ns in, 6.5 ns out | met | met | met |
| AHB ports, fabric clock | 9 ns outside, 20 ns | met | met | met |
| pixel-clock tree, own script | insertion at most 3.5 ns, skew at most 0.6 ns | ss 2.73 to 3.30 ns, skew 0.567 ns; tt 0.330 ns; ff 0.245 ns | frozen (sign-off's frozen check) | met |
| clocks at the port registers | sign-off's clock checks | pass | pass | met |
| electrical | Liberty and SDC slew, capacitance, fanout | no miss at any corner | no miss | met |
| antenna | no violation | 0 | 0 | met |
| routing | met1 to met4, no violation, no overflow | 0 router violations, no overflow | 0 | met |
| static IR drop | 3% per rail, fed at the met5 strap ends, at sign-off's total power (SRAMs at their Liberty power plus 6 and 4 mW) | 0.40% (VDD), 0.39% (VSS) | 0.40% (VDD), 0.39% (VSS) | met |
| power (release 1.0) | workload, typical corner; each SRAM at its Liberty clock-pin power (20.91 mW for the ten) plus the assumed 6 or 4 mW (56 mW) | 102.06 mW | 102.45 mW | figure |
| standard-cell power (release 1.0; release 1.1 target at most 21.4 mW) | workload, tt, SRAM instances left out (`make power-split`) | 25.15 mW (run rel2's power report) | 25.54 mW | release 1.1: open |
| DRC, LVS | no error | DRC 0 (kit deck, 236 rules; density not checked); LVS clean | DRC 0; LVS clean | met |
| outline | die 6,950,000 to 6,960,000 um², aspect 1.99 to 2.01 | 3,729.72 x 1,864.86 um (6,955,456 um², 2.0) | frozen | met |
| scan | 16 chains, 25 MHz shift | shift simulation of the closed netlist (597 cycles): PASS; Icarus four-state runs: PASS | no register added or moved | met |
| revision B ECO size | at most 1,500 cells added, resized or moved | -- | 254 added, 0 resized, 0 moved, 0 removed (sign-off's frozen check); logic, clock tree and outline kept | met |
| size | about 37,000 cells (estimate), ceiling 74,000 | 59,536 at synthesis with `NOISE_SEGMENTS` = 8, the nearest setting (sign-off's count of the same netlist: 59,526) | -- | within the ceiling |
| coverage | 90% lines and branches | 100% lines (723 of 723), 99.62% branches | -- | met |
| mutants | 85% and 70% caught | 29 of 30 and 19 of 20 | -- | met |

## What changed to close

Run r07 had missed setup by 1.067 ns, slew on 1,206 pins and the clock skew by
0.47 ns, after a move of the configuration registers that r08 drops again.
r08 gives every SRAM clock pin a leaf buffer (the SRAMs had been the tree's
earliest sinks), routes the clock nets on met3 and met4, and routed in 54
minutes with no violation. Sign-off's timing of r08 read -0.186 ns on 10
endpoints and 961 slew misses, most on antenna diodes and on the scan outputs.
The closure ECO times the layout with sign-off's own SPEF, adds repeaters on
the sixteen scan outputs (their port buffers stood 1.6 to 2.9 mm from their
pins), repairs slew, sizes the gates that the failing paths share, and routes
the 326 changed nets again. Before and after, at ss:

| figure | r07 | r08 | closed base |
|---|---|---|---|
| setup, sign-off | -1.067 ns, 160 endpoints | -0.186 ns, 10 endpoints | +0.059 ns |
| slew misses, sign-off | 1,206 | 961 | 0 |
| clock skew, own script | 1.065 ns | 0.564 ns | 0.567 ns |
| clock insertion, own script | 3.596 ns | 3.295 ns | 3.297 ns |
| detailed routing | 3 h 35 min | 54 min | 7 min (ECO) |

## Open items

- **Mutants**: one survivor in each set, the SRAM wrapper's read-capture enable
  stuck at 1 (`lfm_sram_512x32.sv`). The captured read data is used only in the
  clock after its read, so capturing in every clock changes power and nothing
  that a test at the ports can see. Sign-off's proof that would set such a
  mutant aside (as it did the same mutant in the tile-statistics SRAMs) does
  not finish on the state banks. The mutant runs simulate a flattened netlist
  whose internal nets have generated names, so a bench can watch only the
  ports there, and no bench check was added for it.
- **Free order**: pairs of a frame that is cut short and still in the pipeline
  when the next frame starts may be processed with a commit copied at that
  frame start (specification, Where requests meet).
- **DRC scope**: the kit's deck does not check density, and the SRAMs are black
  boxes to it and to LVS. The SRAMs have a typical timing view only, so every
  path through one is an estimate at ss and ff, and their power is the 6 and
  4 mW given to sign-off.
- **Equivalence**: 4 of 11,928 compare points rest on 20,000 random cycles,
  not on a proof (sign-off's note).
- **Scan outputs**: the closure ECO's repeaters stop at the corridor's east
  end, so the last 430 um or more to each `scan_out` pin is unbuffered; the
  slew limit is met there.
- **CI's placement**: CI places the design with a placement of its own
  (`make ci-place`: global placement without the timing-driven passes, and no
  resizer repair before the detailed placement), which takes about 6 minutes
  where the flow's own takes 20 to 27. A change that breaks only the
  timing-driven passes or the repair passes CI; `make place`, `.ci/run --full`
  and `make signoff` run them. Record: [runs/ci_placement.rst](runs/ci_placement.rst).

- **Release 1.1 is not closed**: the closure ECO of run r09 did not route.
  In seven tries its incremental route stopped with DRT-1231 on `RESET_B` pins
  of registers on `u_cfg_sync`'s reset net (`cfg_ratio_v[6]`, `noise_x[183]`),
  and the routes that ran after clearing around that net stood at 1,167 to
  4,406 faults (record [runs/r09_power_recovery.rst](runs/r09_power_recovery.rst)).
  So there is no closed base or revision B of release 1.1, no sign-off run of
  either, no hand-off views, and `make signoff` from a clean checkout has not
  been run; `make closure` at this commit does not finish. runs/signoff.csv,
  the layout picture and the integration notes' clock arrivals are release
  1.0's. Revision B's standard-cell power, with its repeaters now `buf_4`, is
  unmeasured and expected near the 21.4 mW target (base 21.0 mW before the
  closure plus revision B's repeaters).

[signoff/pending](signoff/pending) lists every open sign-off check; it is
empty.

## Release

Release 1.0 rebuilds from its commit, in a clean clone:

    git clone <this repository> lfm-1.0 && cd lfm-1.0 && git checkout cf01d27
    make signoff NUM_CORES=12

Its build gives rel1's databases by SHA-1 (run rel2 showed it for commit
`cf02165`, whose design and flow are release 1.0's), and its own README its
figures.

**Release 1.0** is commit `cf01d27`'s design, flow and sign-off
configuration, signed off by run rel1: `make signoff NUM_CORES=12` on a clean
checkout of that commit, which ended with exit status 0 after 4 h 16 min
(record: [runs/release_1_0.rst](runs/release_1_0.rst)). The hand-off views of
both revisions were built in the same checkout from that run's databases, with
the closure and revision B targets taken as up to date (`make -o closure -o
revb handoff-base handoff-revb`); `make handoff` as written then, run there
afterwards, rebuilt the closure and revision B and gave the same databases and
views. What stays open is listed above; none of it is a sign-off check.

The commits after it leave the RTL, the flow's configuration, scripts and
SDC, the ECO script and sign-off's configuration as they were, so the design
and its sign-off are release 1.0's. They change this README, runs/, `.ci/run`,
new scripts (`gds_compare.py`, `odb_compare.py`, `check_views.py`) and these
Makefile targets:

- `make closure` and `make revb` are file targets now: each runs again only
  when a database before it, a flow or ECO script, an SDC, the flow's
  configuration or sign-off's configuration is newer than its result. In the
  release checkout, `make handoff` after them rebuilt only the views
  (figures in [runs/release_1_0.rst](runs/release_1_0.rst)).
- `make handoff` checks the three timing views of each revision against each
  other (`scripts/check_views.py`): every delay arc must be slower at ss than
  at tt and at tt than at ff, which a view written with another corner's
  delays fails.
- `make ci-place` is CI's own placement, and `make signoff` runs the placement
  and floorplan checks on the flow's own `3_place.odb`, which CI no longer
  places.

The one database of the release run that differed from the earlier build, the
global route's `5_1_grt.odb`, differs only in the pin-access pattern index of
its 6,249 antenna diodes, which the router's multi-threaded pin-access step
numbers in the order its threads finish; the detailed router computes pin
access again, and the routed databases are equal (`scripts/odb_compare.py`,
[runs/release_1_0.rst](runs/release_1_0.rst)).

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
| `make closure` | the closure ECO on the routed base, timed with sign-off's extraction, in build/lfm_closed: the signed-off base |
| `make revb` | revision B: eco/revb.tcl on the closed base, its final report and GDS, in build/lfm_revb |
| `make handoff` | GDS, LEF, netlist, SDC per mode, and SPEF and Liberty per corner of both revisions, in build/handoff |
| `make scan-sim`, `make clock-tree` | scan shift simulation of the closed netlist; clock-tree insertion and skew at every corner |
| `make ir-sources`, `make unit-places`, `make picture` | IR-drop feed points from the floorplan; where the units sit; the layout picture |
| `make power-split` | the standard cells' power by group from sign-off's power report of each revision, held to 21.4 mW (run by `make signoff`) |
| `make clock-power` | the clock network's power estimated on a database before sign-off (default: the tree step's), for judging a tree |
| `make signoff` | both revisions from a clean checkout, `signoff run --release` on each and the project's own checks |
| `python3 scripts/gds_compare.py A B` | two GDS files record by record, time stamps left out |
| `openroad -python -exit -no_init scripts/odb_compare.py A B` | two databases part by part: instances, nets and guides, access points, pin-access indices, top-level pins, blockages |
| `python3 scripts/check_views.py SLOW TYPICAL FAST` | the hand-off timing views in corner order (run by `make handoff`) |

The test command is `.ci/run`: the model, the cases, sign-off's function
checks, CI's own placement of the design at full size (`make ci-place`),
`signoff run --early` on it and the placement and floorplan checks. It ends
with a line `N passed, M failed`, and took 914 s on a clean clone of commit
`cf02165` alone on the machine (run ci2,
[runs/ci_placement.rst](runs/ci_placement.rst)). On a clean clone of commit
`8604a29` (release 1.1's tree and power targets) it passed 9 of 9 in 1,048 s,
with run r09's closure ECO running beside it (run ci3). `.ci/run --full` runs the
same on the flow's own placement (`make place`); with that placement CI took
2,113 s (run ci1, commit `985dbe8`).
