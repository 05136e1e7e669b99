# Forktail top: synthesis, floorplan and placement

ifndef PLATFORM_DIR
include tools/common.mk
endif

TOP_THREADS ?= 4
TOP_BUILD := build/top
TOP_CONFIG := $(CURDIR)/flow/forktail/config.mk
TOP_WORK := $(CURDIR)/$(TOP_BUILD)/orfs
TOP_RESULTS := $(TOP_WORK)/results/asap7/forktail/base
TOP_NETLIST := $(CURDIR)/$(TOP_BUILD)/synth/forktail.v

# The netlist that floorplan and placement start from; a stand-in may be named for floorplan work
TOP_FLOW_NETLIST ?= $(TOP_NETLIST)

# Partition views from the channel flow, read as a black box at the top
CHANNEL_LEF ?= $(CURDIR)/build/channel/views/read_channel.lef
CHANNEL_SLOW_LIB ?= $(CURDIR)/build/channel/views/read_channel_slow.lib

TOP_RTL := $(sort $(wildcard rtl/top/*.v)) $(sort $(wildcard rtl/cells/*.v))
# Synthesis maps to RVT; repair may move late cells to LVT
TOP_SYNTH_LIBS := $(call asap7_libs,R,SS)
TOP_MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# Flow call; -o keeps make from redoing synthesis on every call
TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) \
	OPENROAD_EXE=$(PNR) NUM_CORES=$(TOP_THREADS) \
	SYNTH_NETLIST_FILES=$(TOP_FLOW_NETLIST) \
	CHANNEL_LEF=$(CHANNEL_LEF) CHANNEL_SLOW_LIB=$(CHANNEL_SLOW_LIB) \
	DONT_USE_CELLS="$(DONT_USE)" \
	-o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

.PHONY: top-synth top-flow-inputs top-floorplan top-place top-placed top-timing top-image top-views top-early

# Synthesize the top with the partitions as black boxes
top-synth: $(TOP_NETLIST)

$(TOP_BUILD)/synth/inputs.stamp: FORCE
	$(call content_stamp,$(TOP_RTL) tools/synth.tcl constraints/forktail.func.sdc $(CHANNEL_SLOW_LIB),$(TOP_SYNTH_LIBS) '$(DONT_USE)')

$(TOP_NETLIST): $(TOP_BUILD)/synth/inputs.stamp
	@echo "synthesis: forktail, partitions as black boxes"
	@mkdir -p $(dir $@)
	TOP=forktail OUT_DIR=$(TOP_BUILD)/synth RTL_FILES="$(TOP_RTL)" SDC=constraints/forktail.func.sdc \
	LIBS="$(TOP_SYNTH_LIBS) $(CHANNEL_SLOW_LIB) $(TOP_MACRO_LIBS)" DONT_USE='$(DONT_USE)' THREADS=$(TOP_THREADS) \
	$(SYNTH) tools/synth.tcl > $(TOP_BUILD)/synth/synth.log 2>&1 || { tail -30 $(TOP_BUILD)/synth/synth.log; exit 1; }
	@grep -E "FLOW-04[0-6]|PROOF-001|^cells|^registers|^area" $(TOP_BUILD)/synth/synth.log || true

# Hand the netlist and constraints to the flow, and drop every later stage when either changed
top-flow-inputs: $(TOP_FLOW_NETLIST)
	@mkdir -p $(TOP_RESULTS)
	@if ! cmp -s $(TOP_FLOW_NETLIST) $(TOP_RESULTS)/1_2_yosys.v || ! cmp -s constraints/forktail.func.sdc $(TOP_RESULTS)/1_2_yosys.sdc; then \
		echo "flow inputs changed: starting from the floorplan"; \
		rm -f $(TOP_RESULTS)/1_synth.* $(TOP_RESULTS)/2_* $(TOP_RESULTS)/3_*; \
		cp $(TOP_FLOW_NETLIST) $(TOP_RESULTS)/1_2_yosys.v; \
		cp constraints/forktail.func.sdc $(TOP_RESULTS)/1_2_yosys.sdc; \
	fi

# Floorplan, macros, pins and grid
top-floorplan: top-flow-inputs
	@echo "floorplan: forktail"
	$(TOP_FLOW) floorplan

# Global placement
top-place: top-floorplan
	@echo "global placement: forktail"
	$(TOP_FLOW) $(TOP_RESULTS)/3_3_place_gp.odb

# Legal placement with setup repair, written as DEF for the early sign-off run
top-placed: top-place
	@echo "detailed placement and setup repair: forktail"
	$(TOP_FLOW) $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc $(TOP_RESULTS)/3_6_place_repair_timing.odb
	PLACED_ODB=$(TOP_RESULTS)/3_6_place_repair_timing.odb PLACED_DEF=$(CURDIR)/$(TOP_BUILD)/forktail.placed.def \
		$(PNR) -exit -no_init flow/forktail/write_def.tcl > $(TOP_BUILD)/write_def.log 2>&1

# Setup and hold at placement, slow corner with derates
top-timing: top-placed
	@echo "timing at placement: forktail"
	TIMING_LIBS="$(SLOW_LIBS) $(CHANNEL_SLOW_LIB) $(TOP_MACRO_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	PLACED_ODB=$(TOP_RESULTS)/3_6_place_repair_timing.odb TIMING_SDC=constraints/forktail.func.sdc \
	CONGESTION_REPORT=$(CURDIR)/$(TOP_BUILD)/congestion.rpt \
		$(PNR) -exit -no_init flow/forktail/report_timing.tcl > $(TOP_BUILD)/timing_placed.log 2>&1
	@grep "^timing:" $(TOP_BUILD)/timing_placed.log

# Layout picture of the placed top
top-image: top-placed
	QT_QPA_PLATFORM=offscreen \
	PICTURE_LEFS="$(TECH_LEF) $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(CHANNEL_LEF)" \
	PICTURE_DEF=$(CURDIR)/$(TOP_BUILD)/forktail.placed.def PICTURE_PNG=$(CURDIR)/$(TOP_BUILD)/forktail.placed.png \
		$(OPENROAD) -exit -no_init flow/forktail/picture.tcl > $(TOP_BUILD)/picture.log 2>&1

# Register-file views for sign-off with their power groups removed, so that the
# specification's 4 mW and 5 mW per file are counted once
TOP_VIEWS := $(TOP_BUILD)/views
top-views: $(TOP_VIEWS)/fakeregfile_64x64.lib $(TOP_VIEWS)/fakeregfile_128x64.lib

$(TOP_VIEWS)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(dir $@)
	awk 'skip { depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (depth <= 0) skip = 0; next } \
	     /internal_power *\( *\) *\{/ { skip = 1; depth = 1; next } \
	     /cell_leakage_power/ { next } { print }' $< > $@
	@echo "views: $@ without power groups"

# Early sign-off of the placed top: constraints, exceptions and taps in every mode and corner
top-early: top-placed top-views
	@echo "early sign-off: forktail"
	$(SIGNOFF) run signoff/forktail.toml --early $(TOP_BUILD)/forktail.placed.def --out build/signoff_early_top \
		> $(TOP_BUILD)/early.log 2>&1; status=$$?; tail -12 $(TOP_BUILD)/early.log; exit $$status
