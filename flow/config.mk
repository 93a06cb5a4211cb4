export DESIGN_NAME = tansy_dpd
export PLATFORM = ihp-sg13g2

PROJECT := $(abspath $(dir $(DESIGN_CONFIG))/..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_1P_256x32_c2_bm_bist

# SOURCES
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT)/constraints/tansy_dpd_func.sdc

# MACROS
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib

# CORNERS
# The SRAM has no -40 C view, so its -55 C view stands in at the fast corner.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
# The area script maps for delay at this period and gives faster logic here than the speed script.
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7407
export SYNTH_HIERARCHICAL = 0
