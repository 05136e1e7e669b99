# Channel partition flow settings

export DESIGN_NAME = read_channel
export DESIGN_NICKNAME = read_channel
export PLATFORM = asap7
export VERILOG_FILES = $(wildcard rtl/channel/*.v) rtl/cells/clock_gate.v rtl/cells/clock_mux.v rtl/cells/sync_cell.v rtl/cells/reset_sync.v
export SDC_FILE = constraints/read_channel.func.sdc

# Libraries and corners
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# Floorplan
export CORE_UTILIZATION = 56
export CORE_ASPECT_RATIO = 0.5
export CORE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = flow/read_channel/floorplan.tcl
export POST_FLOORPLAN_TCL = flow/read_channel/scan_insert.tcl
export PDN_TCL = flow/read_channel/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M5
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = flow/read_channel/regions.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/read_channel/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = flow/read_channel/pin_order.tcl
export DONT_BUFFER_PORTS = 1
export PRE_GLOBAL_PLACE_TCL = flow/read_channel/port_buffers.tcl
export POST_GLOBAL_PLACE_TCL = flow/read_channel/port_buffers_release.tcl
export PLACE_DENSITY = 0.66
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export SKIP_REPORT_METRICS = 1

# Clock tree
export PRE_CTS_TCL = flow/read_channel/clock_wires.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/read_channel/cts_repair.tcl
export CHANNEL_CONSTRAINTS = $(SDC_FILE)

# Repair margins at the slow and fast corners. Routing takes about 4 ps of
# hold from the global-route estimate, and flat timing of the top reads hold
# inside a partition another 4 to 6 ps worse than the partition alone.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 15
