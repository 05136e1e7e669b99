# Forktail top flow settings

FORKTAIL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FORKTAIL_FLOW := $(FORKTAIL_ROOT)/flow/forktail

export DESIGN_NAME = forktail
export DESIGN_NICKNAME = forktail
export PLATFORM = asap7

# Libraries
CHANNEL_VIEWS ?= $(FORKTAIL_ROOT)/build/channel/views
CHANNEL_LEF ?= $(CHANNEL_VIEWS)/read_channel.lef
CHANNEL_SLOW_LIB ?= $(CHANNEL_VIEWS)/read_channel_slow.lib
export CORNER = WC
export ASAP7_USE_VT = RVT LVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(CHANNEL_LEF)
export ADDITIONAL_LIBS = $(CHANNEL_SLOW_LIB) \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Synthesis
export SYNTH_NETLIST_FILES ?= $(FORKTAIL_ROOT)/build/top/synth/forktail.v
export SDC_FILE = $(FORKTAIL_ROOT)/constraints/forktail.func.sdc

# Floorplan
# The outline is an L of 448 x 123 um with a 112 x 41 um notch (a quarter of the width by a
# third of the height) at the south-east corner, sized from the placed partition (99.36 x 49.68 um).
# Beside the notch, 336 um holds channels 0 to 2 with 9.48 um between them and at either end.
# The notch's 112 um north edge holds channel 3 with 6.3 um to spare on each side.
# The west column stacks the core margin (1.08 um), the PHY port buffers (3.24 um), a partition,
# the scoreboard row (33.6 um) and the queue files (28 um), with keep-outs between, in 123 um.
# The core stands 1.08 um (four rows) inside the die, so pins on the die edge stay clear of the grid.
export DIE_AREA = 0 0 336 0 336 41 448 41 448 123 0 123
export CORE_AREA = 1.08 1.08 334.92 1.08 334.92 42.08 446.92 42.08 446.92 121.92 1.08 121.92
export MACRO_PLACEMENT_TCL = $(FORKTAIL_FLOW)/floorplan.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(FORKTAIL_FLOW)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.50
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export TNS_END_PERCENT = 100

# Reports
export PRE_FINAL_REPORT_TCL = $(FORKTAIL_FLOW)/layer_rc.tcl
