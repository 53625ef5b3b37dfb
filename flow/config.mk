export PLATFORM    = asap7
export DESIGN_NAME = ksip

# SOURCES
export VERILOG_FILES       = $(sort $(wildcard $(DESIGN_DIR)/../rtl/*.sv))
export SDC_FILE            = $(DESIGN_DIR)/../constraints/ksip_flow.sdc
export SYNTH_HDL_FRONTEND  = slang

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# SYNTHESIS
# The platform maps at the fast corner unless told otherwise.
export CORNER                 = WC
export ASAP7_USE_VT           = LVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1000
# The stock full and half adder map gives slow carry chains at this size, and yosys's own early
# abc pass only gets in the way of the liberty mapping that follows.
export ADDER_MAP_FILE :=
export SYNTH_ARGS     = -noabc
export ABC_AREA       = 0
