# Viewport-array multicast unit

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

include tools/tools.mk
include flow/kit.mk

PART = vpmc_part
TOP = vpmc
BUILD = build
HASH = $(BUILD)/flow/hash

.PHONY: all synth-part synth-top floorplan-part floorplan-top place-part place-top \
	abstract-part ci ci-part equiv-part equiv-top early-part early-top inspect versions FORCE
all: place-part place-top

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
vpmc_part_SDC = constraints/vpmc_part/func.sdc constraints/vpmc_part/shift.sdc
vpmc_SDC = constraints/vpmc/func.sdc constraints/vpmc/poff.sdc constraints/vpmc/shift.sdc

# Synthesis
$(HASH)/vpmc_part.rtl: FORCE
	$(call list_stamp,$(PART_RTL) $(PART_PARAMETERS))
$(HASH)/vpmc.rtl: FORCE
	$(call list_stamp,$(TOP_RTL))

SYNTH_INPUTS = tools/synth.tcl tools/synth_log_check.sh flow/kit.mk

$(BUILD)/vpmc_part/synth/vpmc_part.v: $(HASH)/vpmc_part.rtl \
		$(call stamp,$(PART_RTL) $(SYNTH_INPUTS) $(firstword $(vpmc_part_SDC)))
	@mkdir -p $(@D)
	SYNTH_TOP=$(PART) SYNTH_OUT=$(@D) SYNTH_RTL="$(PART_RTL)" SYNTH_BLACKBOX= \
	SYNTH_PARAMETERS="$(PART_PARAMETERS)" SYNTH_SDC=$(firstword $(vpmc_part_SDC)) THREADS=$(THREADS) \
	$(SYNTH) 2>&1 | tee $(@D)/synth.log
	$(SYNTH_LOG_CHECK) $(@D)/synth.log

# The partition stays a black box in the top, which reads it as a hardened block
$(BUILD)/vpmc/synth/vpmc.v: $(HASH)/vpmc.rtl \
		$(call stamp,$(TOP_RTL) $(SYNTH_INPUTS) $(firstword $(vpmc_SDC)))
	@mkdir -p $(@D)
	SYNTH_TOP=$(TOP) SYNTH_OUT=$(@D) SYNTH_RTL="$(TOP_RTL)" SYNTH_BLACKBOX=$(PART) \
	SYNTH_PARAMETERS= SYNTH_SDC=$(firstword $(vpmc_SDC)) THREADS=$(THREADS) \
	$(SYNTH) 2>&1 | tee $(@D)/synth.log
	$(SYNTH_LOG_CHECK) $(@D)/synth.log

synth-part: $(BUILD)/vpmc_part/synth/vpmc_part.v
synth-top: $(BUILD)/vpmc/synth/vpmc.v

# Layout stages, each reading the checkpoint of the one before
STAGES = floorplan tapcell pdn scan_swap global_place scan_stitch resize detail_place
FLOW_COMMON = flow/load.tcl flow/kit.mk tools/pnr_settings.tcl

# Extra inputs of a level's floorplan
vpmc_part_FLOORPLAN_INPUTS =
vpmc_FLOORPLAN_INPUTS = $(call stamp,$(BUILD)/vpmc_part/views/vpmc_part.lef $(BUILD)/vpmc_part/views/vpmc_part_slow.lib)

# One stage of one level: $(call stage_rule,LEVEL,STAGE,PREVIOUS)
define stage_rule
$(BUILD)/$(1)/$(2).odb: $(call stamp,flow/$(2).tcl flow/$(1).tcl $(FLOW_COMMON) $($(1)_SDC)) \
		$(if $(3),$(call stamp,$(BUILD)/$(1)/$(3).odb),$(call stamp,$(BUILD)/$(1)/synth/$(1).v) $($(1)_FLOORPLAN_INPUTS))
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@echo "flow: $(1) $(2)"
	LEVEL=$(1) STAGE=$(2) LEVEL_DIR=$(BUILD)/$(1) THREADS=$(THREADS) \
	INPUT_DB=$(if $(3),$(BUILD)/$(1)/$(3).odb,) OUTPUT_DB=$$@ \
	NETLIST=$(BUILD)/$(1)/synth/$(1).v SDC_FILES="$($(1)_SDC)" PART_VIEW_DIR=$(BUILD)/vpmc_part/views \
	$(PNR) flow/$(2).tcl 2>&1 | tee $(BUILD)/$(1)/logs/$(2).log
	$(PNR_LOG_CHECK) $(BUILD)/$(1)/logs/$(2).log
endef

STAGE_PAIRS = $(filter-out :%,$(join $(wordlist 2,99,$(STAGES)),$(addprefix :,$(STAGES))))
$(foreach level,$(PART) $(TOP),$(eval $(call stage_rule,$(level),floorplan,)))
$(foreach level,$(PART) $(TOP),$(foreach pair,$(STAGE_PAIRS),\
	$(eval $(call stage_rule,$(level),$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair)))))))

# Placed timing and utilization, once for each mode
$(BUILD)/%/reports/placed.rpt: $(call stamp,flow/report.tcl $(FLOW_COMMON)) $(BUILD)/%/detail_place.odb
	for sdc in $($*_SDC); do \
	  LEVEL=$* STAGE=report LEVEL_DIR=$(BUILD)/$* THREADS=$(THREADS) INPUT_DB=$(BUILD)/$*/detail_place.odb \
	  SDC_FILES="$($*_SDC)" MODE_SDC=$$sdc PART_VIEW_DIR=$(BUILD)/vpmc_part/views \
	  $(PNR) flow/report.tcl 2>&1 | tee $(BUILD)/$*/logs/report_$$(basename $$sdc .sdc).log && \
	  $(PNR_LOG_CHECK) $(BUILD)/$*/logs/report_$$(basename $$sdc .sdc).log || exit 1; \
	done
	cat $(foreach sdc,$($*_SDC),$(BUILD)/$*/reports/placed_$(basename $(notdir $(sdc))).rpt) > $@

# Checks held in CI after global placement, once for each mode
$(BUILD)/%/reports/checks.rpt: $(call stamp,flow/check.tcl $(FLOW_COMMON)) $(BUILD)/%/scan_stitch.odb
	for sdc in $($*_SDC); do \
	  LEVEL=$* STAGE=check LEVEL_DIR=$(BUILD)/$* THREADS=$(THREADS) INPUT_DB=$(BUILD)/$*/scan_stitch.odb \
	  SDC_FILES="$($*_SDC)" MODE_SDC=$$sdc PART_VIEW_DIR=$(BUILD)/vpmc_part/views \
	  $(PNR) flow/check.tcl 2>&1 | tee $(BUILD)/$*/logs/check_$$(basename $$sdc .sdc).log && \
	  $(PNR_LOG_CHECK) $(BUILD)/$*/logs/check_$$(basename $$sdc .sdc).log || exit 1; \
	done
	cat $(BUILD)/$*/reports/checks_*.rpt > $@

# Partition abstract and timing views for the top
# A driving cell on the clock port would add its delay to every arc of a view,
# so the views are timed with a copy of the constraints without drivers. Each
# corner is written in a session of its own, so that no view takes another
# corner's clock-to-output.
PART_VIEWS = $(foreach corner,slow typical fast,$(BUILD)/vpmc_part/views/vpmc_part_$(corner).lib) \
	$(BUILD)/vpmc_part/views/vpmc_part.lef
PART_VIEW_SDC = $(BUILD)/vpmc_part/views/vpmc_part_view.sdc

$(PART_VIEWS) &: $(call stamp,flow/abstract.tcl $(FLOW_COMMON) $(vpmc_part_SDC)) $(BUILD)/vpmc_part/detail_place.odb
	@mkdir -p $(BUILD)/vpmc_part/views
	grep -v '^set_driving_cell' $(firstword $(vpmc_part_SDC)) > $(PART_VIEW_SDC)
	for corner in slow typical fast; do \
	  LEVEL=$(PART) STAGE=abstract LEVEL_DIR=$(BUILD)/vpmc_part THREADS=$(THREADS) CORNER=$$corner \
	  INPUT_DB=$(BUILD)/vpmc_part/detail_place.odb SDC_FILES="$(vpmc_part_SDC)" MODE_SDC=$(PART_VIEW_SDC) \
	  $(PNR) flow/abstract.tcl 2>&1 | tee $(BUILD)/vpmc_part/logs/abstract_$$corner.log && \
	  $(PNR_LOG_CHECK) $(BUILD)/vpmc_part/logs/abstract_$$corner.log || exit 1; \
	done

# Netlist of the last checkpoint that CI reaches, and its equivalence with the RTL
$(BUILD)/%/scan_stitch.v: $(call stamp,flow/netlist.tcl $(FLOW_COMMON)) $(BUILD)/%/scan_stitch.odb
	LEVEL=$* STAGE=netlist LEVEL_DIR=$(BUILD)/$* THREADS=$(THREADS) INPUT_DB=$(BUILD)/$*/scan_stitch.odb \
	SDC_FILES="$($*_SDC)" OUTPUT_NETLIST=$@ PART_VIEW_DIR=$(BUILD)/vpmc_part/views \
	$(PNR) flow/netlist.tcl 2>&1 | tee $(BUILD)/$*/logs/netlist.log
	$(PNR_LOG_CHECK) $(BUILD)/$*/logs/netlist.log

$(BUILD)/vpmc_part/equiv/passed: $(BUILD)/vpmc_part/scan_stitch.v
	THREADS=$(THREADS) $(EQUIV_RUN) $(PART) $< $(@D) "$(PART_RTL)" "" "clk"
	touch $@
$(BUILD)/vpmc/equiv/passed: $(BUILD)/vpmc/scan_stitch.v
	THREADS=$(THREADS) $(EQUIV_RUN) $(TOP) $< $(@D) "$(TOP_RTL)" "$(PART)" "clk pclk"
	touch $@

# Level targets
floorplan-part: $(BUILD)/vpmc_part/pdn.odb
floorplan-top: $(BUILD)/vpmc/pdn.odb
place-part: $(BUILD)/vpmc_part/reports/placed.rpt
place-top: $(BUILD)/vpmc/reports/placed.rpt
abstract-part: $(PART_VIEWS)
ci-part: $(BUILD)/vpmc_part/reports/checks.rpt
equiv-part: $(BUILD)/vpmc_part/equiv/passed
equiv-top: $(BUILD)/vpmc/equiv/passed

# Continuous integration: the partition through global placement with its
# checks and equivalence, and the sign-off command's early checks of each
# level, on the partition's placed design and on the top's netlist
ci: ci-part equiv-part early-part early-top
early-part: $(BUILD)/vpmc_part/reports/checks.rpt
	signoff run signoff/vpmc_part.toml --early $(BUILD)/vpmc_part/scan_stitch.def
early-top: $(BUILD)/vpmc/synth/vpmc.v
	signoff run signoff/vpmc.toml --early $<

versions:
	@$(TOOL_VERSIONS)

# Run a script on a checkpoint, such as make inspect LEVEL=vpmc_part STAGE=resize SCRIPT=my.tcl
inspect:
	LEVEL=$(LEVEL) STAGE=inspect LEVEL_DIR=$(BUILD)/$(LEVEL) THREADS=$(THREADS) \
	INPUT_DB=$(BUILD)/$(LEVEL)/$(STAGE).odb SDC_FILES="$($(LEVEL)_SDC)" PART_VIEW_DIR=$(BUILD)/vpmc_part/views \
	$(PNR) $(SCRIPT)
