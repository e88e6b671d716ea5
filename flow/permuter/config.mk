export PLATFORM = asap7
export DESIGN_NAME = permuter
export DESIGN_NICKNAME = permuter

export VERILOG_FILES = $(SYNTH_FILES)
export SDC_FILE = $(SYNTH_SDC)
export SYNTH_HDL_FRONTEND = slang

# the partition is hardened on its own; landing buffers are kit macros
export SYNTH_BLACKBOXES = link_port
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# abc maps for the core clock; the SDC sets its period through a variable
export ABC_CLOCK_PERIOD_IN_PS = 909
