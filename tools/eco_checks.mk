# Project checks of the release 1.2 ECO

ifndef CHECKS_SIMULATE
include tools/checks.mk
endif
ifndef ECO_RESULTS
include tools/eco.mk
endif

# Each check is the frozen top's own target, run again in a sub-make on the
# ECO's results and the patched sources, with its outputs under ECO_CHECKS
ECO_CHECKS ?= build/checks_eco
ECO_FOUR_STATE_THREADS ?= 2
eco_check = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(1) CHECKS=$(ECO_CHECKS)

.PHONY: eco-checks eco-checks-scan-top eco-checks-four-state eco-checks-flat-timing eco-checks-gray \
	eco-checks-targets eco-checks-hold-classes eco-drift

eco-checks: eco-checks-scan-top eco-checks-four-state eco-checks-targets eco-checks-flat-timing \
	eco-checks-gray eco-checks-hold-classes eco-drift

# Scan shift through every chain of the ECO's routed netlist
eco-checks-scan-top:
	@+$(call eco_check,checks-scan-top) SCAN_TOP_RESULTS=$(ECO_RESULTS)

# Four-state simulation of the patched RTL
eco-checks-four-state: $(ECO_STAMPS)/sources.done
	@+$(call eco_check,checks-four-state) FOUR_STATE_DESIGN=designs/forktail_eco.json \
		CHECKS_SIMULATE="$(SIM) sim --threads $(ECO_FOUR_STATE_THREADS)"

# Flat timing of the ECO top. Shift mode takes its evidence from the scan shift
# of the same results, so it runs after eco-checks-scan-top when both are asked for.
eco_scan_first := $(if $(filter eco-checks eco-checks-scan-top,$(MAKECMDGOALS)),eco-checks-scan-top)

eco-checks-flat-timing: | $(eco_scan_first)
	@+$(call eco_check,checks-flat-timing) FLAT_TOP_RESULTS=$(ECO_RESULTS) SCAN_TOP_RESULTS=$(ECO_RESULTS)

# Gray pointers inside the ECO top. The RST report stays under ECO_CHECKS unless GRAY_RUN names the run.
eco-checks-gray:
	@+$(call eco_check,checks-gray) GRAY_LEVEL=top GRAY_TOP_RESULTS=$(ECO_RESULTS)

# Layout targets of the ECO's routed DEF
eco-checks-targets:
	@+$(call eco_check,checks-targets) TARGETS_DEF=$(ECO_RESULTS)/6_final.def

# Hold buffers of the ECO top. The tree and global route stages are the frozen
# top's, so every hold buffer that the ECO added counts as the ECO's.
eco-checks-hold-classes:
	@+$(call eco_check,checks-hold-classes) HOLD_RESULTS=$(ECO_RESULTS) HOLD_STAGES=$(TOP_RESULTS)

# Drifting-phase run on the patched RTL and bench
eco-drift: $(ECO_STAMPS)/sources.done
	DRIFT_RTL=$(ECO_SOURCES)/rtl DRIFT_BENCH=$(ECO_SOURCES)/tb DRIFT_BUILD=$(ECO_CHECKS)/drift \
		bash scripts/drift_run.sh
