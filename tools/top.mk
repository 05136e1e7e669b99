# Forktail top build

ifndef PLATFORM_DIR
include tools/common.mk
endif

TOP_THREADS ?= $(THREADS)
TOP_BUILD := build/top
TOP_CONFIG := flow/forktail/config.mk
TOP_WORK := $(CURDIR)/$(TOP_BUILD)/orfs
TOP_RESULTS := $(TOP_WORK)/results/asap7/forktail/base
TOP_LOGS := $(TOP_WORK)/logs/asap7/forktail/base
TOP_STAMPS := $(TOP_BUILD)/stamps
TOP_NETLIST := $(CURDIR)/$(TOP_BUILD)/synth/forktail.v
TOP_SDC := constraints/forktail.func.sdc

# The netlist that the layout starts from; a stand-in may be named for floorplan work
TOP_FLOW_NETLIST ?= $(TOP_NETLIST)

# Partition views and layout from the channel flow, read as a hard block at the top
CHANNEL_VIEWS ?= $(CURDIR)/build/channel/views
CHANNEL_LEF ?= $(CHANNEL_VIEWS)/read_channel.lef
CHANNEL_SLOW_LIB ?= $(CHANNEL_VIEWS)/read_channel_slow.lib
CHANNEL_FAST_LIB ?= $(CHANNEL_VIEWS)/read_channel_fast.lib
CHANNEL_GDS ?= $(CURDIR)/build/channel/orfs/results/$(PLATFORM)/read_channel/base/6_final.gds
CHANNEL_VIEW_FILES := $(CHANNEL_LEF) $(CHANNEL_SLOW_LIB) $(CHANNEL_FAST_LIB) $(CHANNEL_GDS)

TOP_RTL := $(sort $(wildcard rtl/top/*.v)) $(sort $(wildcard rtl/cells/*.v))
# Synthesis maps to RVT; repair may move late cells to LVT
TOP_SYNTH_LIBS := $(call asap7_libs,R,SS)
TOP_MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
TOP_MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# Clock tree options of the layout tool. -max_skew bounds the skew, which the
# tree builder otherwise spends on data paths, and the tree is built of LVT buffers.
TOP_CTS_BUFFERS := BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f BUFx24
TOP_CTS_ARGS := -sink_clustering_enable -repair_clock_nets -max_skew 50 \
	-buf_list {$(foreach cell,$(TOP_CTS_BUFFERS),$(cell)_ASAP7_75t_L)}

# The repair's own crosstalk buffering is turned off once after global placement
TOP_NOISE := tools/top_noise.tcl

# The platform sets DONT_USE_CELLS itself, so only make's command line can replace it
top_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) \
	OPENROAD_EXE=$(PNR) NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS='$(DONT_USE)' \
	SYNTH_NETLIST_FILES=$(TOP_FLOW_NETLIST) CTS_ARGS='$(TOP_CTS_ARGS)' POST_GLOBAL_PLACE_TCL=$(CURDIR)/$(TOP_NOISE) \
	CHANNEL_LEF=$(CHANNEL_LEF) CHANNEL_SLOW_LIB=$(CHANNEL_SLOW_LIB) \
	CHANNEL_FAST_LIB=$(CHANNEL_FAST_LIB) CHANNEL_GDS=$(CHANNEL_GDS)

# Settings that each stage reads; hook files among them count by content
top_db_settings := DESIGN_NAME PLATFORM SDC_FILE ASAP7_USE_VT CORNER CORNERS SLOW_LIB_FILES FAST_LIB_FILES \
	ADDITIONAL_LEFS ADDITIONAL_LIBS
top_floorplan_settings := DIE_AREA CORE_AREA MACRO_PLACEMENT_TCL MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y \
	PDN_TCL POST_FLOORPLAN_TCL MIN_ROUTING_LAYER MAX_ROUTING_LAYER
top_place_gp_settings := POST_GLOBAL_PLACE_SKIP_IO_TCL PLACE_DENSITY GPL_KEEP_OVERFLOW
top_place_settings := TNS_END_PERCENT PLACE_DENSITY PRE_RESIZE_TCL PRE_DETAIL_PLACE_TCL
top_cts_settings := PRE_CTS_TCL SKIP_CTS_REPAIR_TIMING POST_CTS_TCL FORKTAIL_CONSTRAINTS \
	HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN
top_grt_settings := PRE_GLOBAL_ROUTE_TCL GLOBAL_ROUTE_ARGS SKIP_INCREMENTAL_REPAIR HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN MAX_ROUTING_LAYER
top_route_settings := POST_DETAIL_ROUTE_TCL MAX_ROUTING_LAYER
top_final_settings := PRE_FINAL_REPORT_TCL ADDITIONAL_GDS GDS_ALLOW_EMPTY
top_empty :=
top_space := $(top_empty) $(top_empty)
top_values = $(shell grep -E '^export ($(subst $(top_space),|,$(strip $(1)))) ' $(TOP_CONFIG) | \
	sed -e 's|$$(FORKTAIL_FLOW)|flow/forktail|g' -e 's|$$(FORKTAIL_ROOT)/||g' | tr -d '$$()')
top_hooks = $(filter %.tcl,$(call top_values,$(1)))

.PHONY: top-synth top-floorplan top-place top-placed top-timing top-image top-views top-early \
	top-cts top-cts-report top-grt top-route top-eco top-final top-final-report top-final-image top-signoff \
	top-signoff-timing clean-top

top-synth: $(TOP_STAMPS)/synth.done
top-floorplan: $(TOP_STAMPS)/floorplan.done
top-place: $(TOP_STAMPS)/place_gp.done
top-cts: $(TOP_STAMPS)/cts.done
top-grt: $(TOP_STAMPS)/grt.done
top-route: $(TOP_STAMPS)/route.done
top-eco: $(TOP_STAMPS)/eco.done
top-final: $(TOP_STAMPS)/final.done

# Synthesis with the partitions as black boxes, each unit's cells named under its instance
$(TOP_STAMPS)/synth.sum: FORCE
	$(call content_stamp,$(TOP_RTL) tools/synth.tcl $(TOP_SDC) $(CHANNEL_SLOW_LIB),$(TOP_SYNTH_LIBS) '$(DONT_USE)')

$(TOP_STAMPS)/synth.done: $(TOP_STAMPS)/synth.sum
	@echo "synthesis: forktail, partitions as black boxes"
	@mkdir -p $(TOP_BUILD)/synth
	TOP=forktail OUT_DIR=$(TOP_BUILD)/synth RTL_FILES="$(TOP_RTL)" SDC=$(TOP_SDC) KEEP_UNITS=1 \
	LIBS="$(TOP_SYNTH_LIBS) $(CHANNEL_SLOW_LIB) $(TOP_MACRO_LIBS)" DONT_USE='$(DONT_USE)' THREADS=$(TOP_THREADS) \
	$(SYNTH) tools/synth.tcl > $(TOP_BUILD)/synth/synth.log 2>&1 || { tail -30 $(TOP_BUILD)/synth/synth.log; exit 1; }
	@grep -E "FLOW-04[0-6]|PROOF-001|^cells|^registers|^area" $(TOP_BUILD)/synth/synth.log || true
	@awk '$$3 ~ /_ASAP7_/ && $$3 !~ /^(BUF|TIE)/ { logic += $$1 } END { print "synthesis: " logic " logic cells without buffers, ties and macros" }' \
		$(TOP_BUILD)/synth/cells.txt
	@touch $@

# Netlist into the layout database
$(TOP_STAMPS)/db.sum: $(TOP_STAMPS)/synth.done FORCE
	$(call content_stamp,$(TOP_FLOW_NETLIST) $(TOP_SDC) $(CHANNEL_VIEW_FILES),$(call top_values,$(top_db_settings)) '$(DONT_USE)')

$(TOP_STAMPS)/db.done: $(TOP_STAMPS)/db.sum
	@mkdir -p $(TOP_RESULTS)
	cp $(TOP_FLOW_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(top_orfs) do-1_synth
	@touch $@

# Floorplan, macros, pins, scan swap and grid
$(TOP_STAMPS)/floorplan.sum: $(TOP_STAMPS)/db.done FORCE
	$(call content_stamp,$(TOP_STAMPS)/db.sum flow/forktail/pins.tcl $(call top_hooks,$(top_floorplan_settings)),$(call top_values,$(top_floorplan_settings)))

$(TOP_STAMPS)/floorplan.done: $(TOP_STAMPS)/floorplan.sum $(TOP_STAMPS)/db.done
	@echo "floorplan: forktail"
	$(top_orfs) do-floorplan
	@touch $@

# First placement, scan stitch and global placement
$(TOP_STAMPS)/place_gp.sum: $(TOP_STAMPS)/floorplan.done FORCE
	$(call content_stamp,$(TOP_STAMPS)/floorplan.sum $(call top_hooks,$(top_place_gp_settings)) $(TOP_NOISE),$(call top_values,$(top_place_gp_settings)))

$(TOP_STAMPS)/place_gp.done: $(TOP_STAMPS)/place_gp.sum $(TOP_STAMPS)/floorplan.done
	@echo "global placement: forktail"
	$(top_orfs) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	@grep "^scan_stitch:" $(TOP_LOGS)/3_1_place_gp_skip_io.log || true
	@touch $@

# Port buffers, repair and detailed placement
$(TOP_STAMPS)/place.sum: $(TOP_STAMPS)/place_gp.done FORCE
	$(call content_stamp,$(TOP_STAMPS)/place_gp.sum $(call top_hooks,$(top_place_settings)),$(call top_values,$(top_place_settings)))

$(TOP_STAMPS)/place.done: $(TOP_STAMPS)/place.sum $(TOP_STAMPS)/place_gp.done
	@echo "detailed placement: forktail"
	$(top_orfs) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	@touch $@

# Placed top as DEF, after the flow's setup repair, for the early sign-off run
top-placed: $(TOP_BUILD)/forktail.placed.def

$(TOP_BUILD)/forktail.placed.def: $(TOP_STAMPS)/place.done
	$(top_orfs) $(TOP_RESULTS)/3_6_place_repair_timing.odb
	PLACED_ODB=$(TOP_RESULTS)/3_6_place_repair_timing.odb PLACED_DEF=$(CURDIR)/$@ \
		$(PNR) -exit -no_init flow/forktail/write_def.tcl > $(TOP_BUILD)/write_def.log 2>&1

# Setup at placement, slow corner with derates
top-timing: top-placed
	@echo "timing at placement: forktail"
	TIMING_LIBS="$(SLOW_LIBS) $(CHANNEL_SLOW_LIB) $(TOP_MACRO_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	PLACED_ODB=$(TOP_RESULTS)/3_6_place_repair_timing.odb TIMING_SDC=$(TOP_SDC) \
	CONGESTION_REPORT=$(CURDIR)/$(TOP_BUILD)/congestion.rpt \
		$(PNR) -exit -no_init flow/forktail/report_timing.tcl > $(TOP_BUILD)/timing_placed.log 2>&1
	@grep "^timing:" $(TOP_BUILD)/timing_placed.log

# Layout picture of the placed top
top-image: top-placed
	QT_QPA_PLATFORM=offscreen \
	PICTURE_LEFS="$(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS) $(CHANNEL_LEF)" \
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

# Clock tree, macro clock offsets, then setup and hold repair at both corners
$(TOP_STAMPS)/cts.sum: $(TOP_STAMPS)/place.done FORCE
	$(call content_stamp,$(TOP_STAMPS)/place.sum $(call top_hooks,$(top_cts_settings)),$(call top_values,$(top_cts_settings)) '$(TOP_CTS_ARGS)')

$(TOP_STAMPS)/cts.done: $(TOP_STAMPS)/cts.sum $(TOP_STAMPS)/place.done
	@echo "clock tree: forktail"
	$(top_orfs) do-cts
	@grep -E "^(clock_prepare|cts_repair):|^worst slack|^tns" $(TOP_LOGS)/4_1_cts.log || true
	@touch $@

# Global route and the repair on its parasitics
$(TOP_STAMPS)/grt.sum: $(TOP_STAMPS)/cts.done FORCE
	$(call content_stamp,$(TOP_STAMPS)/cts.sum $(call top_hooks,$(top_grt_settings)),$(call top_values,$(top_grt_settings)))

$(TOP_STAMPS)/grt.done: $(TOP_STAMPS)/grt.sum $(TOP_STAMPS)/cts.done
	@echo "global route: forktail"
	$(top_orfs) do-5_1_grt
	@grep -E "GRT-0096|GRT-0101|overflow" $(TOP_LOGS)/5_1_grt.log | tail -4 || true
	@touch $@

# Detailed route and filler cells
$(TOP_STAMPS)/route.sum: $(TOP_STAMPS)/grt.done FORCE
	$(call content_stamp,$(TOP_STAMPS)/grt.sum $(call top_hooks,$(top_route_settings)),$(call top_values,$(top_route_settings)))

$(TOP_STAMPS)/route.done: $(TOP_STAMPS)/route.sum $(TOP_STAMPS)/grt.done
	@echo "detailed route: forktail"
	$(top_orfs) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	@grep -E "DRT-0199|Total wire length =|Number of violations" $(TOP_LOGS)/5_2_route.log | tail -3 || true
	cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_4_routed.odb
	@touch $@

# Setup ECO on the routed database, which the final stage then reads as 5_route.odb
top_eco_settings :=
$(TOP_STAMPS)/eco.sum: $(TOP_STAMPS)/route.done FORCE
	$(call content_stamp,$(TOP_STAMPS)/route.sum flow/forktail/eco.tcl,$(call top_values,$(top_eco_settings)))

$(TOP_STAMPS)/eco.done: $(TOP_STAMPS)/eco.sum $(TOP_STAMPS)/route.done
	@echo "eco: forktail"
	$(top_orfs) run RUN_SCRIPT=$(CURDIR)/flow/forktail/eco.tcl RUN_LOG_NAME_STEM=5_4_eco > /dev/null
	@grep -E "^eco:|^worst slack|^tns|Number of violations" $(TOP_LOGS)/5_4_eco.log | tail -12 || true
	@touch $@

# Final database, extraction, GDS merged with the partitions, and the DEF for sign-off
$(TOP_STAMPS)/final.sum: $(TOP_STAMPS)/eco.done FORCE
	$(call content_stamp,$(TOP_STAMPS)/eco.sum $(call top_hooks,$(top_final_settings)),$(call top_values,$(top_final_settings)))

$(TOP_STAMPS)/final.done: $(TOP_STAMPS)/final.sum $(TOP_STAMPS)/eco.done
	@echo "final: forktail"
	$(top_orfs) do-finish
	$(top_orfs) do-gds
	@touch $@

# Timing and clock figures at each corner in its own session, from the committed constraints.
# The partition's own core clock insertion comes from its routed report.
top_report = $(foreach corner,slow:SS fast:FF,\
	CORNER=$(word 1,$(subst :, ,$(corner))) \
	LIBS="$(call asap7_libs,R,$(word 2,$(subst :, ,$(corner)))) $(call asap7_libs,L,$(word 2,$(subst :, ,$(corner)))) $(CHANNEL_VIEWS)/read_channel_$(word 1,$(subst :, ,$(corner))).lib $(TOP_MACRO_LIBS)" \
	PARTITION_REPORT=build/channel/reports/final_$(word 1,$(subst :, ,$(corner))).txt \
	DATABASE=$(1) SPEF=$(2) SDC=$(TOP_SDC) STAGE=$(3) PLATFORM_DIR=$(PLATFORM_DIR) \
	REPORT=$(TOP_BUILD)/reports/$(3)_$(word 1,$(subst :, ,$(corner))).txt \
	$(PNR) -exit flow/forktail/report_stage.tcl > $(TOP_BUILD)/reports/$(3)_$(word 1,$(subst :, ,$(corner))).log 2>&1 || exit 1; \
	grep -E "^report_stage: |^Design area" $(TOP_BUILD)/reports/$(3)_$(word 1,$(subst :, ,$(corner))).log;)

top-cts-report: $(TOP_STAMPS)/cts.done flow/forktail/report_stage.tcl
	@mkdir -p $(TOP_BUILD)/reports
	@$(call top_report,$(TOP_RESULTS)/4_cts.odb,,cts)

top-final-report: $(TOP_STAMPS)/final.done flow/forktail/report_stage.tcl
	@mkdir -p $(TOP_BUILD)/reports
	@$(call top_report,$(TOP_RESULTS)/6_final.odb,$(TOP_RESULTS)/6_final.spef,final)

# Layout picture of the routed top, full size and small
top-final-image: $(TOP_BUILD)/final.png

$(TOP_BUILD)/final.png: $(TOP_STAMPS)/final.done flow/forktail/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS) $(CHANNEL_LEF)" \
	PICTURE_DEF=$(TOP_RESULTS)/6_final.def PICTURE_PNG=$(CURDIR)/$@ PICTURE_RESOLUTION=0.05 \
		$(OPENROAD) -exit -no_init flow/forktail/picture.tcl > $(TOP_BUILD)/final_picture.log 2>&1
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS) $(CHANNEL_LEF)" \
	PICTURE_DEF=$(TOP_RESULTS)/6_final.def PICTURE_PNG=$(CURDIR)/$(TOP_BUILD)/final_small.png PICTURE_RESOLUTION=0.4 \
		$(OPENROAD) -exit -no_init flow/forktail/picture.tcl >> $(TOP_BUILD)/final_picture.log 2>&1
	@grep "^picture:" $(TOP_BUILD)/final_picture.log

# Whole sign-off of the routed top, after the partition's own whole run
top-signoff: $(TOP_STAMPS)/final.done top-views
	$(SIGNOFF) run signoff/forktail.toml -D top_build=$(TOP_BUILD) --out build/signoff_top > $(TOP_BUILD)/signoff.log 2>&1; \
		status=$$?; tail -40 $(TOP_BUILD)/signoff.log; exit $$status

# Timing and electrical groups alone, between layouts
top-signoff-timing: $(TOP_STAMPS)/final.done top-views
	$(SIGNOFF) run signoff/forktail.toml -D top_build=$(TOP_BUILD) --only slack,electrical --out build/signoff_top_timing \
		> $(TOP_BUILD)/signoff_timing.log 2>&1; status=$$?; tail -20 $(TOP_BUILD)/signoff_timing.log; exit $$status

clean-top:
	rm -rf $(TOP_BUILD)
