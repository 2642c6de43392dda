# Adwa-ACQ synthesis settings for OpenROAD-flow-scripts

export DESIGN_NAME = adwa_acq
export PLATFORM = ihp-sg13g2

# Sources and constraints, from the top Makefile
export VERILOG_FILES = $(ADWA_RTL_FILES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(ADWA_ROOT)/constraints/adwa_acq_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 8138

# SRAM views
ADWA_SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
ADWA_SRAM_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
ADWA_SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(ADWA_SRAMS),$(ADWA_SRAM_LEF)/$(m).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(ADWA_SRAMS),$(ADWA_SRAM_LIB)/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(ADWA_SRAMS),$(ADWA_SRAM_LIB)/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(ADWA_SRAMS),$(ADWA_SRAM_LIB)/$(m)_typ_1p20V_25C.lib)
export CORNERS = slow fast

# Synthesis
# The slow corner maps the logic, so that ABC sizes for the corner that sets the clock.
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export SYNTH_SCRIPT = $(ADWA_ROOT)/flow/synth.tcl
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 200
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export CLOCK_GATE_CELL = sg13g2_slgcp_1
export CLOCK_GATE_MIN_FLOPS = 4
