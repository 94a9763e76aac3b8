export DESIGN_NAME     = whinchat_fbd
export DESIGN_NICKNAME = whinchat_fbd
export PLATFORM        = asap7

# project root comes from Makefile.flow, since ORFS runs in its own folder
# a build that names its own file list (SYNTH_FILES, from its design description) gets it in
# that order, and every other build gets every file in rtl/
export VERILOG_FILES = $(if $(SYNTH_FILES),$(SYNTH_FILES),$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.v $(PROJECT_ROOT)/rtl/*.sv)))
export SDC_FILE      = $(FUNC_SDC)

export VERILOG_TOP_PARAMS = $(if $(WAYS),WAYS $(WAYS))

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# synthesis for speed
export CORNER         = WC
export ASAP7_USE_VT   = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_AREA       = 0

# later stages are the project's own scripts
export MAX_ROUTING_LAYER = M7
export SKIP_REPORT_METRICS = 1
