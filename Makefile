# build results live under build/, which is a plain folder in a fresh checkout
SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
THREADS ?= 8
STAGE := scripts/stage.sh

.PHONY: all check model cases partition top signoff handoff clean

all: partition top

include model/model.mk
include flow/lpm_partition/rules.mk
include flow/axim_lpm/rules.mk
include flow/handoff/rules.mk
include scripts/checks.mk

# every level from a clean checkout to GDS, then sign-off of both levels and
# the project's own checks; it goes on past a failing step so that one run
# lists every miss
# The partition's sign-off runs beside the top's flow, which needs only its
# views, and ends before the top's sign-off, which reads its verdict.
signoff:
	status=0; \
	$(MAKE) partition || status=1; \
	signoff run -j 4 signoff/lpm_partition.toml > build/signoff_lpm_partition.log 2>&1 & partition_signoff=$$!; \
	$(MAKE) top lpm_partition-check-fast-view || status=1; \
	wait $$partition_signoff || status=1; \
	cat build/signoff_lpm_partition.log; \
	signoff run signoff/axim_lpm.toml || status=1; \
	$(MAKE) -k checks || status=1; \
	exit $$status

# views of both levels from their final databases, for chip integration
handoff: handoff-lpm_partition handoff-axim_lpm

clean:
	rm -rf build/*
