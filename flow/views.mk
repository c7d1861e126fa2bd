# Hand-off views of both levels

VIEW_LEVELS = $(PART) $(TOP)
view_dir = $(call level_dir,$(1))/views
mode_names = $(foreach sdc,$($(1)_SDC),$(call mode_of,$(sdc)))

# Parasitics of each level, from the final DEF in OpenROAD's extraction as at sign-off
vpmc_part_BLOCK_LEFS =
vpmc_BLOCK_LEFS = $(SHIP_PART_VIEW_FOLDER)/vpmc_part.lef
view_spefs = $(foreach corner,$(CORNERS),$(call view_dir,$(1))/$(1)_$(corner).spef)

define spef_rule
$(call view_spefs,$(1)) &: $(call stamp,flow/extract.tcl) $(call level_dir,$(1))/final/final.log $($(1)_BLOCK_LEFS)
	@mkdir -p $(call view_dir,$(1)) $(call level_dir,$(1))/logs
	LEVEL=$(1) LEVEL_DIR=$(call level_dir,$(1)) VIEW_DIR=$(call view_dir,$(1)) BLOCK_LEFS="$($(1)_BLOCK_LEFS)" \
	openroad -no_splash -no_init -threads 1 -exit flow/extract.tcl > $(call level_dir,$(1))/logs/views_extract.log 2>&1 \
	    || { tail -n 5 $(call level_dir,$(1))/logs/views_extract.log; exit 1; }
	$(PNR_LOG_CHECK) $(call level_dir,$(1))/logs/views_extract.log
endef
$(foreach level,$(VIEW_LEVELS),$(eval $(call spef_rule,$(level))))

# Run-time copies of the flop libraries, whose clock gates pass the clock
# unconditionally, for writing the constraints and for their read-back. The
# kit's gates pass a rising edge only when ENA or SE is low, so with
# test_mode held at 1 in shift every gated register would go untimed, where
# sign-off times it, and the port budgets would count from another mean
# clock arrival.
# They stand apart from the read-back's results, which a damage test moves.
VIEW_LIBERTY = $(BUILD)/views/liberty
view_cell_libs = $(foreach lib,$(LIBS_$(call upper,$(1))),$(if $(findstring _SEQ_,$(lib)),$(VIEW_LIBERTY)/$(notdir $(lib)),$(lib)))
upper = $(subst slow,SLOW,$(subst typical,TYPICAL,$(subst fast,FAST,$(1))))

$(VIEW_LIBERTY)/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(@D)
	grep -v 'when : "(ENA) + (!ENA \* SE)";' $< > $@

# Constraints of each mode and corner as the timer holds them after the tree,
# each written in OpenROAD from the final DEF and the level's parasitics
# (flow/view_sdc.tcl says why), and the netlists with and without supply pins
# from the layout's database
view_sdcs = $(foreach mode,$(call mode_names,$(1)),$(foreach corner,$(CORNERS),$(call view_dir,$(1))/$(1)_$(mode)_$(corner).sdc))
view_netlists = $(call view_dir,$(1))/$(1).v $(call view_dir,$(1))/$(1)_supply.v

# $(call sdc_rule,LEVEL,SDC,CORNER)
define sdc_rule
$(call view_dir,$(1))/$(1)_$(call mode_of,$(2))_$(3).sdc: $(call stamp,flow/view_sdc.tcl $(2)) $(call view_dir,$(1))/$(1)_$(3).spef \
		$(SHIP_PART_VIEWS) $(call view_cell_libs,$(3))
	@mkdir -p $(call level_dir,$(1))/logs
	LEVEL=$(1) LEVEL_DIR=$(call level_dir,$(1)) VIEW_DIR=$(call view_dir,$(1)) CORNER=$(3) MODE_SDC=$(2) \
	CELL_LIBS="$(call view_cell_libs,$(3))" \
	BLOCK_LEFS="$($(1)_BLOCK_LEFS)" PART_VIEW_DIR=$(SHIP_PART_VIEW_FOLDER) \
	openroad -no_splash -no_init -threads 1 -exit flow/view_sdc.tcl > $(call level_dir,$(1))/logs/views_$(call mode_of,$(2))_$(3).log 2>&1 \
	    || { tail -n 5 $(call level_dir,$(1))/logs/views_$(call mode_of,$(2))_$(3).log; exit 1; }
	$(PNR_LOG_CHECK) $(call level_dir,$(1))/logs/views_$(call mode_of,$(2))_$(3).log
endef
$(foreach level,$(VIEW_LEVELS),$(foreach sdc,$($(level)_SDC),$(foreach corner,$(CORNERS),\
	$(eval $(call sdc_rule,$(level),$(sdc),$(corner))))))

# $(call netlist_rule,LEVEL)
define netlist_rule
$(call view_netlists,$(1)) &: $(call stamp,flow/views.tcl) $(call level_dir,$(1))/final/final.log
	$(call on_checkpoint,$(1),final/$(1),flow/views.tcl,views_netlists,VIEW_DIR=$(call view_dir,$(1)),$(call level_dir,$(1)))
endef
$(foreach level,$(VIEW_LEVELS),$(eval $(call netlist_rule,$(level))))

# Top abstract and timing views
# As for the partition's sign-off model, each corner is written in a session
# of its own from a copy of the functional constraints without driving cells,
# with the partitions' sign-off model. The copy keeps the top's derates, so
# that the view's setup and hold checks carry the top's 5% and the SRAMs' 10%,
# and the partitions' through their own views; the clock-to-output arcs carry
# none, for the chip's own cell derate to scale once.
TOP_VIEWS = $(foreach corner,$(CORNERS),$(call view_dir,vpmc)/vpmc_$(corner).lib) $(call view_dir,vpmc)/vpmc.lef
TOP_VIEW_SDC = $(call view_dir,vpmc)/vpmc_view.sdc

$(TOP_VIEWS) &: $(call stamp,flow/abstract_top.tcl $(FLOW_COMMON) $(vpmc_SDC)) $(call view_spefs,vpmc) $(SHIP_PART_VIEWS)
	grep -v -e '^set_driving_cell' $(firstword $(vpmc_SDC)) > $(TOP_VIEW_SDC)
	$(foreach corner,$(CORNERS),$(call on_checkpoint,$(TOP),final/vpmc,flow/abstract_top.tcl,abstract_$(corner),CORNER=$(corner) MODE_SDC=$(TOP_VIEW_SDC) CLOCK_TREE_BUILT=1 VIEW_DIR=$(call view_dir,vpmc) PART_VIEW_DIR=$(SHIP_PART_VIEW_FOLDER),$(call level_dir,vpmc)))

# Every view that integration takes, in one list
VIEWS = $(call level_dir,vpmc)/final/vpmc.gds $(call level_dir,vpmc_part)/final/vpmc_part.gds \
	$(call view_dir,vpmc)/vpmc.lef $(SHIP_PART_VIEW_FOLDER)/vpmc_part.lef \
	$(filter %.lib,$(TOP_VIEWS) $(SHIP_PART_VIEWS)) \
	$(foreach level,$(VIEW_LEVELS),$(call view_netlists,$(level)) $(call view_spefs,$(level)) $(call view_sdcs,$(level))) \
	upf/vpmc.upf

$(BUILD)/views/views.txt: $(VIEWS) $(call level_dir,vpmc)/final/gds.log $(call level_dir,vpmc_part)/final/gds.log
	@mkdir -p $(@D)
	sha256sum $(VIEWS) > $@.partial
	mv $@.partial $@
	@echo "views: $(words $(VIEWS)) files listed in $@"

# Hand-off folder of each grade, with a copy of every view and their checksums
GRADE_NAME = $(or $(GRADE),1000mhz)
HANDOFF = build/handoff/$(GRADE_NAME)

$(HANDOFF)/SHA256SUMS: $(BUILD)/views/views.txt
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	cp $(VIEWS) $(HANDOFF)/
	cd $(HANDOFF) && sha256sum $(notdir $(VIEWS)) > SHA256SUMS.partial && mv SHA256SUMS.partial SHA256SUMS
	@echo "views: $(words $(VIEWS)) files of the $(GRADE_NAME) grade in $(HANDOFF)"

# The 1.0 GHz grade's targets take every other grade too
.PHONY: views views-grade views-check views-check-grade upf-check views-damage upf-damage
views-grade: gds-part $(HANDOFF)/SHA256SUMS
views: views-grade
	$(if $(GRADE),,$(foreach grade,$(GRADES),$(MAKE) GRADE=$(grade) views-grade && ) true)
views-check: views-check-grade
	$(if $(GRADE),,$(foreach grade,$(GRADES),$(MAKE) -j 4 GRADE=$(grade) views-check-grade && ) true)

# Read-back of the views as integration loads them
# Each level's netlist, parasitics and written constraints are timed at each
# corner in OpenSTA, the timer of sign-off, whose worst setup and hold slack
# of each mode must come within VIEW_TOLERANCE ps of the sign-off report.
# The layout tool then reads each abstract and timing view against the netlist.
VIEW_CHECK = $(BUILD)/views/check
VIEW_TOLERANCE = 2
# Each level's sign-off run and the final DEF that it judged
VIEW_SIGNOFF = vpmc_part $(SHIP_PART_RUN) $(call level_dir,vpmc_part)/final/vpmc_part.def vpmc $(SHIP_TOP_RUN) $(call level_dir,vpmc)/final/vpmc.def
VIEW_RUNS = $(foreach level,$(VIEW_LEVELS),$(foreach mode,$(call mode_names,$(level)),$(foreach corner,$(CORNERS),$(level).$(mode).$(corner))))
VIEW_RESULTS = $(patsubst %,$(VIEW_CHECK)/%.txt,$(VIEW_RUNS))
VIEW_PORTS = $(patsubst %,$(VIEW_CHECK)/%.ports,$(VIEW_LEVELS))
view_word = $(word $(2),$(subst ., ,$(1)))

# Every corner's copies, for the checks in scripts/checks.mk that time with
# them: that file is read before this one, where the copies' names are not
# known yet
view-liberty: $(foreach corner,$(CORNERS),$(call view_cell_libs,$(corner)))
.PHONY: view-liberty

# $(call view_timing,LEVEL.MODE.CORNER,RESULT,LOG,MORE VARIABLES)
define view_timing
	@mkdir -p $(dir $(2))
	LEVEL=$(call view_word,$(1),1) MODE=$(call view_word,$(1),2) CORNER=$(call view_word,$(1),3) \
	VIEW_DIR=$(call view_dir,$(call view_word,$(1),1)) PART_VIEW_DIR=$(SHIP_PART_VIEW_FOLDER) RESULT=$(2) $(4) \
	CELL_LIBS="$(call view_cell_libs,$(call view_word,$(1),3))" \
	sta -no_splash -exit scripts/views_timing.tcl > $(3) 2>&1 || { grep '^views:' $(3); exit 1; }
	@grep '^views: $(call view_word,$(1),1) ' $(3)
	@! grep -E '^(Warning|Error)' $(3) || { echo "views: FAIL the timer warned while reading, see $(3)"; rm -f $(2); exit 1; }
endef

# $(call view_ports,LEVEL,LOG,MORE VARIABLES)
define view_ports
	@mkdir -p $(dir $(2))
	LEVEL=$(1) VIEW_DIR=$(call view_dir,$(1)) BLOCK_LEFS="$($(1)_BLOCK_LEFS)" $(3) \
	$(PNR) scripts/views_ports.tcl > $(2) 2>&1 || { grep '^views:' $(2); exit 1; }
	@grep '^views:' $(2)
	@$(PNR_LOG_CHECK) $(2) > /dev/null || { echo "views: FAIL the layout tool warned while reading, see $(2)"; exit 1; }
endef

# Other inputs in place of the views, such as VIEW_NETLIST=damaged.v
VIEW_NETLIST ?=
VIEW_SDC ?=

$(VIEW_CHECK)/%.txt: scripts/views_timing.tcl $(BUILD)/views/views.txt $(foreach corner,$(CORNERS),$(call view_cell_libs,$(corner)))
	$(call view_timing,$*,$@,$(VIEW_CHECK)/$*.log,NETLIST=$(VIEW_NETLIST) SDC=$(VIEW_SDC))

$(VIEW_CHECK)/%.ports: scripts/views_ports.tcl $(BUILD)/views/views.txt
	$(call view_ports,$*,$(VIEW_CHECK)/$*.log,NETLIST=$(VIEW_NETLIST))
	@touch $@

views-check-grade: $(VIEW_RESULTS) $(VIEW_PORTS)
	tclsh scripts/views_compare.tcl $(SIGNOFF_OUT) $(VIEW_TOLERANCE) "$(VIEW_SIGNOFF)" $(VIEW_RESULTS) > $(VIEW_CHECK)/compare.log 2>&1; \
	status=$$?; cat $(VIEW_CHECK)/compare.log; \
	cat $(patsubst %,$(VIEW_CHECK)/%.log,$(VIEW_LEVELS) $(VIEW_RUNS)) $(VIEW_CHECK)/compare.log | grep '^views:' > $(VIEW_CHECK)/views_check.log; \
	echo "views: log in $(VIEW_CHECK)/views_check.log"; exit $$status

# Damaged views, on each of which the read-back must fail for the reason named
VIEW_DAMAGE = $(BUILD)/views/damage

$(VIEW_DAMAGE)/vpmc_part.v: $(SHIP_PART_VIEW_FOLDER)/vpmc_part.v tests/faults/views_damage.tcl
	@mkdir -p $(@D)
	DAMAGE=port INPUT=$< OUTPUT=$@ tclsh tests/faults/views_damage.tcl
$(VIEW_DAMAGE)/vpmc_part_func_slow.sdc: $(SHIP_PART_VIEW_FOLDER)/vpmc_part_func_slow.sdc tests/faults/views_damage.tcl
	@mkdir -p $(@D)
	DAMAGE=object INPUT=$< OUTPUT=$@ tclsh tests/faults/views_damage.tcl

views-damage: $(VIEW_DAMAGE)/vpmc_part.v $(VIEW_DAMAGE)/vpmc_part_func_slow.sdc
	! $(CHECK_MAKE) $(VIEW_DAMAGE)/port/vpmc_part.ports VIEW_CHECK=$(VIEW_DAMAGE)/port VIEW_NETLIST=$(VIEW_DAMAGE)/vpmc_part.v \
	    > $(VIEW_DAMAGE)/port_views.log 2>&1
	grep -F 'views: port part_idle_renamed has no pin' $(VIEW_DAMAGE)/port_views.log
	! $(CHECK_MAKE) $(VIEW_DAMAGE)/port/vpmc_part.func.slow.txt VIEW_CHECK=$(VIEW_DAMAGE)/port VIEW_NETLIST=$(VIEW_DAMAGE)/vpmc_part.v \
	    > $(VIEW_DAMAGE)/port_timing.log 2>&1
	grep -E '^(Warning|Error).*part_idle' $(VIEW_DAMAGE)/port/vpmc_part.func.slow.log
	! $(CHECK_MAKE) $(VIEW_DAMAGE)/object/vpmc_part.func.slow.txt VIEW_CHECK=$(VIEW_DAMAGE)/object VIEW_SDC=$(VIEW_DAMAGE)/vpmc_part_func_slow.sdc \
	    > $(VIEW_DAMAGE)/object_timing.log 2>&1
	grep -E '^Warning.*damaged_missing' $(VIEW_DAMAGE)/object/vpmc_part.func.slow.log
	@echo "views-damage: the read-back fails on a renamed port and on a constraint that matches nothing"

# Power intent against the final netlists
UPF_CHECK = $(BUILD)/views/upf
UPF_TOP_NETLIST ?= $(call view_dir,vpmc)/vpmc.v

upf-check: scripts/upf_check.tcl $(BUILD)/views/views.txt
	@mkdir -p $(UPF_CHECK)
	TOP_NETLIST=$(UPF_TOP_NETLIST) TOP_SUPPLY_NETLIST=$(call view_dir,vpmc)/vpmc_supply.v \
	PART_SUPPLY_NETLIST=$(SHIP_PART_VIEW_FOLDER)/vpmc_part_supply.v UPF=upf/vpmc.upf \
	PART_LEF=$(SHIP_PART_VIEW_FOLDER)/vpmc_part.lef $(PNR) scripts/upf_check.tcl > $(UPF_CHECK)/upf.log 2>&1; \
	status=$$?; grep '^upf:' $(UPF_CHECK)/upf.log; exit $$status

# The check must name a clamp whose enable is tied
upf-damage: $(call view_dir,vpmc)/vpmc.v tests/faults/clamp_damage.tcl
	@mkdir -p $(UPF_CHECK)/damage
	INPUT_NETLIST=$< OUTPUT_NETLIST=$(UPF_CHECK)/damage/vpmc.v CLAMP='$(TB_DAMAGE_CLAMP)' tclsh tests/faults/clamp_damage.tcl
	! $(CHECK_MAKE) upf-check UPF_TOP_NETLIST=$(UPF_CHECK)/damage/vpmc.v UPF_CHECK=$(UPF_CHECK)/damage > $(UPF_CHECK)/damage/make.log 2>&1
	grep -F 'clamp u_clamp.g_part_idle\[1\].u_cell.u_and on u_part1/part_idle is enabled from {undriven' $(UPF_CHECK)/damage/upf.log
	@echo "upf-damage: the check fails on a clamp whose enable is tied high"
