# Project checks beyond sign-off

ifndef PLATFORM_DIR
include tools/common.mk
endif

CHECKS := build/checks
CHANNEL_RESULTS ?= $(CURDIR)/build/channel/orfs/results/$(PLATFORM)/read_channel/base
CHANNEL_STAMPS ?= build/channel/stamps
CHECKS_MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
CHECKS_MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
CHECKS_SIMULATE := $(SIM) sim

.PHONY: checks checks-gray checks-scan checks-four-state checks-targets pin-order

checks: checks-gray checks-scan checks-four-state checks-targets checks-scan-top checks-flat-timing

# Gray pointer skew and delay, each corner in its own session. GRAY_LEVEL=top
# times the four partitions flat inside the routed top.
GRAY_LEVEL ?= channel
ifeq ($(GRAY_LEVEL),top)
GRAY_TOP_RESULTS ?= $(CURDIR)/build/top/orfs/results/$(PLATFORM)/forktail/base
gray_inputs = LEFS="$(TECH_LEF) $(CELL_LEFS) $(CHECKS_MACRO_LEFS)" TOP=forktail \
	NETLISTS="$(CHANNEL_RESULTS)/6_final.v $(GRAY_TOP_RESULTS)/6_final.v" \
	SPEF=$(GRAY_TOP_RESULTS)/6_final.spef PARTITION_SPEF=$(CHANNEL_RESULTS)/6_final.spef \
	PREFIXES="u_channel0/ u_channel1/ u_channel2/ u_channel3/" SDC=constraints/forktail.func.sdc
gray_libs = $(CHECKS_MACRO_LIBS)
gray_ready :=
else
GRAY_SPEF ?= $(CHANNEL_RESULTS)/6_final.spef
gray_inputs = DATABASE=$(CHANNEL_RESULTS)/6_final.odb SPEF=$(GRAY_SPEF) SDC=constraints/read_channel.func.sdc
gray_libs =
gray_ready := $(CHANNEL_STAMPS)/final.done
endif

# The top's report is also written as RST by the last session. GRAY_RUN names the
# layout's run in it, for example GRAY_RUN=top-009, and only a named run's report
# goes to doc/, so that the checks of an unnamed build leave the documents alone.
gray_named := $(GRAY_RUN)
GRAY_RST ?= $(if $(filter top,$(GRAY_LEVEL)),$(if $(gray_named),doc,$(CHECKS)/gray)/gray_report.rst)
GRAY_RUN ?= unnamed, from $(GRAY_TOP_RESULTS)
gray_command = $(strip make checks-gray GRAY_LEVEL=$(GRAY_LEVEL) $(foreach variable,GRAY_TOP_RESULTS CHANNEL_RESULTS GRAY_RUN,\
	$(if $(filter command line,$(origin $(variable))),$(variable)=$($(variable)))))
gray_report = RST=$(GRAY_RST) RUN='$(GRAY_RUN)' COMMIT=$(shell git rev-parse --short HEAD) COMMAND="$(gray_command)"

gray_corner = CORNER=$(1) LIBS="$(call asap7_libs,R,$(2)) $(call asap7_libs,L,$(2)) $(gray_libs)" \
	TABLE=$(CHECKS)/gray/gray_skew.txt $(gray_inputs) $(3) \
	$(PNR) -exit scripts/gray_skew.tcl > $(CHECKS)/gray/$(1).log 2>&1 || status=1; \
	grep -E "^(gray_skew|PASS|FAIL)" $(CHECKS)/gray/$(1).log || tail -5 $(CHECKS)/gray/$(1).log;

checks-gray: $(gray_ready)
	@mkdir -p $(CHECKS)/gray
	@rm -f $(CHECKS)/gray/gray_skew.txt $(CHECKS)/gray/gray_skew.tsv
	@status=0; \
	$(call gray_corner,slow,SS) \
	$(call gray_corner,fast,FF,$(if $(GRAY_RST),$(gray_report))) \
	echo "checks-gray: table in $(CHECKS)/gray/gray_skew.txt"; \
	cat $(CHECKS)/gray/gray_skew.txt; \
	$(if $(filter channel,$(GRAY_LEVEL)),echo "checks-gray: channels 0 to 3 are copies of this hardened layout and share its six buses";) \
	exit $$status

# Scan shift through every chain of the routed partition, from a netlist
# written out of the routed database, on cell models made from Liberty
SCAN_NETLIST ?= $(CHECKS)/scan/read_channel.v

$(CHECKS)/scan/read_channel.v: $(CHANNEL_STAMPS)/final.done
	@mkdir -p $(dir $@)
	echo 'read_db $(CHANNEL_RESULTS)/6_final.odb; write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $@' > $(CHECKS)/scan/write_netlist.tcl
	$(PNR) -exit $(CHECKS)/scan/write_netlist.tcl > $(CHECKS)/scan/write_netlist.log 2>&1

checks-scan: $(SCAN_NETLIST)
	@NETLIST=$(SCAN_NETLIST) LIBS="$(TYPICAL_LIBS)" OUT_DIR=$(CHECKS)/scan SIMULATE="$(CHECKS_SIMULATE)" \
		bash scripts/scan_shift.sh

# Four-state simulation of the top's RTL from an unknown start
FOUR_STATE_DESIGN ?= designs/forktail.json

checks-four-state:
	@DESIGN=$(FOUR_STATE_DESIGN) PYTHON=$(PYTHON) SIMULATE="$(CHECKS_SIMULATE)" OUT_DIR=$(CHECKS)/four_state \
		bash scripts/four_state.sh

# Layout targets of a routed or placed DEF, the routed partition by default.
# The partition's utilization is read at the floorplan, from the scan netlist.
TARGETS_DEF ?= $(CHANNEL_RESULTS)/6_final.def
TARGETS_SCAN_NETLIST := $(CHECKS)/targets/scan_netlist.v

$(TARGETS_SCAN_NETLIST): $(CHANNEL_STAMPS)/floorplan.done
	@mkdir -p $(dir $@)
	echo 'read_db $(CHANNEL_RESULTS)/2_1_floorplan.odb; write_verilog $@' > $(CHECKS)/targets/write_scan_netlist.tcl
	$(PNR) -exit $(CHECKS)/targets/write_scan_netlist.tcl > $(CHECKS)/targets/write_scan_netlist.log 2>&1

checks-targets: $(TARGETS_SCAN_NETLIST) $(if $(filter $(CHANNEL_RESULTS)/6_final.def,$(TARGETS_DEF)),$(CHANNEL_STAMPS)/final.done)
	@DEF=$(TARGETS_DEF) SCAN_NETLIST=$(TARGETS_SCAN_NETLIST) PLATFORM_DIR=$(PLATFORM_DIR) \
	MACRO_LEFS="$(CHECKS_MACRO_LEFS) $(CURDIR)/build/channel/views/read_channel.lef" \
		$(OPENROAD) -exit -no_splash scripts/targets.tcl 2>&1 | grep -E "^(PASS|FAIL|targets|Error|\[ERROR)"; exit $${PIPESTATUS[0]}

# Scan shift through every chain of the top, with the routed partition's
# netlist under it. Chains are stitched after the first global placement, so
# SCAN_TOP_STAGE can name 3_3_place_gp or any later stage.
SCAN_TOP_STAGE ?= 6_final
SCAN_TOP_RESULTS ?= $(CURDIR)/build/top/orfs/results/$(PLATFORM)/forktail/base
SCAN_TOP_PARTITION ?= $(SCAN_NETLIST)
SCAN_TOP_THREADS ?= 4
SCAN_TOP := $(CHECKS)/scan_top

.PHONY: checks-scan-top

$(SCAN_TOP)/forktail_$(SCAN_TOP_STAGE).v: $(SCAN_TOP_RESULTS)/$(SCAN_TOP_STAGE).odb
	@mkdir -p $(dir $@)
	echo 'read_db $<; write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $@.new' > $(SCAN_TOP)/write_netlist_$(SCAN_TOP_STAGE).tcl
	$(PNR) -exit $(SCAN_TOP)/write_netlist_$(SCAN_TOP_STAGE).tcl > $(SCAN_TOP)/write_netlist_$(SCAN_TOP_STAGE).log 2>&1
	mv $@.new $@

checks-scan-top: $(SCAN_TOP)/forktail_$(SCAN_TOP_STAGE).v $(SCAN_TOP_PARTITION)
	@NETLIST=$< PARTITION_NETLIST=$(SCAN_TOP_PARTITION) BENCH=tests/scan/scan_shift_top_tb.v \
	LIBS="$(TYPICAL_LIBS)" OUT_DIR=$(SCAN_TOP) PYTHON=$(PYTHON) \
	SIMULATE="$(CHECKS_SIMULATE) --threads $(SCAN_TOP_THREADS)" \
		bash scripts/scan_shift.sh

# Flat timing of the top with each partition under its instance, by its own
# routed parasitics, in both modes at both corners, one session each. Before
# the top is routed, name a stage's netlist and leave out the top's parasitics,
# for example FLAT_TOP_NETLIST=build/checks/flat/forktail_4_cts.v FLAT_TOP_SPEF=
# Shift mode lists every failing hold endpoint in shift_hold.txt. It sets the
# D pins of chain flops aside, passing or failing, only on a passing scan shift
# simulation of the same chains, which checks-scan-top makes of the same layout
# beforehand. Functional mode writes each PHY clock's insertion and skew from
# its top port to phy_clocks.txt and fails a clock above either target (ps).
# It also fails the core clock above its insertion or skew target (ps), taken
# at the registers of the top and all four partitions.
FLAT_TOP_RESULTS ?= $(CURDIR)/build/top/orfs/results/$(PLATFORM)/forktail/base
FLAT_TOP_NETLIST ?= $(FLAT_TOP_RESULTS)/6_final.v
FLAT_TOP_SPEF ?= $(FLAT_TOP_RESULTS)/6_final.spef
FLAT_SCAN_EVIDENCE ?= $(if $(filter $(FLAT_TOP_RESULTS),$(SCAN_TOP_RESULTS)),$(SCAN_TOP))
FLAT_THREADS ?= 4
FLAT_PHY_INSERTION ?= 350
FLAT_PHY_SKEW ?= 80
FLAT_CORE_INSERTION ?= 600
FLAT_CORE_SKEW ?= 100
FLAT := $(CHECKS)/flat

.PHONY: checks-flat-timing

$(FLAT)/forktail_%.v: $(FLAT_TOP_RESULTS)/%.odb
	@mkdir -p $(dir $@)
	echo 'read_db $<; write_verilog $@.new' > $(FLAT)/write_netlist_$*.tcl
	$(PNR) -exit $(FLAT)/write_netlist_$*.tcl > $(FLAT)/write_netlist_$*.log 2>&1
	mv $@.new $@

flat_session = echo "checks-flat-timing: $(1) mode, $(2) corner"; \
	MODE=$(1) CORNER=$(2) SDC=constraints/forktail.$(1).sdc \
	LEFS="$(TECH_LEF) $(CELL_LEFS) $(CHECKS_MACRO_LEFS)" \
	LIBS="$(call asap7_libs,R,$(3)) $(call asap7_libs,L,$(3)) $(CHECKS_MACRO_LIBS)" \
	NETLISTS="$(CHANNEL_RESULTS)/6_final.v $(FLAT_TOP_NETLIST)" TOP=forktail SPEF=$(FLAT_TOP_SPEF) \
	PARTITION_SPEF=$(CHANNEL_RESULTS)/6_final.spef PREFIXES="u_channel0 u_channel1 u_channel2 u_channel3" \
	REPORT=$(FLAT)/flat_timing.txt HOLD_REPORT=$(FLAT)/shift_hold.txt SCAN_EVIDENCE=$(FLAT_SCAN_EVIDENCE) \
	PHY_REPORT=$(FLAT)/phy_clocks.txt PHY_INSERTION_TARGET=$(FLAT_PHY_INSERTION) PHY_SKEW_TARGET=$(FLAT_PHY_SKEW) \
	CORE_INSERTION_TARGET=$(FLAT_CORE_INSERTION) CORE_SKEW_TARGET=$(FLAT_CORE_SKEW) \
	$(PNR) -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl > $(FLAT)/$(1)_$(2).log 2>&1 || status=1; \
	grep -E "^flat_timing: (parasitics|exceptions|port reference|unconstrained|setup|hold|clock|scan chains|evidence|shift hold|set aside|[0-9]+ problems)|^(PASS|FAIL) " $(FLAT)/$(1)_$(2).log | \
		grep -v " worst .* ps$$"; \
	grep -qx "PASS flat_timing: $(1) $(2)" $(FLAT)/$(1)_$(2).log || status=1; \
	grep -qE "^(PASS|FAIL) flat_timing" $(FLAT)/$(1)_$(2).log || { tail -5 $(FLAT)/$(1)_$(2).log; \
		echo "$(1)  $(2)  no verdict, the session ended early, see $(FLAT)/$(1)_$(2).log" >> $(FLAT)/flat_timing.txt; };

checks-flat-timing: $(filter $(FLAT)/%,$(FLAT_TOP_NETLIST))
	@mkdir -p $(FLAT)
	@rm -f $(FLAT)/flat_timing.txt $(FLAT)/shift_hold.txt $(FLAT)/phy_clocks.txt
	@$(if $(FLAT_SCAN_EVIDENCE),,echo "checks-flat-timing: no scan shift evidence, because checks-scan-top reads $(SCAN_TOP_RESULTS)")
	@status=0; \
	$(call flat_session,func,slow,SS) \
	$(call flat_session,func,fast,FF) \
	$(call flat_session,shift,slow,SS) \
	$(call flat_session,shift,fast,FF) \
	echo "checks-flat-timing: table in $(FLAT)/flat_timing.txt"; \
	cat $(FLAT)/flat_timing.txt; \
	[ ! -s $(FLAT)/shift_hold.txt ] || echo "checks-flat-timing: failing shift hold endpoints in $(FLAT)/shift_hold.txt"; \
	echo "checks-flat-timing: PHY clocks in $(FLAT)/phy_clocks.txt"; \
	cat $(FLAT)/phy_clocks.txt 2>/dev/null; \
	rows=$$(grep -cE " (PASS|FAIL)$$" $(FLAT)/phy_clocks.txt 2>/dev/null); \
	[ "$$rows" = 24 ] || { echo "checks-flat-timing: phy_clocks.txt holds $${rows:-no} rows, where 24 are needed"; status=1; }; \
	exit $$status

# Pin order along the PHY edges and the scan chains of both routed levels, as RST
# tables for the integration guide. PIN_ORDER_TOP_RUN and PIN_ORDER_CHANNEL_RUN
# name the layouts' runs in them.
PIN_ORDER_TOP_RESULTS ?= $(CURDIR)/build/top/orfs/results/$(PLATFORM)/forktail/base
PIN_ORDER_CHANNEL_LEF ?= $(CURDIR)/build/channel/views/read_channel.lef
PIN_ORDER_TOP_RUN ?= unnamed, from $(PIN_ORDER_TOP_RESULTS)
PIN_ORDER_CHANNEL_RUN ?= unnamed, from $(CHANNEL_RESULTS)
PIN_ORDER := $(CHECKS)/pin_order
pin_order_command = $(strip make pin-order $(foreach variable,PIN_ORDER_TOP_RESULTS CHANNEL_RESULTS PIN_ORDER_CHANNEL_LEF \
	PIN_ORDER_TOP_RUN PIN_ORDER_CHANNEL_RUN,$(if $(filter command line,$(origin $(variable))),$(variable)=$($(variable)))))

pin_order_session = echo "pin-order: $(1)"; \
	LEFS="$(TECH_LEF) $(CELL_LEFS) $(3)" DEF=$(2) RST=doc/pin_order_$(1).rst SCAN_RST=doc/pin_order_$(1)_scan.rst RUN='$(4)' \
	COMMIT=$(shell git rev-parse --short HEAD) COMMAND="$(pin_order_command)" \
	$(OPENROAD) -exit -no_splash scripts/pin_order.tcl > $(PIN_ORDER)/$(1).log 2>&1 || status=1; \
	grep -E "^pin_order:|Error" $(PIN_ORDER)/$(1).log || tail -5 $(PIN_ORDER)/$(1).log;

pin-order:
	@mkdir -p $(PIN_ORDER)
	@status=0; \
	$(call pin_order_session,channel,$(CHANNEL_RESULTS)/6_final.def,,$(PIN_ORDER_CHANNEL_RUN)) \
	$(call pin_order_session,top,$(PIN_ORDER_TOP_RESULTS)/6_final.def,$(CHECKS_MACRO_LEFS) $(PIN_ORDER_CHANNEL_LEF),$(PIN_ORDER_TOP_RUN)) \
	exit $$status

# Hold buffers of the routed top, sorted by the repair that placed them, the
# class of their worst start and end, and whether their endpoint still meets
# hold without them. Each mode and corner is timed in its own session, four at
# a time, from the routed netlist, its parasitics and the mode's SDC. HOLD_RESULTS
# and HOLD_VIEWS can point it at another build, for example
# HOLD_RESULTS=/path/top/orfs/results/asap7/forktail/base HOLD_VIEWS=/path/channel/views
# HOLD_STAGES names the folder of 4_cts.odb and 5_1_grt.odb when the layout
# took those stages from another build, as an ECO on a routed top does.
HOLD_RESULTS ?= $(CURDIR)/build/top/orfs/results/$(PLATFORM)/forktail/base
HOLD_STAGES ?= $(HOLD_RESULTS)
HOLD_VIEWS ?= $(CURDIR)/build/channel/views
HOLD_THREADS ?= 3
HOLD := $(CHECKS)/hold_classes
HOLD_LEFS = $(CELL_LEFS) $(CHECKS_MACRO_LEFS) $(HOLD_VIEWS)/read_channel.lef
HOLD_INPUTS = $(addprefix $(HOLD_STAGES)/,4_cts.odb 5_1_grt.odb) $(addprefix $(HOLD_RESULTS)/,6_final.v 6_final.spef) \
	$(TECH_LEF) $(HOLD_LEFS) \
	$(HOLD_VIEWS)/read_channel_slow.lib $(HOLD_VIEWS)/read_channel_fast.lib $(CHECKS_MACRO_LIBS) $(SLOW_LIBS) $(FAST_LIBS) \
	constraints/forktail.func.sdc constraints/forktail.shift.sdc

.PHONY: checks-hold-classes

hold_stage = echo 'read_db $(HOLD_STAGES)/$(1).odb; write_verilog $(HOLD)/forktail_$(1).v.new' > $(HOLD)/write_netlist_$(1).tcl; \
	{ $(PNR) -threads 1 -exit $(HOLD)/write_netlist_$(1).tcl > $(HOLD)/write_netlist_$(1).log 2>&1 && \
		mv $(HOLD)/forktail_$(1).v.new $(HOLD)/forktail_$(1).v; } &

hold_session = MODE=$(1) CORNER=$(2) TOP=forktail SDC=constraints/forktail.$(1).sdc \
	LEFS="$(TECH_LEF) $(HOLD_LEFS)" \
	LIBS="$(call asap7_libs,R,$(2)) $(call asap7_libs,L,$(2)) $(HOLD_VIEWS)/read_channel_$(3).lib $(CHECKS_MACRO_LIBS)" \
	NETLIST=$(HOLD_RESULTS)/6_final.v SPEF=$(HOLD_RESULTS)/6_final.spef ENDPOINTS=$(HOLD)/endpoints.txt \
	BUFFERS=$(HOLD)/buffers.txt WITH_JSON=$(HOLD)/$(1)_$(2)_with.json WITHOUT_JSON=$(HOLD)/$(1)_$(2)_without.json \
	SLACKS=$(HOLD)/$(1)_$(2)_slacks.txt \
	$(PNR) -threads $(HOLD_THREADS) -exit scripts/hold_classes.tcl > $(HOLD)/$(1)_$(2).log 2>&1 &

hold_verdict = grep -E "^(hold_classes: problem:|PASS |FAIL )" $(HOLD)/$(1)_$(2).log; \
	grep -qx "PASS hold_classes: $(1) $(2)" $(HOLD)/$(1)_$(2).log || status=1; \
	grep -qE "^(PASS|FAIL) hold_classes" $(HOLD)/$(1)_$(2).log || tail -3 $(HOLD)/$(1)_$(2).log;

checks-hold-classes:
	@mkdir -p $(HOLD)
	@rm -f $(HOLD)/*.json $(HOLD)/*_slacks.txt $(HOLD)/*.v $(HOLD)/*.v.new $(HOLD)/buffers.txt $(HOLD)/endpoints.txt $(HOLD)/trace.json $(HOLD)/hold_classes.txt $(HOLD)/hold_endpoints.txt
	@echo "checks-hold-classes: layout $(HOLD_RESULTS), partition views $(HOLD_VIEWS)"
	@$(if $(filter-out $(HOLD_RESULTS),$(HOLD_STAGES)),echo "checks-hold-classes: tree and global route stages from $(HOLD_STAGES)")
	@for file in $(HOLD_INPUTS); do \
		[ -r $$file ] || { echo "checks-hold-classes: missing input $$file"; echo "FAIL hold_classes"; exit 1; }; \
	done
	@echo "checks-hold-classes: writing the netlists after the tree and the global route"; \
	$(call hold_stage,4_cts) \
	$(call hold_stage,5_1_grt) \
	wait; \
	for stage in 4_cts 5_1_grt; do \
		[ -s $(HOLD)/forktail_$$stage.v ] || { tail -3 $(HOLD)/write_netlist_$$stage.log; \
			echo "checks-hold-classes: no netlist written from $(HOLD_STAGES)/$$stage.odb"; echo "FAIL hold_classes"; exit 1; }; \
	done
	@$(PYTHON) scripts/hold_classes.py trace --netlist $(HOLD_RESULTS)/6_final.v --lefs $(HOLD_LEFS) \
		--stages $(HOLD)/forktail_4_cts.v $(HOLD)/forktail_5_1_grt.v \
		--buffers $(HOLD)/buffers.txt --endpoints $(HOLD)/endpoints.txt --trace $(HOLD)/trace.json || { echo "FAIL hold_classes"; exit 1; }
	@echo "checks-hold-classes: timing the endpoints in four sessions of $(HOLD_THREADS) threads"; \
	status=0; \
	$(call hold_session,func,SS,slow) \
	$(call hold_session,func,FF,fast) \
	$(call hold_session,shift,SS,slow) \
	$(call hold_session,shift,FF,fast) \
	wait; \
	$(call hold_verdict,func,SS) \
	$(call hold_verdict,func,FF) \
	$(call hold_verdict,shift,SS) \
	$(call hold_verdict,shift,FF) \
	[ $$status = 0 ] || { echo "FAIL hold_classes"; exit 1; }
	@$(PYTHON) scripts/hold_classes.py table --trace $(HOLD)/trace.json \
		--with-paths $(foreach session,func_SS func_FF shift_SS shift_FF,$(HOLD)/$(session)_with.json) \
		--without-paths $(foreach session,func_SS func_FF shift_SS shift_FF,$(HOLD)/$(session)_without.json) \
		--slacks $(foreach session,func_SS func_FF shift_SS shift_FF,$(HOLD)/$(session)_slacks.txt) \
		--table $(HOLD)/hold_classes.txt --list $(HOLD)/hold_endpoints.txt || { echo "FAIL hold_classes"; exit 1; }
	@echo "PASS hold_classes"
