# Release 1.1: the logic ECO on the released top
#
# Not part of the build since release 1.5, whose tops are laid out from the
# patched RTL. The rules run at commit 11d3753, where the Makefile includes
# this file (make eco).
#
# The patches in eco/ apply to a copy of the RTL in the build folder. Synthesis
# of the patched copy gives the new netlist, whose changed cones are copied
# into the released top's routed database; the partition is not touched.

ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_DIR = $(BUILD)/vpmc_eco
ECO_TOP_RTL = $(addprefix $(ECO_RTL_DIR)/,$(TOP_RTL))
ECO_RELEASED = $(BUILD)/vpmc/final/vpmc.odb

# Patched copy of the RTL, renewed only when its content changes
$(ECO_RTL_DIR)/rtl.sha256: FORCE
	@rm -rf $(ECO_RTL_DIR)/patched && mkdir -p $(ECO_RTL_DIR)/patched
	@cp -r rtl $(ECO_RTL_DIR)/patched/rtl
	@for patch in $(ECO_PATCHES); do \
	    patch -p1 --batch --forward --quiet -d $(ECO_RTL_DIR)/patched -i $(abspath $$patch) || exit 1; \
	done
	@find $(ECO_RTL_DIR)/patched/rtl -name '*.orig' -delete
	@(cd $(ECO_RTL_DIR)/patched && find rtl -type f | LC_ALL=C sort | xargs sha256sum) > $(ECO_RTL_DIR)/patched.sha256
	@if cmp -s $(ECO_RTL_DIR)/patched.sha256 $@ && test -d $(ECO_RTL_DIR)/rtl; then \
	    rm -rf $(ECO_RTL_DIR)/patched $(ECO_RTL_DIR)/patched.sha256; \
	else \
	    rm -rf $(ECO_RTL_DIR)/rtl && mv $(ECO_RTL_DIR)/patched/rtl $(ECO_RTL_DIR)/rtl && rmdir $(ECO_RTL_DIR)/patched; \
	    mv $(ECO_RTL_DIR)/patched.sha256 $@; echo "eco: patched RTL in $(ECO_RTL_DIR)/rtl"; \
	fi

# Synthesis of the patched RTL, with the released top's script and constraints
$(ECO_DIR)/synth/vpmc.v: $(ECO_RTL_DIR)/rtl.sha256 $(call stamp,$(SYNTH_INPUTS) $(firstword $(vpmc_SDC)))
	@mkdir -p $(@D)
	SYNTH_TOP=$(TOP) SYNTH_OUT=$(@D) SYNTH_RTL="$(ECO_TOP_RTL)" SYNTH_BLACKBOX=$(PART) \
	SYNTH_PARAMETERS= SYNTH_SDC=$(firstword $(vpmc_SDC)) THREADS=$(THREADS) \
	$(SYNTH) 2>&1 | tee $(@D)/synth.log
	$(SYNTH_LOG_CHECK) $(@D)/synth.log

# Script of the ECO on a database or a netlist of the top
# $(call eco_step,INPUT DATABASE,SCRIPT,LOG,MORE VARIABLES)
define eco_step
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	LEVEL=$(TOP) STAGE=$(basename $(notdir $(2))) LEVEL_DIR=$(ECO_DIR) THREADS=$(THREADS) \
	INPUT_DB=$(1) NETLIST=$(ECO_DIR)/synth/$(TOP).v SDC_FILES="$(vpmc_SDC)" PART_VIEW_DIR=$(FLOW_PART_VIEW_FOLDER) $(4) \
	$(PNR) $(2) 2>&1 | tee $(ECO_DIR)/logs/$(3).log
	$(PNR_LOG_CHECK) $(ECO_DIR)/logs/$(3).log
endef

ECO_COMMON = flow/vpmc_eco.tcl flow/eco_common.tcl $(FLOW_COMMON) flow/vpmc.tcl $(vpmc_SDC)

# Cones of the registers that the patch rewrites, from the new netlist
$(ECO_DIR)/cones.tcl: $(call stamp,flow/eco_cones.tcl $(ECO_COMMON) $(ECO_DIR)/synth/vpmc.v $(FLOW_PART_VIEWS))
	$(call eco_step,,flow/eco_cones.tcl,eco_cones,ECO_CONES=$@.partial)
	mv $@.partial $@

.PHONY: eco-rtl eco-synth eco-cones
eco-rtl: $(ECO_RTL_DIR)/rtl.sha256
eco-synth: $(ECO_DIR)/synth/vpmc.v
eco-cones: $(ECO_DIR)/cones.tcl

# The released top's sign-off parasitics, from its run before the ECO
ECO_SPEF_SLOW = $(BUILD)/signoff/vpmc/parasitics/SS.spef
ECO_SPEF_FAST = $(BUILD)/signoff/vpmc/parasitics/FF.spef
$(ECO_SPEF_SLOW) $(ECO_SPEF_FAST):
	@echo "eco: $@ is missing; the ECO pads hold on the released top's sign-off parasitics, from make signoff-top"; exit 1

# Cones copied, gates swept, hold padded, new cells placed and routed globally
$(ECO_DIR)/eco.odb: $(call stamp,flow/eco.tcl $(ECO_COMMON) $(ECO_DIR)/cones.tcl $(ECO_RELEASED) $(ECO_SPEF_SLOW) $(ECO_SPEF_FAST))
	$(call eco_step,$(ECO_RELEASED),flow/eco.tcl,eco,OUTPUT_DB=$@ ECO_CONES=$(ECO_DIR)/cones.tcl \
	    ECO_SPEF_SLOW=$(ECO_SPEF_SLOW) ECO_SPEF_FAST=$(ECO_SPEF_FAST) ANALYSIS_CORNERS="slow fast" CLOCK_TREE_BUILT=1)

.PHONY: eco-place
eco-place: $(ECO_DIR)/eco.odb

# Detailed routing of the touched nets
$(ECO_DIR)/eco_route.odb: $(call stamp,flow/eco_route.tcl $(ECO_COMMON) $(ECO_DIR)/eco.odb)
	$(call eco_step,$(ECO_DIR)/eco.odb,flow/eco_route.tcl,eco_route,OUTPUT_DB=$@ ANALYSIS_CORNERS="slow fast" CLOCK_TREE_BUILT=1)

# Second hold pass on the routed ECO's own extraction, and its routing
$(ECO_DIR)/eco_hold.odb: $(call stamp,flow/eco_hold.tcl $(ECO_COMMON) $(ECO_DIR)/eco_route.odb)
	$(call eco_step,$(ECO_DIR)/eco_route.odb,flow/eco_hold.tcl,eco_hold,OUTPUT_DB=$@ ANALYSIS_CORNERS="slow fast" CLOCK_TREE_BUILT=1)

$(ECO_DIR)/eco_hold_route.odb: $(call stamp,flow/eco_route.tcl $(ECO_COMMON) $(ECO_DIR)/eco_hold.odb)
	$(call eco_step,$(ECO_DIR)/eco_hold.odb,flow/eco_route.tcl,eco_hold_route,OUTPUT_DB=$@ ANALYSIS_CORNERS="slow fast" CLOCK_TREE_BUILT=1)

# Final database, DEF, netlist and parasitics of the ECO, as for the release
$(ECO_DIR)/final/final.log: $(call stamp,flow/final.tcl flow/measure.tcl flow/bumps.tcl $(ECO_COMMON) $(ECO_DIR)/eco_hold_route.odb)
	$(call eco_step,$(ECO_DIR)/eco_hold_route.odb,flow/final.tcl,final,$(FINAL_ENV))
	cp $(ECO_DIR)/logs/final.log $@

# GDS of the ECO's top, merged with the partitions' layouts as released
$(ECO_DIR)/final/gds.log: $(call stamp,flow/stream.py) $(ECO_DIR)/final/final.log $(BUILD)/vpmc_part/final/gds.log
	klayout -zz -r flow/stream.py -rd def=$(ECO_DIR)/final/$(TOP).def -rd out=$(ECO_DIR)/final/$(TOP).gds \
		-rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(vpmc_LEFS)" -rd cells="$(vpmc_GDS_CELLS)" \
		-rd empty='^fake' 2>&1 | tee $@.partial
	mv $@.partial $@

# The sign-off configuration excepts exactly the cells that the ECO removed
ECO_EXCEPT = python3 scripts/eco_except.py $(ECO_DIR)/reports/eco_changes.txt $(ECO_DIR)/reports/eco_hold_changes.txt
$(ECO_DIR)/reports/except.log: $(ECO_DIR)/eco_hold.odb signoff/vpmc_eco.toml scripts/eco_except.py
	$(ECO_EXCEPT) signoff/vpmc_eco.toml | tee $@.partial
	mv $@.partial $@

# The check must fail on a list that lacks a removed cell
ECO_EXCEPT_DAMAGE = $(ECO_DIR)/damage
eco-except-damage: $(ECO_DIR)/eco_hold.odb
	@mkdir -p $(ECO_EXCEPT_DAMAGE)
	awk '/^except = \[/ {print; getline; next} {print}' signoff/vpmc_eco.toml > $(ECO_EXCEPT_DAMAGE)/vpmc_eco.toml
	! $(ECO_EXCEPT) $(ECO_EXCEPT_DAMAGE)/vpmc_eco.toml > $(ECO_EXCEPT_DAMAGE)/except.log 2>&1
	grep -q 'was removed but is not excepted' $(ECO_EXCEPT_DAMAGE)/except.log
	@echo "eco-except-damage: the check fails on a list that lacks a removed cell"

.PHONY: eco-route eco-final eco eco-except-damage
eco-route: $(ECO_DIR)/eco_route.odb
eco-final: $(ECO_DIR)/final/final.log
eco: $(ECO_DIR)/final/gds.log $(ECO_DIR)/reports/except.log
