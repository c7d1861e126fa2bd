# Testbench targets

# The tools include defines four_state_sim as a function of the top module ($(1)) and the sources
# and options ($(2)), which exits nonzero when the bench fails.
four_state_sim ?= $(error four_state_sim is not defined; include the tools make file first)

TB_BUILD ?= build/tb
TB_THREADS ?= 3
TB_RTL_FILES ?= $(wildcard rtl/common/*.sv) $(wildcard rtl/macros/*.sv) $(wildcard sim/*.sv) \
                $(wildcard rtl/part/*.sv) $(wildcard rtl/top/*.sv)
TB_CLASS_FILES = tb/vpmc_model_pkg.sv tb/vpmc_stimulus_pkg.sv
TB_VERILATOR = verilator --binary --timing -j $(TB_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style

.PHONY: tb-model tb-bench tb-power tb-reset tb-four-state

# Check the reference model on its own
tb-model:
	mkdir -p $(TB_BUILD)
	$(TB_VERILATOR) --top-module vpmc_model_tb -Mdir $(TB_BUILD)/model tb/vpmc_model_pkg.sv tb/vpmc_model_tb.sv \
	    > $(TB_BUILD)/model_build.log 2>&1
	$(TB_BUILD)/model/Vvpmc_model_tb | tee $(TB_BUILD)/model.log
	grep -q '^MODEL PASS' $(TB_BUILD)/model.log

# Build the top-level bench and run every entry of the design description. The simulator's own
# report follows the verdict, so its lines (starting with a dash) are skipped.
tb-bench:
	mkdir -p $(TB_BUILD)
	$(TB_VERILATOR) --top-module vpmc_tb -Mdir $(TB_BUILD)/bench $(TB_RTL_FILES) $(TB_CLASS_FILES) tb/vpmc_tb.sv \
	    > $(TB_BUILD)/bench_build.log 2>&1
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
	    > $(TB_BUILD)/runs.txt
	status=0; while read -r run; do \
	    name=$$(echo "$$run" | tr -d '+' | tr ' =' '_-'); \
	    echo "run $$run"; \
	    $(TB_BUILD)/bench/Vvpmc_tb $$run +period_ns=1 > $(TB_BUILD)/$$name.log 2>&1; \
	    grep '^FIGURE' $(TB_BUILD)/$$name.log; \
	    if [ "$$(grep -v '^- ' $(TB_BUILD)/$$name.log | tail -n 1)" = "BENCH PASS" ]; then echo "  pass"; \
	    else echo "  FAIL, see $(TB_BUILD)/$$name.log"; status=1; fi; \
	done < $(TB_BUILD)/runs.txt; exit $$status

# List the top's flops for the power bench
$(TB_BUILD)/vpmc_top_flops.svh: $(TB_RTL_FILES) tb/vpmc_top_flops.py
	mkdir -p $(TB_BUILD)
	yosys -q -p "read_slang --top vpmc --ignore-assertions $(TB_RTL_FILES); hierarchy -top vpmc; proc; flatten; \
	    write_json $(TB_BUILD)/vpmc_elaborated.json" > $(TB_BUILD)/top_flops.log 2>&1
	python3 tb/vpmc_top_flops.py $(TB_BUILD)/vpmc_elaborated.json $@

# Four-state power-down with the partition outputs unknown while clamped
tb-power: $(TB_BUILD)/vpmc_top_flops.svh
	$(call four_state_sim,vpmc_power_tb,-I$(TB_BUILD) $(TB_RTL_FILES) $(TB_CLASS_FILES) tb/vpmc_power_tb.sv) \
	    > $(TB_BUILD)/power.log 2>&1 || { tail -n 20 $(TB_BUILD)/power.log; exit 1; }
	grep -v '^-' $(TB_BUILD)/power.log
	grep -q '^POWER PASS' $(TB_BUILD)/power.log

# Four-state reset: no control output unknown after reset
tb-reset:
	mkdir -p $(TB_BUILD)
	$(call four_state_sim,vpmc_reset_tb,$(TB_RTL_FILES) tb/vpmc_model_pkg.sv tb/vpmc_reset_tb.sv) \
	    > $(TB_BUILD)/reset.log 2>&1 || { tail -n 20 $(TB_BUILD)/reset.log; exit 1; }
	grep -v '^-' $(TB_BUILD)/reset.log
	grep -q '^RESET PASS' $(TB_BUILD)/reset.log

tb-four-state: tb-reset tb-power

# Four-state benches on the final netlists
# The netlists are the ones that the project checks name (TOP_NETLIST and
# PART_NETLIST, or the estimates with CHECK_DATA=estimate), with the same cell
# models. Those are defined after this file is read, so the recipes name them
# and a second make brings the models and estimates up to date.
TB_NETLIST_BUILD ?= $(BUILD)/tb_netlist
TB_NETLIST_FILES = $(CELL_MODELS) $(PART_NETLIST) $(TOP_NETLIST)
TB_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: tb-netlist-inputs tb-power-netlist tb-reset-netlist tb-four-state-netlist tb-power-netlist-damage

# Check the netlists and list the top's flops from its own netlist
tb-netlist-inputs:
	mkdir -p $(TB_NETLIST_BUILD)
	$(TB_MAKE) $(CELL_MODELS) $(ESTIMATED)
	for netlist in $(PART_NETLIST) $(TOP_NETLIST); do \
	    test -s $$netlist || { echo "netlist bench: FAIL no netlist $$netlist"; exit 1; }; \
	    echo "netlist bench: $$netlist of $$(date -r $$netlist '+%F %T')"; \
	done
	python3 tb/vpmc_top_flops.py --netlist $(TOP_NETLIST) $(TB_NETLIST_BUILD)/vpmc_top_flops.svh
	python3 tb/vpmc_part_state.py $(TOP_NETLIST) $(PART_NETLIST) $(TB_NETLIST_BUILD)/vpmc_part_state.svh $(CELL_MODELS)

# Four-state power-down of the netlists with the partition outputs unknown while clamped.
# Every flop and memory word of the partitions is also set unknown, so that the
# partitions come back from the state that a real power-down leaves; with
# TB_PART_STATE=kept they keep it, as in the RTL bench.
TB_PART_STATE ?= lost
ifeq ($(filter lost kept,$(TB_PART_STATE)),)
$(error TB_PART_STATE must be lost or kept)
endif
TB_POWER_DEFINES = $(if $(filter lost,$(TB_PART_STATE)),-DVPMC_PART_STATE)

tb-power-netlist: tb-netlist-inputs
	$(call four_state_sim,vpmc_power_tb,-I$(TB_NETLIST_BUILD) $(TB_POWER_DEFINES) $(TB_NETLIST_FILES) $(TB_CLASS_FILES) \
	    tb/vpmc_power_tb.sv) \
	    > $(TB_NETLIST_BUILD)/power.log 2>&1 || { grep -v '^-' $(TB_NETLIST_BUILD)/power.log | tail -n 40; exit 1; }
	grep -v '^-' $(TB_NETLIST_BUILD)/power.log
	grep -q '^POWER PASS' $(TB_NETLIST_BUILD)/power.log

# Four-state reset of the netlists: no control output unknown after reset
tb-reset-netlist: tb-netlist-inputs
	$(call four_state_sim,vpmc_reset_tb,$(TB_NETLIST_FILES) tb/vpmc_model_pkg.sv tb/vpmc_reset_tb.sv) \
	    > $(TB_NETLIST_BUILD)/reset.log 2>&1 || { grep -v '^-' $(TB_NETLIST_BUILD)/reset.log | tail -n 40; exit 1; }
	grep -v '^-' $(TB_NETLIST_BUILD)/reset.log
	grep -q '^RESET PASS' $(TB_NETLIST_BUILD)/reset.log

tb-four-state-netlist: tb-reset-netlist tb-power-netlist

# Fail the power bench on a top netlist with one clamp left open
TB_DAMAGE_CLAMP ?= u_clamp.g_part_idle[1].u_cell.u_and
TB_DAMAGE_BUILD = $(TB_NETLIST_BUILD)/damage

tb-power-netlist-damage:
	mkdir -p $(TB_DAMAGE_BUILD)
	INPUT_NETLIST=$(TOP_NETLIST) OUTPUT_NETLIST=$(TB_DAMAGE_BUILD)/vpmc.v CLAMP='$(TB_DAMAGE_CLAMP)' \
	    tclsh tests/faults/clamp_damage.tcl
	! $(TB_MAKE) tb-power-netlist TOP_NETLIST=$(TB_DAMAGE_BUILD)/vpmc.v TB_NETLIST_BUILD=$(TB_DAMAGE_BUILD) \
	    > $(TB_DAMAGE_BUILD)/make.log 2>&1
	grep -F 'while clamped: top flop u_pwr_seq.idle_seen[1]' $(TB_DAMAGE_BUILD)/power.log
	@echo "tb-power-netlist-damage: the power bench fails on a clamp left open"
