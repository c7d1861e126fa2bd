# Tool commands

# Threads for every tool run
THREADS ?= 8

# Synthesis: the script reads its inputs from the environment
SYNTH = gatesyn tools/synth.tcl

# Place-and-route shell, running one stage script and exiting
PNR = laypnr -exit

# Simulator, compiling and running a file list
SIM = poppy sim

# Four-state run of one bench top ($(1)) over its sources and options ($(2))
four_state_sim = $(SIM) --threads 3 --build-threads 3 --timescale 1ns/1ps --top $(1) $(2)

# Equivalence checker, running one job file
EQUIV = eqcheck --config

# Log check after each layout stage
PNR_LOG_CHECK = tools/pnr_log_check.sh

TOOL_VERSIONS = gatesyn --version; laypnr -version; poppy --version; eqcheck --version

# Settings of the place-and-route tool that plain OpenROAD lacks
export PNR_SETTINGS = tools/pnr_settings.tcl

# Setup repair options of the crosstalk ECO that plain OpenROAD lacks
export SI_PNR_SETTINGS = tools/si_repair.tcl

# Timer settings of the flat checks, which run in the layout tool
export FLAT_TIMER_SETTINGS = tools/timer_settings.tcl

# Equivalence of a layout netlist with the RTL: LEVEL NETLIST FOLDER "RTL" "BLACK BOXES" "CLOCKS"
EQUIV_RUN = tools/equiv.sh

# Log check after synthesis
SYNTH_LOG_CHECK = tools/synth_log_check.sh
