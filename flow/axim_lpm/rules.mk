TOP_BUILD := build/axim_lpm
TOP_FLOW := flow/axim_lpm
TOP_SDC := constraints/axim_lpm/func.sdc constraints/axim_lpm/shift.sdc

# Runs repeat exactly only at a fixed thread count.
TOP_THREADS := 8
TOP_OPENROAD = openroad -no_init -exit -threads $(TOP_THREADS) -log $(TOP_BUILD)/logs/$(1).log

TOP_RTL := $(addprefix rtl/,lpm_pkg.sv lpm_secded_enc.sv lpm_secded_dec.sv lpm_clock_gate.sv lpm_sram_256x32.sv \
  lpm_sram_256x64.sv lpm_stage.sv lpm_partition.sv lpm_ingress.sv lpm_formatter.sv lpm_mnt_master.sv \
  lpm_free_map.sv lpm_cmd_engine.sv lpm_axil_regs.sv axim_lpm.sv)
TOP_COMMON := flow/common/libraries.tcl

# partition views, written from its routed database
# The partition's abstract covers its own edge pins with the obstruction of
# their layer, so the top reads a copy with a notch cut around each pin.
PARTITION_VIEWS ?= build/lpm_partition/views
export TOP_PARTITION_LEF := $(TOP_BUILD)/partition_lef/lpm_partition.lef
export TOP_PARTITION_SLOW := $(PARTITION_VIEWS)/lpm_partition_slow.lib
export TOP_PARTITION_FAST := $(PARTITION_VIEWS)/lpm_partition_fast.lib
TOP_VIEWS := $(TOP_PARTITION_LEF) $(TOP_PARTITION_SLOW) $(TOP_PARTITION_FAST)

# The platform bars scan flops and clock gates; DFFHQx4 is barred instead, since it has no scan twin.
# The platform sets this list, so it must be given on make's command line.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*
TOP_ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/$(TOP_FLOW)/config.mk \
  WORK_HOME=$(CURDIR)/$(TOP_BUILD)/orfs NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS='$(TOP_DONT_USE)'
TOP_ORFS_RESULTS := $(TOP_BUILD)/orfs/results/asap7/axim_lpm/base

.PHONY: top axim_lpm-synth axim_lpm-floorplan axim_lpm-pdn axim_lpm-place axim_lpm-image axim_lpm-cts \
  axim_lpm-grt axim_lpm-route axim_lpm-extract axim_lpm-eco-flat axim_lpm-eco axim_lpm-final axim_lpm-gds \
  axim_lpm-route-image axim_lpm-spare-image axim_lpm-bumps

top: axim_lpm-gds axim_lpm-route-image axim_lpm-spare-image axim_lpm-bumps

axim_lpm-synth:
	@mkdir -p $(TOP_BUILD)/logs
	$(STAGE) $(TOP_BUILD)/stamps/synth $(TOP_RTL) $(TOP_FLOW)/config.mk $(TOP_FLOW)/synth_blackbox.tcl \
	  constraints/axim_lpm/func.sdc -- \
	  bash -c "$(TOP_ORFS) clean_synth $(CURDIR)/$(TOP_ORFS_RESULTS)/1_2_yosys.v && \
	    cp $(TOP_ORFS_RESULTS)/1_2_yosys.v $(TOP_BUILD)/synth.v"

$(TOP_PARTITION_LEF): $(PARTITION_VIEWS)/lpm_partition.lef $(TOP_FLOW)/partition_lef.tcl
	@mkdir -p $(dir $@)
	env LEF_IN=$< LEF_OUT=$@ NOTCH_MARGIN=0.096 tclsh $(TOP_FLOW)/partition_lef.tcl

axim_lpm-floorplan: axim_lpm-synth $(TOP_PARTITION_LEF)
	$(STAGE) $(TOP_BUILD)/stamps/floorplan $(TOP_BUILD)/synth.v $(TOP_VIEWS) $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/pins.tcl \
	  $(TOP_COMMON) flow/common/scan_swap.tcl constraints/axim_lpm/func.sdc -- \
	  $(call TOP_OPENROAD,2_floorplan) $(TOP_FLOW)/floorplan.tcl

axim_lpm-pdn: axim_lpm-floorplan
	$(STAGE) $(TOP_BUILD)/stamps/pdn $(TOP_BUILD)/2_floorplan.odb $(TOP_VIEWS) $(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/stack_keepouts.tcl \
	  $(TOP_COMMON) build/lpm_partition/final.odb -- \
	  $(call TOP_OPENROAD,3_pdn) $(TOP_FLOW)/pdn.tcl

# sign-off's feed points, committed, must be those of the grid as built
axim_lpm-bumps: axim_lpm-pdn
	env DATABASE=$(TOP_BUILD)/3_pdn.odb SOURCES=$(TOP_BUILD)/bumps.toml \
	  $(call TOP_OPENROAD,bumps) scripts/bump_sources.tcl
	cmp $(TOP_BUILD)/bumps.toml signoff/axim_lpm.bumps.toml || \
	  { echo "axim_lpm-bumps: signoff/axim_lpm.bumps.toml differs from the grid; copy $(TOP_BUILD)/bumps.toml over it"; exit 1; }

axim_lpm-place: axim_lpm-pdn
	$(STAGE) $(TOP_BUILD)/stamps/place $(TOP_BUILD)/3_pdn.odb $(TOP_VIEWS) $(TOP_FLOW)/place.tcl $(TOP_FLOW)/pins.tcl $(TOP_COMMON) \
	  flow/common/scan_stitch.tcl flow/common/buffer_tree.tcl flow/common/spares.tcl $(TOP_FLOW)/spare_groups.tcl $(TOP_SDC) -- \
	  $(call TOP_OPENROAD,4_place) $(TOP_FLOW)/place.tcl

axim_lpm-image: axim_lpm-place
	$(STAGE) $(TOP_BUILD)/stamps/image $(TOP_BUILD)/4_place.odb $(TOP_FLOW)/image.tcl -- \
	  env QT_QPA_PLATFORM=offscreen $(call TOP_OPENROAD,image) -gui $(TOP_FLOW)/image.tcl

TOP_STAGE_TCL := $(TOP_COMMON) flow/common/port_clock.tcl $(TOP_FLOW)/clocks.tcl $(TOP_FLOW)/reports.tcl \
  constraints/axim_lpm/func.sdc

axim_lpm-cts: axim_lpm-place
	$(STAGE) $(TOP_BUILD)/stamps/cts $(TOP_BUILD)/4_place.odb $(TOP_VIEWS) $(TOP_FLOW)/cts.tcl $(TOP_STAGE_TCL) \
	  flow/common/macro_clock.tcl -- \
	  $(call TOP_OPENROAD,5_cts) $(TOP_FLOW)/cts.tcl

axim_lpm-grt: axim_lpm-cts
	$(STAGE) $(TOP_BUILD)/stamps/grt $(TOP_BUILD)/5_cts.odb $(TOP_VIEWS) $(TOP_FLOW)/grt.tcl $(TOP_STAGE_TCL) -- \
	  $(call TOP_OPENROAD,6_grt) $(TOP_FLOW)/grt.tcl

axim_lpm-route: axim_lpm-grt
	$(STAGE) $(TOP_BUILD)/stamps/route $(TOP_BUILD)/6_grt.odb $(TOP_VIEWS) $(TOP_FLOW)/route.tcl $(TOP_STAGE_TCL) -- \
	  $(call TOP_OPENROAD,7_route) $(TOP_FLOW)/route.tcl

# Extraction has a session of its own: extract_parasitics rewrites every
# wire of the database it reads and drops the router's patches.
axim_lpm-extract: axim_lpm-route
	$(STAGE) $(TOP_BUILD)/stamps/extract $(TOP_BUILD)/7_route.odb scripts/extract_spef.tcl -- \
	  env DATABASE=$(TOP_BUILD)/7_route.odb SPEF=$(TOP_BUILD)/7_route.spef \
	    $(call TOP_OPENROAD,7_1_extract) scripts/extract_spef.tcl

# Flat timing of the routed top with the partition's netlist and parasitics
# in each copy, gathered where scripts/flat_design.tcl reads them, lists the
# hold paths across the partitions' edges for the ECO. The per-context check
# runs first on the same data at SS and FF, since its misses are repaired
# too, and it fails as long as they stand, so only its table is required.
TOP_FLAT := build/checks/flat
axim_lpm-eco-flat: axim_lpm-extract
	$(STAGE) $(TOP_BUILD)/stamps/eco_flat $(TOP_BUILD)/7_route.odb $(TOP_BUILD)/7_route.spef \
	  build/lpm_partition/final.odb build/lpm_partition/final.spef $(TOP_FLOW)/eco_flat.tcl scripts/flat_design.tcl \
	  scripts/level_netlist scripts/write_netlist.tcl scripts/port_budgets.tcl constraints/lpm_partition/func.sdc \
	  constraints/lpm_partition/shift.sdc $(TOP_SDC) -- \
	  bash -c "mkdir -p $(TOP_FLAT) && rm -f $(TOP_FLAT)/*.v $(TOP_FLAT)/*.spef $(TOP_FLAT)/sources && \
	    scripts/level_netlist lpm_partition $(TOP_FLAT)/lpm_partition.v && \
	    DATABASE=$(TOP_BUILD)/7_route.odb NETLIST=$(TOP_FLAT)/axim_lpm.v \
	      $(call TOP_OPENROAD,7_2_eco_netlist) scripts/write_netlist.tcl && \
	    for corner in slow fast; do \
	      ln -s $(CURDIR)/build/lpm_partition/final.spef $(TOP_FLAT)/lpm_partition.\$$corner.spef && \
	      ln -s $(CURDIR)/$(TOP_BUILD)/7_route.spef $(TOP_FLAT)/axim_lpm.\$$corner.spef || exit 1; \
	    done && \
	    printf '%s\n' 'lpm_partition netlist and parasitics from build/lpm_partition/final.odb' \
	      'axim_lpm netlist and parasitics from $(TOP_BUILD)/7_route.odb, for the ECO' > $(TOP_FLAT)/sources && \
	    for mode in func shift; do \
	      for corner in slow fast; do \
	        rm -f $(TOP_FLAT)/port_budgets.\$$mode.\$$corner.tsv; \
	        CORNER=\$$corner MODE=\$$mode sta -no_init -exit -threads $(TOP_THREADS) scripts/port_budgets.tcl \
	          > $(TOP_BUILD)/logs/7_2_eco_budgets_\$$mode.\$$corner.log 2>&1; \
	        grep -q '^port_budgets: u_lane1_east [0-9]* ports timed' $(TOP_BUILD)/logs/7_2_eco_budgets_\$$mode.\$$corner.log || exit 1; \
	      done; \
	      CORNER=fast MODE=\$$mode sta -no_init -exit -threads $(TOP_THREADS) $(TOP_FLOW)/eco_flat.tcl \
	        > $(TOP_BUILD)/logs/7_2_eco_flat_\$$mode.log 2>&1 && grep '^eco_flat' $(TOP_BUILD)/logs/7_2_eco_flat_\$$mode.log || exit 1; \
	    done"

axim_lpm-eco: axim_lpm-eco-flat
	$(STAGE) $(TOP_BUILD)/stamps/eco $(TOP_BUILD)/7_route.odb $(TOP_BUILD)/7_route.spef $(TOP_BUILD)/eco $(TOP_VIEWS) \
	  $(TOP_FLOW)/eco.tcl $(TOP_STAGE_TCL) -- \
	  $(call TOP_OPENROAD,7_3_eco) $(TOP_FLOW)/eco.tcl

axim_lpm-final: axim_lpm-eco
	$(STAGE) $(TOP_BUILD)/stamps/final $(TOP_BUILD)/7_eco.odb $(TOP_VIEWS) $(TOP_FLOW)/final.tcl $(TOP_STAGE_TCL) flow/common/spares.tcl -- \
	  $(call TOP_OPENROAD,8_final) $(TOP_FLOW)/final.tcl

# The partitions are streamed from their own layout, one cell placed four
# times. The technology file names its LEFs relative to the DEF's folder, or
# the stream loses its vias with no more than a warning.
TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7
TOP_LEFS := $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(TOP_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(TOP_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(TOP_PLATFORM)/lef/fakeram7_256x32.lef \
  $(CURDIR)/$(TOP_PARTITION_LEF)
TOP_PARTITION_GDS ?= build/lpm_partition/final.gds
TOP_GDS := $(TOP_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds \
  $(TOP_PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds

# the SRAMs have no layout and stay empty cells
axim_lpm-gds: axim_lpm-final
	$(STAGE) $(TOP_BUILD)/stamps/gds $(TOP_BUILD)/final.def $(TOP_PARTITION_GDS) $(TOP_PARTITION_LEF) \
	  $(TOP_FLOW)/stream.py -- \
	  bash -c "python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_PLATFORM)/KLayout/asap7.lyt \
	    --output $(TOP_BUILD)/klayout.lyt --lef-files $(TOP_LEFS) --reference-dir $(TOP_BUILD) && \
	  klayout -zz -rd design_name=axim_lpm -rd in_def=$(TOP_BUILD)/final.def -rd allow_empty='fakeram.*' \
	    -rd in_files='$(TOP_GDS)' -rd block_files=$(CURDIR)/$(TOP_PARTITION_GDS) -rd out_file=$(TOP_BUILD)/final.gds \
	    -rd tech_file=$(TOP_BUILD)/klayout.lyt -r $(TOP_FLOW)/stream.py \
	    > $(TOP_BUILD)/logs/9_gds.log 2>&1"

axim_lpm-spare-image: axim_lpm-final
	$(STAGE) $(TOP_BUILD)/stamps/spare_image $(TOP_BUILD)/final.odb $(TOP_FLOW)/image.tcl -- \
	  env IMAGE=spares QT_QPA_PLATFORM=offscreen $(call TOP_OPENROAD,image_spares) -gui $(TOP_FLOW)/image.tcl

axim_lpm-route-image: axim_lpm-final
	$(STAGE) $(TOP_BUILD)/stamps/route_image $(TOP_BUILD)/final.odb $(TOP_FLOW)/image.tcl -- \
	  env IMAGE=route QT_QPA_PLATFORM=offscreen $(call TOP_OPENROAD,image_route) -gui $(TOP_FLOW)/image.tcl
