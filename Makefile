# Viewport-array multicast unit

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:
# No target is intermediate, so make keeps every built file and judges each by
# its own prerequisites. With every target secondary instead, files that only
# pattern rules name counted as intermediate, and make remade what stood on
# them 'for unknown reasons' (--debug=why), since the content stamps behind
# them hang on the phony FORCE: a sub-make of the sign-off then started again
# from synthesis whenever its goals reached such a file.
.NOTINTERMEDIATE:

include tools/tools.mk
include flow/kit.mk

PART = vpmc_part
TOP = vpmc

# Speed grade
# Empty for the 1.0 GHz grade of releases 1.0 and 1.1. Another grade, such as
# GRADE=1100mhz, builds the same RTL in a folder of its own, with the
# constraints that constraints/grades.py derives from its core period, the
# layout settings of flow/LEVEL_GRADE.tcl over the level's own, and the
# sign-off configurations signoff/LEVEL_GRADE.toml.
GRADES = 1100mhz
GRADE ?=
ifneq ($(GRADE),)
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE must be empty or one of: $(GRADES))
endif
endif
grade_suffix = $(if $(GRADE),_$(GRADE))
BUILD = build$(if $(GRADE),/$(GRADE))
HASH = $(BUILD)/flow/hash
# The sign-off command writes each run to build/signoff/NAME, NAME being the
# configuration's
SIGNOFF_OUT = build/signoff
PART_RUN = $(PART)$(grade_suffix)
TOP_RUN = $(TOP)$(grade_suffix)

# The released top: each grade lays out the RTL with the patches of eco/
# from the start, against the shipped partition. Views, pictures and the
# project's checks take the top from its folder and sign-off run.
RELEASE_TOP = $(TOP)
RELEASE_RUN = $(TOP_RUN)
RELEASE_TOP_DIR = $(BUILD)/$(RELEASE_TOP)

# The shipped layouts. Each grade ships its partition after the crosstalk ECO
# of flow/si_eco.mk, and its top laid out against that partition and then
# repaired by the same ECO, each in a folder of its own (LEVEL_si); views,
# pictures and the project's checks take them and their sign-off runs.
SHIP_PART_RUN = $(PART_RUN)_si
SHIP_TOP_RUN = $(TOP_RUN)_si
level_dir = $(BUILD)/$(1)_si
SHIP_PART_VIEW_FOLDER = $(call level_dir,vpmc_part)/views
SHIP_PART_VIEWS = $(call part_views,$(SHIP_PART_VIEW_FOLDER))

# Both grades' tops take the ports, pins and pin order of release 1.1's top
# from this extract of its DEF, and their sign-off configurations compare them
# with it
PIN_REFERENCE_DEF = flow/pins_release_1_1.def

# Patched copy of the RTL and testbench that the tops and the benches read
ECO_RTL_DIR = $(BUILD)/eco

# The four-state benches run on the patched copy of the RTL
TB_RTL_FILES = $(addprefix $(ECO_RTL_DIR)/,$(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/macros/*.sv))) \
	$(wildcard sim/*.sv) $(addprefix $(ECO_RTL_DIR)/,$(sort $(wildcard rtl/part/*.sv)) $(sort $(wildcard rtl/top/*.sv)))
include tb/sim.mk
$(filter $(ECO_RTL_DIR)/%,$(TB_RTL_FILES)): $(ECO_RTL_DIR)/rtl.sha256 ;
tb-reset tb-power: eco-rtl

.PHONY: all synth-part synth-top floorplan-part floorplan-top place-part place-top abstract-part \
	plan-part plan-top plan-fault ci ci-part bench-top bench-part equiv-part equiv-top early-part early-top \
	inspect images versions route-part route-top final-part final-top gds-part gds-top views-part \
	signoff-part signoff-top signoff eco-rtl FORCE
all: gds-part views-part gds-top

# Content stamps
# A stamp is rewritten only when the content of its file changes, so targets
# restart from the first stage whose inputs really differ.
stamp = $(patsubst %,$(HASH)/%.sha256,$(1))
$(HASH)/%.sha256: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< | cmp -s - $@ || sha256sum $< > $@

# Stamp of a word list, such as the RTL files of a level and its parameters
define list_stamp
	@mkdir -p $(@D)
	@echo '$(strip $(1))' | cmp -s - $@ || echo '$(strip $(1))' > $@
endef

# RTL of each level
COMMON_RTL = $(sort $(wildcard rtl/common/*.sv))
PART_RTL = $(COMMON_RTL) $(sort $(wildcard rtl/part/*.sv))
TOP_RTL = $(PART_RTL) $(sort $(wildcard rtl/top/*.sv))

# Partition parameters for sizing trials, such as VERTS=48
PART_PARAMETERS ?=

# Constraints by level and mode, the functional mode first
vpmc_part_SDC = $(addprefix constraints/vpmc_part$(grade_suffix)/,func.sdc shift.sdc)
vpmc_SDC = $(addprefix constraints/vpmc$(grade_suffix)/,func.sdc poff.sdc shift.sdc)

# Project checks beyond the sign-off command: scan shift, flat clock and timing, SLVT
include scripts/checks.mk

# Synthesis
$(HASH)/vpmc_part.rtl: FORCE
	$(call list_stamp,$(PART_RTL) $(PART_PARAMETERS))
$(HASH)/vpmc.rtl: FORCE
	$(call list_stamp,$(TOP_RTL))

SYNTH_INPUTS = tools/synth.tcl tools/synth_log_check.sh flow/kit.mk

# Both levels start from the RTL with the patches of eco/
PART_SYNTH_RTL = $(addprefix $(ECO_RTL_DIR)/,$(PART_RTL))
$(BUILD)/vpmc_part/synth/vpmc_part.v: $(HASH)/vpmc_part.rtl $(ECO_RTL_DIR)/rtl.sha256 \
		$(call stamp,$(PART_RTL) $(SYNTH_INPUTS) $(firstword $(vpmc_part_SDC)))
	@mkdir -p $(@D)
	SYNTH_TOP=$(PART) SYNTH_OUT=$(@D) SYNTH_RTL="$(PART_SYNTH_RTL)" SYNTH_BLACKBOX= SYNTH_AREA= \
	SYNTH_PARAMETERS="$(PART_PARAMETERS)" SYNTH_SDC=$(firstword $(vpmc_part_SDC)) THREADS=$(THREADS) \
	$(SYNTH) 2>&1 | tee $(@D)/synth.log
	$(SYNTH_LOG_CHECK) $(@D)/synth.log

# The partition stays a black box in the top, which reads it as a hardened block.
TOP_SYNTH_RTL = $(addprefix $(ECO_RTL_DIR)/,$(TOP_RTL))
$(BUILD)/vpmc/synth/vpmc.v: $(HASH)/vpmc.rtl $(ECO_RTL_DIR)/rtl.sha256 \
		$(call stamp,$(TOP_RTL) $(SYNTH_INPUTS) $(firstword $(vpmc_SDC)))
	@mkdir -p $(@D)
	SYNTH_TOP=$(TOP) SYNTH_OUT=$(@D) SYNTH_RTL="$(TOP_SYNTH_RTL)" SYNTH_BLACKBOX=$(PART) SYNTH_AREA=1 \
	SYNTH_PARAMETERS= SYNTH_SDC=$(firstword $(vpmc_SDC)) THREADS=$(THREADS) \
	$(SYNTH) 2>&1 | tee $(@D)/synth.log
	$(SYNTH_LOG_CHECK) $(@D)/synth.log

synth-part: $(BUILD)/vpmc_part/synth/vpmc_part.v
synth-top: $(BUILD)/vpmc/synth/vpmc.v

# Script on a level's checkpoint, with its log checked, in the level's own
# folder or in the one given last
# $(call on_checkpoint,LEVEL,CHECKPOINT,SCRIPT,LOG,MORE VARIABLES[,FOLDER])
define on_checkpoint
	@mkdir -p $(or $(6),$(BUILD)/$(1))/logs $(or $(6),$(BUILD)/$(1))/reports
	LEVEL=$(1) STAGE=$(basename $(notdir $(3))) LEVEL_DIR=$(or $(6),$(BUILD)/$(1)) THREADS=$(THREADS) \
	INPUT_DB=$(if $(2),$(or $(6),$(BUILD)/$(1))/$(2).odb,) NETLIST=$(or $(6),$(BUILD)/$(1))/synth/$(1).v \
	SDC_FILES="$($(1)_SDC)" PART_VIEW_DIR=$(FLOW_PART_VIEW_FOLDER) GRADE_SETTINGS=$(call grade_settings,$(1)) $(5) \
	$(PNR) $(3) 2>&1 | tee $(or $(6),$(BUILD)/$(1))/logs/$(4).log
	$(PNR_LOG_CHECK) $(or $(6),$(BUILD)/$(1))/logs/$(4).log

endef

# A grade's layout settings of a level, read after the level's own
grade_settings = $(if $(GRADE),flow/$(1)_$(GRADE).tcl)

# Layout stages, each reading the checkpoint of the one before
STAGES = floorplan tapcell pdn scan_swap global_place scan_stitch resize detail_place \
	cts post_cts shift_hold global_route fill detail_route clock_trim
FLOW_COMMON = flow/load.tcl flow/kit.mk tools/pnr_settings.tcl

# From the clock tree on, stages repair and report slow and fast together, and
# the stages behind the tree count port budgets from its mean arrival
TREE_STAGES = post_cts shift_hold global_route fill detail_route clock_trim
$(foreach stage,cts $(TREE_STAGES),$(eval $(stage)_ENV = ANALYSIS_CORNERS="slow fast"))
$(foreach stage,$(TREE_STAGES),$(eval $(stage)_ENV += CLOCK_TREE_BUILT=1))
$(foreach stage,cts $(TREE_STAGES),$(eval $(stage)_INPUTS = flow/measure.tcl flow/clock_window.tcl))

# Scan shift gets its own hold repair after the tree
shift_hold_ENV += MODE_SDC=$(filter %/shift.sdc,$($(1)_SDC))

# The top copies release 1.1's pins after its power grid
vpmc_pdn_INPUTS = flow/pins_vpmc.tcl $(PIN_REFERENCE_DEF)
pdn_ENV = PIN_REFERENCE_DEF=$(PIN_REFERENCE_DEF)

# Each level's own outline and macros
vpmc_part_floorplan_INPUTS = flow/floorplan_vpmc_part.tcl
vpmc_floorplan_INPUTS = flow/floorplan_vpmc.tcl

# Folders of the partition's two timing models, described with their rule
# below, and of the shipped partition's sign-off model, which a layout of the
# top reads
CORNERS = slow typical fast
part_views = $(foreach corner,$(CORNERS),$(1)/vpmc_part_$(corner).lib) $(1)/vpmc_part.lef $(1)/vpmc_part_clock.tcl
PART_VIEW_FOLDER = $(BUILD)/vpmc_part/views
PART_LAYOUT_VIEW_FOLDER = $(BUILD)/vpmc_part/layout_views
FLOW_PART_VIEW_FOLDER = $(BUILD)/vpmc_part_si/views
FLOW_PART_VIEWS = $(call part_views,$(FLOW_PART_VIEW_FOLDER))

# Extra inputs of a level's floorplan
vpmc_part_FLOORPLAN_INPUTS =
vpmc_FLOORPLAN_INPUTS = $(call stamp,$(FLOW_PART_VIEW_FOLDER)/vpmc_part.lef $(FLOW_PART_VIEW_FOLDER)/vpmc_part_slow.lib \
	$(FLOW_PART_VIEW_FOLDER)/vpmc_part_clock.tcl)

# One stage of one level: $(call stage_rule,LEVEL,STAGE,PREVIOUS)
define stage_rule
$(BUILD)/$(1)/$(2).odb: $(call stamp,flow/$(2).tcl flow/$(1).tcl $(call grade_settings,$(1)) $(FLOW_COMMON) $($(1)_SDC) $($(2)_INPUTS) $($(1)_$(2)_INPUTS)) \
		$(if $(3),$(call stamp,$(BUILD)/$(1)/$(3).odb),$(call stamp,$(BUILD)/$(1)/synth/$(1).v) $($(1)_FLOORPLAN_INPUTS))
	@echo "flow: $(1) $(2)"
	$(call on_checkpoint,$(1),$(3),flow/$(2).tcl,$(2),OUTPUT_DB=$$@ $($(2)_ENV))
endef

STAGE_PAIRS = $(filter-out :%,$(join $(wordlist 2,99,$(STAGES)),$(addprefix :,$(STAGES))))
$(foreach level,$(PART) $(TOP),$(eval $(call stage_rule,$(level),floorplan,)))
$(foreach level,$(PART) $(TOP),$(foreach pair,$(STAGE_PAIRS),\
	$(eval $(call stage_rule,$(level),$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair)))))))

# Final database, DEF, netlist and parasitics of the routed level
FINAL_ENV = ANALYSIS_CORNERS="slow fast" CLOCK_TREE_BUILT=1
final_def = $(BUILD)/$(1)/final/$(1).def
$(BUILD)/%/final/final.log: $(call stamp,flow/final.tcl flow/measure.tcl flow/bumps.tcl $(FLOW_COMMON)) $(BUILD)/%/clock_trim.odb
	$(call on_checkpoint,$*,clock_trim,flow/final.tcl,final,$(FINAL_ENV))
	cp $(BUILD)/$*/logs/final.log $@

# GDS of a level, streamed with the kit's layer map, its macros and blocks by
# their own layouts; the register files and SRAMs have none
CELL_GDS = $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
vpmc_part_GDS_CELLS = $(CELL_GDS)
vpmc_GDS_CELLS = $(CELL_GDS) $(abspath $(BUILD)/vpmc_part_si/final/vpmc_part.gds)
vpmc_part_LEFS = $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)
# The top's GDS takes the shipped partition's abstract, which its layout read
vpmc_LEFS = $(vpmc_part_LEFS) $(abspath $(FLOW_PART_VIEW_FOLDER)/vpmc_part.lef)
$(BUILD)/%/final/gds.log: $(call stamp,flow/stream.py) $(BUILD)/%/final/final.log
	klayout -zz -r flow/stream.py -rd def=$(BUILD)/$*/final/$*.def -rd out=$(BUILD)/$*/final/$*.gds \
		-rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$($*_LEFS)" -rd cells="$($*_GDS_CELLS)" \
		-rd empty='^fake' 2>&1 | tee $@.partial
	mv $@.partial $@

$(BUILD)/vpmc/final/gds.log: $(BUILD)/vpmc_part_si/final/gds.log

# Placed timing and utilization, once for each mode
mode_of = $(basename $(notdir $(1)))
$(BUILD)/%/reports/placed.rpt: $(call stamp,flow/report.tcl $(FLOW_COMMON)) $(BUILD)/%/detail_place.odb
	$(foreach sdc,$($*_SDC),$(call on_checkpoint,$*,detail_place,flow/report.tcl,report_$(call mode_of,$(sdc)),MODE_SDC=$(sdc)))
	cat $(foreach sdc,$($*_SDC),$(BUILD)/$*/reports/placed_$(call mode_of,$(sdc)).rpt) > $@

# Checks held in CI after global placement and scan stitching, once for each mode
$(BUILD)/%/reports/checks.rpt: $(call stamp,flow/check.tcl $(FLOW_COMMON)) $(BUILD)/%/scan_stitch.odb
	$(foreach sdc,$($*_SDC),$(call on_checkpoint,$*,scan_stitch,flow/check.tcl,check_$(call mode_of,$(sdc)),MODE_SDC=$(sdc)))
	cat $(foreach sdc,$($*_SDC),$(BUILD)/$*/reports/checks_$(call mode_of,$(sdc)).rpt) > $@

# Floorplan and scan plan, after the scan swap and after detailed placement
$(BUILD)/%/reports/plan_floorplan.rpt: $(call stamp,scripts/check_plan.tcl $(FLOW_COMMON)) $(BUILD)/%/scan_swap.odb
	$(call on_checkpoint,$*,scan_swap,scripts/check_plan.tcl,plan_floorplan,PLAN_STAGE=floorplan)
$(BUILD)/%/reports/plan_placed.rpt: $(call stamp,scripts/check_plan.tcl $(FLOW_COMMON)) $(BUILD)/%/detail_place.odb
	$(call on_checkpoint,$*,detail_place,scripts/check_plan.tcl,plan_placed,PLAN_STAGE=placed)

# The top's plan check compares its chains with the partition's, from the
# partition's stitch log
$(BUILD)/vpmc/reports/plan_floorplan.rpt $(BUILD)/vpmc/reports/plan_placed.rpt: $(BUILD)/vpmc_part/scan_stitch.odb

# The plan check must name every damage done to a placed partition
$(BUILD)/vpmc_part/reports/plan_fault.log: $(call stamp,tests/faults/plan_damage.tcl scripts/check_plan.tcl) \
		$(BUILD)/vpmc_part/detail_place.odb
	$(call on_checkpoint,$(PART),detail_place,tests/faults/plan_damage.tcl,plan_fault,PLAN_STAGE=placed)
	cp $(BUILD)/vpmc_part/logs/plan_fault.log $@

# Partition abstract and timing views for the top
# Two timing models of the partition are written from its routed database,
# each corner in a session of its own, so that no view takes another corner's
# clock-to-output, and each from a copy of the functional constraints without
# driving cells, since a driving cell on the clock port would add its delay to
# every arc of a view:
# - The sign-off model (views/), whose constraints keep the partition's
#   derates: 5% on cells and wires and 10% on the register files. Its setup
#   and hold checks carry them once, late data against early clock for setup
#   and the reverse for hold. The timer writes the clock-to-output arcs
#   without derates, and the top's own 5% cell derate scales them once. The
#   shipped partition's model (flow/si_eco.mk) is written the same way, and
#   the top's layout, its sign-off and the hand-off read that one.
# - Release 1.2's model (layout_views/), whose constraints have no derates
#   at all, with the abstract and the clock insertion window. The model
#   check's damage test reads it as a model whose checks carry no derate.
PART_VIEWS = $(call part_views,$(PART_VIEW_FOLDER))
PART_LAYOUT_VIEWS = $(call part_views,$(PART_LAYOUT_VIEW_FOLDER))
PART_SPEF = $(PART_LAYOUT_VIEW_FOLDER)/vpmc_part.spef
PART_VIEW_INPUTS = $(call stamp,flow/abstract.tcl flow/measure.tcl $(FLOW_COMMON) $(vpmc_part_SDC)) $(BUILD)/vpmc_part/clock_trim.odb $(PART_SPEF)

# Extract the routed partition as sign-off does, for every view
$(PART_SPEF): $(call stamp,flow/si_extract.tcl) $(BUILD)/vpmc_part/final/final.log
	@mkdir -p $(@D)
	DEF=$(BUILD)/vpmc_part/final/vpmc_part.def SPEF=$@ BLOCK_LEFS="" \
	openroad -no_splash -no_init -threads 1 -exit flow/si_extract.tcl > $(BUILD)/vpmc_part/logs/views_extract.log 2>&1 \
	    || { tail -n 5 $(BUILD)/vpmc_part/logs/views_extract.log; exit 1; }
	$(PNR_LOG_CHECK) $(BUILD)/vpmc_part/logs/views_extract.log

$(PART_LAYOUT_VIEWS) &: $(PART_VIEW_INPUTS)
	@mkdir -p $(PART_LAYOUT_VIEW_FOLDER)
	grep -v -e '^set_driving_cell' -e '^set_timing_derate' $(firstword $(vpmc_part_SDC)) > $(PART_LAYOUT_VIEW_FOLDER)/vpmc_part_view.sdc
	$(foreach corner,$(CORNERS),$(call on_checkpoint,$(PART),clock_trim,flow/abstract.tcl,abstract_layout_$(corner),CORNER=$(corner) \
	    PART_SPEF=$(PART_SPEF) MODE_SDC=$(PART_LAYOUT_VIEW_FOLDER)/vpmc_part_view.sdc CLOCK_TREE_BUILT=1 VIEW_DIR=$(PART_LAYOUT_VIEW_FOLDER) LAYOUT_FILES=1))

$(PART_VIEWS) &: $(PART_VIEW_INPUTS) $(PART_LAYOUT_VIEWS)
	@mkdir -p $(PART_VIEW_FOLDER)
	grep -v -e '^set_driving_cell' $(firstword $(vpmc_part_SDC)) > $(PART_VIEW_FOLDER)/vpmc_part_view.sdc
	$(foreach corner,$(CORNERS),$(call on_checkpoint,$(PART),clock_trim,flow/abstract.tcl,abstract_$(corner),CORNER=$(corner) \
	    PART_SPEF=$(PART_SPEF) MODE_SDC=$(PART_VIEW_FOLDER)/vpmc_part_view.sdc CLOCK_TREE_BUILT=1 VIEW_DIR=$(PART_VIEW_FOLDER) LAYOUT_FILES=0))
	cp $(PART_LAYOUT_VIEW_FOLDER)/vpmc_part.lef $(PART_LAYOUT_VIEW_FOLDER)/vpmc_part_clock.tcl $(PART_VIEW_FOLDER)/

# Netlist of the last checkpoint that CI reaches, and its equivalence with the RTL
$(BUILD)/%/scan_stitch.v: $(call stamp,flow/netlist.tcl $(FLOW_COMMON)) $(BUILD)/%/scan_stitch.odb
	$(call on_checkpoint,$*,scan_stitch,flow/netlist.tcl,netlist,OUTPUT_NETLIST=$@)

$(BUILD)/vpmc_part/equiv/passed: $(BUILD)/vpmc_part/scan_stitch.v
	THREADS=$(THREADS) $(EQUIV_RUN) $(PART) $< $(@D) "$(PART_SYNTH_RTL)" "" "clk"
	touch $@
$(BUILD)/vpmc/equiv/passed: $(BUILD)/vpmc/scan_stitch.v
	THREADS=$(THREADS) $(EQUIV_RUN) $(TOP) $< $(@D) "$(TOP_SYNTH_RTL)" "$(PART)" "clk pclk"
	touch $@

# Level targets
floorplan-part: $(BUILD)/vpmc_part/pdn.odb
floorplan-top: $(BUILD)/vpmc/pdn.odb
place-part: $(BUILD)/vpmc_part/reports/placed.rpt
place-top: $(BUILD)/vpmc/reports/placed.rpt
abstract-part: $(PART_VIEWS) $(PART_LAYOUT_VIEWS)
plan-part: $(BUILD)/vpmc_part/reports/plan_floorplan.rpt $(BUILD)/vpmc_part/reports/plan_placed.rpt
plan-top: $(BUILD)/vpmc/reports/plan_floorplan.rpt $(BUILD)/vpmc/reports/plan_placed.rpt
plan-fault: $(BUILD)/vpmc_part/reports/plan_fault.log
ci-part: $(BUILD)/vpmc_part/reports/checks.rpt
equiv-part: $(BUILD)/vpmc_part/equiv/passed
equiv-top: $(BUILD)/vpmc/equiv/passed
route-part: $(BUILD)/vpmc_part/clock_trim.odb
route-top: $(BUILD)/vpmc/clock_trim.odb
final-part: $(BUILD)/vpmc_part/final/final.log
final-top: $(BUILD)/vpmc/final/final.log
gds-part: $(BUILD)/vpmc_part/final/gds.log
gds-top: $(BUILD)/vpmc/final/gds.log
views-part: $(PART_VIEWS) $(PART_LAYOUT_VIEWS)

# Whole sign-off of each level, the partition first since the top's run needs
# its verdict; SIGNOFF_FLAGS=--record renews runs/signoff.csv. The runs of
# each grade take turns on the grade's lock, one whole run at a time, so that
# at most two run at once, one for each grade.
SIGNOFF_LOCK = $(BUILD)/signoff.lock
SIGNOFF_RUN = mkdir -p $(dir $(SIGNOFF_LOCK)) && flock $(SIGNOFF_LOCK) signoff run
signoff-part: gds-part eco-rtl
	$(SIGNOFF_RUN) signoff/$(PART_RUN).toml -j $(THREADS) $(SIGNOFF_FLAGS)
signoff-top: gds-top views-part si-views-part
	$(SIGNOFF_RUN) signoff/$(TOP_RUN).toml -j $(THREADS) $(SIGNOFF_FLAGS)

# Each grade: the partition, its crosstalk ECO, the top laid out against the
# repaired partition and the same ECO of the top, each signed off, the
# classes of what moved under the bound before the ECO, then the project's
# checks, benches, views and power intent on the repaired layouts, which are
# the ones shipped. The 1.0 GHz grade starts every other grade's run beside
# its own, with its output in build/signoff-GRADE.log, and waits for it
# before the power table. Only the 1.0 GHz grade runs the damage tests, which
# fail each check once on a bad input.
signoff:
	status=0; \
	$(if $(GRADE),,mkdir -p build; \
	$(foreach grade,$(GRADES),{ $(MAKE) GRADE=$(grade) signoff > build/signoff-$(grade).log 2>&1; \
	    echo $$? > build/signoff-$(grade).status; } & )) \
	$(MAKE) signoff-part || status=1; \
	$(MAKE) signoff-part-si || status=1; \
	$(MAKE) signoff-top || status=1; \
	$(MAKE) signoff-top-si || status=1; \
	$(MAKE) si-grid-check || status=1; \
	$(if $(GRADE),,$(MAKE) si-grid-damage || status=1; \
	$(MAKE) si-configs-check || status=1;) \
	$(MAKE) -k -j 6 crosstalk-classes || status=1; \
	$(MAKE) -k checks || status=1; \
	$(MAKE) -k -j 6 model-check || status=1; \
	$(MAKE) -k -j 6 crosstalk-bound || status=1; \
	$(if $(GRADE),,$(MAKE) model-damage || status=1; \
	$(MAKE) crosstalk-damage || status=1;) \
	$(MAKE) tb-reset-netlist || status=1; \
	$(MAKE) tb-power-netlist || status=1; \
	$(if $(GRADE),,$(MAKE) tb-power-netlist-damage || status=1;) \
	$(MAKE) -j 4 views-check-grade || status=1; \
	$(if $(GRADE),,$(MAKE) views-damage || status=1;) \
	$(MAKE) upf-check || status=1; \
	$(if $(GRADE),,$(MAKE) upf-damage || status=1;) \
	$(if $(GRADE),,wait; \
	$(foreach grade,$(GRADES),echo "signoff: the $(grade) grade's run (build/signoff-$(grade).log):"; \
	    cat build/signoff-$(grade).log; test "$$(cat build/signoff-$(grade).status 2>/dev/null)" = 0 || status=1;) \
	$(MAKE) power-table || status=1;) \
	exit $$status

# One grade alone, such as make signoff-1100mhz or make layout-1100mhz
$(addprefix signoff-,$(GRADES)): signoff-%:
	$(MAKE) GRADE=$* signoff
$(addprefix layout-,$(GRADES)): layout-%:
	$(MAKE) GRADE=$* gds-part views-part gds-top
.PHONY: $(addprefix signoff-,$(GRADES)) $(addprefix layout-,$(GRADES))

# Continuous integration: the partition through placement with its checks,
# plan and equivalence, and the sign-off command's early checks of each level,
# on the partition's placed design and on the top's netlist
ci: ci-part equiv-part plan-part plan-fault chain-end-damage bump-check bump-check-damage early-part early-top bench-top bench-part tb-model tb-reset tb-power ci-grades ci-si

# The configurations of release 1.4's repaired layouts are current and read
.PHONY: ci-si
ci-si: si-configs-check si-configs-damage
	$(foreach name,$(SI_CONFIGS),signoff validate signoff/$(name).toml && ) true

# Every grade's constraints are current, and each grade's configurations pass
# sign-off's lock and design checks at both levels
.PHONY: grades-check ci-grades
grades-check:
	python3 constraints/grades.py --check
ci-grades: grades-check
	$(foreach grade,$(GRADES),$(MAKE) GRADE=$(grade) eco-rtl && \
	signoff run signoff/$(PART)_$(grade).toml --only lock,design --out $(PARTIAL)/$(PART)_$(grade)-design && \
	signoff run signoff/$(TOP)_$(grade).toml --only lock,design --out $(PARTIAL)/$(TOP)_$(grade)-design && ) true

# Runs of some of sign-off's checks go to folders of their own, so that they
# never empty a whole sign-off run's folder
PARTIAL = build/signoff-partial

# Sign-off's function checks on the patched RTL and bench: the bench at both
# levels, and coverage and mutants over the whole RTL at the top
bench-top: eco-rtl
	signoff run signoff/vpmc.toml --only lock,design,bench,coverage,mutants --out $(PARTIAL)/vpmc-bench
bench-part: eco-rtl
	signoff run signoff/vpmc_part.toml --only lock,design,bench --out $(PARTIAL)/vpmc_part-bench

early-part: $(BUILD)/vpmc_part/reports/checks.rpt
	signoff run signoff/vpmc_part.toml --early $(BUILD)/vpmc_part/scan_stitch.def --out $(PARTIAL)/vpmc_part-early
early-top: $(BUILD)/vpmc/synth/vpmc.v
	signoff run signoff/vpmc.toml --early $< --out $(PARTIAL)/vpmc-early

# Layout pictures for the documents, drawn from each level's routed DEF, or
# from a stage's checkpoint DEF such as IMAGE_STAGE=detail_place
IMAGE_STAGE ?= final
image_input = $(if $(filter final,$(IMAGE_STAGE)),$(call level_dir,$(1))/final/final.log,$(BUILD)/$(1)/$(IMAGE_STAGE).odb)
image_def = $(if $(filter final,$(IMAGE_STAGE)),$(call level_dir,$(1))/final/$(1).def,$(BUILD)/$(1)/$(IMAGE_STAGE).def)
images: $(SHIP_PART_VIEW_FOLDER)/vpmc_part.lef $(call image_input,$(PART)) $(call image_input,$(TOP))
	@mkdir -p $(BUILD)/images doc/images
	for pair in $(PART):$(call image_def,$(PART)) $(TOP):$(call image_def,$(TOP)); do \
	  level=$${pair%%:*}; \
	  LEVEL=$$level DEF=$${pair#*:} \
	  PART_LEF=$(SHIP_PART_VIEW_FOLDER)/vpmc_part.lef ROUTED=$(if $(filter final,$(IMAGE_STAGE)),1,0) \
	  IMAGE=$(abspath $(BUILD))/images/$$level.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -gui -exit scripts/layout_image.tcl > $(BUILD)/images/$$level.log 2>&1 || exit 1; \
	done
	convert $(BUILD)/images/$(PART).png -resize x560 $(BUILD)/images/$(PART)_small.png
	convert $(BUILD)/images/$(TOP).png -resize x560 $(BUILD)/images/$(TOP)_small.png
	convert $(BUILD)/images/$(PART)_small.png $(BUILD)/images/$(TOP)_small.png -background white -splice 12x0 +append \
	  -resize 720x doc/images/$(IMAGE_STAGE)$(grade_suffix).png

versions:
	@$(TOOL_VERSIONS)

# Run a script on a checkpoint, such as make inspect LEVEL=vpmc_part STAGE=resize SCRIPT=my.tcl
inspect:
	$(call on_checkpoint,$(LEVEL),$(STAGE),$(SCRIPT),inspect)

# Patched copy of the RTL and testbench
# The patches in eco/ apply, in the order of their names, to a copy of rtl/
# and tb/ in the build folder; the copy is renewed only when its content
# changes. eco/raster_ready.patch is release 1.1's logic change of the raster
# ports, eco/part_batch_stream.patch and eco/xbar_batch_overlap.patch let a
# port take its next batch without a gap, and eco/multicast_rate_check.patch,
# eco/port_gap_check.patch, eco/port_gap_strips_check.patch and
# eco/port_stall_check.patch hold the bench to that rate.
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
$(ECO_RTL_DIR)/rtl.sha256: FORCE
	@rm -rf $(ECO_RTL_DIR)/patched && mkdir -p $(ECO_RTL_DIR)/patched
	@cp -r rtl tb $(ECO_RTL_DIR)/patched/
	@for patch in $(ECO_PATCHES); do \
	    patch -p1 --batch --forward --quiet -d $(ECO_RTL_DIR)/patched -i $(abspath $$patch) || exit 1; \
	done
	@find $(ECO_RTL_DIR)/patched -name '*.orig' -delete
	@(cd $(ECO_RTL_DIR)/patched && find rtl tb -type f | LC_ALL=C sort | xargs sha256sum) > $(ECO_RTL_DIR)/patched.sha256
	@if cmp -s $(ECO_RTL_DIR)/patched.sha256 $@ && test -d $(ECO_RTL_DIR)/rtl && test -d $(ECO_RTL_DIR)/tb; then \
	    rm -rf $(ECO_RTL_DIR)/patched $(ECO_RTL_DIR)/patched.sha256; \
	else \
	    rm -rf $(ECO_RTL_DIR)/rtl $(ECO_RTL_DIR)/tb && mv $(ECO_RTL_DIR)/patched/rtl $(ECO_RTL_DIR)/patched/tb $(ECO_RTL_DIR)/ \
	        && rmdir $(ECO_RTL_DIR)/patched; \
	    mv $(ECO_RTL_DIR)/patched.sha256 $@; echo "eco: patched RTL and bench in $(ECO_RTL_DIR)"; \
	fi
eco-rtl: $(ECO_RTL_DIR)/rtl.sha256

include flow/si_eco.mk
include flow/views.mk
