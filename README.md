# Elberta-LFM

Elberta-LFM is the LED flicker mitigation unit of an automotive camera ISP. It
takes two pixels a clock, each with a long, a short and a very short exposure,
flags pixels whose long exposure is inconsistent with the scaled shorter ones,
keeps a per-tile LED state across frames in ten SRAM macros, and blends every
pixel toward its brightest consistent exposure before the HDR merge. It is one
flat sky130hd block with an 80 MHz pixel clock and a 50 MHz AHB-Lite register
interface. The specification is [doc/plan.rst](doc/plan.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), and the review of the
plan is [doc/design_review.rst](doc/design_review.rst).

![layout of run r06: the two macro rows against the north and south edges, their channels, the AHB channel in the north row and the east strip beside the south row; met2 and met3 shown](doc/layout.png)

**Status: not signed off.** The RTL is frozen at commit `425f888`, and the outline
is derived from its placed area (3,125,270 um² at 46%, 2:1). Run r06 took that
RTL on that outline to a routed layout and GDS with no router violation, and
`signoff run signoff/lfm.toml` ran in full on it, in both modes at every corner
with extracted parasitics. Equivalence, the RTL match, gate-level simulation of
both netlists, structure, crossings, placement, macros, grid, routing, power,
IR drop, clocks at the ports and hold at every corner pass. Open: setup at the
slow corner (-0.27 ns on 20 endpoints of the noise-segment search), slew on the
tie net of the SRAMs' two unused write-data bits, two antenna nets, the
pixel-clock skew measured by the project's own script (0.80 ns at ss routed,
limit 0.6), and LVS (one open, at a moved tie's well). The kit's DRC deck finds
nothing in r06's GDS. Revision B has its ECO script and sign-off configuration,
and is not signed off. Figures below come from commit `cbcfc83` and the runs
named in each row.

## RTL freeze

The RTL is frozen at commit `425f888`; from then on an RTL change needs a reason
from a report, a review or a failing test. Run r05 placed it with 467,540 um²
of standard cells and taps, 3,125,270 um² with the ten macros. At 46% and 2:1
that gives a core of 3,686.44 x 1,843.10 um and, with four rows of margin north
and south, a die of 3,729.72 x 1,864.86 um (6.956 mm²), which the flow uses
from run r06 on (doc/plan.rst, RTL freeze).

## Targets and results

Runs (records in [runs/](runs/README.rst)): r06 is the frozen RTL
(`425f888`) on the derived outline, flow of `cbcfc83`, with sign-off's
extracted timing; r05 the same RTL on the earlier outline; RTL rows come from
sign-off's function checks on the frozen RTL.

| target | limit | result | run | state |
|---|---|---|---|---|
| throughput | 2 pixels per clock | 2.000 (bench, RTL and both netlists) | RTL, r06 | met |
| latency | constant, at most 10 clocks | 9 to 9 (bench, RTL and both netlists) | RTL, r06 | met |
| pixel clock setup, ss 1.60 V 100 C | 12.5 ns, 0.35 ns uncertainty, 5% OCV | -0.272 ns, 20 of 8,692 endpoints (noise-segment search) | r06 | open |
| hold, every corner | 50 ps uncertainty | met at ss, tt and ff in both modes | r06 | met |
| fabric clock and AHB ports | 20 ns, 9 ns outside | met | r06 | met |
| pixel ports, base | 5.0 ns outside | met | r06 | met |
| scan | 16 chains, 25 MHz shift | 16 chains, none across a domain; shift simulation of the final netlist: PASS | r06 | met |
| pixel-clock tree, own script | insertion at most 3.5 ns, skew at most 0.6 ns | routed, ss: 2.48 to 3.29 ns, skew 0.80 ns; tt 0.43 ns; ff 0.31 ns | r06 | insertion met, skew open |
| clocks at the port registers (sign-off) | sign-off's clock checks | pass | r06 | met |
| outline | 2:1, 46% utilization | die 3,729.72 x 1,864.86 um, core 3,686.44 x 1,843.10 um; 45.4% at floorplan, 46.1% placed, 46.8% final | r06 | met |
| pin sides and layers | plan's edges, met1 to met4 | check_floorplan: PASS on floorplan and final | r06 | met |
| routing | met1 to met4, no violation | 0 router violations, no overflow; sign-off routing passes; 2 nets over the antenna ratio | r06 | antenna open |
| static IR drop | 3% per rail | 0.04% (VSS), 0.04% (VDD) at 102.1 mW on the workload, fed at every met5 pin | r06 | met |
| LVS, DRC | no error | DRC: 0 (kit deck, 236 rules, 53 minutes); LVS: one open (a moved tie's well) | r06 | DRC met, LVS open |
| electrical | Liberty and SDC limits | 151 pins over 1 ns slew at ss (SRAM din0[31:30] tie net, 2.86 ns), 1 pin over capacitance | r06 | open |
| size | about 37,000 cells | 59,536 at synthesis with `NOISE_SEGMENTS` = 8, the nearest setting | r06 | estimate exceeded |
| coverage | 90% lines and branches | 100% lines, 99.62% branches | RTL | met |
| mutants | 85% and 70% caught | 29 of 30 and 19 of 20 (survivors: the SRAM read-capture enable stuck at 1) | RTL | met |

## What is open

- **Setup at the slow corner**: -0.272 ns on 20 endpoints, all in the
  noise-segment search, whose breakpoint registers (`u_cfg_sync/noise_x`) drive
  the four noise units' subtractors from small flops. The next step is a scripted ECO on
  the routed database (sizing), as the flow's own final report already reads
  +0.14 ns.
- **Electrical**: one tie cell drives the unused write-data bits 31:30 of all
  eight state SRAMs across the die (2.86 ns slew at ss, 151 pins over in all),
  and one SRAM output is 2.5 fF over its capacitance limit. A tie for each pin
  is the fix; `macro_ties.tcl` handles only single-pin ties so far.
- **Antenna**: two nets are still over the ratio after the flow's five repair
  rounds.
- **LVS**: one open, the well of a tie that `macro_ties.tcl` moved into the
  blocked band beside the partial-sum SRAM P1. `strip_foot.tcl` now opens that
  band; no run has used the change yet.
- **IR drop** is fed at every met5 pin of the block, which reads 0.04%. Feeding
  it only at the strap ends on the west and east edges, as the chip does, is
  not set up yet (`[power] sources`).
- **Pixel-clock skew** by the project's own script: 0.80 ns at ss on the routed
  tree (limit 0.6; 0.43 ns typical, 0.31 ns fast). The script counts the clock
  gates' clock inputs as sinks; sign-off's clock checks at the port registers
  pass.
- **Revision B**: `eco/revb.tcl` moves the 127 output pins to the top of the
  southern third of the east edge and buffers each net down the east strip
  with two `buf_8` (254 cells, against the limit of 1,500; no register added
  or moved). On r03's database as a trial it routed to no violation, with
  +2.53 ns on the outputs at the 6.5 ns budget (placement estimate). On r06's
  database the incremental detailed route stopped on a pin without access
  point (DRT-1231, `u_cfg_sync/cfg_noise_n[11]` RESET_B) of a net that the ECO
  does not touch. Routing that net again, and then every net beside a repeater
  (the committed script), stopped on the same pin; the cause is not found yet.
  Revision B is not signed off, and the hand-off views (`make handoff`) have
  not been built.
- **Record**: runs/signoff.csv is not recorded, since r06's run was made
  without `--record` while the design is not closed.
- **Size**: even at the lowest accepted `NOISE_SEGMENTS` (8) the block is about
  1.6 times the planned 37,000 cells, because synthesis maps for delay at the
  slow corner with many small cells. Its standard-cell area (0.52 mm² routed,
  taps included) is close to the plan's 0.5 mm².
- **Mutants**: one survivor in each set, the SRAM wrapper's read-capture enable
  stuck at 1 (`lfm_sram_512x32.sv`). The captured read data is used only in the
  clock after its read, so capturing in every clock changes power and nothing
  that a test at the ports can see.
- **Free order**: pairs of a frame that is cut short and still in the pipeline
  when the next frame starts may be processed with a commit copied at that
  frame start (specification, Where requests meet).
- **Locked limits**: `cells = 74000` where the requirements give about 37,000,
  and revision B's limits repeat the base port budgets (5.0 ns) where the
  requirements give 6.25 ns in and 6.5 ns out. Both stand as pending rows.

[signoff/pending](signoff/pending) lists every open check with its figure.

## Building and testing

The project needs the machine's `signoff` command (the sign-off tool; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME`, the sky130A
kit with its SRAM macros in `$PDK_ROOT`, Yosys, OpenROAD, Verilator, Icarus
Verilog, KLayout and Python 3 with NumPy.

| command | what it does |
|---|---|
| `make model-check` | the reference model's own examples |
| `make cases` / `make cases-check` | writes the bench's cases from the model / checks that the committed ones are current |
| `make bench` | all bench runs in Verilator from random start values |
| `make bench-icarus` | four-state runs in Icarus: no output control unknown after reset |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final`, `gds` | the flow into build/lfm, each stage from the one before |
| `make check-place`, `make check-floorplan` | the placed design against its constraints, supplies and floorplan targets |
| `signoff run signoff/lfm.toml --only lock,design,bench,coverage,mutants` | sign-off's function checks |
| `make scan-sim`, `make clock-tree` | scan shift simulation of the final netlist; clock-tree insertion and skew at every corner |
| `make revb` | revision B: the ECO (eco/revb.tcl) on the base's final database, its final report and GDS, in build/lfm_revb |
| `make handoff` | GDS, LEF, netlist, SPEF, SDC and a Liberty view per corner of both revisions, in build/handoff |
| `make signoff` | both revisions from a clean checkout, `signoff run` on each and the project's own checks |
| `make picture` | the layout picture above, from the final GDS |

The test command is `.ci/run`: the model, the cases, sign-off's function
checks, the flow through placement, `signoff run --early` on the placed
database and the floorplan checks. It ends with a line `N passed, M failed`.
