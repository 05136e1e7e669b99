# Forktail-EDC build

include tools/common.mk
include tools/channel.mk
include tools/top.mk
include tools/checks.mk
include tools/handoff.mk
include tools/eco.mk
include tools/eco_checks.mk
include tools/recovery.mk
include tools/fix.mk

.DEFAULT_GOAL := place

.PHONY: ci model place synth early check signoff-bench drift drift-netlist queue-meet handoff signoff

# Checks that every landing runs
ci:
	bash scripts/ci.sh

# Protocol models, outside CI
model:
	$(MAKE) -C model

# Both levels through placement
synth: channel-synth top-synth
place: channel-place top-placed

# Constraints and taps of each level before routing
early: channel-early top-early

# Floorplan and scan targets of the placed partition
check: channel-check

# Bench runs on the RTL at both levels
signoff-bench:
	$(SIGNOFF) run signoff/read_channel.toml --only lock,design,bench --out build/signoff_bench_channel
	$(SIGNOFF) run signoff/forktail.toml --only lock,design,bench --out build/signoff_bench_top

# 40,000 cycles with every recovered clock at its own drifting phase
drift:
	bash scripts/drift_run.sh

# The same run with the routed partition's netlist in all four channels
drift-netlist:
	DRIFT_NETLIST=$(CHANNEL_RESULTS)/6_final.v bash scripts/drift_run.sh

# Two channels at full rate whose reads cross at shared queues, with the spacing rule off
queue-meet:
	bash scripts/queue_meet.sh

# Build the hand-off views of both levels into build/handoff
handoff: handoff-channel handoff-top

# Rebuild both levels, sign each off whole and run the project's checks, outside CI.
# The recipe also runs under make -n, where the script only lists its steps.
signoff:
	+bash scripts/signoff_all.sh $(if $(findstring n,$(firstword -$(MAKEFLAGS))),--dry-run)
