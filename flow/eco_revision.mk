# ECO revision

ECO_REVISION_CONFIG = signoff/proustite_cpe_eco.toml
ECO_REVISION_LIMITS = signoff/proustite_cpe_eco.limits.toml
ECO_REVISION_START ?= build/orfs/results/ihp-sg13g2/proustite_cpe/repair/6_final.odb
ECO_REVISION_PLACED ?= build/orfs/results/ihp-sg13g2/proustite_cpe/base/3_3_place_gp.odb
ECO_REVISION_RESULTS = build/orfs/results/ihp-sg13g2/proustite_cpe/eco
ECO_REVISION_BUILD ?= build/eco_revision
ECO_REVISION_SIGNOFF_OUT ?= build/signoff/proustite_cpe_eco
ECO_REVISION_BASE_REPORT ?= build/signoff/proustite_cpe/report.json
ECO_REVISION_THREADS ?= 2
ECO_REVISION_CPUS ?= 0-$(shell echo $$(($(ECO_REVISION_THREADS) - 1)))

ECO_REVISION_RUN = env TMPDIR=/tmp taskset -c $(ECO_REVISION_CPUS)
ECO_REVISION_OPENROAD = $(ECO_REVISION_RUN) openroad -exit -no_init -threads $(ECO_REVISION_THREADS)
ECO_REVISION_EXPECT = scripts/expect_failure.sh

# The pin move on a copy of the start, the layout that the floorplan check
# judges unless ECO_FLOORPLAN_ODB names the revision's final layout
ECO_PINS_TRIAL = $(ECO_REVISION_BUILD)/pins_trial.odb
ECO_FLOORPLAN_ODB ?= $(ECO_PINS_TRIAL)

.PHONY: eco-revision-check eco-revision-config eco-revision-early eco-pins-trial
.PHONY: check-floorplan-eco test-floorplan-eco check-eco-share test-eco-share

# Everything that the revision has before its ECO stage
eco-revision-check: eco-revision-config eco-revision-early eco-pins-trial check-floorplan-eco \
    test-floorplan-eco test-eco-share
	@echo "eco-revision-check: PASS"

# Configuration, and the revision's SDC against its limits on the placed base
eco-revision-config:
	signoff validate $(ECO_REVISION_LIMITS)
	signoff validate $(ECO_REVISION_CONFIG)

eco-revision-early:
	$(ECO_REVISION_RUN) signoff run $(ECO_REVISION_CONFIG) --early $(ECO_REVISION_PLACED) \
	  -j $(ECO_REVISION_THREADS) --out $(ECO_REVISION_BUILD)/signoff-early

# Sample pins moved north on a copy of the start
eco-pins-trial: $(ECO_PINS_TRIAL)

$(ECO_PINS_TRIAL): $(ECO_REVISION_START) flow/eco_pins.tcl tests/cases/eco_pins_trial.tcl
	mkdir -p $(ECO_REVISION_BUILD)
	set -o pipefail; ECO_START=$(ECO_REVISION_START) TRIAL_ODB=$(ECO_PINS_TRIAL) \
	  $(ECO_REVISION_OPENROAD) tests/cases/eco_pins_trial.tcl | tee $(ECO_REVISION_BUILD)/pins_trial.log

# Floorplan check in the revision's mode, and its bad input
check-floorplan-eco: $(ECO_FLOORPLAN_ODB)
	mkdir -p $(ECO_REVISION_BUILD)
	set -o pipefail; CPE_REVISION=eco BASE_ODB=$(ECO_REVISION_START) PLACED_ODB=$(ECO_FLOORPLAN_ODB) \
	  $(ECO_REVISION_OPENROAD) scripts/check_floorplan.tcl | tee $(ECO_REVISION_BUILD)/check_floorplan.log

test-floorplan-eco: $(ECO_PINS_TRIAL)
	PLACED_ODB=$(ECO_PINS_TRIAL) BAD_ODB=$(ECO_REVISION_BUILD)/pins_swapped.odb \
	  $(ECO_REVISION_OPENROAD) tests/cases/eco_pins_swapped.tcl
	CPE_REVISION=eco BASE_ODB=$(ECO_REVISION_START) PLACED_ODB=$(ECO_REVISION_BUILD)/pins_swapped.odb \
	  $(ECO_REVISION_EXPECT) test-floorplan-eco $(ECO_REVISION_BUILD)/check_floorplan_swapped.log \
	  '^FAIL: sample pins run west to east' \
	  $(ECO_REVISION_OPENROAD) scripts/check_floorplan.tcl
	grep '^FAIL: every other pin where the base revision has it (moved: est_valid)' \
	  $(ECO_REVISION_BUILD)/check_floorplan_swapped.log

# Share of the base's cells that the ECO changed, from the revision's
# sign-off run, and its bad inputs
check-eco-share:
	python3 scripts/eco_share.py --report $(ECO_REVISION_SIGNOFF_OUT)/report.json \
	  --base-report $(ECO_REVISION_BASE_REPORT)

test-eco-share:
	$(ECO_REVISION_EXPECT) test-eco-share $(ECO_REVISION_BUILD)/eco_share_over.log \
	  'FAIL, 1840 changes are 3\.03% of 60738 cells' \
	  python3 scripts/eco_share.py --report tests/cases/eco_share_over.json \
	  --base-report tests/cases/eco_share_base.json
	$(ECO_REVISION_EXPECT) test-eco-share $(ECO_REVISION_BUILD)/eco_share_unfrozen.log \
	  'gives no cells_added' \
	  python3 scripts/eco_share.py --report tests/cases/eco_share_base.json \
	  --base-report tests/cases/eco_share_base.json

# ECO stage on the start, with sign-off's parasitics of the start
ECO_REVISION_PARASITICS_OUT ?= $(ECO_REVISION_BUILD)/signoff-start
ECO_REVISION_SPEFS = $(ECO_REVISION_PARASITICS_OUT)/parasitics/slow_1p08V_125C.spef \
  $(ECO_REVISION_PARASITICS_OUT)/parasitics/fast_1p32V_m40C.spef
ECO_REVISION_SETUP_MARGIN ?= 0.25
ECO_REVISION_HOLD_MARGIN ?= 0.08
# Setup margin that the block's worst paths get by sizing, for the
# neighbours that the reroute moves
ECO_REVISION_BLOCK_MARGIN ?= 0.1
ECO_REVISION_SLEW_MARGIN ?= 10
ECO_REVISION_CAP_MARGIN ?= 10

ORFS_ECO_REVISION = CPE_REVISION=eco TMPDIR=/tmp taskset -c $(ECO_REVISION_CPUS) $(MAKE) --no-print-directory \
  -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
  WORK_HOME=build/orfs FLOW_VARIANT=eco NUM_CORES=$(ECO_REVISION_THREADS) \
  VERILOG_FILES="$(FLOW_RTL)"

.PHONY: eco-revision eco-revision-stage eco-revision-parasitics eco-revision-signoff

eco-revision-stage: $(ECO_REVISION_SPEFS)
	ECO_ODB=$(ECO_REVISION_START) ECO_PARASITICS=$(ECO_REVISION_PARASITICS_OUT)/parasitics \
	  ECO_SETUP_MARGIN=$(ECO_REVISION_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_REVISION_HOLD_MARGIN) \
	  ECO_BLOCK_SETUP_MARGIN=$(ECO_REVISION_BLOCK_MARGIN) \
	  ECO_SLEW_MARGIN=$(ECO_REVISION_SLEW_MARGIN) ECO_CAP_MARGIN=$(ECO_REVISION_CAP_MARGIN) \
	  $(ORFS_ECO_REVISION) run RUN_SCRIPT=flow/eco_revision.tcl RUN_LOG_NAME_STEM=6_0_eco_revision
	cp $(ECO_REVISION_RESULTS)/6_1_fill.sdc $(ECO_REVISION_RESULTS)/6_final.sdc
	$(ORFS_ECO_REVISION) do-6_report
	$(ORFS_ECO_REVISION) do-gds

eco-revision-parasitics: $(ECO_REVISION_SPEFS)

# Sign-off's configuration of the base revision names the start (variant
# repair) as its final layout
$(ECO_REVISION_SPEFS) &: $(ECO_REVISION_START)
	$(ECO_REVISION_RUN) signoff run signoff/proustite_cpe.toml --only parasitics \
	  -j $(ECO_REVISION_THREADS) --out $(ECO_REVISION_PARASITICS_OUT)
	@for spef in $(ECO_REVISION_SPEFS); do \
	  test -s $$spef || { echo "eco-revision-parasitics: sign-off wrote no $$spef"; exit 1; }; \
	done

eco-revision-signoff:
	mkdir -p $(SIGNOFF_LOGS)
	set -o pipefail; $(ECO_REVISION_RUN) signoff run $(ECO_REVISION_CONFIG) -j $(ECO_REVISION_THREADS) \
	  $(SIGNOFF_FLAGS) --out $(ECO_REVISION_SIGNOFF_OUT) | tee $(SIGNOFF_LOGS)/signoff_proustite_cpe_eco.log

# The revision from the signed-off base, as make signoff builds it, and its
# share of changed cells
eco-revision:
	@status=0; \
	$(MAKE) --no-print-directory signoff-eco || status=1; \
	$(MAKE) --no-print-directory check-eco-share || status=1; \
	if [ $$status -ne 0 ]; then echo "eco-revision: FAIL, see the steps above"; exit 1; fi; \
	echo "eco-revision: every step ran, and the verdict is the sign-off run's last line"

# Picture of the sample nets on the revision's final layout
ECO_REVISION_IMAGE ?= $(ECO_REVISION_BUILD)/sample_nets.png

.PHONY: eco-revision-image
eco-revision-image:
	mkdir -p $(dir $(ECO_REVISION_IMAGE))
	STAGE_ODB=$(ECO_REVISION_RESULTS)/6_final.odb IMAGE_FILE=$(ECO_REVISION_IMAGE) QT_QPA_PLATFORM=offscreen \
	  $(ECO_REVISION_OPENROAD) flow/eco_images.tcl
