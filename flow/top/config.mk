# Engine top, ORFS synthesis
TOP_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)

export PLATFORM = asap7
export DESIGN_NAME = cse_top
export DESIGN_NICKNAME = cse_top

# Sources
# cse_tile stays a black box, read as a port-only stub made from its RTL.
TILE_STUB ?= $(TOP_ROOT)/build/top/cse_tile_stub.v
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(TOP_ROOT)/rtl/common/cse_pkg.sv \
                       $(TOP_ROOT)/rtl/common/cse_tables_pkg.sv \
                       $(filter-out %/cse_pkg.sv %/cse_tables_pkg.sv,$(sort $(wildcard $(TOP_ROOT)/rtl/common/*.sv))) \
                       $(sort $(wildcard $(TOP_ROOT)/rtl/top/*.sv)) \
                       $(TILE_STUB)
export SYNTH_BLACKBOXES = cse_tile
export SDC_FILE = $(TOP_ROOT)/constraints/cse_top_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 943

# Macros
PLATFORM_HOME = $(FLOW_HOME)/platforms/asap7
TILE_LEF ?=
TILE_LIB_SLOW ?=
export ADDITIONAL_LEFS = $(PLATFORM_HOME)/lef/fakeram7_256x32.lef \
                         $(PLATFORM_HOME)/lef/fakeram_256x64.lef \
                         $(TILE_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_HOME)/lib/NLDM/fakeram7_256x32.lib \
                         $(PLATFORM_HOME)/lib/NLDM/fakeram_256x64.lib \
                         $(TILE_LIB_SLOW)

# The routed tile's layout, merged into the top's GDS
TILE_GDS ?=
export ADDITIONAL_GDS = $(TILE_GDS)

# Library
# Same choices as the tile: mapped at the slow corner to LVT alone (the
# SLVT cells are barred in the dont-use list), SLVT for timing repair.
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT

# Mapping
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Register names: arrays mapped to one flip-flop per element and state
# machines left in their RTL encoding, so the netlist compares with the RTL
# register by register.
export SYNTH_CANONICALIZE_TCL = $(TOP_ROOT)/flow/common/synth_registers.tcl

# Keep every module, so that instance names carry their hierarchy and the
# floorplan and constraints can find units and synchronizers by name.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Signal routing on M1 to M7; M8 and M9 carry the supply mesh alone.
export MAX_ROUTING_LAYER = M7
