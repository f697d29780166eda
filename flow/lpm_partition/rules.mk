PARTITION_BUILD := build/lpm_partition
PARTITION_FLOW := flow/lpm_partition
PARTITION_SDC := constraints/lpm_partition/func.sdc constraints/lpm_partition/shift.sdc

# Runs repeat exactly only at a fixed thread count.
PARTITION_THREADS := 8
PARTITION_OPENROAD = openroad -no_init -exit -threads $(PARTITION_THREADS) -log $(PARTITION_BUILD)/logs/$(1).log

PARTITION_RTL := rtl/lpm_pkg.sv rtl/lpm_secded_dec.sv rtl/lpm_clock_gate.sv rtl/lpm_sram_256x64.sv \
  rtl/lpm_stage.sv rtl/lpm_partition.sv
PARTITION_COMMON := flow/common/libraries.tcl

# The platform bars scan flops and clock gates; DFFHQx4 is barred instead,
# since it has no scan twin. The platform sets this list, so it must be
# given on make's command line.
PARTITION_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*
PARTITION_ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/$(PARTITION_FLOW)/config.mk \
  WORK_HOME=$(CURDIR)/$(PARTITION_BUILD)/orfs NUM_CORES=$(PARTITION_THREADS) \
  DONT_USE_CELLS='$(PARTITION_DONT_USE)'
PARTITION_ORFS_RESULTS := $(PARTITION_BUILD)/orfs/results/asap7/lpm_partition/base

.PHONY: partition lpm_partition-synth lpm_partition-floorplan lpm_partition-pdn \
  lpm_partition-global lpm_partition-place lpm_partition-cts lpm_partition-grt \
  lpm_partition-route lpm_partition-extract lpm_partition-eco lpm_partition-fill lpm_partition-gds \
  lpm_partition-views lpm_partition-ci lpm_partition-check lpm_partition-images lpm_partition-route-image lpm_partition-spare-image

partition: lpm_partition-gds lpm_partition-views lpm_partition-route-image lpm_partition-spare-image

$(PARTITION_BUILD)/logs:
	mkdir -p $@

lpm_partition-synth: | $(PARTITION_BUILD)/logs
	$(STAGE) $(PARTITION_BUILD)/stamps/synth $(PARTITION_RTL) $(PARTITION_FLOW)/config.mk \
	  constraints/lpm_partition/func.sdc -- \
	  bash -c "$(PARTITION_ORFS) clean_synth synth && cp $(PARTITION_ORFS_RESULTS)/1_2_yosys.v $(PARTITION_BUILD)/synth.v"

lpm_partition-floorplan: lpm_partition-synth | $(PARTITION_BUILD)/logs
	$(STAGE) $(PARTITION_BUILD)/stamps/floorplan $(PARTITION_BUILD)/synth.v $(PARTITION_FLOW)/floorplan.tcl \
	  $(PARTITION_FLOW)/straps.tcl $(PARTITION_COMMON) flow/common/scan_swap.tcl -- \
	  $(call PARTITION_OPENROAD,2_floorplan) $(PARTITION_FLOW)/floorplan.tcl

lpm_partition-pdn: lpm_partition-floorplan | $(PARTITION_BUILD)/logs
	$(STAGE) $(PARTITION_BUILD)/stamps/pdn $(PARTITION_BUILD)/2_floorplan.odb $(PARTITION_FLOW)/pdn.tcl \
	  $(PARTITION_FLOW)/straps.tcl -- \
	  $(call PARTITION_OPENROAD,3_pdn) $(PARTITION_FLOW)/pdn.tcl

lpm_partition-global: lpm_partition-pdn | $(PARTITION_BUILD)/logs
	$(STAGE) $(PARTITION_BUILD)/stamps/global $(PARTITION_BUILD)/3_pdn.odb $(PARTITION_FLOW)/global_place.tcl \
	  $(PARTITION_COMMON) flow/common/scan_stitch.tcl flow/common/buffer_tree.tcl flow/common/spares.tcl \
	  $(PARTITION_FLOW)/spare_groups.tcl constraints/lpm_partition/func.sdc -- \
	  $(call PARTITION_OPENROAD,4_1_global) $(PARTITION_FLOW)/global_place.tcl

lpm_partition-place: lpm_partition-global | $(PARTITION_BUILD)/logs
	$(STAGE) $(PARTITION_BUILD)/stamps/place $(PARTITION_BUILD)/4_1_global.odb $(PARTITION_FLOW)/place.tcl \
	  $(PARTITION_COMMON) constraints/lpm_partition/func.sdc -- \
	  $(call PARTITION_OPENROAD,4_place) $(PARTITION_FLOW)/place.tcl

lpm_partition-cts: lpm_partition-place | $(PARTITION_BUILD)/logs
	$(STAGE) $(PARTITION_BUILD)/stamps/cts $(PARTITION_BUILD)/4_place.odb $(PARTITION_FLOW)/cts.tcl \
	  $(PARTITION_FLOW)/reports.tcl $(PARTITION_COMMON) flow/common/macro_clock.tcl flow/common/port_clock.tcl \
	  constraints/lpm_partition/func.sdc -- \
	  $(call PARTITION_OPENROAD,5_cts) $(PARTITION_FLOW)/cts.tcl

lpm_partition-grt: lpm_partition-cts | $(PARTITION_BUILD)/logs
	$(STAGE) $(PARTITION_BUILD)/stamps/grt $(PARTITION_BUILD)/5_cts.odb $(PARTITION_FLOW)/grt.tcl \
	  $(PARTITION_FLOW)/reports.tcl $(PARTITION_COMMON) flow/common/port_clock.tcl constraints/lpm_partition/func.sdc -- \
	  $(call PARTITION_OPENROAD,6_grt) $(PARTITION_FLOW)/grt.tcl

lpm_partition-route: lpm_partition-grt | $(PARTITION_BUILD)/logs
	$(STAGE) $(PARTITION_BUILD)/stamps/route $(PARTITION_BUILD)/6_grt.odb $(PARTITION_FLOW)/route.tcl \
	  $(PARTITION_COMMON) constraints/lpm_partition/func.sdc -- \
	  $(call PARTITION_OPENROAD,7_route) $(PARTITION_FLOW)/route.tcl

# Extraction has a session of its own: extract_parasitics rewrites every
# wire of the database it reads and drops the router's patches.
lpm_partition-extract: lpm_partition-route | $(PARTITION_BUILD)/logs
	$(STAGE) $(PARTITION_BUILD)/stamps/extract $(PARTITION_BUILD)/7_route.odb scripts/extract_spef.tcl -- \
	  env DATABASE=$(PARTITION_BUILD)/7_route.odb SPEF=$(PARTITION_BUILD)/7_route.spef \
	    $(call PARTITION_OPENROAD,7_1_extract) scripts/extract_spef.tcl

lpm_partition-eco: lpm_partition-extract | $(PARTITION_BUILD)/logs
	$(STAGE) $(PARTITION_BUILD)/stamps/eco $(PARTITION_BUILD)/7_route.odb $(PARTITION_BUILD)/7_route.spef \
	  $(PARTITION_FLOW)/eco.tcl $(PARTITION_FLOW)/reports.tcl $(PARTITION_COMMON) flow/common/port_clock.tcl \
	  constraints/lpm_partition/func.sdc -- \
	  $(call PARTITION_OPENROAD,7_2_eco) $(PARTITION_FLOW)/eco.tcl

lpm_partition-fill: lpm_partition-eco | $(PARTITION_BUILD)/logs
	$(STAGE) $(PARTITION_BUILD)/stamps/fill $(PARTITION_BUILD)/7_eco.odb $(PARTITION_FLOW)/fill.tcl flow/common/spares.tcl \
	  $(PARTITION_FLOW)/reports.tcl $(PARTITION_COMMON) flow/common/port_clock.tcl constraints/lpm_partition/func.sdc -- \
	  $(call PARTITION_OPENROAD,7_fill) $(PARTITION_FLOW)/fill.tcl

# The technology file names its LEFs relative to the DEF's folder, or the
# stream loses its vias with no more than a warning.
PARTITION_PLATFORM := $(FLOW_HOME)/platforms/asap7
PARTITION_LEFS := $(PARTITION_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(PARTITION_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PARTITION_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(PARTITION_PLATFORM)/lef/fakeram_256x64.lef
PARTITION_GDS := $(PARTITION_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds \
  $(PARTITION_PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds

# the SRAMs have no layout and stay empty cells
lpm_partition-gds: lpm_partition-fill | $(PARTITION_BUILD)/logs
	$(STAGE) $(PARTITION_BUILD)/stamps/gds $(PARTITION_BUILD)/final.def flow/common/gds_rewrite.py -- \
	  bash -c "python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PARTITION_PLATFORM)/KLayout/asap7.lyt \
	    --output $(PARTITION_BUILD)/klayout.lyt --lef-files $(PARTITION_LEFS) --reference-dir $(PARTITION_BUILD) && \
	  GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=lpm_partition -rd in_def=$(PARTITION_BUILD)/final.def \
	    -rd in_files='$(PARTITION_GDS)' -rd seal_file= -rd layer_map= -rd out_file=$(PARTITION_BUILD)/final.gds \
	    -rd tech_file=$(PARTITION_BUILD)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py \
	    > $(PARTITION_BUILD)/logs/8_gds.log 2>&1 && \
	  klayout -zz -rd in_file=$(PARTITION_BUILD)/final.gds -rd out_file=$(PARTITION_BUILD)/final.gds \
	    -r flow/common/gds_rewrite.py >> $(PARTITION_BUILD)/logs/8_gds.log 2>&1"

# Each corner is written in a session of its own, or the fast view gets slow
# clock-to-output times. write_timing_model's clocked arcs are timed again with
# the derates, and its own model stays in views/model.
PARTITION_VIEWS_DIR := $(PARTITION_BUILD)/views
lpm_partition-views: lpm_partition-fill | $(PARTITION_BUILD)/logs
	$(STAGE) $(PARTITION_BUILD)/stamps/views $(PARTITION_BUILD)/final.odb $(PARTITION_BUILD)/final.spef \
	  $(PARTITION_FLOW)/views.tcl $(PARTITION_COMMON) constraints/lpm_partition/func.sdc -- \
	  bash -c "$(foreach corner,slow typical fast,VIEW_CORNER=$(corner) DATABASE=$(PARTITION_BUILD)/final.odb \
	    SPEF=$(PARTITION_BUILD)/final.spef VIEWS=$(PARTITION_VIEWS_DIR) \
	    $(call PARTITION_OPENROAD,9_views_$(corner)) $(PARTITION_FLOW)/views.tcl &&) true"

lpm_partition-route-image: lpm_partition-fill | $(PARTITION_BUILD)/logs
	$(STAGE) $(PARTITION_BUILD)/stamps/route_image $(PARTITION_BUILD)/final.odb $(PARTITION_FLOW)/images.tcl -- \
	  env IMAGE=route QT_QPA_PLATFORM=offscreen $(call PARTITION_OPENROAD,image_route) -gui $(PARTITION_FLOW)/images.tcl

lpm_partition-spare-image: lpm_partition-fill | $(PARTITION_BUILD)/logs
	$(STAGE) $(PARTITION_BUILD)/stamps/spare_image $(PARTITION_BUILD)/final.odb $(PARTITION_FLOW)/images.tcl -- \
	  env IMAGE=spares QT_QPA_PLATFORM=offscreen $(call PARTITION_OPENROAD,image_spares) -gui $(PARTITION_FLOW)/images.tcl

# CI: the flow through global placement, held to its constraints, macros, supplies and floorplan
lpm_partition-ci: lpm_partition-global | $(PARTITION_BUILD)/logs
	$(STAGE) $(PARTITION_BUILD)/stamps/gate $(PARTITION_BUILD)/4_1_global.odb $(PARTITION_FLOW)/gate.tcl \
	  $(PARTITION_COMMON) $(PARTITION_SDC) scripts/check_floorplan.tcl scripts/check_spares.tcl \
	  $(PARTITION_FLOW)/spare_groups.tcl -- \
	  bash -c "for mode in func shift; do MODE=\$$mode $(call PARTITION_OPENROAD,gate_\$$mode) $(PARTITION_FLOW)/gate.tcl || exit 1; done && \
	    DATABASE=$(PARTITION_BUILD)/4_1_global.odb $(call PARTITION_OPENROAD,check_floorplan) scripts/check_floorplan.tcl && \
	    LEVEL=lpm_partition DATABASE=$(PARTITION_BUILD)/4_1_global.odb FLOPS_HELD=0 \
	      $(call PARTITION_OPENROAD,check_spares) scripts/check_spares.tcl"

lpm_partition-check: lpm_partition-place | $(PARTITION_BUILD)/logs
	$(STAGE) $(PARTITION_BUILD)/stamps/check $(PARTITION_BUILD)/4_place.odb scripts/check_floorplan.tcl -- \
	  env DATABASE=$(PARTITION_BUILD)/4_place.odb $(call PARTITION_OPENROAD,check_floorplan_place) scripts/check_floorplan.tcl

lpm_partition-images: lpm_partition-place | $(PARTITION_BUILD)/logs
	$(STAGE) $(PARTITION_BUILD)/stamps/images $(PARTITION_BUILD)/3_pdn.odb $(PARTITION_BUILD)/4_place.odb \
	  $(PARTITION_FLOW)/images.tcl -- \
	  bash -c "for image in floorplan placement; do IMAGE=\$$image QT_QPA_PLATFORM=offscreen \
	    $(call PARTITION_OPENROAD,image_\$$image) -gui $(PARTITION_FLOW)/images.tcl || exit 1; done"

# The fast view against the partition's own earliest paths at FF. The raw
# model of write_timing_model is known to be late, so its check must fail.
FAST_VIEW_CHECKS := build/checks/fast_view
.PHONY: lpm_partition-check-fast-view
lpm_partition-check-fast-view: lpm_partition-views
	mkdir -p $(FAST_VIEW_CHECKS)
	failed=0; \
	for view in model corrected; do \
	  liberty=$(PARTITION_VIEWS_DIR)/lpm_partition_fast.lib; \
	  if [ $$view = model ]; then liberty=$(PARTITION_VIEWS_DIR)/model/lpm_partition_fast.lib; fi; \
	  log=$(FAST_VIEW_CHECKS)/$$view.log; \
	  DATABASE=$(PARTITION_BUILD)/final.odb SPEF=$(PARTITION_BUILD)/final.spef \
	    LIBERTY=$$liberty REPORT=$(FAST_VIEW_CHECKS)/$$view.tsv \
	    openroad -no_init -exit -threads 4 scripts/check_fast_view.tcl > $$log 2>&1; \
	  status=$$?; \
	  grep -E '^check_fast_view' $$log || failed=1; \
	  if [ $$view = model ]; then \
	    if [ $$status -eq 0 ] || ! grep -q '^check_fast_view: FAIL .* later in the view' $$log; then \
	      echo "check_fast_view: the raw model did not fail as known"; failed=1; \
	    fi; \
	  elif [ $$status -ne 0 ]; then \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed
