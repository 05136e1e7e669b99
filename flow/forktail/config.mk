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
CHANNEL_FAST_LIB ?= $(CHANNEL_VIEWS)/read_channel_fast.lib
CHANNEL_GDS ?= $(FORKTAIL_ROOT)/build/channel/orfs/results/asap7/read_channel/base/6_final.gds
REGISTER_FILE_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export CORNER = WC
export CORNERS = slow fast
export ASAP7_USE_VT = RVT LVT
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(CHANNEL_SLOW_LIB) $(REGISTER_FILE_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(CHANNEL_FAST_LIB) $(REGISTER_FILE_LIBS)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(CHANNEL_LEF)
export ADDITIONAL_LIBS = $(CHANNEL_SLOW_LIB) \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_GDS = $(CHANNEL_GDS)

# The register files ship no layout, so the GDS merge must accept them empty
export GDS_ALLOW_EMPTY = fake.*

# Synthesis
export SYNTH_NETLIST_FILES ?= $(FORKTAIL_ROOT)/build/top/synth/forktail.v
export SDC_FILE = $(FORKTAIL_ROOT)/constraints/forktail.func.sdc

# Floorplan
# The outline is an L of 448 x 123 um with a 112 x 41 um notch (a quarter of the width by a
# third of the height) at the south-east corner, sized from the placed partition (99.36 x 49.68 um).
# Beside the notch, 336 um holds channels 0 to 2 with 9.48 um between them and at either end.
# Channel 3 stands at the west end of the notch's 112 um north edge, 9.48 um east of channel 2,
# because the two overlap in height by 8.64 um beside the notch corner.
# The west column stacks the core margin (1.08 um), the PHY port buffers (3.24 um), a partition,
# the scoreboard row (33.6 um) and the queue files (28 um), with keep-outs between, in 123 um.
# The core stands 1.08 um (four rows) inside the die, so pins on the die edge stay clear of the grid.
export DIE_AREA = 0 0 336 0 336 41 448 41 448 123 0 123
export CORE_AREA = 1.08 1.08 334.92 1.08 334.92 42.08 446.92 42.08 446.92 121.92 1.08 121.92
export MACRO_PLACEMENT_TCL = $(FORKTAIL_FLOW)/floorplan.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(FORKTAIL_FLOW)/pdn.tcl
export POST_FLOORPLAN_TCL = $(FORKTAIL_ROOT)/flow/read_channel/scan_insert.tcl

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FORKTAIL_FLOW)/scan_stitch.tcl
export PLACE_DENSITY = 0.50
export PRE_RESIZE_TCL = $(FORKTAIL_FLOW)/scan_enable_release.tcl
# Global placement keeps no repair of its own, because its buffers would join no unit region
# and stand outside them. The regions are dropped before legalization for the same reason.
export GPL_KEEP_OVERFLOW = 0
export PRE_DETAIL_PLACE_TCL = $(FORKTAIL_FLOW)/region_release.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export TNS_END_PERCENT = 100
export SKIP_REPORT_METRICS = 1

# Clock tree
export PRE_CTS_TCL = $(FORKTAIL_FLOW)/clock_prepare.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FORKTAIL_FLOW)/cts_repair.tcl
export FORKTAIL_CONSTRAINTS = $(SDC_FILE)

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(FORKTAIL_FLOW)/route_layers.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion

# Detailed route
export POST_DETAIL_ROUTE_TCL = $(FORKTAIL_FLOW)/route_keep.tcl

# Repair margins at the slow and fast corners
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10

# Reports
export PRE_FINAL_REPORT_TCL = $(FORKTAIL_FLOW)/layer_rc.tcl
