# Release 1.4 functional fix on the routed partition and on release 1.3's routed top

ifndef REC_RESULTS
include tools/recovery.mk
endif

FIX_BUILD := build/fix
FIX_SOURCES := $(FIX_BUILD)/src
FIX_STAMPS := $(FIX_BUILD)/stamps
FIX_PATCHES := eco/rtl.patch eco/tb.patch eco/fix/rtl.patch eco/fix/tb.patch
# The fix's layouts repeat exactly at this thread count
FIX_THREADS := 4

# Partition: the patched RTL, its cones as edits of routed run ch-011, and its views
FIX_CHANNEL := $(FIX_BUILD)/channel
FIX_CHANNEL_RTL := $(addprefix $(FIX_SOURCES)/,$(CHANNEL_RTL))
FIX_CHANNEL_NETLIST := $(CURDIR)/$(FIX_CHANNEL)/synth/read_channel.v
FIX_CHANNEL_EDITS := $(CURDIR)/$(FIX_CHANNEL)/patch/edits.tcl
FIX_CHANNEL_WORK := $(CURDIR)/$(FIX_CHANNEL)/orfs
FIX_CHANNEL_RESULTS := $(FIX_CHANNEL_WORK)/results/$(PLATFORM)/read_channel/fix
FIX_CHANNEL_LOGS := $(FIX_CHANNEL_WORK)/logs/$(PLATFORM)/read_channel/fix
FIX_CHANNEL_VIEWS := $(CURDIR)/$(FIX_CHANNEL)/views
FIX_CHANNEL_STAMPS := $(FIX_CHANNEL)/stamps

# Registers whose next state the partition's change alters: the read pointers, which now
# follow a flush one code a cycle, and the flush state, whose quiet count now restarts on
# arrivals alone
FIX_CHANNEL_REGISTERS := 'u_buffer_(a|b|edc)\.read_(code|select)\[\d+\]\$$.*' \
	'u_deskew\.(quiet_cycles\[\d\]|flushing|after_reset)\$$.*'

# Top: the patched RTL, synthesized for sign-off's equivalence check, and the change as edits of
# release 1.3's routed top (run rec-012). The top's change is an AND gate in front of each of
# nine registers, so its edits are written by hand and leave every start cone in place.
FIX_TOP_EDITS := $(CURDIR)/eco/fix/top_edits.tcl
FIX_TOP := $(FIX_BUILD)/top
FIX_TOP_RTL = $(sort $(wildcard $(FIX_SOURCES)/rtl/top/*.v)) $(sort $(wildcard $(FIX_SOURCES)/rtl/cells/*.v))
FIX_TOP_NETLIST := $(CURDIR)/$(FIX_TOP)/synth/forktail.v
FIX_TOP_WORK := $(CURDIR)/$(FIX_TOP)/orfs
FIX_TOP_RESULTS := $(FIX_TOP_WORK)/results/$(PLATFORM)/forktail/fix
FIX_TOP_LOGS := $(FIX_TOP_WORK)/logs/$(PLATFORM)/forktail/fix
FIX_TOP_STAMPS := $(FIX_TOP)/stamps

# The partition's change runs the partition's own flow settings under a variant of its own
fix_channel_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(CHANNEL_CONFIG) WORK_HOME=$(FIX_CHANNEL_WORK) FLOW_VARIANT=fix \
	OPENROAD_EXE=$(PNR) NUM_CORES=$(FIX_THREADS) DONT_USE_CELLS='$(DONT_USE)' \
	CTS_ARGS='$(CHANNEL_CTS_ARGS)'

# The top's change runs the top's own flow settings on the changed partition's views
fix_top_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) WORK_HOME=$(FIX_TOP_WORK) FLOW_VARIANT=fix \
	OPENROAD_EXE=$(PNR) NUM_CORES=$(FIX_THREADS) DONT_USE_CELLS='$(DONT_USE)' \
	SYNTH_NETLIST_FILES=$(FIX_TOP_NETLIST) CTS_ARGS='$(TOP_CTS_ARGS)' \
	CHANNEL_LEF=$(FIX_CHANNEL_VIEWS)/read_channel.lef CHANNEL_SLOW_LIB=$(FIX_CHANNEL_VIEWS)/read_channel_slow.lib \
	CHANNEL_FAST_LIB=$(FIX_CHANNEL_VIEWS)/read_channel_fast.lib CHANNEL_GDS=$(FIX_CHANNEL_RESULTS)/6_final.gds

.PHONY: fix fix-sources fix-channel fix-channel-views fix-top fix-final fix-frozen clean-fix

fix: fix-final
fix-sources: $(FIX_STAMPS)/sources.done
fix-channel: $(FIX_STAMPS)/channel_final.done
fix-channel-views: $(FIX_STAMPS)/channel_views.done
fix-top: $(FIX_STAMPS)/top_final.done
fix-final: fix-channel-views fix-top

# Patched copy of the frozen sources, release 1.2's patches first
$(FIX_STAMPS)/sources.sum: FORCE
	$(call content_stamp,$(sort $(wildcard rtl/*/*.v tb/*.sv tb/models/*.v)) $(FIX_PATCHES) scripts/eco_sources.sh,$(FIX_PATCHES))

$(FIX_STAMPS)/sources.done: $(FIX_STAMPS)/sources.sum
	OUT=$(FIX_SOURCES) PATCHES="$(FIX_PATCHES)" bash scripts/eco_sources.sh
	@touch $@

# Synthesis of the patched partition with the frozen settings
$(FIX_STAMPS)/channel_synth.sum: $(FIX_STAMPS)/sources.done FORCE
	$(call content_stamp,$(FIX_STAMPS)/sources.sum tools/synth.tcl $(CHANNEL_SDC),$(CHANNEL_SYNTH_LIBS) '$(DONT_USE)')

$(FIX_STAMPS)/channel_synth.done: $(FIX_STAMPS)/channel_synth.sum
	@echo "synthesis: patched read_channel"
	@mkdir -p $(FIX_CHANNEL)/synth
	TOP=read_channel OUT_DIR=$(FIX_CHANNEL)/synth RTL_FILES="$(FIX_CHANNEL_RTL)" SDC=$(CHANNEL_SDC) \
	LIBS="$(CHANNEL_SYNTH_LIBS)" DONT_USE='$(DONT_USE)' THREADS=$(FIX_THREADS) \
	$(SYNTH) tools/synth.tcl > $(FIX_CHANNEL)/synth/synth.log 2>&1 || { tail -30 $(FIX_CHANNEL)/synth/synth.log; exit 1; }
	@grep -E "FLOW-04[012]|PROOF-001" $(FIX_CHANNEL)/synth/synth.log || true
	@touch $@

# The partition's changed cones as edits of its routed database
$(FIX_STAMPS)/channel_edits.sum: $(FIX_STAMPS)/channel_synth.done $(CHANNEL_STAMPS)/synth.done FORCE
	$(call content_stamp,$(FIX_CHANNEL_NETLIST) $(CHANNEL)/synth/read_channel.v eco/cones.py,$(FIX_CHANNEL_REGISTERS) fix)

$(FIX_STAMPS)/channel_edits.done: $(FIX_STAMPS)/channel_edits.sum
	@mkdir -p $(dir $(FIX_CHANNEL_EDITS))
	$(PYTHON) eco/cones.py --netlist $(FIX_CHANNEL_NETLIST) --start-netlist $(CHANNEL)/synth/read_channel.v \
		--libs $(SLOW_LIBS) --registers $(FIX_CHANNEL_REGISTERS) --tcl $(FIX_CHANNEL_EDITS) --prefix fix
	@touch $@

# The change on the routed partition, placed, repaired and routed incrementally
$(FIX_STAMPS)/channel_route.sum: $(FIX_STAMPS)/channel_edits.done $(CHANNEL_STAMPS)/final.done FORCE
	$(call content_stamp,$(FIX_STAMPS)/channel_edits.sum $(CHANNEL_STAMPS)/final.sum eco/functional.tcl tools/eco_repair.tcl,)

$(FIX_STAMPS)/channel_route.done: $(FIX_STAMPS)/channel_route.sum
	@echo "fix: read_channel, functional change on the routed partition"
	@mkdir -p $(FIX_CHANNEL_RESULTS) $(FIX_CHANNEL_LOGS)
	cp $(CHANNEL_RESULTS)/6_final.odb $(FIX_CHANNEL_RESULTS)/5_5_start.odb
	cp $(CHANNEL_RESULTS)/6_final.sdc $(FIX_CHANNEL_RESULTS)/5_5_start.sdc
	$(fix_channel_orfs) run RUN_SCRIPT=$(CURDIR)/eco/functional.tcl RUN_LOG_NAME_STEM=5_5_eco \
		ECO_EDITS=$(FIX_CHANNEL_EDITS) ECO_REPAIR_TCL=$(CURDIR)/tools/eco_repair.tcl ECO_UNIT=u_deskew ECO_PREFIX=fix > /dev/null
	@grep -E "^eco:|^worst slack|^tns|Number of violations" $(FIX_CHANNEL_LOGS)/5_5_eco.log | grep -v " um away$$" | tail -30 || true
	cp $(FIX_CHANNEL_RESULTS)/5_5_start.sdc $(FIX_CHANNEL_RESULTS)/5_route.sdc
	@touch $@

# Final database, extraction and GDS of the changed partition
$(FIX_STAMPS)/channel_final.done: $(FIX_STAMPS)/channel_route.done
	@echo "final: read_channel fix"
	$(fix_channel_orfs) do-finish
	$(fix_channel_orfs) do-gds
	@mkdir -p $(FIX_CHANNEL_STAMPS)
	@touch $(FIX_CHANNEL_STAMPS)/final.done $@

# Abstract and timing views of the changed partition, each corner in its own session
$(FIX_STAMPS)/channel_views.done: $(FIX_STAMPS)/channel_final.done flow/read_channel/views.tcl
	@mkdir -p $(FIX_CHANNEL_VIEWS)
	grep -v '^set_driving_cell' $(CHANNEL_SDC) > $(FIX_CHANNEL_VIEWS)/read_channel.sdc
	@$(foreach corner,slow:SS fast:FF typical:TT,\
	CORNER=$(word 1,$(subst :, ,$(corner))) LIBS="$(call asap7_libs,R,$(word 2,$(subst :, ,$(corner)))) $(call asap7_libs,L,$(word 2,$(subst :, ,$(corner))))" \
	DATABASE=$(FIX_CHANNEL_RESULTS)/6_final.odb SPEF=$(FIX_CHANNEL_RESULTS)/6_final.spef SDC=$(FIX_CHANNEL_VIEWS)/read_channel.sdc \
	PLATFORM_DIR=$(PLATFORM_DIR) OUT_DIR=$(FIX_CHANNEL_VIEWS) \
	$(PNR) -exit flow/read_channel/views.tcl > $(FIX_CHANNEL_VIEWS)/$(word 1,$(subst :, ,$(corner))).log 2>&1 || exit 1; \
	grep "^views:" $(FIX_CHANNEL_VIEWS)/$(word 1,$(subst :, ,$(corner))).log;)
	@touch $@

# Synthesis of the patched top with the frozen settings, on the changed partition's view
$(FIX_STAMPS)/top_synth.sum: $(FIX_STAMPS)/sources.done $(FIX_STAMPS)/channel_views.done FORCE
	$(call content_stamp,$(FIX_STAMPS)/sources.sum tools/synth.tcl $(TOP_SDC) $(FIX_CHANNEL_VIEWS)/read_channel_slow.lib,$(TOP_SYNTH_LIBS) '$(DONT_USE)')

$(FIX_STAMPS)/top_synth.done: $(FIX_STAMPS)/top_synth.sum
	@echo "synthesis: patched forktail, partitions as black boxes"
	@mkdir -p $(FIX_TOP)/synth
	TOP=forktail OUT_DIR=$(FIX_TOP)/synth RTL_FILES="$(FIX_TOP_RTL)" SDC=$(TOP_SDC) KEEP_UNITS=1 \
	LIBS="$(TOP_SYNTH_LIBS) $(FIX_CHANNEL_VIEWS)/read_channel_slow.lib $(TOP_MACRO_LIBS)" DONT_USE='$(DONT_USE)' THREADS=$(FIX_THREADS) \
	$(SYNTH) tools/synth.tcl > $(FIX_TOP)/synth/synth.log 2>&1 || { tail -30 $(FIX_TOP)/synth/synth.log; exit 1; }
	@grep -E "FLOW-04[0-6]|PROOF-001" $(FIX_TOP)/synth/synth.log || true
	@touch $@

# The change on release 1.3's routed top, placed, repaired and routed incrementally
$(FIX_STAMPS)/top_route.sum: $(FIX_STAMPS)/top_synth.done $(REC_STAMPS)/final.done $(FIX_STAMPS)/channel_views.done FORCE
	$(call content_stamp,$(FIX_TOP_EDITS) $(REC_RESULTS)/6_final.def $(FIX_CHANNEL_VIEWS)/read_channel_slow.lib \
		$(FIX_CHANNEL_VIEWS)/read_channel_fast.lib $(FIX_CHANNEL_VIEWS)/read_channel.lef eco/functional.tcl tools/eco_repair.tcl,)

$(FIX_STAMPS)/top_route.done: $(FIX_STAMPS)/top_route.sum
	@echo "fix: forktail, functional change on release 1.3's routed top"
	@mkdir -p $(FIX_TOP_RESULTS) $(FIX_TOP_LOGS)
	cp $(REC_RESULTS)/6_final.odb $(FIX_TOP_RESULTS)/5_5_start.odb
	cp $(REC_RESULTS)/6_final.sdc $(FIX_TOP_RESULTS)/5_5_start.sdc
	$(fix_top_orfs) run RUN_SCRIPT=$(CURDIR)/eco/functional.tcl RUN_LOG_NAME_STEM=5_5_eco \
		ECO_EDITS=$(FIX_TOP_EDITS) ECO_REPAIR_TCL=$(CURDIR)/tools/eco_repair.tcl ECO_UNIT=u_response ECO_PREFIX=fix > /dev/null
	@grep -E "^eco:|^worst slack|^tns|Number of violations" $(FIX_TOP_LOGS)/5_5_eco.log | grep -v " um away$$" | tail -30 || true
	cp $(FIX_TOP_RESULTS)/5_5_start.sdc $(FIX_TOP_RESULTS)/5_route.sdc
	@touch $@

# Final database, extraction and GDS of the changed top, with the changed partition's layout
$(FIX_STAMPS)/top_final.done: $(FIX_STAMPS)/top_route.done
	@echo "final: forktail fix"
	$(fix_top_orfs) do-finish
	$(fix_top_orfs) do-gds
	@mkdir -p $(FIX_TOP_STAMPS)
	@touch $(FIX_TOP_STAMPS)/final.done $@

# Frozen tables of both levels' sign-off from the cells that the layout runs added, removed and
# resized. FIX_CHANNEL_FROZEN and FIX_TOP_FROZEN name other files, for a comparison with the
# committed tables.
FIX_CHANNEL_FROZEN ?= signoff/read_channel_fix.frozen.toml
FIX_TOP_FROZEN ?= signoff/forktail_fix.frozen.toml

fix-frozen: $(FIX_STAMPS)/channel_final.done $(FIX_STAMPS)/top_final.done
	@mkdir -p $(dir $(FIX_CHANNEL_FROZEN)) $(dir $(FIX_TOP_FROZEN))
	$(PYTHON) eco/frozen_except.py --cells $(FIX_CHANNEL_RESULTS)/5_5_eco_cells.txt \
		--start $(patsubst $(CURDIR)/%,%,$(CHANNEL_RESULTS))/6_final.def --layout $(FIX_CHANNEL_RESULTS)/6_final.def \
		--out $(FIX_CHANNEL_FROZEN) --change "the release 1.4 fix of the partition" --new-registers "" \
		--reason "the change removes the gates of the replaced cones of the read pointers and of the flush's quiet count, and resizes start gates on the paths that its new wires slow"
	$(PYTHON) eco/frozen_except.py --cells $(FIX_TOP_RESULTS)/5_5_eco_cells.txt \
		--start $(patsubst $(CURDIR)/%,%,$(REC_RESULTS))/6_final.def --layout $(FIX_TOP_RESULTS)/6_final.def \
		--out $(FIX_TOP_FROZEN) --change "the release 1.4 fix of the top" --new-registers "" \
		--reason "the change removes the gates of the replaced cones of the registers that offer transfers at the ports, and resizes start gates on the paths that its new wires slow"

# Hand-off views of both changed levels, read back in the timer. The sub-make takes the
# changed partition's layout and views and the changed top's final database, and builds no stage.
FIX_HANDOFF := build/handoff_fix
fix_levels = CHANNEL=$(FIX_CHANNEL) CHANNEL_RESULTS=$(FIX_CHANNEL_RESULTS) CHANNEL_STAMPS=$(FIX_CHANNEL_STAMPS) \
	-o $(FIX_CHANNEL_STAMPS)/final.done

fix-handoff: $(FIX_STAMPS)/channel_views.done $(FIX_STAMPS)/top_final.done
	rm -rf $(FIX_HANDOFF)
	$(MAKE) --no-print-directory $(fix_levels) -o $(FIX_TOP_STAMPS)/final.done \
		HANDOFF=$(FIX_HANDOFF) TOP_RESULTS=$(FIX_TOP_RESULTS) TOP_STAMPS=$(FIX_TOP_STAMPS) \
		handoff-channel handoff-top handoff-check

# The project's checks on both changed levels and the patched sources, each under
# build/checks_fix, run as the frozen levels' own targets in a sub-make. Flat timing takes its
# shift-mode evidence from the scan shift of the same layout, so it comes after it.
FIX_CHECKS := build/checks_fix
fix_check = $(MAKE) --no-print-directory $(1) CHECKS=$(FIX_CHECKS) $(fix_levels)

.PHONY: fix-handoff fix-checks fix-checks-scan fix-checks-gray-channel fix-checks-targets-channel \
	fix-checks-scan-top fix-checks-flat-timing fix-checks-gray-top fix-checks-targets-top \
	fix-checks-hold-classes fix-checks-four-state fix-drift fix-probe-bench

fix-checks-scan: $(FIX_STAMPS)/channel_final.done
	+$(call fix_check,checks-scan)

fix-checks-gray-channel: $(FIX_STAMPS)/channel_final.done
	+$(call fix_check,checks-gray) GRAY_LEVEL=channel

fix-checks-targets-channel: $(FIX_STAMPS)/channel_final.done
	+$(MAKE) --no-print-directory checks-targets CHECKS=$(FIX_CHECKS) TARGETS_DEF=$(FIX_CHANNEL_RESULTS)/6_final.def

fix-checks-scan-top: $(FIX_STAMPS)/top_final.done
	+$(call fix_check,checks-scan-top) SCAN_TOP_RESULTS=$(FIX_TOP_RESULTS)

fix_scan_first := $(if $(filter fix-checks fix-checks-scan-top,$(MAKECMDGOALS)),fix-checks-scan-top)

fix-checks-flat-timing: $(FIX_STAMPS)/top_final.done | $(fix_scan_first)
	+$(call fix_check,checks-flat-timing) FLAT_TOP_RESULTS=$(FIX_TOP_RESULTS) SCAN_TOP_RESULTS=$(FIX_TOP_RESULTS)

fix-checks-gray-top: $(FIX_STAMPS)/top_final.done
	+$(call fix_check,checks-gray) GRAY_LEVEL=top GRAY_TOP_RESULTS=$(FIX_TOP_RESULTS)

fix-checks-targets-top: $(FIX_STAMPS)/top_final.done
	+$(MAKE) --no-print-directory checks-targets CHECKS=$(FIX_CHECKS) TARGETS_DEF=$(FIX_TOP_RESULTS)/6_final.def

fix-checks-hold-classes: $(FIX_STAMPS)/top_final.done
	+$(call fix_check,checks-hold-classes) HOLD_RESULTS=$(FIX_TOP_RESULTS) HOLD_STAGES=$(TOP_RESULTS) \
		HOLD_VIEWS=$(FIX_CHANNEL_VIEWS)

fix-checks-four-state: $(FIX_STAMPS)/sources.done
	+$(MAKE) --no-print-directory checks-four-state CHECKS=$(FIX_CHECKS) FOUR_STATE_DESIGN=designs/forktail_fix.json

# Drifting-phase run on the patched RTL and bench, with the bench's internal probes in
fix-drift: $(FIX_STAMPS)/sources.done
	DRIFT_RTL=$(FIX_SOURCES)/rtl DRIFT_BENCH=$(FIX_SOURCES)/tb DRIFT_BUILD=$(FIX_CHECKS)/drift \
		bash scripts/drift_run.sh

# The bench's runs with its internal probes in, which sign-off's bench leaves out, and the runs
# that need them
FIX_PROBE_RUNS := +test=reader_lag +test=reset_ports:+seed=2 +test=reset_ports:+seed=3

fix-probe-bench: $(FIX_STAMPS)/sources.done
	DESIGN=designs/forktail_fix.json OUT_DIR=$(FIX_CHECKS)/probe_bench EXTRA_RUNS="$(FIX_PROBE_RUNS)" \
		SIMULATE="$(SIM) sim --threads 1" PYTHON=$(PYTHON) bash scripts/probe_bench.sh

fix-checks: fix-checks-scan fix-checks-gray-channel fix-checks-targets-channel fix-checks-scan-top \
	fix-checks-flat-timing fix-checks-gray-top fix-checks-targets-top fix-checks-hold-classes \
	fix-checks-four-state fix-drift fix-probe-bench

clean-fix:
	rm -rf $(FIX_BUILD)
