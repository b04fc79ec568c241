export DESIGN_NAME = ucidmx
export PLATFORM = asap7

# sources
export PROJECT_DIR ?= $(realpath $(dir $(DESIGN_CONFIG))/..)
export RTL_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc
export SYNTH_HDL_FRONTEND = slang

# memories
export MACRO_NAMES = fakeram7_256x256 fakeram_256x128 fakeram7_256x32 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

# synthesis
# The slow corner maps the logic. LVT comes first, so flops and clock
# buffers are LVT, and SLVT is left for the paths that need it.
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_HIERARCHICAL = 0
