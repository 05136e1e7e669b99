# Release 1.2 functional ECO on the routed top of release 1.1

ifndef TOP_CONFIG
include tools/top.mk
endif

ECO_BUILD := build/eco
ECO_SOURCES := $(ECO_BUILD)/src
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_NETLIST := $(CURDIR)/$(ECO_BUILD)/synth/forktail.v
ECO_EDITS := $(CURDIR)/$(ECO_BUILD)/patch/edits.tcl
ECO_WORK := $(CURDIR)/$(ECO_BUILD)/orfs
ECO_RESULTS := $(ECO_WORK)/results/$(PLATFORM)/forktail/eco
ECO_LOGS := $(ECO_WORK)/logs/$(PLATFORM)/forktail/eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_TOP_RTL = $(sort $(wildcard $(ECO_SOURCES)/rtl/top/*.v)) $(sort $(wildcard $(ECO_SOURCES)/rtl/cells/*.v))

# Registers whose next state the change alters, and the new ones
ECO_REGISTERS := 'u_config\.unrecovered\[\d+\]\$$_DFFE_PP_' 'u_config\.readers\[\d\]\.held_data\[[0-7]\]\$$_DFF_P_'

# The ECO runs the top's own flow settings under a variant of its own
eco_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) WORK_HOME=$(ECO_WORK) FLOW_VARIANT=eco \
	OPENROAD_EXE=$(PNR) NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS='$(DONT_USE)' \
	SYNTH_NETLIST_FILES=$(ECO_NETLIST) CTS_ARGS='$(TOP_CTS_ARGS)' \
	CHANNEL_LEF=$(CHANNEL_LEF) CHANNEL_SLOW_LIB=$(CHANNEL_SLOW_LIB) \
	CHANNEL_FAST_LIB=$(CHANNEL_FAST_LIB) CHANNEL_GDS=$(CHANNEL_GDS)

.PHONY: eco eco-sources eco-synth eco-edits eco-route eco-final eco-frozen eco-image eco-handoff clean-eco

eco: eco-final
eco-synth: $(ECO_STAMPS)/synth.done
eco-edits: $(ECO_STAMPS)/edits.done
eco-route: $(ECO_STAMPS)/route.done
eco-final: $(ECO_STAMPS)/final.done

# Patched copy of the frozen sources
$(ECO_STAMPS)/sources.sum: FORCE
	$(call content_stamp,$(sort $(wildcard rtl/*/*.v tb/*.sv tb/models/*.v)) $(ECO_PATCHES) scripts/eco_sources.sh,)

$(ECO_STAMPS)/sources.done: $(ECO_STAMPS)/sources.sum
	bash scripts/eco_sources.sh
	@touch $@

eco-sources: $(ECO_STAMPS)/sources.done

# Synthesis of the patched RTL with the frozen settings
$(ECO_STAMPS)/synth.sum: $(ECO_STAMPS)/sources.done FORCE
	$(call content_stamp,$(ECO_STAMPS)/sources.sum tools/synth.tcl $(TOP_SDC) $(CHANNEL_SLOW_LIB),$(TOP_SYNTH_LIBS) '$(DONT_USE)')

$(ECO_STAMPS)/synth.done: $(ECO_STAMPS)/synth.sum
	@echo "synthesis: patched forktail, partitions as black boxes"
	@mkdir -p $(ECO_BUILD)/synth
	TOP=forktail OUT_DIR=$(ECO_BUILD)/synth RTL_FILES="$(ECO_TOP_RTL)" SDC=$(TOP_SDC) KEEP_UNITS=1 \
	LIBS="$(TOP_SYNTH_LIBS) $(CHANNEL_SLOW_LIB) $(TOP_MACRO_LIBS)" DONT_USE='$(DONT_USE)' THREADS=$(TOP_THREADS) \
	$(SYNTH) tools/synth.tcl > $(ECO_BUILD)/synth/synth.log 2>&1 || { tail -30 $(ECO_BUILD)/synth/synth.log; exit 1; }
	@grep -E "FLOW-04[0-6]|PROOF-001" $(ECO_BUILD)/synth/synth.log || true
	@touch $@

# The changed registers' cones from the patched netlist, as edits of the routed top
$(ECO_STAMPS)/edits.sum: $(ECO_STAMPS)/synth.done $(TOP_STAMPS)/synth.done FORCE
	$(call content_stamp,$(ECO_NETLIST) $(TOP_NETLIST) eco/cones.py,$(ECO_REGISTERS))

$(ECO_STAMPS)/edits.done: $(ECO_STAMPS)/edits.sum
	@mkdir -p $(dir $(ECO_EDITS))
	$(PYTHON) eco/cones.py --netlist $(ECO_NETLIST) --start-netlist $(TOP_NETLIST) \
		--libs $(SLOW_LIBS) $(CHANNEL_SLOW_LIB) $(TOP_MACRO_LIBS) --registers $(ECO_REGISTERS) --tcl $(ECO_EDITS)
	@touch $@

# The change on the routed top, placed, repaired and routed incrementally
$(ECO_STAMPS)/route.sum: $(ECO_STAMPS)/edits.done $(TOP_STAMPS)/final.done FORCE
	$(call content_stamp,$(ECO_STAMPS)/edits.sum $(TOP_STAMPS)/final.sum eco/functional.tcl tools/eco_repair.tcl,)

$(ECO_STAMPS)/route.done: $(ECO_STAMPS)/route.sum
	@echo "eco: forktail, functional change on the routed top"
	@mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	cp $(TOP_RESULTS)/6_final.odb $(ECO_RESULTS)/5_5_start.odb
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_5_start.sdc
	$(eco_orfs) run RUN_SCRIPT=$(CURDIR)/eco/functional.tcl RUN_LOG_NAME_STEM=5_5_eco \
		ECO_EDITS=$(ECO_EDITS) ECO_REPAIR_TCL=$(CURDIR)/tools/eco_repair.tcl > /dev/null
	@grep -E "^eco:|^worst slack|^tns|Number of violations" $(ECO_LOGS)/5_5_eco.log | grep -v " um away$$" | tail -30 || true
	cp $(ECO_RESULTS)/5_5_start.sdc $(ECO_RESULTS)/5_route.sdc
	@touch $@

# Final database, extraction and GDS of the changed top
$(ECO_STAMPS)/final.done: $(ECO_STAMPS)/route.done
	@echo "final: forktail ECO"
	$(eco_orfs) do-finish
	$(eco_orfs) do-gds
	@touch $@

# Frozen table of the ECO's sign-off from the cells that the layout run added, removed and resized
# ECO_FROZEN names another file, for a comparison with the committed table.
ECO_FROZEN ?= signoff/forktail_eco.frozen.toml

eco-frozen: $(ECO_STAMPS)/final.done
	@mkdir -p $(dir $(ECO_FROZEN))
	$(PYTHON) eco/frozen_except.py --cells $(ECO_RESULTS)/5_5_eco_cells.txt \
		--start $(patsubst $(CURDIR)/%,%,$(TOP_RESULTS))/6_final.def --layout $(ECO_RESULTS)/6_final.def \
		--out $(ECO_FROZEN)

# Picture of the changed top, with the new cells and the resized start gates marked
ECO_PNG ?= doc/images/forktail_eco.png
ECO_RUN ?= unnamed

eco-image: $(ECO_STAMPS)/final.done eco/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS) $(CHANNEL_LEF)" \
	PICTURE_DEF=$(ECO_RESULTS)/6_final.def PICTURE_CELLS=$(ECO_RESULTS)/5_5_eco_cells.txt \
	PICTURE_PNG=$(CURDIR)/$(ECO_PNG) PICTURE_RUN=$(ECO_RUN) \
		$(OPENROAD) -gui -exit -no_splash eco/picture.tcl > $(ECO_BUILD)/picture.log 2>&1 \
		|| { tail -5 $(ECO_BUILD)/picture.log; exit 1; }
	@grep "^picture:" $(ECO_BUILD)/picture.log

# Hand-off views of the changed top beside the unchanged partition's, read back in the
# timer. The sub-make takes the ECO's final database for the top's and builds no stage.
ECO_HANDOFF := build/handoff_eco

eco-handoff: $(ECO_STAMPS)/final.done
	rm -rf $(ECO_HANDOFF)
	$(MAKE) --no-print-directory -o $(ECO_STAMPS)/final.done -o $(CHANNEL_STAMPS)/final.done \
		HANDOFF=$(ECO_HANDOFF) TOP_RESULTS=$(ECO_RESULTS) TOP_STAMPS=$(ECO_STAMPS) \
		handoff-channel handoff-top handoff-check

clean-eco:
	rm -rf $(ECO_BUILD)
