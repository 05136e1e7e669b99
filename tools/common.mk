# Shared tool settings

SHELL := /bin/bash

FLOW_HOME ?= /opt/orfs/flow
PLATFORM := asap7
PLATFORM_DIR := $(FLOW_HOME)/platforms/$(PLATFORM)
ASAP7_LIB := $(PLATFORM_DIR)/lib/NLDM
THREADS ?= 8

# Tools
SYNTH := gatesyn
PNR := /usr/local/bin/laypnr
SIM := poppy
EQUIV := eqcheck
OPENROAD := openroad
STA := sta
SIGNOFF := signoff
PYTHON := python3

# Libraries by corner and threshold voltage
asap7_libs = $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(1)VT_$(2)_nldm_220123.lib \
	$(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(1)VT_$(2)_nldm_220122.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(1)VT_$(2)_nldm_211120.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_AO_$(1)VT_$(2)_nldm_211120.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_OA_$(1)VT_$(2)_nldm_211120.lib.gz
SLOW_LIBS := $(call asap7_libs,R,SS) $(call asap7_libs,L,SS)
FAST_LIBS := $(call asap7_libs,R,FF) $(call asap7_libs,L,FF)
TYPICAL_LIBS := $(call asap7_libs,R,TT) $(call asap7_libs,L,TT)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef

# Cells that synthesis and repair must not use. Every flop needs a scan twin
# (DFFHQx4 and DFFASRHQNx1 have none), and scan flops come only from the scan swap.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF*

# Content stamp: rewrite $@ only when the hash of its inputs changes. The hash goes
# to a file of this shell's own first, since the release run starts makes side by
# side that check the same stamps.
define content_stamp
	@mkdir -p $(dir $@)
	@{ $(foreach f,$(1),sha256sum $(f);) printf '%s\n' $(2); } | sha256sum > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; echo "inputs changed: $@"; fi
endef

FORCE:
.PHONY: FORCE
