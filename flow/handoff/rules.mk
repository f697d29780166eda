HANDOFF := build/handoff
export HANDOFF_ROOT := $(HANDOFF)
HANDOFF_THREADS := 2
HANDOFF_OPENROAD = openroad -no_init -exit -threads $(HANDOFF_THREADS) -log $(HANDOFF)/logs/$(1).log
HANDOFF_MADE := flow/handoff/made
HANDOFF_CORNERS := slow typical fast

# final databases, their GDS and the stage that wrote each database
HANDOFF_PARTITION_DATABASE ?= $(PARTITION_BUILD)/final.odb
HANDOFF_PARTITION_GDS ?= $(PARTITION_BUILD)/final.gds
HANDOFF_PARTITION_RUN ?= $(PARTITION_BUILD)/logs/7_fill.log
HANDOFF_TOP_DATABASE ?= $(TOP_BUILD)/final.odb
HANDOFF_TOP_GDS ?= $(TOP_BUILD)/final.gds
HANDOFF_TOP_RUN ?= $(TOP_BUILD)/logs/8_final.log
HANDOFF_TOP_GDS_RUN ?= $(TOP_BUILD)/logs/9_gds.log
HANDOFF_PARTITION_VIEWS ?= $(PARTITION_VIEWS_DIR)
HANDOFF_PARTITION_VIEW_RUN ?= $(PARTITION_BUILD)/logs/9_views

# sign-off runs that judged them
HANDOFF_PARTITION_SIGNOFF ?= build/signoff/lpm_partition
HANDOFF_TOP_SIGNOFF ?= build/signoff/axim_lpm

# constraints of each mode, and revision 1 of the partition's beside revision 2
# Each file keeps its place below the level's constraints folder, so a
# revision kept in a subfolder lands in the same subfolder of sdc/. The
# constraints are copied afresh on every run, so that a file taken off the
# list leaves the hand-off too.
HANDOFF_PARTITION_SDC ?= constraints/lpm_partition/func.sdc constraints/lpm_partition/shift.sdc \
  constraints/lpm_partition/revision1/func.sdc constraints/lpm_partition/revision1/shift.sdc
HANDOFF_TOP_SDC ?= $(TOP_SDC)

# one file below $(HANDOFF): $(call handoff_step,FILE,DATABASE,RUN,SOURCE,INPUTS,COMMAND)
# The step runs again when its stamp is out of date or its file is missing.
handoff_step = { test -s $(HANDOFF)/$(1) || rm -f $(HANDOFF)/stamps/$(1); \
  $(STAGE) $(HANDOFF)/stamps/$(1) $(filter-out -,$(2) $(4)) $(5) -- \
  $(HANDOFF_MADE) $(HANDOFF)/$(1) $(2) $(3) $(4) -- $(6); }
handoff_copy = $(call handoff_step,$(1),$(2),$(3),$(4),,cp $(4) $(HANDOFF)/$(1))

.PHONY: handoff-lpm_partition handoff-lpm_partition-layout handoff-lpm_partition-views \
  handoff-lpm_partition-parasitics handoff-lpm_partition-constraints \
  handoff-axim_lpm handoff-axim_lpm-layout handoff-axim_lpm-parasitics handoff-axim_lpm-lef \
  handoff-axim_lpm-liberty handoff-axim_lpm-constraints

$(HANDOFF)/logs:
	mkdir -p $@

handoff-lpm_partition: handoff-lpm_partition-layout handoff-lpm_partition-views \
  handoff-lpm_partition-parasitics handoff-lpm_partition-constraints
	flow/handoff/manifest lpm_partition

handoff-lpm_partition-layout: | $(HANDOFF)/logs
	$(call handoff_copy,lpm_partition/lpm_partition.odb,$(HANDOFF_PARTITION_DATABASE),$(HANDOFF_PARTITION_RUN),$(HANDOFF_PARTITION_DATABASE))
	$(call handoff_copy,lpm_partition/lpm_partition.gds,$(HANDOFF_PARTITION_DATABASE),$(PARTITION_BUILD)/logs/8_gds.log,$(HANDOFF_PARTITION_GDS))
	$(call handoff_step,lpm_partition/lpm_partition.v,$(HANDOFF_PARTITION_DATABASE),$(HANDOFF)/logs/lpm_partition_netlist.log,scripts/write_netlist.tcl,,\
	  env DATABASE=$(HANDOFF_PARTITION_DATABASE) NETLIST=$(HANDOFF)/lpm_partition/lpm_partition.v \
	    $(call HANDOFF_OPENROAD,lpm_partition_netlist) scripts/write_netlist.tcl)

# The top was built and signed off with the notched copy of the partition's
# abstract and with the partition's own timing views, so those same files are
# handed off. The typical view comes from the partition's views step.
handoff-lpm_partition-views: | $(HANDOFF)/logs
	$(call handoff_copy,lpm_partition/lpm_partition.lef,$(HANDOFF_PARTITION_DATABASE),$(PARTITION_BUILD)/logs/9_views_slow.log,$(TOP_PARTITION_LEF))
	$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call handoff_copy,lpm_partition/lpm_partition_$(corner).lib,$(HANDOFF_PARTITION_DATABASE),$(HANDOFF_PARTITION_VIEW_RUN)_$(corner).log,$(HANDOFF_PARTITION_VIEWS)/lpm_partition_$(corner).lib) &&) true

# The kit has one set of extraction rules, so the three corners' parasitics
# are one extraction.
handoff-lpm_partition-parasitics: | $(HANDOFF)/logs
	$(call handoff_step,lpm_partition/lpm_partition_slow.spef,$(HANDOFF_PARTITION_DATABASE),$(HANDOFF)/logs/lpm_partition_extract.log,scripts/extract_spef.tcl,,\
	  env DATABASE=$(HANDOFF_PARTITION_DATABASE) SPEF=$(HANDOFF)/lpm_partition/lpm_partition_slow.spef \
	    $(call HANDOFF_OPENROAD,lpm_partition_extract) scripts/extract_spef.tcl)
	$(foreach corner,typical fast,\
	  $(call handoff_copy,lpm_partition/lpm_partition_$(corner).spef,$(HANDOFF_PARTITION_DATABASE),$(HANDOFF)/logs/lpm_partition_extract.log,$(HANDOFF)/lpm_partition/lpm_partition_slow.spef) &&) true

handoff-lpm_partition-constraints:
	rm -rf $(HANDOFF)/lpm_partition/sdc $(HANDOFF)/records/lpm_partition/sdc $(HANDOFF)/stamps/lpm_partition/sdc
	$(foreach sdc,$(HANDOFF_PARTITION_SDC),\
	  $(call handoff_copy,lpm_partition/sdc/$(patsubst constraints/lpm_partition/%,%,$(sdc)),-,-,$(sdc)) &&) true

handoff-axim_lpm: handoff-axim_lpm-layout handoff-axim_lpm-lef handoff-axim_lpm-liberty \
  handoff-axim_lpm-parasitics handoff-axim_lpm-constraints
	flow/handoff/manifest axim_lpm

handoff-axim_lpm-layout: | $(HANDOFF)/logs
	$(call handoff_copy,axim_lpm/axim_lpm.odb,$(HANDOFF_TOP_DATABASE),$(HANDOFF_TOP_RUN),$(HANDOFF_TOP_DATABASE))
	$(call handoff_copy,axim_lpm/axim_lpm.gds,$(HANDOFF_TOP_DATABASE),$(HANDOFF_TOP_GDS_RUN),$(HANDOFF_TOP_GDS))
	$(call handoff_step,axim_lpm/axim_lpm.v,$(HANDOFF_TOP_DATABASE),$(HANDOFF)/logs/axim_lpm_netlist.log,scripts/write_netlist.tcl,,\
	  env DATABASE=$(HANDOFF_TOP_DATABASE) NETLIST=$(HANDOFF)/axim_lpm/axim_lpm.v \
	    $(call HANDOFF_OPENROAD,axim_lpm_netlist) scripts/write_netlist.tcl)

handoff-axim_lpm-parasitics: | $(HANDOFF)/logs
	$(call handoff_step,axim_lpm/axim_lpm_slow.spef,$(HANDOFF_TOP_DATABASE),$(HANDOFF)/logs/axim_lpm_extract.log,scripts/extract_spef.tcl,,\
	  env DATABASE=$(HANDOFF_TOP_DATABASE) SPEF=$(HANDOFF)/axim_lpm/axim_lpm_slow.spef \
	    $(call HANDOFF_OPENROAD,axim_lpm_extract) scripts/extract_spef.tcl)
	$(foreach corner,typical fast,\
	  $(call handoff_copy,axim_lpm/axim_lpm_$(corner).spef,$(HANDOFF_TOP_DATABASE),$(HANDOFF)/logs/axim_lpm_extract.log,$(HANDOFF)/axim_lpm/axim_lpm_slow.spef) &&) true

# The top's abstract gets the same notches around its signal pins as the
# partition's, so that the chip's router can reach them.
handoff-axim_lpm-lef: | $(HANDOFF)/logs
	$(call handoff_step,axim_lpm/axim_lpm.lef,$(HANDOFF_TOP_DATABASE),$(HANDOFF)/logs/axim_lpm_lef.log,flow/handoff/abstract.tcl,$(TOP_FLOW)/partition_lef.tcl,\
	  bash -c "mkdir -p $(HANDOFF)/work && \
	    DATABASE=$(HANDOFF_TOP_DATABASE) LEF=$(HANDOFF)/work/axim_lpm_abstract.lef \
	      $(call HANDOFF_OPENROAD,axim_lpm_lef) flow/handoff/abstract.tcl && \
	    LEF_IN=$(HANDOFF)/work/axim_lpm_abstract.lef LEF_OUT=$(HANDOFF)/axim_lpm/axim_lpm.lef NOTCH_MARGIN=0.096 \
	      tclsh $(TOP_FLOW)/partition_lef.tcl")

# each corner in a session of its own, with the partition's hand-off views of that corner
handoff-axim_lpm-liberty: handoff-lpm_partition-views handoff-axim_lpm-parasitics | $(HANDOFF)/logs
	$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call handoff_step,axim_lpm/axim_lpm_$(corner).lib,$(HANDOFF_TOP_DATABASE),$(HANDOFF)/logs/axim_lpm_liberty_$(corner).log,flow/handoff/liberty.tcl,\
	    $(TOP_COMMON) constraints/axim_lpm/func.sdc $(HANDOFF)/axim_lpm/axim_lpm_$(corner).spef \
	    $(HANDOFF)/lpm_partition/lpm_partition.lef $(HANDOFF)/lpm_partition/lpm_partition_$(corner).lib,\
	    env VIEW_CORNER=$(corner) DATABASE=$(HANDOFF_TOP_DATABASE) SDC=constraints/axim_lpm/func.sdc \
	      MODEL_SDC=$(HANDOFF)/work/axim_lpm_model.sdc SPEF=$(HANDOFF)/axim_lpm/axim_lpm_$(corner).spef \
	      PARTITION_LEF=$(HANDOFF)/lpm_partition/lpm_partition.lef \
	      PARTITION_LIB=$(HANDOFF)/lpm_partition/lpm_partition_$(corner).lib \
	      LIBERTY=$(HANDOFF)/axim_lpm/axim_lpm_$(corner).lib \
	      $(call HANDOFF_OPENROAD,axim_lpm_liberty_$(corner)) flow/handoff/liberty.tcl) &&) true

handoff-axim_lpm-constraints:
	rm -rf $(HANDOFF)/axim_lpm/sdc $(HANDOFF)/records/axim_lpm/sdc $(HANDOFF)/stamps/axim_lpm/sdc
	$(foreach sdc,$(HANDOFF_TOP_SDC),\
	  $(call handoff_copy,axim_lpm/sdc/$(patsubst constraints/axim_lpm/%,%,$(sdc)),-,-,$(sdc)) &&) true
