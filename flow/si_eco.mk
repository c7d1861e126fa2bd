# Release 1.4: the crosstalk ECO on the shipped layouts
#
# Each grade's shipped partition and top are repaired on their routed
# databases, in folders of their own (LEVEL_si), so that the released layouts
# stay as they are and make builds each ECO from them. The partition comes
# first: its repaired layout's sign-off model feeds the top's ECO.
# A level's ECO runs in rounds (flow/si_eco.tcl): the first on the shipped
# layout's sign-off extraction, each later one on its input's own extraction,
# until a round ends with every end on its target, or SI_ROUNDS have run.

SI_ROUNDS = 4
si_dir = $(BUILD)/$(1)_si

# The shipped layouts and their sign-off runs
SHIPPED_PART_RUN = $(PART_RUN)
SHIPPED_TOP_RUN = $(TOP_RUN)
SI_START_vpmc_part = $(BUILD)/vpmc_part/final/vpmc_part.odb
SI_START_vpmc = $(BUILD)/$(RELEASE_TOP)/final/vpmc.odb
SI_SPEF_vpmc_part = $(SIGNOFF_OUT)/$(SHIPPED_PART_RUN)/parasitics/SS.spef
SI_SPEF_vpmc = $(SIGNOFF_OUT)/$(SHIPPED_TOP_RUN)/parasitics/SS.spef

# Sign-off runs of the repaired layouts, and the configurations of every grade
SI_PART_RUN = $(PART_RUN)_si
SI_TOP_RUN = $(TOP_RUN)_si
SI_CONFIGS = $(PART)_si $(TOP)_si $(foreach grade,$(GRADES),$(PART)_$(grade)_si $(TOP)_$(grade)_si)

# The repaired partition's sign-off model, and the pair that the top's ECO
# reads (described with their rule below)
SI_PART_VIEW_FOLDER = $(call si_dir,vpmc_part)/views
SI_PART_VIEWS = $(call part_views,$(SI_PART_VIEW_FOLDER))
SI_PART_LAYOUT_FOLDER = $(call si_dir,vpmc_part)/layout_views
SI_PART_BOUND_FOLDER = $(SI_PART_VIEW_FOLDER)/bound
SI_PART_BOUND_VIEWS = $(foreach corner,slow fast,$(SI_PART_BOUND_FOLDER)/vpmc_part_$(corner).lib)
vpmc_part_SI_INPUTS =
vpmc_SI_INPUTS = $(call stamp,$(filter %.lib %.lef,$(SI_PART_VIEWS)) $(SI_PART_BOUND_VIEWS))

# Extraction of a round's DEF, as the sign-off extracts: the top reads the
# partition's abstract
SI_BLOCK_LEFS_vpmc_part =
SI_BLOCK_LEFS_vpmc = $(SI_PART_VIEW_FOLDER)/vpmc_part.lef

# $(call si_rule,LEVEL)
# Round N reads the database and extraction of round N - 1 (the shipped
# layout and its sign-off extraction for the first); one more round after
# the last only times the result. si.odb is the last database, si.result
# the last round's verdict.
define si_rule
$(call si_dir,$(1))/si.odb: $(call stamp,flow/si_eco.tcl flow/si_settings.tcl flow/si_extract.tcl flow/measure.tcl $(FLOW_COMMON) $(SI_PNR_SETTINGS) \
		flow/$(1).tcl $(call grade_settings,$(1)) $($(1)_SDC) $(SI_START_$(1)) $(SI_SPEF_$(1))) $($(1)_SI_INPUTS)
	@mkdir -p $(call si_dir,$(1))/logs $(call si_dir,$(1))/reports
	@rm -f $(call si_dir,$(1))/si_* $(call si_dir,$(1))/si.result $(call si_dir,$(1))/reports/si_*
	input=$(SI_START_$(1)); spef=$(SI_SPEF_$(1)); \
	for round in $$$$(seq 1 $$$$(($(SI_ROUNDS) + 1))); do \
	    echo "si: $(1)$(grade_suffix) round $$$$round"; \
	    LEVEL=$(1) STAGE=si_eco LEVEL_DIR=$(call si_dir,$(1)) THREADS=$(THREADS) INPUT_DB=$$$$input NETLIST= \
	    SDC_FILES="$($(1)_SDC)" PART_VIEW_DIR=$(SI_PART_BOUND_FOLDER) GRADE_SETTINGS=$(call grade_settings,$(1)) \
	    ANALYSIS_CORNERS="slow fast" CLOCK_TREE_BUILT=1 SI_ROUND=$$$$round SI_SPEF=$$$$spef \
	    SI_CHECK_ONLY=$$$$((round > $(SI_ROUNDS))) OUTPUT_DB=$(call si_dir,$(1))/si_$$$$round.odb \
	    $(PNR) flow/si_eco.tcl > $(call si_dir,$(1))/logs/si_$$$$round.log 2>&1 \
	        || { tail -n 20 $(call si_dir,$(1))/logs/si_$$$$round.log; exit 1; }; \
	    $(PNR_LOG_CHECK) $(call si_dir,$(1))/logs/si_$$$$round.log > /dev/null || exit 1; \
	    cat $(call si_dir,$(1))/si_$$$$round.result; \
	    grep -q EDITED $(call si_dir,$(1))/si_$$$$round.result || break; \
	    input=$(call si_dir,$(1))/si_$$$$round.odb; spef=$(call si_dir,$(1))/si_$$$$round.spef; \
	    DEF=$(call si_dir,$(1))/si_$$$$round.def SPEF=$$$$spef BLOCK_LEFS="$(SI_BLOCK_LEFS_$(1))" \
	    openroad -no_splash -no_init -threads 1 -exit flow/si_extract.tcl > $(call si_dir,$(1))/logs/si_extract_$$$$round.log 2>&1 \
	        || { tail -n 5 $(call si_dir,$(1))/logs/si_extract_$$$$round.log; exit 1; }; \
	done; \
	cp $(call si_dir,$(1))/si_$$$$round.result $(call si_dir,$(1))/si.result; \
	cp $$$$input $$@
endef
$(foreach level,$(PART) $(TOP),$(eval $(call si_rule,$(level))))

.PHONY: si-part si-top
si-part: $(call si_dir,vpmc_part)/si.odb
si-top: $(call si_dir,vpmc)/si.odb

# Final database, DEF, netlist and parasitics of a repaired level, as for the
# release
define si_final_rule
$(call si_dir,$(1))/final/final.log: $(call stamp,flow/final.tcl flow/measure.tcl flow/bumps.tcl $(FLOW_COMMON)) \
		$(call si_dir,$(1))/si.odb
	$(call on_checkpoint,$(1),si,flow/final.tcl,final,$(FINAL_ENV) PART_VIEW_DIR=$(SI_PART_VIEW_FOLDER),$(call si_dir,$(1)))
	cp $(call si_dir,$(1))/logs/final.log $$@
endef
$(foreach level,$(PART) $(TOP),$(eval $(call si_final_rule,$(level))))

# GDS of a repaired level; the top's takes the repaired partition's
SI_LEFS_vpmc_part = $(vpmc_part_LEFS)
SI_LEFS_vpmc = $(vpmc_part_LEFS) $(abspath $(SI_PART_VIEW_FOLDER)/vpmc_part.lef)
SI_GDS_CELLS_vpmc_part = $(CELL_GDS)
SI_GDS_CELLS_vpmc = $(CELL_GDS) $(abspath $(call si_dir,vpmc_part)/final/vpmc_part.gds)
define si_gds_rule
$(call si_dir,$(1))/final/gds.log: $(call stamp,flow/stream.py) $(call si_dir,$(1))/final/final.log
	klayout -zz -r flow/stream.py -rd def=$(call si_dir,$(1))/final/$(1).def -rd out=$(call si_dir,$(1))/final/$(1).gds \
		-rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(SI_LEFS_$(1))" -rd cells="$(SI_GDS_CELLS_$(1))" \
		-rd empty='^fake' 2>&1 | tee $$@.partial
	mv $$@.partial $$@
endef
$(foreach level,$(PART) $(TOP),$(eval $(call si_gds_rule,$(level))))
$(call si_dir,vpmc)/final/gds.log: $(call si_dir,vpmc_part)/final/gds.log

# The repaired partition's sign-off model, written as the release's (see the
# partition's views in the Makefile): the abstract and the clock insertion
# window from constraints without derates, then each corner's timing view in
# a session of its own from constraints with them
# The top's crosstalk ECO reads a second pair of views, written with the
# partition's coupling counted as the bound counts it (bound/), so that it sees
# the partition's share of each path across the boundary as flat timing does
SI_PART_SPEF = $(SI_PART_LAYOUT_FOLDER)/vpmc_part.spef
$(SI_PART_SPEF): $(call stamp,flow/si_extract.tcl) $(call si_dir,vpmc_part)/final/final.log
	@mkdir -p $(@D) $(call si_dir,vpmc_part)/logs
	DEF=$(call si_dir,vpmc_part)/final/vpmc_part.def SPEF=$@ BLOCK_LEFS="" \
	openroad -no_splash -no_init -threads 1 -exit flow/si_extract.tcl > $(call si_dir,vpmc_part)/logs/views_extract.log 2>&1 \
	    || { tail -n 5 $(call si_dir,vpmc_part)/logs/views_extract.log; exit 1; }
	$(PNR_LOG_CHECK) $(call si_dir,vpmc_part)/logs/views_extract.log
$(SI_PART_VIEWS) $(SI_PART_BOUND_VIEWS) &: $(call stamp,flow/abstract.tcl flow/measure.tcl flow/si_settings.tcl $(FLOW_COMMON) $(vpmc_part_SDC)) \
		$(call si_dir,vpmc_part)/final/final.log $(SI_PART_SPEF)
	@mkdir -p $(SI_PART_LAYOUT_FOLDER) $(SI_PART_VIEW_FOLDER) $(SI_PART_BOUND_FOLDER)
	grep -v -e '^set_driving_cell' -e '^set_timing_derate' $(firstword $(vpmc_part_SDC)) > $(SI_PART_LAYOUT_FOLDER)/vpmc_part_view.sdc
	$(call on_checkpoint,$(PART),final/vpmc_part,flow/abstract.tcl,abstract_layout_slow,CORNER=slow PART_SPEF=$(SI_PART_SPEF) \
	    MODE_SDC=$(SI_PART_LAYOUT_FOLDER)/vpmc_part_view.sdc CLOCK_TREE_BUILT=1 VIEW_DIR=$(SI_PART_LAYOUT_FOLDER) LAYOUT_FILES=1,$(call si_dir,vpmc_part))
	grep -v -e '^set_driving_cell' $(firstword $(vpmc_part_SDC)) > $(SI_PART_VIEW_FOLDER)/vpmc_part_view.sdc
	$(foreach corner,$(CORNERS),$(call on_checkpoint,$(PART),final/vpmc_part,flow/abstract.tcl,abstract_$(corner),CORNER=$(corner) \
	    PART_SPEF=$(SI_PART_SPEF) MODE_SDC=$(SI_PART_VIEW_FOLDER)/vpmc_part_view.sdc CLOCK_TREE_BUILT=1 VIEW_DIR=$(SI_PART_VIEW_FOLDER) \
	    LAYOUT_FILES=0,$(call si_dir,vpmc_part)))
	$(foreach corner,slow fast,$(call on_checkpoint,$(PART),final/vpmc_part,flow/abstract.tcl,abstract_bound_$(corner),CORNER=$(corner) \
	    PART_SPEF=$(SI_PART_SPEF) VIEW_BOUND=1 MODE_SDC=$(SI_PART_VIEW_FOLDER)/vpmc_part_view.sdc CLOCK_TREE_BUILT=1 \
	    VIEW_DIR=$(SI_PART_BOUND_FOLDER) LAYOUT_FILES=0,$(call si_dir,vpmc_part)))
	cp $(SI_PART_LAYOUT_FOLDER)/vpmc_part.lef $(SI_PART_LAYOUT_FOLDER)/vpmc_part_clock.tcl $(SI_PART_VIEW_FOLDER)/

.PHONY: si-final-part si-final-top si-gds-part si-gds-top si-views-part
si-final-part: $(call si_dir,vpmc_part)/final/final.log
si-final-top: $(call si_dir,vpmc)/final/final.log
si-gds-part: $(call si_dir,vpmc_part)/final/gds.log
si-gds-top: $(call si_dir,vpmc)/final/gds.log
si-views-part: $(SI_PART_VIEWS)

# The repaired layouts keep the shipped power grid, wire for wire
# (scripts/grid_check.py), which sign-off's [frozen] table can judge only by
# whole layers; the check must fail on a grid with one strap moved
SI_START_DEF_vpmc_part = $(BUILD)/vpmc_part/final/vpmc_part.def
SI_START_DEF_vpmc = $(BUILD)/$(RELEASE_TOP)/final/vpmc.def
SI_GRID_DAMAGE = $(call si_dir,vpmc_part)/damage
.PHONY: si-grid-check si-grid-damage
si-grid-check: $(call si_dir,vpmc_part)/final/final.log $(call si_dir,vpmc)/final/final.log
	$(foreach level,$(PART) $(TOP),python3 scripts/grid_check.py --label $(level)$(grade_suffix) \
	    $(SI_START_DEF_$(level)) $(call si_dir,$(level))/final/$(level).def && ) true
si-grid-damage: $(call si_dir,vpmc_part)/final/final.log
	@mkdir -p $(SI_GRID_DAMAGE)
	awk '/^SPECIALNETS/ {grid = 1} grid && !done && /ROUTED M[0-9]+ [0-9]+/ {sub(/ROUTED M[0-9]+ [0-9]+/, "&1"); done = 1} {print}' \
	    $(call si_dir,vpmc_part)/final/vpmc_part.def > $(SI_GRID_DAMAGE)/vpmc_part.def
	! python3 scripts/grid_check.py --label damaged $(SI_START_DEF_vpmc_part) $(SI_GRID_DAMAGE)/vpmc_part.def > $(SI_GRID_DAMAGE)/grid.log 2>&1
	grep -q 'grid: FAIL damaged: the power grid differs' $(SI_GRID_DAMAGE)/grid.log
	@echo "si-grid-damage: the grid check fails on a strap of another width"

# Sign-off configurations of the repaired layouts, written from the shipped
# layouts' own (scripts/si_config.py)
# The check must fail on a configuration that was edited by hand
SI_CONFIG_DAMAGE = $(BUILD)/si-config-damage
.PHONY: si-configs si-configs-check si-configs-damage
si-configs:
	python3 scripts/si_config.py
si-configs-check:
	python3 scripts/si_config.py --check
si-configs-damage:
	rm -rf $(SI_CONFIG_DAMAGE) && mkdir -p $(SI_CONFIG_DAMAGE)
	cp -r signoff $(SI_CONFIG_DAMAGE)/
	sed -i 's/^min = 0.030$$/min = 0.020/' $(SI_CONFIG_DAMAGE)/signoff/vpmc_si.toml
	! python3 scripts/si_config.py --check --dir $(SI_CONFIG_DAMAGE)/signoff > $(SI_CONFIG_DAMAGE)/check.log 2>&1
	grep -q 'si_config: FAIL out of date, run make si-configs: $(SI_CONFIG_DAMAGE)/signoff/vpmc_si.toml' $(SI_CONFIG_DAMAGE)/check.log
	@echo "si-configs-damage: the check fails on a configuration edited by hand"

# Sign-off of the repaired layouts, the partition first since the top's run
# needs its verdict
.PHONY: signoff-part-si signoff-top-si
signoff-part-si: si-gds-part si-views-part eco-rtl
	$(SIGNOFF_RUN) signoff/$(SI_PART_RUN).toml -j $(THREADS) $(SIGNOFF_FLAGS)
signoff-top-si: si-gds-top si-views-part
	$(SIGNOFF_RUN) signoff/$(SI_TOP_RUN).toml -j $(THREADS) $(SIGNOFF_FLAGS)
