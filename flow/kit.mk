# ASAP7 views

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR = $(PLATFORM_DIR)/lef

# Threshold flavours, the first giving flops, clock gates and taps
VT_FLAVOURS = RVT LVT SLVT
vt_tag = $(patsubst %VT,%,$(1))

# Slow, typical and fast corners of the standard cells
cell_libs = $(foreach vt,$(VT_FLAVOURS),\
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
export LIBS_SLOW = $(strip $(call cell_libs,SS))
export LIBS_TYPICAL = $(strip $(call cell_libs,TT))
export LIBS_FAST = $(strip $(call cell_libs,FF))

export TECH_LEF = $(LEF_DIR)/asap7_tech_1x_201209.lef
export SC_LEFS = $(foreach vt,$(VT_FLAVOURS),$(LEF_DIR)/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)

# SRAM macros, with one typical view each
MACROS = fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64
export MACRO_LEFS = $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)
export MACRO_LIBS = $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

# Cells kept out of the netlist: weak drives that crowd the pins, flops
# without a scan twin, latches, and the scan flops that replace DFFHQN later
export PNR_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*
export SYNTH_DONT_USE = $(PNR_DONT_USE) SDF*
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R
export TAP_CELL = TAPCELL_ASAP7_75t_R

# Port budgets are counted by the sign-off command's helper
export SIGNOFF_SDC_DIR = /opt/signoff
