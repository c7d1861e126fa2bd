# Project checks beyond the sign-off command

BUILD ?= build
CHECKS = $(BUILD)/checks
RUNS ?= runs
CHECK_THREADS ?= 3

# Final netlists, as the sign-off command writes them for each level
PART_NETLIST ?= $(BUILD)/signoff/vpmc_part/layout/final.v
TOP_NETLIST ?= $(BUILD)/signoff/vpmc/layout/final.v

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

scan-sim-part: $(STITCHED)/vpmc_part.chains $(CELL_MODELS)
	$(call scan_check,vpmc_part,$(PART_NETLIST),$<,$(SCAN_PART_FOLDER))

scan-sim-top: $(STITCHED)/vpmc.chains $(STITCHED)/vpmc_part.chains $(CELL_MODELS)
	$(call scan_check,vpmc,$(TOP_NETLIST) $(PART_NETLIST),$(STITCHED)/vpmc.chains $(STITCHED)/vpmc_part.chains,$(SCAN_TOP_FOLDER))

# Damaged inputs, on each of which a check must fail for the reason named
DAMAGE = $(CHECKS)/damage
CHECK_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

$(DAMAGE)/%.v: $(PART_NETLIST) $(STITCHED)/vpmc_part.chains tests/faults/netlist_damage.tcl
	@mkdir -p $(@D)
	DAMAGE=$* INPUT_NETLIST=$(PART_NETLIST) OUTPUT_NETLIST=$@ CHAINS=$(STITCHED)/vpmc_part.chains \
	$(PNR) tests/faults/netlist_damage.tcl > $(DAMAGE)/$*.log 2>&1 || { tail -n 5 $(DAMAGE)/$*.log; exit 1; }
	@grep '^damage:' $(DAMAGE)/$*.log

scan-sim-damage: $(DAMAGE)/cut.v $(DAMAGE)/swap.v
	! $(CHECK_MAKE) scan-sim-part PART_NETLIST=$(DAMAGE)/cut.v SCAN_PART_FOLDER=$(DAMAGE)/scan_cut > $(DAMAGE)/scan_cut.log 2>&1
	grep 'scan: FAIL chain 1 breaks' $(DAMAGE)/scan_cut.log
	grep -E '^scan: chain 1 of [0-9]+ flops.* [1-9][0-9]* wrong' $(DAMAGE)/scan_cut.log
	! $(CHECK_MAKE) scan-sim-part PART_NETLIST=$(DAMAGE)/swap.v SCAN_PART_FOLDER=$(DAMAGE)/scan_swap > $(DAMAGE)/scan_swap.log 2>&1
	grep -F "scan: FAIL chain 2 has" $(DAMAGE)/scan_swap.log
	@echo "scan-sim-damage: the scan check fails on a cut chain and on two swapped flops"

.PHONY: scan-sim-part scan-sim-top checks scan-sim-damage checks-damage
checks: scan-sim-part scan-sim-top
checks-damage: scan-sim-damage
