# the project's own checks of what sign-off does not measure
CHECK_THREADS := 1
CHECK_OPENROAD := openroad -no_init -exit -threads $(CHECK_THREADS)
CHECK_STA := sta -no_init -exit -threads $(CHECK_THREADS)

# top under check, its sign-off run and results
CHECK_TOP_BUILD ?= build/axim_lpm
CHECK_TOP_NAME ?= axim_lpm
CHECK_TOP_SIGNOFF ?= build/signoff/$(CHECK_TOP_NAME)
CHECK_RESULTS ?= build/checks
CHECK_ENV = TOP_BUILD=$(CHECK_TOP_BUILD) TOP_SIGNOFF=$(CHECK_TOP_SIGNOFF) TOP_SIGNOFF_NAME=$(CHECK_TOP_NAME) \
  CHECKS=$(CHECK_RESULTS)

.PHONY: checks check-scan-flush check-four-state check-slvt-share check-channels \
  check-spares check-flat-inputs check-flat-timing check-port-budgets check-ir-split check-drc-nested check-ir-hier \
  check-handoff

checks: check-scan-flush check-four-state check-slvt-share check-channels check-flat-timing \
  check-port-budgets check-drc-nested check-ir-hier check-ir-split check-spares

# spare groups of both levels against the plan, with their flops held since the tree
check-spares:
	mkdir -p $(CHECK_RESULTS)
	failed=0; \
	for level in lpm_partition axim_lpm; do \
	  database=build/$$level/final.odb; \
	  if [ $$level = axim_lpm ]; then database=$(CHECK_TOP_BUILD)/final.odb; fi; \
	  LEVEL=$$level DATABASE=$$database FLOPS_HELD=1 $(CHECK_OPENROAD) scripts/check_spares.tcl \
	    > $(CHECK_RESULTS)/spares.$$level.log 2>&1 || failed=1; \
	  grep '^check_spares' $(CHECK_RESULTS)/spares.$$level.log || failed=1; \
	done; \
	exit $$failed

check-scan-flush:
	$(CHECK_ENV) scripts/scan_flush lpm_partition
	$(CHECK_ENV) scripts/scan_flush axim_lpm

check-four-state:
	$(CHECK_ENV) scripts/four_state lpm_partition
	$(CHECK_ENV) scripts/four_state axim_lpm

check-slvt-share:
	$(CHECK_ENV) $(CHECK_OPENROAD) scripts/slvt_share.tcl

check-channels:
	$(CHECK_ENV) $(CHECK_OPENROAD) scripts/channels.tcl

# netlists and parasitics of both levels, once for both flat checks
check-flat-inputs:
	$(CHECK_ENV) scripts/flat_prepare

# each corner in a session of its own; every session runs before the verdict
check-flat-timing: check-flat-inputs
	failed=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    log=$(CHECK_RESULTS)/flat/$$mode.$$corner.log; \
	    $(CHECK_ENV) CORNER=$$corner MODE=$$mode $(CHECK_STA) scripts/flat_timing.tcl > $$log 2>&1 || failed=1; \
	    grep -E '^flat' $$log || failed=1; \
	  done; \
	done; \
	exit $$failed

# every partition port in each place against the committed budgets, setup at
# SS and hold at FF in both modes
check-port-budgets: check-flat-inputs
	failed=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    log=$(CHECK_RESULTS)/flat/port_budgets.$$mode.$$corner.log; \
	    $(CHECK_ENV) CORNER=$$corner MODE=$$mode $(CHECK_STA) scripts/port_budgets.tcl > $$log 2>&1 || failed=1; \
	    grep -E '^port_budgets' $$log || failed=1; \
	  done; \
	done; \
	exit $$failed

# Both IR checks read one build: its two sign-off runs, the top's database and
# the stand-in's results, which the split compares by their hashes. Another
# build's folders can be given in their place.
IR_SIGNOFF ?= build/signoff
IR_TOP_ODB ?= $(CHECK_TOP_BUILD)/final.odb
IR_BLOCK_CONFIG ?= signoff/lpm_partition.toml
IR_BUMPS ?= signoff/axim_lpm.bumps.toml
IR_CHECKS ?= $(CHECK_RESULTS)

check-ir-split: check-ir-hier
	$(CHECK_ENV) scripts/ir_split $(IR_SIGNOFF) $(IR_CHECKS)/ir_hier

# The top's deck sees the partitions' SRAMs, which have no layout, without their
# pins. The M4 width markers must all lie on those pins, where the partition's
# own run, which draws them, finds none.
check-drc-nested:
	TOP_ODB=$(CHECK_TOP_BUILD)/final.odb BLOCK_ODB=build/lpm_partition/final.odb \
	  TOP_MARKERS=$(CHECK_TOP_SIGNOFF)/drc/violations.txt \
	  BLOCK_MARKERS=build/signoff/lpm_partition/drc/violations.txt \
	  openroad -python -exit scripts/drc_nested.py

# Sign-off sets each partition's whole current at the middle of its supply
# pins. This stand-in places at each of the top's landing points the current
# that the partition's own run drew there, with the top's power run, and
# judges the top's cells and those points.
check-ir-hier:
	mkdir -p $(IR_CHECKS); \
	failed=0; \
	for net in VDD VSS; do \
	  NET=$$net MODE=landing TOP_ODB=$(IR_TOP_ODB) POWER_TSV=$(IR_SIGNOFF)/$(CHECK_TOP_NAME)/power/instances.tsv \
	    BUMPS=$(IR_BUMPS) BLOCK_REPORT=$(IR_SIGNOFF)/lpm_partition/report.json \
	    BLOCK_CURRENT=$(IR_SIGNOFF)/lpm_partition/ir/$$net.current.csv BLOCK_CONFIG=$(IR_BLOCK_CONFIG) \
	    OUT=$(IR_CHECKS)/ir_hier $(CHECK_OPENROAD) scripts/ir_hier.tcl > $(IR_CHECKS)/ir_hier.$$net.log 2>&1 || failed=1; \
	  grep '^ir_hier' $(IR_CHECKS)/ir_hier.$$net.log || failed=1; \
	done; \
	exit $$failed

# Every hand-off file is present, not empty and as its manifest gives it, and
# was made from the database that the level's last sign-off run judged.
check-handoff:
	failed=0; \
	python3 scripts/check_handoff.py lpm_partition $(HANDOFF_PARTITION_DATABASE) $(HANDOFF_PARTITION_SIGNOFF) \
	  $(HANDOFF_TOP_SIGNOFF) $(HANDOFF_PARTITION_SDC) || failed=1; \
	python3 scripts/check_handoff.py axim_lpm $(HANDOFF_TOP_DATABASE) $(HANDOFF_TOP_SIGNOFF) \
	  $(HANDOFF_TOP_SIGNOFF) $(HANDOFF_TOP_SDC) || failed=1; \
	exit $$failed
