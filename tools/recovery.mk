# Release 1.3 power and area recovery on the routed top of release 1.2

ifndef ECO_RESULTS
include tools/eco.mk
endif

REC_BUILD := build/recovery
REC_STAMPS := $(REC_BUILD)/stamps
REC_WORK := $(CURDIR)/$(REC_BUILD)/orfs
REC_RESULTS := $(REC_WORK)/results/$(PLATFORM)/forktail/recovery
REC_LOGS := $(REC_WORK)/logs/$(PLATFORM)/forktail/recovery
# The recovery's layout repeats exactly at this thread count
REC_THREADS := 4
REC_START_SPEF := $(CURDIR)/$(REC_BUILD)/start/forktail.spef
REC_START_TIMING := $(CURDIR)/$(REC_BUILD)/start/timing
REC_BUFFERS := $(REC_BUILD)/buffers.txt
REC_LEFS = $(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS) $(CHANNEL_LEF)

# Setup slack that the power recovery keeps (ps), and the M9 straps that it adds: one VSS
# strap in the wide gap of each M9 pitch over the scoreboard row (net and left edge in um)
REC_SETUP_MARGIN := 11
# Cells of another width go back to their start master near the hold paths with less than
# REC_HOLD_GUARD ps of hold slack (their data and clock nets, within REC_GUARD_DISTANCE um),
# and where they drive a slew over REC_SLEW_GUARD ps (nine tenths of the limit of 320 ps)
REC_HOLD_GUARD := 10
REC_GUARD_DISTANCE := 2
REC_SLEW_GUARD := 288
REC_STRAPS := VSS 8.08 VSS 18.08 VSS 28.08 VSS 38.08 VSS 48.08 VSS 58.08 VSS 68.08 VSS 78.08 VSS 88.08 VSS 98.08

# The recovery runs the top's own flow settings under a variant of its own
rec_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) WORK_HOME=$(REC_WORK) FLOW_VARIANT=recovery \
	OPENROAD_EXE=$(PNR) NUM_CORES=$(REC_THREADS) DONT_USE_CELLS='$(DONT_USE)' \
	SYNTH_NETLIST_FILES=$(ECO_NETLIST) CTS_ARGS='$(TOP_CTS_ARGS)' \
	CHANNEL_LEF=$(CHANNEL_LEF) CHANNEL_SLOW_LIB=$(CHANNEL_SLOW_LIB) \
	CHANNEL_FAST_LIB=$(CHANNEL_FAST_LIB) CHANNEL_GDS=$(CHANNEL_GDS)

.PHONY: recovery recovery-start recovery-buffers recovery-route recovery-final recovery-frozen \
	recovery-handoff recovery-checks recovery-checks-scan-top recovery-checks-flat-timing recovery-checks-gray \
	recovery-checks-targets recovery-checks-hold-classes recovery-image clean-recovery

recovery: recovery-final
recovery-start: $(REC_STAMPS)/start.done
recovery-buffers: $(REC_STAMPS)/buffers.done
recovery-route: $(REC_STAMPS)/route.done
recovery-final: $(REC_STAMPS)/final.done

# Parasitics of release 1.2's routed top from the extraction that correlates with sign-off's
$(REC_STAMPS)/start.sum: $(ECO_STAMPS)/final.done FORCE
	$(call content_stamp,$(ECO_RESULTS)/6_final.def eco/extraction.tcl,)

$(REC_STAMPS)/start.done: $(REC_STAMPS)/start.sum
	@mkdir -p $(dir $(REC_START_SPEF))
	LEFS="$(REC_LEFS)" DEF=$(ECO_RESULTS)/6_final.def RULES=$(PLATFORM_DIR)/rcx_patterns.rules SPEF=$(REC_START_SPEF) \
		$(OPENROAD) -no_splash -no_init -threads $(REC_THREADS) -exit eco/extraction.tcl > $(REC_BUILD)/start/extraction.log 2>&1 \
		|| { tail -5 $(REC_BUILD)/start/extraction.log; exit 1; }
	@grep "^extraction:" $(REC_BUILD)/start/extraction.log
	@touch $@

# Hold buffers of the start on those parasitics, and the ones that no endpoint needs
$(REC_STAMPS)/buffers.sum: $(REC_STAMPS)/start.done FORCE
	$(call content_stamp,$(REC_STAMPS)/start.sum scripts/hold_classes.py scripts/hold_classes.tcl eco/recovery_buffers.py,)

$(REC_STAMPS)/buffers.done: $(REC_STAMPS)/buffers.sum
	@mkdir -p $(REC_START_TIMING)
	ln -sfn $(ECO_RESULTS)/6_final.v $(REC_START_TIMING)/6_final.v
	ln -sfn $(REC_START_SPEF) $(REC_START_TIMING)/6_final.spef
	@+$(MAKE) --no-print-directory checks-hold-classes CHECKS=$(REC_BUILD)/start \
		HOLD_RESULTS=$(REC_START_TIMING) HOLD_STAGES=$(TOP_RESULTS)
	$(PYTHON) eco/recovery_buffers.py --trace $(REC_BUILD)/start/hold_classes/trace.json \
		--endpoints $(REC_BUILD)/start/hold_classes/hold_endpoints.txt --out $(REC_BUFFERS)
	@touch $@

# The recovery on the routed top: buffers out, cells sized, straps added, routed incrementally
$(REC_STAMPS)/route.sum: $(REC_STAMPS)/buffers.done FORCE
	$(call content_stamp,$(REC_STAMPS)/buffers.sum $(ECO_STAMPS)/route.sum $(REC_BUFFERS) eco/recovery.tcl tools/recovery_repair.tcl,$(REC_SETUP_MARGIN) $(REC_HOLD_GUARD) $(REC_GUARD_DISTANCE) $(REC_SLEW_GUARD) $(REC_STRAPS))

$(REC_STAMPS)/route.done: $(REC_STAMPS)/route.sum
	@echo "recovery: forktail, power and area recovery on the routed top of release 1.2"
	@mkdir -p $(REC_RESULTS) $(REC_LOGS)
	cp $(ECO_RESULTS)/6_final.odb $(REC_RESULTS)/5_5_start.odb
	cp $(ECO_RESULTS)/6_final.sdc $(REC_RESULTS)/5_5_start.sdc
	$(rec_orfs) run RUN_SCRIPT=$(CURDIR)/eco/recovery.tcl RUN_LOG_NAME_STEM=5_5_recovery \
		RECOVERY_REPAIR_TCL=$(CURDIR)/tools/recovery_repair.tcl RECOVERY_START_SPEF=$(REC_START_SPEF) \
		RECOVERY_BUFFERS=$(CURDIR)/$(REC_BUFFERS) RECOVERY_SETUP_MARGIN=$(REC_SETUP_MARGIN) \
		RECOVERY_HOLD_GUARD=$(REC_HOLD_GUARD) RECOVERY_GUARD_DISTANCE=$(REC_GUARD_DISTANCE) RECOVERY_SLEW_GUARD=$(REC_SLEW_GUARD) \
		RECOVERY_STRAPS='$(REC_STRAPS)' > /dev/null
	@grep -E "^recovery:|^worst slack|^tns" $(REC_LOGS)/5_5_recovery.log | tail -40
	cp $(REC_RESULTS)/5_5_start.sdc $(REC_RESULTS)/5_route.sdc
	@touch $@

# Final database, extraction and GDS of the recovered top
$(REC_STAMPS)/final.done: $(REC_STAMPS)/route.done
	@echo "final: forktail recovery"
	$(rec_orfs) do-finish
	$(rec_orfs) do-gds
	@touch $@

# Frozen table of the recovery's sign-off from the cells that it removed and resized.
# REC_FROZEN names another file, for a comparison with the committed table.
REC_FROZEN ?= signoff/forktail_recovery.frozen.toml

recovery-frozen: $(REC_STAMPS)/final.done
	@mkdir -p $(dir $(REC_FROZEN))
	$(PYTHON) eco/recovery_frozen.py --cells $(REC_RESULTS)/5_5_recovery_cells.txt \
		--start $(patsubst $(CURDIR)/%,%,$(ECO_RESULTS))/6_final.def --out $(REC_FROZEN)

# Hand-off views of the recovered top beside the unchanged partition's, read back in the timer
REC_HANDOFF := build/handoff_recovery

recovery-handoff: $(REC_STAMPS)/final.done
	rm -rf $(REC_HANDOFF)
	$(MAKE) --no-print-directory -o $(REC_STAMPS)/final.done -o $(CHANNEL_STAMPS)/final.done \
		HANDOFF=$(REC_HANDOFF) TOP_RESULTS=$(REC_RESULTS) TOP_STAMPS=$(REC_STAMPS) \
		handoff-channel handoff-top handoff-check

# The project's checks on the recovered top, each under build/checks_recovery. Hold buffers
# count against the start's tree and global route stages, as for release 1.2. Flat timing
# takes its shift-mode evidence from the scan shift of the same layout, so it comes after it.
REC_CHECKS := build/checks_recovery
rec_check = $(MAKE) --no-print-directory $(1) CHECKS=$(REC_CHECKS)

recovery-checks-scan-top: $(REC_STAMPS)/final.done
	+$(call rec_check,checks-scan-top) SCAN_TOP_RESULTS=$(REC_RESULTS)

rec_scan_first := $(if $(filter recovery-checks recovery-checks-scan-top,$(MAKECMDGOALS)),recovery-checks-scan-top)

recovery-checks-flat-timing: $(REC_STAMPS)/final.done | $(rec_scan_first)
	+$(call rec_check,checks-flat-timing) FLAT_TOP_RESULTS=$(REC_RESULTS) SCAN_TOP_RESULTS=$(REC_RESULTS)

recovery-checks-gray: $(REC_STAMPS)/final.done
	+$(call rec_check,checks-gray) GRAY_LEVEL=top GRAY_TOP_RESULTS=$(REC_RESULTS)

recovery-checks-targets: $(REC_STAMPS)/final.done
	+$(call rec_check,checks-targets) TARGETS_DEF=$(REC_RESULTS)/6_final.def

recovery-checks-hold-classes: $(REC_STAMPS)/final.done
	+$(call rec_check,checks-hold-classes) HOLD_RESULTS=$(REC_RESULTS) HOLD_STAGES=$(TOP_RESULTS)

recovery-checks: recovery-checks-scan-top recovery-checks-flat-timing recovery-checks-gray recovery-checks-targets \
	recovery-checks-hold-classes

clean-recovery:
	rm -rf $(REC_BUILD)

# Picture of the recovered top: the resized cells marked, and VSS on M9 with the new straps
REC_PNG ?= doc/images/forktail_recovery.png
REC_RUN ?= unnamed

recovery-image: $(REC_STAMPS)/final.done eco/recovery_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS) $(CHANNEL_LEF)" \
	PICTURE_DEF=$(REC_RESULTS)/6_final.def PICTURE_CELLS=$(REC_RESULTS)/5_5_recovery_cells.txt \
	PICTURE_PNG=$(CURDIR)/$(REC_PNG) PICTURE_RUN=$(REC_RUN) \
		$(OPENROAD) -gui -exit -no_splash eco/recovery_picture.tcl > $(REC_BUILD)/picture.log 2>&1 \
		|| { tail -5 $(REC_BUILD)/picture.log; exit 1; }
	@grep "^picture:" $(REC_BUILD)/picture.log
