# build results live under build/, which is a plain folder in a fresh checkout
SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
THREADS ?= 8
STAGE := scripts/stage.sh

.PHONY: all check model cases partition top signoff signoff-1.1 handoff handoff-1.1 check-handoff-1.1 clean

all: partition top eco

include model/model.mk
include flow/lpm_partition/rules.mk
include flow/axim_lpm/rules.mk
include flow/handoff/rules.mk
include scripts/checks.mk
include eco/rules.mk

# every level from a clean checkout to GDS, the ECO of release 1.2 on the
# routed top, then sign-off of the partition and the ECO'd top and the
# project's own checks of the ECO'd top; it goes on past a failing step so
# that one run lists every miss
# The partition's sign-off runs beside the top's flow, which needs only its
# views, and ends before the top's sign-off, which reads its verdict.
signoff:
	status=0; \
	$(MAKE) partition || status=1; \
	signoff run -j 4 signoff/lpm_partition.toml > build/signoff_lpm_partition.log 2>&1 & partition_signoff=$$!; \
	$(MAKE) top eco lpm_partition-check-fast-view || status=1; \
	wait $$partition_signoff || status=1; \
	cat build/signoff_lpm_partition.log; \
	signoff run signoff/axim_lpm_eco.toml || status=1; \
	$(MAKE) -k checks-eco || status=1; \
	exit $$status

# release 1.1 as it was signed off: the top of 1.1 and its checks
signoff-1.1:
	status=0; \
	$(MAKE) partition || status=1; \
	signoff run -j 4 signoff/lpm_partition.toml > build/signoff_lpm_partition.log 2>&1 & partition_signoff=$$!; \
	$(MAKE) top || status=1; \
	wait $$partition_signoff || status=1; \
	cat build/signoff_lpm_partition.log; \
	signoff run signoff/axim_lpm.toml || status=1; \
	$(MAKE) -k checks || status=1; \
	exit $$status

# views of both levels from their final databases, for chip integration
handoff: handoff-lpm_partition handoff-axim_lpm

# the hand-off of release 1.1: its top, and the partition's views it was built with
HANDOFF_1_1 := HANDOFF_TOP_DATABASE=build/axim_lpm/final.odb HANDOFF_TOP_GDS=build/axim_lpm/final.gds \
  HANDOFF_TOP_RUN=build/axim_lpm/logs/8_final.log HANDOFF_TOP_GDS_RUN=build/axim_lpm/logs/9_gds.log \
  HANDOFF_PARTITION_VIEWS=build/lpm_partition/views HANDOFF_PARTITION_VIEW_RUN=build/lpm_partition/logs/9_views \
  HANDOFF_TOP_SIGNOFF=build/signoff/axim_lpm
handoff-1.1:
	$(MAKE) handoff $(HANDOFF_1_1)

check-handoff-1.1:
	$(MAKE) check-handoff $(HANDOFF_1_1)

clean:
	rm -rf build/*
