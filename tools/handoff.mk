# Hand-off views

ifndef CHANNEL_CONFIG
include tools/channel.mk
endif
ifndef TOP_CONFIG
include tools/top.mk
endif

HANDOFF := build/handoff
HANDOFF_CHANNEL := $(HANDOFF)/read_channel
HANDOFF_TOP := $(HANDOFF)/forktail

.PHONY: handoff-channel handoff-top handoff-check

# Copy one view, failing on a missing or empty source
define handoff_copy
@mkdir -p $(@D)
@test -s $(1) || { echo "handoff: $(1) is missing or empty"; exit 1; }
cp $(1) $@.new
@mv $@.new $@
endef

# Resolve the port references of one level's SDC in the timer, on the routed
# netlist and SPEF with SS and FF loaded, and write it without sdc.tcl
define handoff_sdc
@mkdir -p $(@D) $(HANDOFF)/logs
TOP=$(1) SDC=$< OUT=$@.new NETLIST=$(3)/6_final.v SPEF=$(3)/6_final.spef \
	SLOW_LIBS="$(strip $(4))" FAST_LIBS="$(strip $(5))" \
	$(STA) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit scripts/handoff_sdc.tcl > $(HANDOFF)/logs/$(1)_$(2)_sdc.log 2>&1 \
	|| { tail -20 $(HANDOFF)/logs/$(1)_$(2)_sdc.log; exit 1; }
@grep "^handoff_sdc: wrote" $(HANDOFF)/logs/$(1)_$(2)_sdc.log
@mv $@.new $@
endef

# Rewrite the partition views only when they are out of date, because the
# top's layout reads them. The sub-make takes final.done as built, since this
# make has brought it up to date, and a -o given here does not reach it.
channel_view_files := $(CHANNEL)/views/read_channel.lef \
	$(foreach corner,slow fast typical,$(CHANNEL)/views/read_channel_$(corner).lib)

$(channel_view_files) &: $(CHANNEL_STAMPS)/final.done flow/read_channel/views.tcl $(CHANNEL_SDC)
	$(MAKE) --no-print-directory -o $(CHANNEL_STAMPS)/final.done channel-views

# Partition
handoff-channel: $(addprefix $(HANDOFF_CHANNEL)/read_channel,.gds .lef _slow.lib _fast.lib _typical.lib \
		.v .spef .func.sdc .shift.sdc .odb .def)
	@echo "handoff: $(words $^) views of read_channel in $(HANDOFF_CHANNEL)"

$(HANDOFF_CHANNEL)/read_channel.gds: $(CHANNEL_STAMPS)/final.done
	$(call handoff_copy,$(CHANNEL_RESULTS)/6_final.gds)

$(HANDOFF_CHANNEL)/read_channel.v: $(CHANNEL_STAMPS)/final.done
	$(call handoff_copy,$(CHANNEL_RESULTS)/6_final.v)

$(HANDOFF_CHANNEL)/read_channel.spef: $(CHANNEL_STAMPS)/final.done
	$(call handoff_copy,$(CHANNEL_RESULTS)/6_final.spef)

$(HANDOFF_CHANNEL)/read_channel.odb: $(CHANNEL_STAMPS)/final.done
	$(call handoff_copy,$(CHANNEL_RESULTS)/6_final.odb)

$(HANDOFF_CHANNEL)/read_channel.def: $(CHANNEL_STAMPS)/final.done
	$(call handoff_copy,$(CHANNEL_RESULTS)/6_final.def)

$(HANDOFF_CHANNEL)/read_channel.lef: $(CHANNEL)/views/read_channel.lef
	$(call handoff_copy,$<)

$(foreach corner,slow fast typical,$(HANDOFF_CHANNEL)/read_channel_$(corner).lib): \
		$(HANDOFF_CHANNEL)/read_channel_%.lib: $(CHANNEL)/views/read_channel_%.lib
	$(call handoff_copy,$<)

$(HANDOFF_CHANNEL)/read_channel.func.sdc $(HANDOFF_CHANNEL)/read_channel.shift.sdc: \
		$(HANDOFF_CHANNEL)/read_channel.%.sdc: constraints/read_channel.%.sdc scripts/handoff_sdc.tcl $(CHANNEL_STAMPS)/final.done
	$(call handoff_sdc,read_channel,$*,$(CHANNEL_RESULTS),$(SLOW_LIBS),$(FAST_LIBS))

# Top
handoff-top: $(addprefix $(HANDOFF_TOP)/forktail,.gds .lef _slow.lib _fast.lib _typical.lib \
		.v .spef .func.sdc .shift.sdc .odb .def)
	@echo "handoff: $(words $^) views of forktail in $(HANDOFF_TOP)"

$(HANDOFF_TOP)/forktail.gds: $(TOP_STAMPS)/final.done
	$(call handoff_copy,$(TOP_RESULTS)/6_final.gds)

$(HANDOFF_TOP)/forktail.v: $(TOP_STAMPS)/final.done
	$(call handoff_copy,$(TOP_RESULTS)/6_final.v)

$(HANDOFF_TOP)/forktail.spef: $(TOP_STAMPS)/final.done
	$(call handoff_copy,$(TOP_RESULTS)/6_final.spef)

$(HANDOFF_TOP)/forktail.odb: $(TOP_STAMPS)/final.done
	$(call handoff_copy,$(TOP_RESULTS)/6_final.odb)

$(HANDOFF_TOP)/forktail.def: $(TOP_STAMPS)/final.done
	$(call handoff_copy,$(TOP_RESULTS)/6_final.def)

$(HANDOFF_TOP)/forktail.func.sdc $(HANDOFF_TOP)/forktail.shift.sdc: \
		$(HANDOFF_TOP)/forktail.%.sdc: constraints/forktail.%.sdc scripts/handoff_sdc.tcl $(TOP_STAMPS)/final.done \
		$(CHANNEL_VIEWS)/read_channel_slow.lib $(CHANNEL_VIEWS)/read_channel_fast.lib
	$(call handoff_sdc,forktail,$*,$(TOP_RESULTS),$(SLOW_LIBS) $(TOP_MACRO_LIBS) $(CHANNEL_VIEWS)/read_channel_slow.lib,\
		$(FAST_LIBS) $(TOP_MACRO_LIBS) $(CHANNEL_VIEWS)/read_channel_fast.lib)

# Abstract of the routed top. The abstract blocks the whole bounding box, so
# its obstructions are cut to the die's L outline to leave the notch open.
$(HANDOFF_TOP)/forktail.lef: $(TOP_STAMPS)/final.done scripts/lef_outline.py
	@mkdir -p $(@D) $(HANDOFF)/logs
	@test -s $(TOP_RESULTS)/6_final.odb || { echo "handoff: $(TOP_RESULTS)/6_final.odb is missing or empty"; exit 1; }
	echo 'read_db $(TOP_RESULTS)/6_final.odb; write_abstract_lef -bloat_occupied_layers $@.abstract' > $(HANDOFF)/logs/forktail_lef.tcl
	$(PNR) -exit $(HANDOFF)/logs/forktail_lef.tcl > $(HANDOFF)/logs/forktail_lef.log 2>&1 \
		|| { tail -20 $(HANDOFF)/logs/forktail_lef.log; exit 1; }
	@test -s $@.abstract || { echo "handoff: no abstract written, see $(HANDOFF)/logs/forktail_lef.log"; exit 1; }
	$(PYTHON) scripts/lef_outline.py $@.abstract $(TOP_RESULTS)/6_final.def $@.new
	@rm $@.abstract
	@mv $@.new $@

# Timing views of the routed top, each corner in its own session, from the
# functional constraints without the driving cells. The partitions come in
# by their views of the same corner, and the register files by their typical one.
HANDOFF_THREADS ?= 4
handoff_corner_slow := SS
handoff_corner_fast := FF
handoff_corner_typical := TT

$(foreach corner,slow fast typical,$(HANDOFF_TOP)/forktail_$(corner).lib): $(HANDOFF_TOP)/forktail_%.lib: \
		$(TOP_STAMPS)/final.done flow/forktail/views.tcl $(TOP_SDC) $(CHANNEL_VIEWS)/read_channel_%.lib
	@mkdir -p $(@D) $(HANDOFF)/logs
	@test -s $(TOP_RESULTS)/6_final.odb || { echo "handoff: $(TOP_RESULTS)/6_final.odb is missing or empty"; exit 1; }
	grep -v '^set_driving_cell' $(TOP_SDC) > $(HANDOFF)/logs/forktail_$*.sdc
	CORNER=$* LIBS="$(call asap7_libs,R,$(handoff_corner_$*)) $(call asap7_libs,L,$(handoff_corner_$*)) \
		$(TOP_MACRO_LIBS) $(CHANNEL_VIEWS)/read_channel_$*.lib" \
	DATABASE=$(TOP_RESULTS)/6_final.odb SPEF=$(TOP_RESULTS)/6_final.spef SDC=$(HANDOFF)/logs/forktail_$*.sdc \
	PLATFORM_DIR=$(PLATFORM_DIR) OUT=$@.new \
	$(PNR) -threads $(HANDOFF_THREADS) -exit flow/forktail/views.tcl > $(HANDOFF)/logs/forktail_$*.log 2>&1 \
		|| { tail -20 $(HANDOFF)/logs/forktail_$*.log; exit 1; }
	@test -s $@.new || { echo "handoff: no view written, see $(HANDOFF)/logs/forktail_$*.log"; exit 1; }
	@grep "^views:" $(HANDOFF)/logs/forktail_$*.log
	@mv $@.new $@

# Read the hand-off back in the timer, each level and mode in its own session,
# and compare the hand-off SDC's slack with the project SDC's
handoff-check: handoff-channel handoff-top scripts/handoff_read.sh scripts/handoff_read.tcl
	HANDOFF=$(HANDOFF) LOGS=$(HANDOFF)/logs STA=$(STA) THREADS=$(HANDOFF_THREADS) \
	SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" MACRO_LIBS="$(TOP_MACRO_LIBS)" \
		bash scripts/handoff_read.sh

# Outline picture of the routed top for the documents. Labels and highlights
# are drawn only while the GUI is up, so OpenROAD runs it with -gui on the
# offscreen platform. OUTLINE_RUN names the layout's run in the picture.
OUTLINE_TOP_RESULTS ?= $(TOP_RESULTS)
OUTLINE_CHANNEL_LEF ?= $(CHANNEL_LEF)
OUTLINE_RUN ?= unnamed
OUTLINE_PNG ?= doc/images/forktail_outline.png

.PHONY: top-outline-image

top-outline-image: flow/forktail/picture_outline.tcl
	@mkdir -p $(HANDOFF)/logs
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS) $(OUTLINE_CHANNEL_LEF)" \
	PICTURE_DEF=$(OUTLINE_TOP_RESULTS)/6_final.def PICTURE_PNG=$(CURDIR)/$(OUTLINE_PNG) PICTURE_RUN=$(OUTLINE_RUN) \
		$(OPENROAD) -gui -exit -no_splash flow/forktail/picture_outline.tcl > $(HANDOFF)/logs/outline_picture.log 2>&1 \
		|| { tail -5 $(HANDOFF)/logs/outline_picture.log; exit 1; }
	@grep "^picture:" $(HANDOFF)/logs/outline_picture.log
