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
