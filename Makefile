ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# physical flow
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 12
FLOW_WORK ?= $(ROOT)/build/lfm
FLOW_CONFIG = $(ROOT)/flow/config.mk
FLOW_RESULTS = $(FLOW_WORK)/results/sky130hd/lfm/base
SRAM_MACROS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_VIEWS = $(foreach macro,$(SRAM_MACROS),$(FLOW_WORK)/views/$(macro).lef)
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(NUM_CORES) LFM_ROOT=$(ROOT)
FLOW_STAGES = synth floorplan place cts route final

.PHONY: views $(FLOW_STAGES) gds redo-gds $(addprefix redo-,$(FLOW_STAGES)) check-place check-floorplan

views: $(SRAM_VIEWS)

$(SRAM_VIEWS) &: flow/scripts/sram_views.tcl
	tclsh $(ROOT)/flow/scripts/sram_views.tcl $(FLOW_WORK)/views $(SRAM_MACROS)

$(FLOW_STAGES): views
	$(ORFS) $(subst final,finish,$@)

gds: final
	$(ORFS) gds

# the layout streamed again from the final database
redo-gds: views
	$(ORFS) do-gds

# A stage runs again from the database that the stage before it saved.
$(addprefix redo-,$(FLOW_STAGES)): views
	$(ORFS) do-$(subst final,finish,$(@:redo-%=%))

check-place: place
	CHECK_ODB=$(FLOW_RESULTS)/3_place.odb CHECK_VIEWS=$(FLOW_WORK)/views \
		openroad -exit -no_init -threads $(NUM_CORES) scripts/check_place.tcl

# The floorplan is held to its utilization, and the placed design to its chains.
check-floorplan: place
	CHECK_ODB=$(FLOW_RESULTS)/2_floorplan.odb openroad -exit -no_init -threads $(NUM_CORES) scripts/check_floorplan.tcl
	CHECK_ODB=$(FLOW_RESULTS)/3_place.odb openroad -exit -no_init -threads $(NUM_CORES) scripts/check_floorplan.tcl

# CI's placement, in a work folder of its own: the flow's synthesis and floorplan, its global
# placement without the timing-driven passes, and its detailed placement straight after that, with
# the resizer's repair (3_4) left out. It runs every placement script and feeds the placement
# checks in about a third of the time of the flow's own placement, which spends 15 to 20 minutes
# in the repairs of the timing-driven passes. Its result is not the flow's placement: `make place`
# builds that, and `make signoff` checks it.
CI_WORK ?= $(ROOT)/build/ci

.PHONY: ci-place ci-place-steps

ci-place:
	$(MAKE) --no-print-directory FLOW_WORK=$(CI_WORK) ci-place-steps

ci-place-steps: views
	$(ORFS) GPL_TIMING_DRIVEN=0 3_3_place_gp
	cp $(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_RESULTS)/3_4_place_resized.odb
	$(ORFS) do-3_5_place_dp do-3_place do-3_place.sdc

# closure
# The routed base is repaired with sign-off's own extraction of it (flow/scripts/closure.tcl) in a
# work folder of its own, and then goes through the flow's final report and GDS again. Two more
# rounds each repair the round before with sign-off's extraction of its routed result: a round
# times the nets that it changes on the global route's estimate, and its antenna repair adds diodes
# after its timing (run r10: a repair buffer of the first round read 1.5 ns at ss once routed, and
# a diode of the second round took an enable net to 1.139 ns of slew). From the third round on the
# repairs use no buffer smaller than a 4. The third round's database is the base that sign-off
# judges, and revision B starts from it.
CLOSURE1_WORK ?= $(ROOT)/build/lfm_closed1
CLOSURE1_RESULTS = $(CLOSURE1_WORK)/results/sky130hd/lfm/base
CLOSURE2_WORK ?= $(ROOT)/build/lfm_closed2
CLOSURE2_RESULTS = $(CLOSURE2_WORK)/results/sky130hd/lfm/base
CLOSURE_WORK ?= $(ROOT)/build/lfm_closed
CLOSURE_RESULTS = $(CLOSURE_WORK)/results/sky130hd/lfm/base
CLOSURE_SPEF ?= $(ROOT)/build/signoff_routed
CLOSURE2_SPEF ?= $(ROOT)/build/signoff_closed1
CLOSURE3_SPEF ?= $(ROOT)/build/signoff_closed2
CLOSURE1_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(CLOSURE1_WORK) \
	NUM_CORES=$(NUM_CORES) LFM_ROOT=$(ROOT)
CLOSURE2_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(CLOSURE2_WORK) \
	NUM_CORES=$(NUM_CORES) LFM_ROOT=$(ROOT)
CLOSURE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(CLOSURE_WORK) \
	NUM_CORES=$(NUM_CORES) LFM_ROOT=$(ROOT)

# The closure and revision B are file targets, so that `make handoff` or `make signoff` after them
# does not repeat them: each runs again when a database before it, a flow or ECO script, an SDC,
# the flow's configuration or sign-off's configuration is newer than its result. A step that fails
# leaves no result behind (.DELETE_ON_ERROR). The base's GDS is left out of the prerequisites: the
# flow's `finish` streams it again on every call (its merge step has a phony prerequisite), and the
# extraction reads the database.
FLOW_INPUTS = $(FLOW_CONFIG) $(wildcard $(ROOT)/flow/scripts/*.tcl) $(wildcard $(ROOT)/flow/sdc/*.sdc)
SIGNOFF_INPUTS = $(wildcard $(ROOT)/signoff/*.toml) $(ROOT)/design.json
CLOSURE_SPEF_SLOW = $(CLOSURE_SPEF)/parasitics/ss_100C_1v60.spef
CLOSURE_SPEF_FAST = $(CLOSURE_SPEF)/parasitics/ff_n40C_1v95.spef
CLOSURE2_SPEF_SLOW = $(CLOSURE2_SPEF)/parasitics/ss_100C_1v60.spef
CLOSURE2_SPEF_FAST = $(CLOSURE2_SPEF)/parasitics/ff_n40C_1v95.spef
CLOSURE3_SPEF_SLOW = $(CLOSURE3_SPEF)/parasitics/ss_100C_1v60.spef
CLOSURE3_SPEF_FAST = $(CLOSURE3_SPEF)/parasitics/ff_n40C_1v95.spef

.DELETE_ON_ERROR:
.PHONY: closure closure-eco closure-spef closure1 closure2-spef closure2 closure3-spef

closure-spef: gds
	$(MAKE) --no-print-directory $(CLOSURE_SPEF_SLOW)

$(CLOSURE_SPEF_SLOW): $(FLOW_RESULTS)/6_final.odb $(SIGNOFF_INPUTS)
	signoff run signoff/lfm.toml --only parasitics -D work=$(notdir $(FLOW_WORK)) --out $(CLOSURE_SPEF)
	test -f $(CLOSURE_SPEF_SLOW) && test -f $(CLOSURE_SPEF_FAST)

# first round
closure1: closure-spef
	$(MAKE) --no-print-directory $(CLOSURE1_RESULTS)/6_final.gds

$(CLOSURE1_RESULTS)/6_1_fill.odb: $(CLOSURE_SPEF_SLOW) $(FLOW_RESULTS)/6_final.odb $(FLOW_INPUTS)
	$(MAKE) --no-print-directory FLOW_WORK=$(CLOSURE1_WORK) views
	mkdir -p $(CLOSURE1_RESULTS)
	CLOSURE_START=$(FLOW_RESULTS)/6_final.odb CLOSURE_RESULT=$(CLOSURE1_RESULTS)/6_1_fill.odb \
		CLOSURE_SPEF_SLOW=$(CLOSURE_SPEF_SLOW) CLOSURE_SPEF_FAST=$(CLOSURE_SPEF_FAST) CLOSURE_ROUND=1 \
		$(CLOSURE1_ORFS) RUN_SCRIPT=$(ROOT)/flow/scripts/closure.tcl RUN_LOG_NAME_STEM=6_0_closure run
	cp $(CLOSURE1_RESULTS)/6_1_fill.sdc $(CLOSURE1_RESULTS)/5_route.sdc

$(CLOSURE1_RESULTS)/6_final.gds: $(CLOSURE1_RESULTS)/6_1_fill.odb
	$(CLOSURE1_ORFS) do-6_final.sdc do-6_report
	$(CLOSURE1_ORFS) do-gds

# second round
closure2-spef: closure1
	$(MAKE) --no-print-directory $(CLOSURE2_SPEF_SLOW)

$(CLOSURE2_SPEF_SLOW): $(CLOSURE1_RESULTS)/6_final.gds $(SIGNOFF_INPUTS)
	signoff run signoff/lfm.toml --only parasitics -D work=$(notdir $(CLOSURE1_WORK)) --out $(CLOSURE2_SPEF)
	test -f $(CLOSURE2_SPEF_SLOW) && test -f $(CLOSURE2_SPEF_FAST)

closure2: closure2-spef
	$(MAKE) --no-print-directory $(CLOSURE2_RESULTS)/6_final.gds

$(CLOSURE2_RESULTS)/6_1_fill.odb: $(CLOSURE2_SPEF_SLOW) $(CLOSURE1_RESULTS)/6_final.gds $(FLOW_INPUTS)
	$(MAKE) --no-print-directory FLOW_WORK=$(CLOSURE2_WORK) views
	mkdir -p $(CLOSURE2_RESULTS)
	CLOSURE_START=$(CLOSURE1_RESULTS)/6_final.odb CLOSURE_RESULT=$(CLOSURE2_RESULTS)/6_1_fill.odb \
		CLOSURE_SPEF_SLOW=$(CLOSURE2_SPEF_SLOW) CLOSURE_SPEF_FAST=$(CLOSURE2_SPEF_FAST) CLOSURE_ROUND=2 \
		$(CLOSURE2_ORFS) RUN_SCRIPT=$(ROOT)/flow/scripts/closure.tcl RUN_LOG_NAME_STEM=6_0_closure run
	cp $(CLOSURE2_RESULTS)/6_1_fill.sdc $(CLOSURE2_RESULTS)/5_route.sdc

$(CLOSURE2_RESULTS)/6_final.gds: $(CLOSURE2_RESULTS)/6_1_fill.odb
	$(CLOSURE2_ORFS) do-6_final.sdc do-6_report
	$(CLOSURE2_ORFS) do-gds

# third round
closure3-spef: closure2
	$(MAKE) --no-print-directory $(CLOSURE3_SPEF_SLOW)

$(CLOSURE3_SPEF_SLOW): $(CLOSURE2_RESULTS)/6_final.gds $(SIGNOFF_INPUTS)
	signoff run signoff/lfm.toml --only parasitics -D work=$(notdir $(CLOSURE2_WORK)) --out $(CLOSURE3_SPEF)
	test -f $(CLOSURE3_SPEF_SLOW) && test -f $(CLOSURE3_SPEF_FAST)

closure-eco: closure3-spef
	$(MAKE) --no-print-directory $(CLOSURE_RESULTS)/6_1_fill.odb

$(CLOSURE_RESULTS)/6_1_fill.odb: $(CLOSURE3_SPEF_SLOW) $(CLOSURE2_RESULTS)/6_final.gds $(FLOW_INPUTS)
	$(MAKE) --no-print-directory FLOW_WORK=$(CLOSURE_WORK) views
	mkdir -p $(CLOSURE_RESULTS)
	CLOSURE_START=$(CLOSURE2_RESULTS)/6_final.odb CLOSURE_RESULT=$(CLOSURE_RESULTS)/6_1_fill.odb \
		CLOSURE_SPEF_SLOW=$(CLOSURE3_SPEF_SLOW) CLOSURE_SPEF_FAST=$(CLOSURE3_SPEF_FAST) CLOSURE_ROUND=3 \
		$(CLOSURE_ORFS) RUN_SCRIPT=$(ROOT)/flow/scripts/closure.tcl RUN_LOG_NAME_STEM=6_0_closure run
	cp $(CLOSURE_RESULTS)/6_1_fill.sdc $(CLOSURE_RESULTS)/5_route.sdc

closure: closure-eco
	$(MAKE) --no-print-directory $(CLOSURE_RESULTS)/6_final.gds

$(CLOSURE_RESULTS)/6_final.gds: $(CLOSURE_RESULTS)/6_1_fill.odb
	$(CLOSURE_ORFS) do-6_final.sdc do-6_report
	$(CLOSURE_ORFS) do-gds

# revision B
# The ECO runs on the closed base's final database and writes the database that the flow's final
# report and GDS steps then take, in a work folder of its own.
REVB_WORK ?= $(ROOT)/build/lfm_revb
REVB_RESULTS = $(REVB_WORK)/results/sky130hd/lfm/base
REVB_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(REVB_WORK) \
	NUM_CORES=$(NUM_CORES) LFM_ROOT=$(ROOT)

.PHONY: revb revb-eco

revb-eco: closure
	$(MAKE) --no-print-directory $(REVB_RESULTS)/6_1_fill.odb

$(REVB_RESULTS)/6_1_fill.odb: $(CLOSURE_RESULTS)/6_final.gds $(ROOT)/eco/revb.tcl $(FLOW_INPUTS)
	$(MAKE) --no-print-directory FLOW_WORK=$(REVB_WORK) views
	mkdir -p $(REVB_RESULTS)
	ECO_START=$(CLOSURE_RESULTS)/6_final.odb ECO_RESULT=$(REVB_RESULTS)/6_1_fill.odb \
		$(REVB_ORFS) RUN_SCRIPT=$(ROOT)/eco/revb.tcl RUN_LOG_NAME_STEM=6_0_eco run
	cp $(REVB_RESULTS)/6_1_fill.sdc $(REVB_RESULTS)/5_route.sdc

revb: revb-eco
	$(MAKE) --no-print-directory $(REVB_RESULTS)/6_final.gds

$(REVB_RESULTS)/6_final.gds: $(REVB_RESULTS)/6_1_fill.odb
	$(REVB_ORFS) do-6_final.sdc do-6_report
	$(REVB_ORFS) do-gds

# hand-off views
# Each corner's SPEF and timing view is written in a session of its own, since with several
# corners loaded the fast view takes the slow clock-to-output and hides hold misses at the top.
# scripts/check_views.py then holds every delay arc of the three views in corner order.
HANDOFF ?= $(ROOT)/build/handoff
HANDOFF_CORNERS = slow typical fast

.PHONY: handoff handoff-base handoff-revb handoff-views

handoff: handoff-base handoff-revb

handoff-base: closure
	$(MAKE) --no-print-directory HANDOFF_WORK=$(CLOSURE_WORK) HANDOFF_OUT=$(HANDOFF)/base \
		HANDOFF_SDC="func.sdc shift.sdc" handoff-views

handoff-revb: revb
	$(MAKE) --no-print-directory HANDOFF_WORK=$(REVB_WORK) HANDOFF_OUT=$(HANDOFF)/revb \
		HANDOFF_SDC="func_revb.sdc shift_revb.sdc" handoff-views

handoff-views:
	mkdir -p $(HANDOFF_OUT)
	for corner in $(HANDOFF_CORNERS); do \
	    VIEWS_ODB=$(HANDOFF_WORK)/results/sky130hd/lfm/base/6_final.odb VIEWS_LIBS=$(HANDOFF_WORK)/views \
	        VIEWS_OUT=$(HANDOFF_OUT) VIEWS_SDC=$(ROOT)/flow/sdc/$(firstword $(HANDOFF_SDC)) VIEWS_CORNER=$$corner \
	        openroad -exit -no_init $(ROOT)/flow/scripts/handoff_views.tcl > $(HANDOFF_OUT)/views_$$corner.log 2>&1 || exit 1; \
	done
	for sdc in $(HANDOFF_SDC); do \
	    mode=$$(basename $$sdc .sdc); \
	    VIEWS_ODB=$(HANDOFF_WORK)/results/sky130hd/lfm/base/6_final.odb VIEWS_LIBS=$(HANDOFF_WORK)/views \
	        VIEWS_OUT=$(HANDOFF_OUT) VIEWS_SDC=$(ROOT)/flow/sdc/$$sdc VIEWS_MODE=$${mode%_revb} \
	        openroad -exit -no_init $(ROOT)/flow/scripts/handoff_views.tcl > $(HANDOFF_OUT)/views_$$mode.log 2>&1 || exit 1; \
	done
	python3 $(ROOT)/scripts/check_views.py $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/lfm_$(corner).lib)
	cd $(HANDOFF_WORK)/results/sky130hd/lfm/base && cp 6_final.gds $(HANDOFF_OUT)/lfm.gds && cp 6_final.v $(HANDOFF_OUT)/lfm.v

# simulation
include $(ROOT)/tb/sim.mk

# scan shift and clock-tree checks
CHECKS_WORK ?= $(ROOT)/build/checks
# The chains are listed by the placement step that stitched them.
SCAN_NETLIST ?= $(CLOSURE_RESULTS)/6_final.v
# The limits hold for the built block, so the final database is judged. The tree step's database
# can be measured too (CLOCK_TREE_DATABASES=.../4_cts.odb), on the placement estimate.
CLOCK_TREE_DATABASES ?= $(CLOSURE_RESULTS)/6_final.odb

.PHONY: scan-sim clock-tree

scan-sim:
	python3 $(ROOT)/scripts/scan_shift.py $(SCAN_NETLIST) --chains $(FLOW_RESULTS)/scan_chains.txt \
		--work $(CHECKS_WORK)/scan_shift --jobs 2

clock-tree:
	CLOCK_TREE_DATABASES="$(CLOCK_TREE_DATABASES)" CLOCK_TREE_WORK=$(CHECKS_WORK)/clock_tree \
		openroad -exit -no_init -threads 1 $(ROOT)/scripts/clock_tree.tcl

# power
# power-split: the standard cells' power by group, from sign-off's own power report of each
# revision (after `signoff run`). It holds them to POWER_STD_MAX only when that is given (release
# 1.1's target of 21.4 mW is deferred). clock-power: the clock network's power estimated on a
# database before sign-off (by default the tree step's), for judging a tree.
POWER_STD_MAX ?=
CLOCK_POWER_ODB ?= $(FLOW_RESULTS)/4_cts.odb

.PHONY: power-split clock-power

power-split:
	@failed=0; \
	python3 $(ROOT)/scripts/power_split.py signoff/lfm.toml build/signoff/lfm $(if $(POWER_STD_MAX),--max-std $(POWER_STD_MAX)) || failed=1; \
	python3 $(ROOT)/scripts/power_split.py signoff/lfm_revb.toml build/signoff/lfm_revb $(if $(POWER_STD_MAX),--max-std $(POWER_STD_MAX)) || failed=1; \
	test $$failed -eq 0

clock-power:
	CLOCK_POWER_ODB=$(CLOCK_POWER_ODB) CLOCK_POWER_VIEWS=$(FLOW_WORK)/views \
		openroad -exit -no_init $(ROOT)/scripts/clock_power.tcl

# IR-drop feed points: the met5 strap ends on the west and east die edges
.PHONY: ir-sources unit-places

ir-sources: floorplan
	IR_SOURCES_ODB=$(FLOW_RESULTS)/2_floorplan.odb openroad -exit -no_init $(ROOT)/scripts/ir_sources.tcl

# where the units sit on the final layout, for the run records
unit-places:
	UNIT_PLACES_ODB=$(CLOSURE_RESULTS)/6_final.odb openroad -exit -no_init $(ROOT)/scripts/unit_places.tcl

# layout picture for the README
PICTURE ?= doc/layout.png

picture:
	klayout -zz -r scripts/layout_picture.py -rd gds=$(CLOSURE_RESULTS)/6_final.gds -rd png=$(PICTURE)

# sign-off: the layout from a clean checkout, the sign-off command with the release bars (an
# item on the pending list fails too), and the project's own checks of what the command does not
# measure. The flow's own placement is checked here (CI checks a placement of its own). Every step runs; the target fails if any failed. The run compares its figures with
# runs/signoff.csv and does not write them.
.PHONY: signoff picture

# The two revisions' sign-off runs go side by side, each with SIGNOFF_JOBS threads and a log of
# its own, printed when both have ended.
SIGNOFF_JOBS ?= 7

signoff: closure revb
	@failed=0; \
	signoff run signoff/lfm.toml --release -j $(SIGNOFF_JOBS) > build/signoff_lfm.log 2>&1 & base=$$!; \
	signoff run signoff/lfm_revb.toml --release -j $(SIGNOFF_JOBS) > build/signoff_lfm_revb.log 2>&1 & revb=$$!; \
	wait $$base || failed=1; \
	wait $$revb || failed=1; \
	cat build/signoff_lfm.log build/signoff_lfm_revb.log; \
	$(MAKE) --no-print-directory power-split || failed=1; \
	$(MAKE) --no-print-directory scan-sim || failed=1; \
	$(MAKE) --no-print-directory clock-tree || failed=1; \
	$(MAKE) --no-print-directory bench-icarus || failed=1; \
	CHECK_ODB=$(FLOW_RESULTS)/3_place.odb CHECK_VIEWS=$(FLOW_WORK)/views \
	    openroad -exit -no_init -threads $(NUM_CORES) scripts/check_place.tcl || failed=1; \
	for database in $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/3_place.odb $(CLOSURE_RESULTS)/6_final.odb; do \
	    CHECK_ODB=$$database openroad -exit -no_init -threads $(NUM_CORES) scripts/check_floorplan.tcl || failed=1; \
	done; \
	test $$failed -eq 0
