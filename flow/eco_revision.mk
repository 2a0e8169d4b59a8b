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

# Sign-off of the revision, once the ECO stage exists
#
# 1. `make signoff` builds and signs off the base revision. Its final
#    layout (variant repair) is the start, and build/signoff/proustite_cpe
#    holds its report.
# 2. The revision's ECO stage runs as FLOW_VARIANT=eco on that start, with
#    CPE_REVISION=eco in its environment so that the SDC gives the
#    revision's budgets, and with sign-off's parasitics of the start
#    (`signoff run signoff/proustite_cpe.toml --only parasitics`). It
#    sources flow/eco_pins.tcl before its repair, buffers and resizes the
#    sample and spectrum paths, reroutes the changed nets, and writes
#    6_1_fill.odb for the finish and GDS steps, which leave 6_final.odb
#    and 6_final.gds under $(ECO_REVISION_RESULTS).
# 3. `signoff run signoff/proustite_cpe_eco.toml -j 8 --record --out
#    build/signoff/proustite_cpe_eco` judges the revision. Start cells
#    that the frozen check finds moved go under [frozen] except, each with
#    its cause.
# 4. `make check-floorplan-eco ECO_FLOORPLAN_ODB=$(ECO_REVISION_RESULTS)/6_final.odb`,
#    `make check-eco-share`, and `make checks-final` with
#    CHECKS_FINAL_RESULTS=$(ECO_REVISION_RESULTS) judge the rest. Any
#    failure fails the run, as in the base's `make signoff`.
