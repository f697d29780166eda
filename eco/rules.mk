ECO_BUILD := build/axim_lpm_eco
ECO_SOURCES := $(ECO_BUILD)/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_THREADS := 8
ECO_OPENROAD = openroad -no_init -exit -threads $(ECO_THREADS) -log $(ECO_BUILD)/logs/$(1).log

.PHONY: eco eco-sources eco-synth eco-synth-db eco-functional eco-repair eco-final eco-gds eco-image

eco: eco-gds eco-image

# release 1.2 sources: the frozen RTL and bench with the change's patches applied to a copy
eco-sources:
	$(STAGE) $(ECO_BUILD)/stamps/sources $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(ECO_PATCHES) -- \
	  bash -c "rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES) && cp -r rtl tb $(ECO_SOURCES)/ && \
	    for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCES) < \$$patch || exit 1; done"

# the patched RTL through the top's own synthesis
ECO_RTL := $(patsubst rtl/%,$(ECO_SOURCES)/rtl/%,$(TOP_RTL))
ECO_ORFS_RESULTS := $(ECO_BUILD)/orfs/results/asap7/axim_lpm/base
eco-synth: eco-sources
	@mkdir -p $(ECO_BUILD)/logs
	$(STAGE) $(ECO_BUILD)/stamps/synth $(ECO_RTL) $(TOP_FLOW)/config.mk $(TOP_FLOW)/synth_blackbox.tcl \
	  constraints/axim_lpm/func.sdc -- \
	  bash -c "$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/$(TOP_FLOW)/config.mk \
	      WORK_HOME=$(CURDIR)/$(ECO_BUILD)/orfs NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS='$(TOP_DONT_USE)' \
	      VERILOG_FILES='$(addprefix $(CURDIR)/,$(ECO_RTL))' \
	      clean_synth $(CURDIR)/$(ECO_ORFS_RESULTS)/1_2_yosys.v && \
	    cp $(ECO_ORFS_RESULTS)/1_2_yosys.v $(ECO_BUILD)/synth.v"

# views of release 1.2: the partition's corrected timing views
ECO_PARTITION_VIEWS ?= build/lpm_partition/views_1_2
ECO_VIEWS := $(TOP_PARTITION_LEF) $(ECO_PARTITION_VIEWS)/lpm_partition_slow.lib $(ECO_PARTITION_VIEWS)/lpm_partition_fast.lib
ECO_ENV := TOP_PARTITION_SLOW=$(ECO_PARTITION_VIEWS)/lpm_partition_slow.lib \
  TOP_PARTITION_FAST=$(ECO_PARTITION_VIEWS)/lpm_partition_fast.lib

eco-synth-db: eco-synth $(TOP_PARTITION_LEF) lpm_partition-views-1.2
	$(STAGE) $(ECO_BUILD)/stamps/synth_db $(ECO_BUILD)/synth.v $(ECO_VIEWS) eco/synth_db.tcl $(TOP_COMMON) -- \
	  env SYNTH=$(ECO_BUILD)/synth.v SYNTH_DB=$(ECO_BUILD)/synth.odb $(ECO_ENV) \
	    $(call ECO_OPENROAD,1_synth_db) eco/synth_db.tcl

# the change on the routed top of 1.1: new and changed registers with their
# cones from the patched netlist, placed, stitched, clocked and routed
eco-functional: eco-synth-db axim_lpm-final lpm_partition-views-1.2
	$(STAGE) $(ECO_BUILD)/stamps/functional $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.spef $(ECO_BUILD)/synth.odb \
	  $(ECO_VIEWS) eco/functional.tcl eco/common.tcl eco/cut_points.py eco/changed_registers $(TOP_COMMON) \
	  constraints/axim_lpm/func.sdc -- \
	  env START_DB=$(TOP_BUILD)/final.odb START_SPEF=$(TOP_BUILD)/final.spef SYNTH_DB=$(ECO_BUILD)/synth.odb \
	    CHANGED=eco/changed_registers ECO_BUILD=$(ECO_BUILD) $(ECO_ENV) \
	    $(call ECO_OPENROAD,2_functional) eco/functional.tcl

# a timing repair of the change on its extracted parasitics, routed again
eco-repair: eco-functional
	$(STAGE) $(ECO_BUILD)/stamps/repair $(ECO_BUILD)/eco.odb $(TOP_BUILD)/final.odb $(ECO_VIEWS) eco/extract.tcl \
	  eco/repair.tcl eco/common.tcl eco/budget_arcs.tcl $(TOP_COMMON) constraints/axim_lpm/func.sdc \
	  $(PARTITION_BUILD)/final.odb $(PARTITION_BUILD)/final.spef constraints/lpm_partition/func.sdc \
	  constraints/lpm_partition/shift.sdc -- \
	  bash -c "for mode in func shift; do \
	      env PARTITION_DB=$(PARTITION_BUILD)/final.odb PARTITION_SPEF=$(PARTITION_BUILD)/final.spef MODE=\$$mode \
	        BUDGET_ARCS=$(ECO_BUILD)/budget_arcs.\$$mode.tsv \
	        $(call ECO_OPENROAD,2_0_budget_arcs_\$$mode) eco/budget_arcs.tcl || exit 1; \
	    done && \
	    env ECO_DB=$(ECO_BUILD)/eco.odb ECO_SPEF=$(ECO_BUILD)/eco.spef $(ECO_ENV) \
	      $(call ECO_OPENROAD,2_1_extract) eco/extract.tcl && \
	    env START_DB=$(TOP_BUILD)/final.odb ECO_BUILD=$(ECO_BUILD) $(ECO_ENV) \
	      BUDGET_ARCS='$(ECO_BUILD)/budget_arcs.func.tsv $(ECO_BUILD)/budget_arcs.shift.tsv' \
	      $(call ECO_OPENROAD,2_2_repair) eco/repair.tcl"

eco-final: eco-repair
	$(STAGE) $(ECO_BUILD)/stamps/final $(ECO_BUILD)/repaired.odb $(ECO_VIEWS) eco/final.tcl $(TOP_COMMON) \
	  constraints/axim_lpm/func.sdc -- \
	  env ECO_BUILD=$(ECO_BUILD) $(ECO_ENV) $(call ECO_OPENROAD,3_final) eco/final.tcl

# streamed as the top of 1.1, from the ECO's DEF
eco-gds: eco-final
	$(STAGE) $(ECO_BUILD)/stamps/gds $(ECO_BUILD)/final.def $(TOP_PARTITION_GDS) $(TOP_PARTITION_LEF) \
	  $(TOP_FLOW)/stream.py -- \
	  bash -c "python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_PLATFORM)/KLayout/asap7.lyt \
	    --output $(ECO_BUILD)/klayout.lyt --lef-files $(TOP_LEFS) --reference-dir $(ECO_BUILD) && \
	  klayout -zz -rd design_name=axim_lpm -rd in_def=$(ECO_BUILD)/final.def -rd allow_empty='fakeram.*' \
	    -rd in_files='$(TOP_GDS)' -rd block_files=$(CURDIR)/$(TOP_PARTITION_GDS) -rd out_file=$(ECO_BUILD)/final.gds \
	    -rd tech_file=$(ECO_BUILD)/klayout.lyt -r $(TOP_FLOW)/stream.py \
	    > $(ECO_BUILD)/logs/4_gds.log 2>&1"

eco-image: eco-final
	$(STAGE) $(ECO_BUILD)/stamps/image $(ECO_BUILD)/final.odb eco/image.tcl -- \
	  env ECO_BUILD=$(ECO_BUILD) QT_QPA_PLATFORM=offscreen $(call ECO_OPENROAD,image) -gui eco/image.tcl

# The partition's fast view against its own earliest paths at FF. Release
# 1.1's view is known to be late, so its run must end on the check's FAIL
# line, and release 1.2's must pass.
FAST_VIEW_CHECKS := build/checks_eco/fast_view
.PHONY: lpm_partition-check-fast-view
lpm_partition-check-fast-view: lpm_partition-views lpm_partition-views-1.2
	mkdir -p $(FAST_VIEW_CHECKS)
	failed=0; \
	for release in 1.1 1.2; do \
	  views=$(PARTITION_BUILD)/views; \
	  if [ $$release = 1.2 ]; then views=$(PARTITION_VIEWS_1_2); fi; \
	  log=$(FAST_VIEW_CHECKS)/$$release.log; \
	  DATABASE=$(PARTITION_BUILD)/final.odb SPEF=$(PARTITION_BUILD)/final.spef \
	    LIBERTY=$$views/lpm_partition_fast.lib REPORT=$(FAST_VIEW_CHECKS)/$$release.tsv \
	    openroad -no_init -exit -threads 4 scripts/check_fast_view.tcl > $$log 2>&1; \
	  status=$$?; \
	  grep -E '^check_fast_view' $$log || failed=1; \
	  if [ $$release = 1.1 ]; then \
	    if [ $$status -eq 0 ] || ! grep -q '^check_fast_view: FAIL .* later in the view' $$log; then \
	      echo "check_fast_view: release 1.1's fast view did not fail as known"; failed=1; \
	    fi; \
	  elif [ $$status -ne 0 ]; then \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed
