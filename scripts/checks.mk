# Project checks beyond the sign-off command

BUILD ?= build
CHECKS = $(BUILD)/checks
# Another grade's tables go to a folder of its own
RUNS ?= runs$(if $(GRADE),/$(GRADE))
CHECK_THREADS ?= 3

# Final netlists and parasitics, as the sign-off command writes them for each level
PART_NETLIST ?= $(SIGNOFF_OUT)/$(SHIP_PART_RUN)/layout/final.v
TOP_NETLIST ?= $(SIGNOFF_OUT)/$(SHIP_TOP_RUN)/layout/final.v
PART_SPEF_slow ?= $(SIGNOFF_OUT)/$(SHIP_PART_RUN)/parasitics/SS.spef
PART_SPEF_fast ?= $(SIGNOFF_OUT)/$(SHIP_PART_RUN)/parasitics/FF.spef
TOP_SPEF_slow ?= $(SIGNOFF_OUT)/$(SHIP_TOP_RUN)/parasitics/SS.spef
TOP_SPEF_fast ?= $(SIGNOFF_OUT)/$(SHIP_TOP_RUN)/parasitics/FF.spef

# Estimates from databases before routing, in place of the final views,
# such as make clock-check CHECK_DATA=estimate ESTIMATE_STAGE=post_cts
ESTIMATE_STAGE ?= post_cts
PART_ESTIMATE_STAGE ?= $(ESTIMATE_STAGE)
TOP_ESTIMATE_STAGE ?= $(ESTIMATE_STAGE)
ifeq ($(CHECK_DATA),estimate)
PART_ESTIMATE = $(CHECKS)/estimate/vpmc_part/$(PART_ESTIMATE_STAGE)
TOP_ESTIMATE = $(CHECKS)/estimate/vpmc/$(TOP_ESTIMATE_STAGE)
PART_NETLIST = $(PART_ESTIMATE).v
TOP_NETLIST = $(TOP_ESTIMATE).v
PART_SPEF_slow = $(PART_ESTIMATE).spef
PART_SPEF_fast = $(PART_ESTIMATE).spef
TOP_SPEF_slow = $(TOP_ESTIMATE).spef
TOP_SPEF_fast = $(TOP_ESTIMATE).spef
ESTIMATED = $(PART_ESTIMATE).v $(TOP_ESTIMATE).v
endif

$(CHECKS)/estimate/%.v $(CHECKS)/estimate/%.spef: $(BUILD)/%.odb scripts/estimate_parasitics.tcl
	@mkdir -p $(@D)
	INPUT_DB=$< OUTPUT_NETLIST=$(CHECKS)/estimate/$*.v OUTPUT_SPEF=$(CHECKS)/estimate/$*.spef THREADS=$(CHECK_THREADS) \
	$(PNR) scripts/estimate_parasitics.tcl > $(CHECKS)/estimate/$*.log 2>&1 || { tail -n 5 $(CHECKS)/estimate/$*.log; exit 1; }

# Chains as the flow stitched them, the reference for the final netlists
PART_SCAN_REFERENCE ?= $(BUILD)/vpmc_part/scan_stitch.odb
TOP_SCAN_REFERENCE ?= $(BUILD)/vpmc/scan_stitch.odb
STITCHED = $(CHECKS)/stitched

define trace_stitched
	@mkdir -p $(@D)
	LEVEL=$(1) SCAN_DESIGN=$< SCAN_CHAINS=$@ SCAN_REFERENCE= \
	$(PNR) scripts/scan_chains.tcl > $(STITCHED)/$(1).log 2>&1 || { grep '^scan:' $(STITCHED)/$(1).log; exit 1; }
endef

# The trace takes seconds, so it runs every time rather than follow which
# database the reference names
.PHONY: $(STITCHED)/vpmc_part.chains $(STITCHED)/vpmc.chains
$(STITCHED)/vpmc_part.chains: $(PART_SCAN_REFERENCE) scripts/scan_chains.tcl
	$(call trace_stitched,vpmc_part)
$(STITCHED)/vpmc.chains: $(TOP_SCAN_REFERENCE) scripts/scan_chains.tcl
	$(call trace_stitched,vpmc)

# Cell models for the simulator, from the slow Liberty of every flavour
# Liberty leaves out the clock gates, so every gate of the kit becomes a copy
# of the project's model of the one that synthesis uses.
CELL_MODELS = $(CHECKS)/cells/cells.v $(CHECKS)/cells/clock_gates.v sim/$(CLOCK_GATE_CELL).sv $(wildcard rtl/macros/*.sv)

$(CHECKS)/cells/cells.v $(CHECKS)/cells/clock_gates.v &: flow/kit.mk
	@mkdir -p $(@D)
	yosys -q -l $(@D)/cells.log -p "$(foreach lib,$(LIBS_SLOW),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $(@D)/cells.v"
	zcat -f $(LIBS_SLOW) | sed -n 's/^\s*cell\s*(\s*"\{0,1\}\(ICG[A-Za-z0-9_]*\)"\{0,1\}\s*).*/\1/p' | sort -u \
	| grep -vx $(CLOCK_GATE_CELL) | while read -r cell; do \
	    printf 'module %s (input CLK, ENA, SE, output GCLK);\n    %s u_gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\nendmodule\n' \
	        $$cell $(CLOCK_GATE_CELL); \
	done > $(@D)/clock_gates.v

# Scan shift through every chain of a level: the trace holds the final
# netlist to the stitched chains, and the simulator shifts a pattern through it
# $(call scan_check,LEVEL,NETLISTS,REFERENCES,FOLDER)
define scan_check
	@mkdir -p $(4)
	@rm -f $(4)/scan_bench.svh $(4)/traced $(4)/shifted
	@echo "scan: $(1) chains of $(2)"
	LEVEL=$(1) SCAN_DESIGN="$(2)" SCAN_CHAINS=$(4)/chains.txt SCAN_REFERENCE="$(3)" SCAN_BENCH=$(4)/scan_bench.svh \
	$(PNR) scripts/scan_chains.tcl > $(4)/trace.log 2>&1 && touch $(4)/traced; grep '^scan:' $(4)/trace.log || true
	@test -f $(4)/scan_bench.svh || { echo "scan: FAIL no chain lengths for the bench, see $(4)/trace.log"; exit 1; }
	$(call four_state_sim,scan_shift_tb,-I$(4) $(CELL_MODELS) $(2) scripts/scan_shift_tb.sv) \
	    > $(4)/shift.log 2>&1 && touch $(4)/shifted; grep '^scan:\|^SCAN' $(4)/shift.log || true
	@test -f $(4)/traced && test -f $(4)/shifted && grep -q '^SCAN PASS' $(4)/shift.log \
	    && echo "scan: $(1) passes" || { echo "scan: $(1) FAILS, see $(4)"; exit 1; }
endef

SCAN_PART_FOLDER ?= $(CHECKS)/scan/vpmc_part
SCAN_TOP_FOLDER ?= $(CHECKS)/scan/vpmc

scan-sim-part: $(STITCHED)/vpmc_part.chains $(CELL_MODELS) $(firstword $(ESTIMATED))
	$(call scan_check,vpmc_part,$(PART_NETLIST),$<,$(SCAN_PART_FOLDER))

scan-sim-top: $(STITCHED)/vpmc.chains $(STITCHED)/vpmc_part.chains $(CELL_MODELS) $(ESTIMATED)
	$(call scan_check,vpmc,$(TOP_NETLIST) $(PART_NETLIST),$(STITCHED)/vpmc.chains $(STITCHED)/vpmc_part.chains,$(SCAN_TOP_FOLDER))

# Flat load of the top with its partitions, for one corner and mode
# $(call flat_run,CORNER,MODE SDC,SCRIPT,THREADS,MORE VARIABLES)
flat_run = CORNER=$(1) MODE_SDC=$(2) THREADS=$(4) MACROS="$(MACROS)" \
	TOP_NETLIST=$(TOP_NETLIST) PART_NETLIST=$(PART_NETLIST) TOP_SPEF=$(TOP_SPEF_$(1)) PART_SPEF=$(PART_SPEF_$(1)) \
	$(5) $(PNR) $(3)

# Clock insertion and skew, flat at the slow corner in the functional mode
CLOCK_REPORT ?= $(RUNS)/clock_tree.txt

clock-check: $(ESTIMATED)
	@mkdir -p $(CHECKS)/clock $(dir $(CLOCK_REPORT))
	$(call flat_run,slow,$(firstword $(vpmc_SDC)),scripts/clock_check.tcl,$(CHECK_THREADS),REPORT=$(CLOCK_REPORT)) \
	    > $(CHECKS)/clock/clock.log 2>&1; status=$$?; grep '^clock:\|^flat:\|rror' $(CHECKS)/clock/clock.log; exit $$status

# Flat setup and hold in every mode of the top at the slow and fast corners
# Each run takes one thread, so make -j 3 flat-timing keeps three busy.
FLAT_CORNERS = slow fast
FLAT_RUNS = $(foreach corner,$(FLAT_CORNERS),$(foreach sdc,$(vpmc_SDC),flat-$(basename $(notdir $(sdc)))-$(corner)))
FLAT_FOLDER ?= $(CHECKS)/flat
TIMING_REPORT ?= $(RUNS)/flat_timing.txt

$(FLAT_RUNS): flat-%: $(ESTIMATED)
	@mkdir -p $(FLAT_FOLDER)
	$(call flat_run,$(lastword $(subst -, ,$*)),$(filter %/$(firstword $(subst -, ,$*)).sdc,$(vpmc_SDC)),scripts/flat_timing.tcl,1,RESULT=$(FLAT_FOLDER)/$*.txt) \
	    > $(FLAT_FOLDER)/$*.log 2>&1; status=$$?; grep '^flat:\|rror' $(FLAT_FOLDER)/$*.log; exit $$status

flat-timing: $(FLAT_RUNS)
	@mkdir -p $(dir $(TIMING_REPORT))
	tclsh scripts/timing_table.tcl $(TIMING_REPORT) $(patsubst flat-%,$(FLAT_FOLDER)/%.txt,$(FLAT_RUNS))

spef_corner = $(if $(filter slow,$(1)),SS,FF)

# Slack across each partition pin, at the top alone with the partitions'
# timing views and flat, on the same layouts: setup at the slow corner and
# hold at the fast one, in every mode of the top. The top alone is timed in
# OpenROAD on the sign-off's database, as sign-off times it; flat timing runs
# in the layout tool, as the flat check does.
# Each run takes one thread, so make -j 3 model-check keeps three busy.
BOUNDARY_FOLDER ?= $(CHECKS)/boundary
BOUNDARY_RUNS = $(foreach corner,slow fast,$(foreach sdc,$(vpmc_SDC),$(foreach view,top flat,\
	boundary-$(view)-$(basename $(notdir $(sdc)))-$(corner))))
MODEL_REPORT ?= $(RUNS)/model_compare.txt
MODEL_TOLERANCE = 2
MODEL_PATHS = 50
# The partitions are powered off in poff, where no path crosses their pins
MODEL_NO_PATHS = poff
PART_TIMING_VIEWS ?= $(SHIP_PART_VIEW_FOLDER)
BOUNDARY_SCRIPT ?= scripts/boundary_slack.tcl

# Flat timing takes the registers that the top alone counts its ports from
$(foreach run,$(filter boundary-flat-%,$(BOUNDARY_RUNS)),$(eval $(run): $(subst -flat-,-top-,$(run))))

$(BOUNDARY_RUNS): boundary-%: scripts/boundary_slack.tcl scripts/flat_design.tcl view-liberty
	@mkdir -p $(BOUNDARY_FOLDER)
	$(eval boundary_words := $(subst -, ,$*))
	@$(if $(filter flat,$(word 1,$(boundary_words))),\
	$(call flat_run,$(word 3,$(boundary_words)),$(filter %/$(word 2,$(boundary_words)).sdc,$(vpmc_SDC)),$(BOUNDARY_SCRIPT),1,VIEW=flat RESULT=$(BOUNDARY_FOLDER)/$*.txt \
	    PORT_REFERENCE=$(BOUNDARY_FOLDER)/$(subst flat-,top-,$*).reference),\
	CORNER=$(word 3,$(boundary_words)) MODE_SDC=$(filter %/$(word 2,$(boundary_words)).sdc,$(vpmc_SDC)) VIEW=top \
	CELL_LIBS="$(call view_cell_libs,$(word 3,$(boundary_words)))" MACROS="$(MACROS)" PART_VIEW_DIR=$(PART_TIMING_VIEWS) \
	TOP_DB=$(SIGNOFF_OUT)/$(SHIP_TOP_RUN)/layout/final.odb \
	TOP_SPEF=$(SIGNOFF_OUT)/$(SHIP_TOP_RUN)/parasitics/$(call spef_corner,$(word 3,$(boundary_words))).spef \
	RESULT=$(BOUNDARY_FOLDER)/$*.txt PORT_REFERENCE=$(BOUNDARY_FOLDER)/$*.reference \
	openroad -no_init -no_splash -threads 1 -exit $(BOUNDARY_SCRIPT)) \
	    > $(BOUNDARY_FOLDER)/$*.log 2>&1; status=$$?; grep '^boundary:\|rror' $(BOUNDARY_FOLDER)/$*.log; exit $$status

model-check: $(BOUNDARY_RUNS)
	@mkdir -p $(dir $(MODEL_REPORT))
	python3 scripts/model_compare.py --tolerance $(MODEL_TOLERANCE) --paths $(MODEL_PATHS) --no-paths $(MODEL_NO_PATHS) \
	    --pending signoff/pending --key output_budget_reference \
	    --title "$(TOP) $(or $(GRADE),1000mhz): $(SHIP_TOP_RUN) against flat timing" \
	    --output $(MODEL_REPORT) $(BOUNDARY_FOLDER)

# Crosstalk bound on the shipped layouts of the grade, flat: the partition in
# its top, with the sign-off's extraction. Setup at the slow corner counts
# every coupling capacitance twice and hold at the fast one not at all
# (scripts/crosstalk_bound.tcl). The scan of the parasitics fails on a file
# without coupling capacitance. The functional run at the slow corner also
# times every net both ways for the table of the nets that move most.
XTALK_FOLDER ?= $(CHECKS)/crosstalk
XTALK_RUNS = $(foreach corner,slow fast,$(foreach sdc,$(vpmc_SDC),xtalk-$(basename $(notdir $(sdc)))-$(corner)))
XTALK_NETS_RUN = xtalk-func-slow
CROSSTALK_REPORT ?= $(RUNS)/crosstalk.txt
XTALK_SPEFS = partition-slow=$(PART_SPEF_slow) partition-fast=$(PART_SPEF_fast) top-slow=$(TOP_SPEF_slow) top-fast=$(TOP_SPEF_fast)

$(XTALK_FOLDER)/coupling.txt: scripts/coupling_share.py $(ESTIMATED) $(PART_SPEF_slow) $(PART_SPEF_fast) $(TOP_SPEF_slow) $(TOP_SPEF_fast)
	@mkdir -p $(@D)
	python3 scripts/coupling_share.py --output $@ $(XTALK_SPEFS)

$(XTALK_RUNS): xtalk-%: scripts/crosstalk_bound.tcl scripts/flat_design.tcl $(XTALK_FOLDER)/coupling.txt
	@mkdir -p $(XTALK_FOLDER)
	$(call flat_run,$(lastword $(subst -, ,$*)),$(filter %/$(firstword $(subst -, ,$*)).sdc,$(vpmc_SDC)),scripts/crosstalk_bound.tcl,1,\
	    RESULT=$(XTALK_FOLDER)/$*.txt NET_DELAYS=$(if $(filter $(XTALK_NETS_RUN),$@),1,0)) \
	    > $(XTALK_FOLDER)/$*.log 2>&1; status=$$?; grep '^crosstalk:\|rror' $(XTALK_FOLDER)/$*.log; exit $$status

crosstalk-bound: $(XTALK_RUNS)
	@mkdir -p $(dir $(CROSSTALK_REPORT))
	python3 scripts/crosstalk_table.py --title "$(TOP) $(or $(GRADE),1000mhz): $(SHIP_PART_RUN) in $(SHIP_TOP_RUN)" \
	    --no-paths $(MODEL_NO_PATHS:%=%:partition) --pending signoff/pending --key crosstalk_bound --coupling $(XTALK_FOLDER)/coupling.txt --nets $(XTALK_FOLDER)/$(XTALK_NETS_RUN:xtalk-%=%).txt \
	    --output $(CROSSTALK_REPORT) $(patsubst xtalk-%,$(XTALK_FOLDER)/%.txt,$(XTALK_RUNS))

# Power breakdown of each shipped level of every grade from its sign-off run,
# with the leakage of the top's hold buffers: the flow's hold repair names its
# buffers hold*, release 1.1's ECO eco_hold* and release 1.4's si_hold*
POWER_REPORT ?= runs/power_breakdown.txt
power-table:
	python3 scripts/power_table.py --runs $(SIGNOFF_OUT) --grade 1000mhz $(PART)_si $(TOP)_si \
	    $(foreach grade,$(GRADES),--grade $(grade) $(PART)_$(grade)_si $(TOP)_$(grade)_si) \
	    --hold-prefix hold --hold-prefix eco_hold --hold-prefix si_hold --output $(POWER_REPORT)

# SLVT share on the final netlists
SLVT_REPORT ?= $(RUNS)/slvt.txt

slvt-check: $(ESTIMATED)
	@mkdir -p $(CHECKS)/slvt $(dir $(SLVT_REPORT))
	TOP_NETLIST=$(TOP_NETLIST) PART_NETLIST=$(PART_NETLIST) THREADS=$(CHECK_THREADS) MACROS="$(MACROS)" \
	REPORT=$(SLVT_REPORT) $(PNR) scripts/slvt_check.tcl > $(CHECKS)/slvt/slvt.log 2>&1; \
	status=$$?; grep '^slvt:\|rror' $(CHECKS)/slvt/slvt.log; exit $$status

# Utilization after the scan swap and channel widths, as the plan check found them
PLAN_REPORTS ?= $(BUILD)/vpmc_part/reports/plan_floorplan.rpt $(BUILD)/vpmc/reports/plan_floorplan.rpt
PLAN_TABLE ?= $(RUNS)/floorplan.txt

# The reports come from the plan check, so a clean build runs it first
plan-table: $(PLAN_REPORTS)
	@mkdir -p $(dir $(PLAN_TABLE))
	tclsh scripts/plan_table.tcl $(PLAN_TABLE) $(PLAN_REPORTS)

# Setup slack by path class on a checkpoint of each level at the slow corner in
# the functional mode, such as make path-classes CLASS_STAGE=scan_stitch: the
# placed netlist before any timing repair. The checkpoints are not
# prerequisites, so that a table of an older build can be read without
# rebuilding it: make place-part place-top builds them.
CLASS_STAGE ?= scan_stitch
CLASS_LEVELS = vpmc_part vpmc
path-classes:
	@mkdir -p $(RUNS)
	@for level in $(CLASS_LEVELS); do test -f $(BUILD)/$$level/$(CLASS_STAGE).odb \
	    || { echo "classes: FAIL no checkpoint $(BUILD)/$$level/$(CLASS_STAGE).odb"; exit 1; }; done
	$(foreach level,$(CLASS_LEVELS),$(call on_checkpoint,$(level),$(CLASS_STAGE),scripts/path_classes.tcl,classes_$(CLASS_STAGE),\
	    REPORT=$(RUNS)/classes_$(level)_$(CLASS_STAGE).txt THREADS=$(CHECK_THREADS)))

# Damaged inputs, on each of which a check must fail for the reason named
DAMAGE = $(CHECKS)/damage
CHECK_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

$(DAMAGE)/%.v: $(PART_NETLIST) $(STITCHED)/vpmc_part.chains tests/faults/netlist_damage.tcl
	@mkdir -p $(@D)
	DAMAGE=$* INPUT_NETLIST=$(PART_NETLIST) OUTPUT_NETLIST=$@ CHAINS=$(STITCHED)/vpmc_part.chains \
	$(PNR) tests/faults/netlist_damage.tcl > $(DAMAGE)/$*.log 2>&1 || { tail -n 5 $(DAMAGE)/$*.log; exit 1; }
	@grep '^damage:' $(DAMAGE)/$*.log

# Name of the damaged flop as the timer prints it
victim = $$(sed 's/\\//g' $(DAMAGE)/$(1).victim)

scan-sim-damage: $(DAMAGE)/cut.v $(DAMAGE)/swap.v
	! $(CHECK_MAKE) scan-sim-part PART_NETLIST=$(DAMAGE)/cut.v SCAN_PART_FOLDER=$(DAMAGE)/scan_cut > $(DAMAGE)/scan_cut.log 2>&1
	grep 'scan: FAIL chain 1 breaks' $(DAMAGE)/scan_cut.log
	grep -E '^scan: chain 1 of [0-9]+ flops.* [1-9][0-9]* wrong' $(DAMAGE)/scan_cut.log
	! $(CHECK_MAKE) scan-sim-part PART_NETLIST=$(DAMAGE)/swap.v SCAN_PART_FOLDER=$(DAMAGE)/scan_swap > $(DAMAGE)/scan_swap.log 2>&1
	grep -F "scan: FAIL chain 2 has" $(DAMAGE)/scan_swap.log
	@echo "scan-sim-damage: the scan check fails on a cut chain and on two swapped flops"

clock-check-damage: $(DAMAGE)/clock.v
	! $(CHECK_MAKE) clock-check PART_NETLIST=$< CLOCK_REPORT=$(DAMAGE)/clock_tree.txt > $(DAMAGE)/clock_check.log 2>&1
	grep -F "FAIL" $(DAMAGE)/clock_tree.txt | grep -F "$(call victim,clock)/CLK"
	@echo "clock-check-damage: the clock check fails on a flop whose clock comes late"

flat-timing-damage: $(DAMAGE)/path.v
	$(CHECK_MAKE) flat-func-slow PART_NETLIST=$< FLAT_FOLDER=$(DAMAGE)/flat > $(DAMAGE)/flat_timing.log 2>&1
	! tclsh scripts/timing_table.tcl $(DAMAGE)/flat_timing.txt $(DAMAGE)/flat/func-slow.txt >> $(DAMAGE)/flat_timing.log 2>&1
	grep -F "$(call victim,path)/D" $(DAMAGE)/flat/func-slow.rpt | grep -F VIOLATED
	@echo "flat-timing-damage: flat timing fails on a flop whose data comes late"

slvt-check-damage: $(DAMAGE)/slvt.v
	! $(CHECK_MAKE) slvt-check PART_NETLIST=$< SLVT_REPORT=$(DAMAGE)/slvt.txt > $(DAMAGE)/slvt_check.log 2>&1
	grep -E '^vpmc_part .* FAIL$$' $(DAMAGE)/slvt.txt
	@echo "slvt-check-damage: the SLVT check fails on a partition of SLVT cells"

$(DAMAGE)/plan_floorplan.rpt: $(firstword $(PLAN_REPORTS))
	@mkdir -p $(@D)
	sed 's/^pass utilization \([0-9.]*\)%/FAIL utilization 61.0%/' $< > $@

plan-table-damage: $(DAMAGE)/plan_floorplan.rpt
	! $(CHECK_MAKE) plan-table PLAN_REPORTS="$< $(lastword $(PLAN_REPORTS))" PLAN_TABLE=$(DAMAGE)/floorplan.txt \
	    > $(DAMAGE)/plan_table.log 2>&1
	grep -E '^vpmc_part +utilization +61.0% +FAIL' $(DAMAGE)/floorplan.txt
	@echo "plan-table-damage: the table fails on a utilization that the plan check failed"

# The plan check must fail on a placed partition whose chain 0 ends on a flop
# without reset, and on nothing else
chain-end-damage: $(call stamp,tests/faults/chain_end_damage.tcl scripts/check_plan.tcl) $(BUILD)/vpmc_part/detail_place.odb
	$(call on_checkpoint,$(PART),detail_place,tests/faults/chain_end_damage.tcl,chain_end_fault,PLAN_STAGE=placed \
	    DAMAGE_DIR=$(DAMAGE)/chain_end)
	@echo "chain-end-damage: the plan check fails on a chain that ends on a flop without reset"

# Bump map of the top from its settings, without a layout: every bump on one
# array at the pitch, no two closer, every pad on the die, and bumps for each
# supply net of the power intent. The check must fail on a bump moved 25 um.
BUMP_SETTINGS = flow/vpmc.tcl $(call grade_settings,vpmc)
bump-check:
	tclsh scripts/bump_check.tcl upf/vpmc.upf $(BUMP_SETTINGS)

bump-check-damage:
	@mkdir -p $(DAMAGE)
	{ cat flow/vpmc.tcl; echo 'lset bumps 0 1 [expr {[lindex $$bumps 0 1] + 25.0}]'; } > $(DAMAGE)/vpmc_bump_moved.tcl
	! tclsh scripts/bump_check.tcl upf/vpmc.upf $(DAMAGE)/vpmc_bump_moved.tcl > $(DAMAGE)/bump_check.log 2>&1
	grep -F 'are 25.000 um apart, under the 50.0 um pitch' $(DAMAGE)/bump_check.log
	@echo "bump-check-damage: the bump check fails on a bump moved 25 um"

# The model check must fail on release 1.2's model, whose checks carry no
# derate, with the flat tables of the last model check
MODEL_DAMAGE = $(DAMAGE)/model
model-damage:
	@test -f $(BOUNDARY_FOLDER)/flat-func-slow.txt && test -f $(BOUNDARY_FOLDER)/flat-func-fast.txt \
	    || { echo "model-damage: FAIL no flat tables in $(BOUNDARY_FOLDER); make model-check first"; exit 1; }
	@mkdir -p $(MODEL_DAMAGE)
	cp $(BOUNDARY_FOLDER)/flat-func-slow.txt $(BOUNDARY_FOLDER)/flat-func-fast.txt $(MODEL_DAMAGE)/
	$(CHECK_MAKE) -j 2 boundary-top-func-slow boundary-top-func-fast PART_TIMING_VIEWS=$(PART_LAYOUT_VIEW_FOLDER) \
	    BOUNDARY_FOLDER=$(MODEL_DAMAGE) > $(MODEL_DAMAGE)/make.log 2>&1
	! python3 scripts/model_compare.py --tolerance $(MODEL_TOLERANCE) --paths $(MODEL_PATHS) \
	    --title "release 1.2's partition model" --output $(MODEL_DAMAGE)/model_compare.txt $(MODEL_DAMAGE) > $(MODEL_DAMAGE)/compare.log 2>&1
	grep -E '^func +setup .* FAIL$$' $(MODEL_DAMAGE)/compare.log
	@echo "model-damage: the model check fails on views whose checks carry no derate"

# The crosstalk bound must fail on parasitics without coupling capacitance
$(DAMAGE)/no_coupling.spef: $(TOP_SPEF_slow)
	@mkdir -p $(@D)
	awk '/^\*CAP/ {cap = 1; print; next} /^\*/ {cap = 0} !(cap && NF == 4)' $< > $@

crosstalk-damage: $(DAMAGE)/no_coupling.spef
	! $(CHECK_MAKE) crosstalk-bound TOP_SPEF_slow=$< XTALK_FOLDER=$(DAMAGE)/crosstalk CROSSTALK_REPORT=$(DAMAGE)/crosstalk.txt \
	    > $(DAMAGE)/crosstalk.log 2>&1
	grep -F "coupling: FAIL top-slow: $< holds no coupling capacitance" $(DAMAGE)/crosstalk.log
	@echo "crosstalk-damage: the crosstalk bound fails on parasitics without coupling capacitance"

.PHONY: bump-check bump-check-damage power-table model-damage crosstalk-damage crosstalk-bound $(XTALK_RUNS) model-check $(BOUNDARY_RUNS) path-classes scan-sim-part scan-sim-top clock-check flat-timing $(FLAT_RUNS) slvt-check plan-table checks \
	scan-sim-damage clock-check-damage flat-timing-damage slvt-check-damage plan-table-damage chain-end-damage checks-damage
checks: scan-sim-part scan-sim-top clock-check flat-timing slvt-check plan-table
checks-damage: scan-sim-damage clock-check-damage flat-timing-damage slvt-check-damage plan-table-damage chain-end-damage

# Classes of what moves under the crosstalk bound on the shipped layouts:
# every end within CLASSES_LIMIT ps of missing the bound, with the nets on its
# worst path (scripts/crosstalk_paths.tcl), sorted by the nets' routed
# lengths, drivers and aggressors (scripts/crosstalk_classes.py). The shipped
# layouts are the ones that release 1.4's ECO starts from.
CLASSES_FOLDER ?= $(CHECKS)/crosstalk_classes
CLASSES_LIMIT = 5
CLASSES_REPORT ?= $(RUNS)/crosstalk_classes.txt
CLASSES_RUNS = $(foreach corner,slow fast,$(foreach sdc,$(vpmc_SDC),xpaths-$(basename $(notdir $(sdc)))-$(corner)))
SHIPPED_PART_DIR = $(BUILD)/vpmc_part/final
SHIPPED_TOP_DIR = $(BUILD)/$(RELEASE_TOP)/final
$(CLASSES_RUNS): TOP_NETLIST = $(SIGNOFF_OUT)/$(SHIPPED_TOP_RUN)/layout/final.v
$(CLASSES_RUNS): PART_NETLIST = $(SIGNOFF_OUT)/$(SHIPPED_PART_RUN)/layout/final.v
$(CLASSES_RUNS): TOP_SPEF_slow = $(SIGNOFF_OUT)/$(SHIPPED_TOP_RUN)/parasitics/SS.spef
$(CLASSES_RUNS): TOP_SPEF_fast = $(SIGNOFF_OUT)/$(SHIPPED_TOP_RUN)/parasitics/FF.spef
$(CLASSES_RUNS): PART_SPEF_slow = $(SIGNOFF_OUT)/$(SHIPPED_PART_RUN)/parasitics/SS.spef
$(CLASSES_RUNS): PART_SPEF_fast = $(SIGNOFF_OUT)/$(SHIPPED_PART_RUN)/parasitics/FF.spef

$(CLASSES_RUNS): xpaths-%: scripts/crosstalk_paths.tcl scripts/flat_design.tcl
	@mkdir -p $(CLASSES_FOLDER)
	$(call flat_run,$(lastword $(subst -, ,$*)),$(filter %/$(firstword $(subst -, ,$*)).sdc,$(vpmc_SDC)),scripts/crosstalk_paths.tcl,1,\
	    RESULT=$(CLASSES_FOLDER)/$*.txt SLACK_LIMIT=$(CLASSES_LIMIT)) \
	    > $(CLASSES_FOLDER)/$*.log 2>&1; status=$$?; grep '^crosstalk:\|rror' $(CLASSES_FOLDER)/$*.log; exit $$status

crosstalk-classes: $(CLASSES_RUNS)
	@mkdir -p $(dir $(CLASSES_REPORT))
	python3 scripts/crosstalk_classes.py --title "$(TOP) $(or $(GRADE),1000mhz): $(SHIPPED_PART_RUN) in $(SHIPPED_TOP_RUN)" \
	    --level partition $(SHIPPED_PART_DIR)/vpmc_part.def $(SIGNOFF_OUT)/$(SHIPPED_PART_RUN)/parasitics/SS.spef \
	    --level top $(SHIPPED_TOP_DIR)/vpmc.def $(SIGNOFF_OUT)/$(SHIPPED_TOP_RUN)/parasitics/SS.spef \
	    --output $(CLASSES_REPORT) $(patsubst xpaths-%,$(CLASSES_FOLDER)/%.txt,$(CLASSES_RUNS))
.PHONY: crosstalk-classes $(CLASSES_RUNS)

# Sign-off figures of each shipped layout of every grade before and after
# release 1.4's crosstalk ECO
SI_TABLE_REPORT ?= runs/si_signoff.txt
.PHONY: si-table
si-table:
	python3 scripts/si_table.py --runs $(SIGNOFF_OUT) --pair "1.0 GHz partition" $(PART) $(PART)_si \
	    --pair "1.0 GHz top" $(TOP) $(TOP)_si \
	    $(foreach grade,$(GRADES),--pair "$(grade) partition" $(PART)_$(grade) $(PART)_$(grade)_si \
	    --pair "$(grade) top" $(TOP)_$(grade) $(TOP)_$(grade)_si) \
	    --output $(SI_TABLE_REPORT)
