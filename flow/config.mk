# Manaslu-WENC flow settings

WENC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
WENC_RTL ?= $(WENC_ROOT)/rtl

# design
export PLATFORM = asap7
export DESIGN_NAME = wenc
export VERILOG_FILES = $(WENC_RTL)/wenc_pkg.sv $(filter-out %/wenc_pkg.sv,$(sort $(wildcard $(WENC_RTL)/*.sv)))
export SDC_FILE = $(WENC_ROOT)/constraints/wenc_flow.sdc

# SRAM views, read where the platform keeps them
export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef \
                         $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x34.lef
export ADDITIONAL_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib \
                         $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x34.lib

# libraries
# Map at the slow corner, where setup is signed off. LVT comes first, so that the tie cells and
# buffers that synthesis adds are LVT. RVT and SLVT are read for the logic and for repair.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# synthesis
export SYNTH_HDL_FRONTEND = slang
# The accumulator update unrolls 256 x INFO_BITS_PER_CYCLE iterations, past slang's default limit
# of 4,000 at 16 bits per cycle.
export SYNTH_SLANG_ARGS = --unroll-limit=16384
export SYNTH_SCRIPT = $(WENC_ROOT)/flow/synth.tcl
# Flops come from the LVT sequential library alone.
export DFF_LIB_FILE = $(firstword $(WC_NLDM_DFF_LIB_FILE))

# routing
# Signals stay on M7 and below, because M8 and M9 carry only the power grid.
export MAX_ROUTING_LAYER = M7
