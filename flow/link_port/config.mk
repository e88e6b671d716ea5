export PLATFORM = asap7
export DESIGN_NAME = link_port
export DESIGN_NICKNAME = link_port

export VERILOG_FILES = $(SYNTH_FILES)
export SDC_FILE = $(SYNTH_SDC)
export SYNTH_HDL_FRONTEND = slang

# send buffers are black boxes here, timed by the kit's typical view
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
# the keystream lookup stays logic after the block counter: with a read
# register pulled into it, the 93 keystream columns became unnamed flops that
# no longer match the lane's first pipeline stage
export SYNTH_ARGS = -noabc -nordff

# abc maps for the core clock; the SDC sets its period through a variable
export ABC_CLOCK_PERIOD_IN_PS = 909
