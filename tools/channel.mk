# Channel partition build

ifndef PLATFORM_DIR
include tools/common.mk
endif

comma := ,
space := $(eval) $(eval)

CHANNEL := build/channel
CHANNEL_CONFIG := flow/read_channel/config.mk
CHANNEL_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/read_channel.json"))["files"]))')
CHANNEL_SDC := constraints/read_channel.func.sdc
CHANNEL_ORFS := $(CURDIR)/$(CHANNEL)/orfs
CHANNEL_RESULTS := $(CHANNEL_ORFS)/results/$(PLATFORM)/read_channel/base
CHANNEL_STAMPS := $(CHANNEL)/stamps

# Synthesis keeps to RVT, and repair may move late cells to LVT
CHANNEL_SYNTH_LIBS := $(call asap7_libs,R,SS)

# The platform sets DONT_USE_CELLS itself, so only make's command line can replace it
channel_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(CHANNEL_CONFIG) WORK_HOME=$(CHANNEL_ORFS) \
	OPENROAD_EXE=$(PNR) NUM_CORES=$(THREADS) DONT_USE_CELLS='$(DONT_USE)' \
	CTS_ARGS='$(CHANNEL_CTS_ARGS)'

# Clock tree options of the layout tool. Its tree builder spends skew on data
# paths unless -max_skew bounds it. 50 ps leaves 30 ps of the PHY clocks'
# 80 ps for routing and the corners. The tree is built of LVT buffers, because
# the lane inputs lose 10% of the PHY clocks' insertion to derates.
CHANNEL_CTS_BUFFERS := BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f BUFx24
CHANNEL_CTS_ARGS := -sink_clustering_enable -repair_clock_nets -max_skew 50 \
	-buf_list {$(foreach cell,$(CHANNEL_CTS_BUFFERS),$(cell)_ASAP7_75t_L)}

# Settings that each stage reads from the flow settings; hook files among them
# count by content. The settings file is not included here, so that its
# exports stay out of other designs' flows.
channel_db_settings := DESIGN_NAME PLATFORM SDC_FILE ASAP7_USE_VT CORNER CORNERS SLOW_LIB_FILES FAST_LIB_FILES
channel_floorplan_settings := CORE_UTILIZATION CORE_ASPECT_RATIO CORE_MARGIN PRE_FLOORPLAN_TCL \
	POST_FLOORPLAN_TCL PDN_TCL MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER
channel_place_gp_settings := PRE_GLOBAL_PLACE_SKIP_IO_TCL POST_GLOBAL_PLACE_SKIP_IO_TCL PRE_IO_PLACEMENT_TCL \
	IO_PLACER_H IO_PLACER_V PLACE_DENSITY GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN DONT_BUFFER_PORTS \
	PRE_GLOBAL_PLACE_TCL POST_GLOBAL_PLACE_TCL
channel_place_settings := TNS_END_PERCENT PLACE_DENSITY
channel_cts_settings := PRE_CTS_TCL SKIP_CTS_REPAIR_TIMING POST_CTS_TCL CHANNEL_CONSTRAINTS \
	HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN
channel_grt_settings := PRE_GLOBAL_ROUTE_TCL POST_GLOBAL_ROUTE_TCL SKIP_INCREMENTAL_REPAIR \
	HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER
channel_route_settings := PRE_DETAIL_ROUTE_TCL POST_DETAIL_ROUTE_TCL DETAILED_ROUTE_END_ITERATION FILL_CELLS
channel_final_settings := USE_FILL PRE_FINAL_REPORT_TCL GDS_ALLOW_EMPTY
channel_values = $(shell grep -E '^export ($(subst $(space),|,$(strip $(1)))) ' $(CHANNEL_CONFIG) | tr -d '$$()')
channel_hooks = $(filter %.tcl,$(call channel_values,$(1)))

.PHONY: channel-synth channel-floorplan channel-place-gp channel-place channel-cts channel-grt channel-route \
	channel-final channel-timing channel-equivalence channel-early channel-image channel-views channel-place-views \
	channel-check channel-cts-report channel-final-report channel-final-image clean-channel

channel-synth: $(CHANNEL_STAMPS)/synth.done
channel-floorplan: $(CHANNEL_STAMPS)/floorplan.done
channel-place-gp: $(CHANNEL_STAMPS)/place_gp.done
channel-place: $(CHANNEL)/placed.def

# Synthesis
$(CHANNEL_STAMPS)/synth.sum: FORCE
	$(call content_stamp,$(CHANNEL_RTL) tools/synth.tcl $(CHANNEL_SDC) designs/read_channel.json,$(CHANNEL_SYNTH_LIBS) '$(DONT_USE)')

$(CHANNEL_STAMPS)/synth.done: $(CHANNEL_STAMPS)/synth.sum
	@echo "synthesis: read_channel"
	@mkdir -p $(CHANNEL)/synth
	TOP=read_channel OUT_DIR=$(CHANNEL)/synth RTL_FILES="$(CHANNEL_RTL)" SDC=$(CHANNEL_SDC) \
	LIBS="$(CHANNEL_SYNTH_LIBS)" DONT_USE='$(DONT_USE)' THREADS=$(THREADS) \
	$(SYNTH) tools/synth.tcl > $(CHANNEL)/synth/synth.log 2>&1 || { tail -30 $(CHANNEL)/synth/synth.log; exit 1; }
	@grep -E "FLOW-04[012]|PROOF-001" $(CHANNEL)/synth/synth.log || true
	@touch $@

# Netlist into the layout database
$(CHANNEL_STAMPS)/db.sum: $(CHANNEL_STAMPS)/synth.done FORCE
	$(call content_stamp,$(CHANNEL)/synth/read_channel.v $(CHANNEL_SDC),$(call channel_values,$(channel_db_settings)) '$(DONT_USE)')

$(CHANNEL_STAMPS)/db.done: $(CHANNEL_STAMPS)/db.sum
	@mkdir -p $(CHANNEL_RESULTS)
	cp $(CHANNEL)/synth/read_channel.v $(CHANNEL_RESULTS)/1_2_yosys.v
	cp $(CHANNEL_SDC) $(CHANNEL_RESULTS)/1_2_yosys.sdc
	$(channel_orfs) do-1_synth
	@touch $@

# Floorplan, scan swap, taps and grid
$(CHANNEL_STAMPS)/floorplan.sum: $(CHANNEL_STAMPS)/db.done FORCE
	$(call content_stamp,$(CHANNEL_STAMPS)/db.sum $(call channel_hooks,$(channel_floorplan_settings)),$(call channel_values,$(channel_floorplan_settings)))

$(CHANNEL_STAMPS)/floorplan.done: $(CHANNEL_STAMPS)/floorplan.sum $(CHANNEL_STAMPS)/db.done
	$(channel_orfs) do-floorplan
	@touch $@

# First placement, scan stitch, pins and global placement
$(CHANNEL_STAMPS)/place_gp.sum: $(CHANNEL_STAMPS)/floorplan.done FORCE
	$(call content_stamp,$(CHANNEL_STAMPS)/floorplan.sum $(call channel_hooks,$(channel_place_gp_settings)),$(call channel_values,$(channel_place_gp_settings)))

$(CHANNEL_STAMPS)/place_gp.done: $(CHANNEL_STAMPS)/place_gp.sum $(CHANNEL_STAMPS)/floorplan.done
	$(channel_orfs) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	@touch $@

# Repair and detailed placement
$(CHANNEL_STAMPS)/place.sum: $(CHANNEL_STAMPS)/place_gp.done FORCE
	$(call content_stamp,$(CHANNEL_STAMPS)/place_gp.sum,$(call channel_values,$(channel_place_settings)))

$(CHANNEL_STAMPS)/place.done: $(CHANNEL_STAMPS)/place.sum $(CHANNEL_STAMPS)/place_gp.done
	$(channel_orfs) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	@touch $@

# OpenROAD and sign-off read DEF, not this database
$(CHANNEL)/placed.def: $(CHANNEL_STAMPS)/place.done
	echo 'read_db $(CHANNEL_RESULTS)/3_place.odb; write_def $@' > $(CHANNEL)/write_def.tcl
	$(PNR) -exit $(CHANNEL)/write_def.tcl > $(CHANNEL)/write_def.log 2>&1

$(CHANNEL)/place_gp.def: $(CHANNEL_STAMPS)/place_gp.done
	echo 'read_db $(CHANNEL_RESULTS)/3_3_place_gp.odb; write_def $@' > $(CHANNEL)/write_gp_def.tcl
	$(PNR) -exit $(CHANNEL)/write_gp_def.tcl > $(CHANNEL)/write_gp_def.log 2>&1

# Placement timing at the slow corner
channel-timing: $(CHANNEL)/placed_timing.txt

$(CHANNEL)/placed_timing.txt: $(CHANNEL_STAMPS)/place.done flow/read_channel/report_timing.tcl
	SLOW_LIBS="$(SLOW_LIBS)" DATABASE=$(CHANNEL_RESULTS)/3_place.odb SDC=$(CHANNEL_RESULTS)/3_place.sdc \
	PLATFORM_DIR=$(PLATFORM_DIR) REPORT=$@ $(PNR) -exit flow/read_channel/report_timing.tcl > $(CHANNEL)/placed_timing.log 2>&1
	@grep "^timing:" $(CHANNEL)/placed_timing.log

# Equivalence of a placed netlist with the RTL, scan held off and scan outputs
# taken off both sides. The checker wants real paths and its inputs one folder
# below its working folder, and build/ is a link.
CHANNEL_EQ_STAGE ?= 3_place
CHANNEL_EQ := $(realpath $(dir $(CHANNEL)))/$(notdir $(CHANNEL))/eqcheck

channel-equivalence: $(CHANNEL_STAMPS)/$(if $(filter 3_place,$(CHANNEL_EQ_STAGE)),place,place_gp).done
	@mkdir -p $(CHANNEL_EQ)/in
	@echo "eqcheck: reference from the RTL"
	$(SYNTH) ref --top read_channel $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --remove-port scan_out \
		-o $(CHANNEL_EQ)/in/ref.v --findings $(CHANNEL_EQ)/findings.txt $(CHANNEL_RTL) > $(CHANNEL_EQ)/ref.log 2>&1
	@echo "eqcheck: netlist of $(CHANNEL_EQ_STAGE)"
	echo 'read_db $(CHANNEL_RESULTS)/$(CHANNEL_EQ_STAGE).odb; write_verilog -remove_cells {TAPCELL*} $(CHANNEL_EQ)/placed.v' > $(CHANNEL_EQ)/write_netlist.tcl
	$(PNR) -exit $(CHANNEL_EQ)/write_netlist.tcl > $(CHANNEL_EQ)/write_netlist.log 2>&1
	sed -e '1,/;/s/\bscan_out,\?//' -e 's/^\( *\)output \(\[5:0\] \)\?scan_out;/\1wire \2scan_out;/' \
		$(CHANNEL_EQ)/placed.v > $(CHANNEL_EQ)/in/net.v
	rm -rf $(CHANNEL_EQ)/in/st && cp -r $(CHANNEL)/synth/stages $(CHANNEL_EQ)/in/st
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'read_channel'"; \
	  echo "verilog_design2_top: 'read_channel'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [core_clk, dqa_clk, dqb_clk, edc_clk, scan_clk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/st']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(CHANNEL_EQ)/job.yaml
	cd $(CHANNEL_EQ) && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; \
		echo "eqcheck: exit $$status"; exit $$status

# Constraints and taps before routing
channel-early: $(CHANNEL)/placed.def
	$(SIGNOFF) run signoff/read_channel.toml --early $< --out build/signoff_early_channel

# Floorplan and scan check
channel-check: $(CHANNEL)/placed.def
	DEF=$(CHANNEL)/placed.def CONFIG=$(CHANNEL_CONFIG) PLATFORM_DIR=$(PLATFORM_DIR) \
		$(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl 2>&1 | grep -E "^(PASS|FAIL|check)"; exit $${PIPESTATUS[0]}

# Layout picture
channel-image: $(CHANNEL)/placed.png

$(CHANNEL)/placed.png: $(CHANNEL)/placed.def flow/read_channel/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
		$(OPENROAD) -exit -no_splash flow/read_channel/picture.tcl > $(CHANNEL)/picture.log 2>&1

# Abstract and timing views of the routed partition for the top, each corner
# in its own session, from constraints without the driving cells
channel-views: $(CHANNEL_STAMPS)/final.done flow/read_channel/views.tcl
	@mkdir -p $(CHANNEL)/views
	grep -v '^set_driving_cell' $(CHANNEL_SDC) > $(CHANNEL)/views/read_channel.sdc
	@$(foreach corner,slow:SS fast:FF typical:TT,\
	CORNER=$(word 1,$(subst :, ,$(corner))) LIBS="$(call asap7_libs,R,$(word 2,$(subst :, ,$(corner)))) $(call asap7_libs,L,$(word 2,$(subst :, ,$(corner))))" \
	DATABASE=$(CHANNEL_RESULTS)/6_final.odb SPEF=$(CHANNEL_RESULTS)/6_final.spef SDC=$(CHANNEL)/views/read_channel.sdc \
	PLATFORM_DIR=$(PLATFORM_DIR) OUT_DIR=$(CHANNEL)/views \
	$(PNR) -exit flow/read_channel/views.tcl > $(CHANNEL)/views/$(word 1,$(subst :, ,$(corner))).log 2>&1 || exit 1; \
	grep "^views:" $(CHANNEL)/views/$(word 1,$(subst :, ,$(corner))).log;)

# Views of the placed partition, with ideal clocks, for the top's early checks
# before the partition is routed
channel-place-views: $(CHANNEL_STAMPS)/place.done flow/read_channel/place_views.tcl
	@mkdir -p $(CHANNEL)/place_views
	grep -v '^set_driving_cell' $(CHANNEL_SDC) > $(CHANNEL)/place_views/read_channel.sdc
	@$(foreach corner,slow:SS fast:FF typical:TT,\
	CORNER=$(word 1,$(subst :, ,$(corner))) LIBS="$(call asap7_libs,R,$(word 2,$(subst :, ,$(corner)))) $(call asap7_libs,L,$(word 2,$(subst :, ,$(corner))))" \
	DATABASE=$(CHANNEL_RESULTS)/3_place.odb SDC=$(CHANNEL)/place_views/read_channel.sdc \
	PLATFORM_DIR=$(PLATFORM_DIR) OUT_DIR=$(CHANNEL)/place_views \
	$(PNR) -exit flow/read_channel/place_views.tcl > $(CHANNEL)/place_views/$(word 1,$(subst :, ,$(corner))).log 2>&1 || exit 1; \
	grep "^place_views:" $(CHANNEL)/place_views/$(word 1,$(subst :, ,$(corner))).log;)

# Clock tree, with setup and hold repair behind it at both corners
$(CHANNEL_STAMPS)/cts.sum: $(CHANNEL_STAMPS)/place.done FORCE
	$(call content_stamp,$(CHANNEL_STAMPS)/place.sum $(call channel_hooks,$(channel_cts_settings)),$(call channel_values,$(channel_cts_settings)) '$(CHANNEL_CTS_ARGS)')

$(CHANNEL_STAMPS)/cts.done: $(CHANNEL_STAMPS)/cts.sum $(CHANNEL_STAMPS)/place.done
	$(channel_orfs) do-cts
	@touch $@

# Global route and the repair on its parasitics
$(CHANNEL_STAMPS)/grt.sum: $(CHANNEL_STAMPS)/cts.done FORCE
	$(call content_stamp,$(CHANNEL_STAMPS)/cts.sum $(call channel_hooks,$(channel_grt_settings)),$(call channel_values,$(channel_grt_settings)))

$(CHANNEL_STAMPS)/grt.done: $(CHANNEL_STAMPS)/grt.sum $(CHANNEL_STAMPS)/cts.done
	$(channel_orfs) do-5_1_grt
	@grep -E "GRT-0096|GRT-0101|overflow" $(CHANNEL_ORFS)/logs/$(PLATFORM)/read_channel/base/5_1_grt.log | tail -4 || true
	@touch $@

# Detailed route and filler cells
$(CHANNEL_STAMPS)/route.sum: $(CHANNEL_STAMPS)/grt.done FORCE
	$(call content_stamp,$(CHANNEL_STAMPS)/grt.sum $(call channel_hooks,$(channel_route_settings)),$(call channel_values,$(channel_route_settings)))

$(CHANNEL_STAMPS)/route.done: $(CHANNEL_STAMPS)/route.sum $(CHANNEL_STAMPS)/grt.done
	$(channel_orfs) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	@touch $@

# Final database, extraction and GDS
$(CHANNEL_STAMPS)/final.sum: $(CHANNEL_STAMPS)/route.done FORCE
	$(call content_stamp,$(CHANNEL_STAMPS)/route.sum $(call channel_hooks,$(channel_final_settings)),$(call channel_values,$(channel_final_settings)))

$(CHANNEL_STAMPS)/final.done: $(CHANNEL_STAMPS)/final.sum $(CHANNEL_STAMPS)/route.done
	$(channel_orfs) do-finish
	$(channel_orfs) do-gds
	@touch $@

channel-cts: $(CHANNEL_STAMPS)/cts.done
channel-grt: $(CHANNEL_STAMPS)/grt.done
channel-route: $(CHANNEL_STAMPS)/route.done
channel-final: $(CHANNEL_STAMPS)/final.done

# Timing at each corner in its own session, from the committed constraints
channel_report = $(foreach corner,slow:SS fast:FF,\
	CORNER=$(word 1,$(subst :, ,$(corner))) LIBS="$(call asap7_libs,R,$(word 2,$(subst :, ,$(corner)))) $(call asap7_libs,L,$(word 2,$(subst :, ,$(corner))))" \
	DATABASE=$(1) SPEF=$(2) SDC=$(CHANNEL_SDC) STAGE=$(3) PLATFORM_DIR=$(PLATFORM_DIR) \
	REPORT=$(CHANNEL)/reports/$(3)_$(word 1,$(subst :, ,$(corner))).txt \
	$(PNR) -exit flow/read_channel/report_stage.tcl > $(CHANNEL)/reports/$(3)_$(word 1,$(subst :, ,$(corner))).log 2>&1 || exit 1; \
	grep -E "^report_stage: |^Design area" $(CHANNEL)/reports/$(3)_$(word 1,$(subst :, ,$(corner))).log;)

channel-cts-report: $(CHANNEL_STAMPS)/cts.done flow/read_channel/report_stage.tcl
	@mkdir -p $(CHANNEL)/reports
	@$(call channel_report,$(CHANNEL_RESULTS)/4_cts.odb,,cts)

channel-final-report: $(CHANNEL_STAMPS)/final.done flow/read_channel/report_stage.tcl
	@mkdir -p $(CHANNEL)/reports
	@$(call channel_report,$(CHANNEL_RESULTS)/6_final.odb,$(CHANNEL_RESULTS)/6_final.spef,final)

# Layout picture of the routed partition, full size and small
channel-final-image: $(CHANNEL)/final.png

$(CHANNEL)/final.png: $(CHANNEL_STAMPS)/final.done flow/read_channel/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(CHANNEL_RESULTS)/6_final.def IMAGE=$@ RESOLUTION=0.05 PLATFORM_DIR=$(PLATFORM_DIR) \
		$(OPENROAD) -exit -no_splash flow/read_channel/picture.tcl > $(CHANNEL)/final_picture.log 2>&1
	QT_QPA_PLATFORM=offscreen DEF=$(CHANNEL_RESULTS)/6_final.def IMAGE=$(CHANNEL)/final_small.png RESOLUTION=0.25 PLATFORM_DIR=$(PLATFORM_DIR) \
		$(OPENROAD) -exit -no_splash flow/read_channel/picture.tcl >> $(CHANNEL)/final_picture.log 2>&1
	@grep "^picture:" $(CHANNEL)/final_picture.log

clean-channel:
	rm -rf $(CHANNEL)
