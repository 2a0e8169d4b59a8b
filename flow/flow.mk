# Physical flow

FLOW_WORK ?= build/orfs
FLOW_RTL ?= $(sort $(wildcard rtl/*.sv))
NUM_CORES ?= 4
FLOW_CPUS ?= 0-$(shell echo $$(($(NUM_CORES) - 1)))
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/proustite_cpe/base
FLOW_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/proustite_cpe/base
FLOW_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/proustite_cpe/base

# ORFS runs from the project's root with relative paths
ORFS = TMPDIR=/tmp taskset -c $(FLOW_CPUS) $(MAKE) --no-print-directory \
  -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
  WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=base NUM_CORES=$(NUM_CORES) \
  VERILOG_FILES="$(FLOW_RTL)"

OPENROAD_FLOW = TMPDIR=/tmp QT_QPA_PLATFORM=offscreen taskset -c $(FLOW_CPUS) openroad -exit -no_init -threads $(NUM_CORES)

.PHONY: synth floorplan place cts route final flow-clean
synth:
	$(ORFS) synth
	python3 scripts/cell_count.py $(FLOW_REPORTS)/synth_stat.txt

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place
	$(MAKE) --no-print-directory place-report

cts:
	$(ORFS) cts

route:
	$(ORFS) route

final:
	$(ORFS) finish

# Restart from a saved stage without remaking the ones before it
.PHONY: cts-stage route-stage final-stage
cts-stage:
	$(ORFS) do-cts

route-stage:
	$(ORFS) do-route

final-stage:
	$(ORFS) do-finish
	$(ORFS) do-gds

flow-clean:
	rm -rf $(FLOW_WORK)

# Timing, worst paths and a picture of the placed block
.PHONY: place-report
place-report:
	set -o pipefail; FLOW_RESULTS=$(FLOW_RESULTS) FLOW_REPORTS=$(FLOW_REPORTS) PLACED_ODB=3_place.odb \
	  $(OPENROAD_FLOW) flow/place_report.tcl | tee $(FLOW_LOGS)/place_report.log

# Timing of a saved stage in a fresh session, and pictures of the routed block
STAGE ?= 4_cts
STAGE_SPEF = $(if $(filter 6_final,$(STAGE)),$(FLOW_RESULTS)/6_final.spef)

.PHONY: stage-report final-images
stage-report:
	set -o pipefail; for mode in func shift; do \
	  MODE=$$mode STAGE_ODB=$(FLOW_RESULTS)/$(STAGE).odb SPEF=$(STAGE_SPEF) FLOW_REPORTS=$(FLOW_REPORTS) \
	    $(OPENROAD_FLOW) flow/stage_report.tcl | tee $(FLOW_LOGS)/$(STAGE)_report_$$mode.log || exit 1; \
	done

final-images:
	STAGE_ODB=$(FLOW_RESULTS)/6_final.odb FLOW_REPORTS=$(FLOW_REPORTS) $(OPENROAD_FLOW) flow/final_images.tcl

# Continuous integration: through global placement, then the checks
.PHONY: ci-flow ci-place ci-checks
ci-flow:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory ci-place && \
	$(MAKE) --no-print-directory ci-checks; \
	status=$$?; \
	echo "ci-flow: $$(( $$(date +%s) - start )) s, exit $$status"; \
	exit $$status

ci-place:
	$(ORFS) synth
	python3 scripts/cell_count.py $(FLOW_REPORTS)/synth_stat.txt
	$(ORFS) floorplan
	$(ORFS) $(FLOW_RESULTS)/3_3_place_gp.odb

ci-checks:
	set -o pipefail; for check in structure func shift; do \
	  CHECK=$$check FLOW_RESULTS=$(FLOW_RESULTS) PLACED_ODB=3_3_place_gp.odb \
	    $(OPENROAD_FLOW) flow/ci_checks.tcl | tee $(FLOW_LOGS)/ci_checks_$$check.log || exit 1; \
	done
	set -o pipefail; PLACED_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb \
	  $(OPENROAD_FLOW) scripts/check_floorplan.tcl | tee $(FLOW_LOGS)/check_floorplan.log
	$(MAKE) --no-print-directory floorplan-test

# Bad-input test of the floorplan check
BAD_FLOORPLAN_FAULTS = "work_bank0.u_macro stays off the riser" "octant_table1.u_macro is MX" \
  "every pin on its side" "routing blockage on TopMetal2" "chain 3 from scan_in" "chain 5 from scan_in"

.PHONY: floorplan-test
floorplan-test:
	PLACED_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb BAD_ODB=$(FLOW_WORK)/bad_floorplan.odb \
	  $(OPENROAD_FLOW) tests/cases/bad_floorplan.tcl
	@if PLACED_ODB=$(FLOW_WORK)/bad_floorplan.odb \
	    $(OPENROAD_FLOW) scripts/check_floorplan.tcl > $(FLOW_LOGS)/check_floorplan_bad.log 2>&1; then \
	  echo "floorplan-test: FAIL, the check passed a bad database"; exit 1; \
	fi
	@for fault in $(BAD_FLOORPLAN_FAULTS); do \
	  if grep "^FAIL: .*$$fault" $(FLOW_LOGS)/check_floorplan_bad.log; then :; else \
	    echo "floorplan-test: FAIL, the check missed: $$fault"; exit 1; \
	  fi; \
	done
	@echo "floorplan-test: PASS, the check rejected each planted fault"
	@if CHECK=structure FLOW_RESULTS=$(FLOW_WORK) PLACED_ODB=bad_floorplan.odb \
	    $(OPENROAD_FLOW) flow/ci_checks.tcl > $(FLOW_LOGS)/ci_checks_bad.log 2>&1; then \
	  echo "floorplan-test: FAIL, ci_checks passed a bad database"; exit 1; \
	fi
	@grep "^FAIL: .*work_bank0.u_macro is fixed" $(FLOW_LOGS)/ci_checks_bad.log
	@if CHECK=func CHECK_SDC=tests/cases/bad_constraints.sdc FLOW_RESULTS=$(FLOW_RESULTS) \
	    PLACED_ODB=3_3_place_gp.odb $(OPENROAD_FLOW) flow/ci_checks.tcl > $(FLOW_LOGS)/ci_checks_bad_sdc.log 2>&1; then \
	  echo "floorplan-test: FAIL, ci_checks passed a bad SDC"; exit 1; \
	fi
	@grep "^FAIL: .*reads without a warning" $(FLOW_LOGS)/ci_checks_bad_sdc.log
	@grep "^FAIL: .*every port has a delay" $(FLOW_LOGS)/ci_checks_bad_sdc.log | cut -c1-160
	@echo "floorplan-test: PASS, ci_checks rejected the bad database and the bad SDC"

# Timing ECO on the routed block
# The ECO reads sign-off's own extraction of the base variant's 6_final.odb
# from ECO_SIGNOFF_OUT, the --out folder of a sign-off run, and writes the
# variant repair through the finish and GDS steps.
ECO_VARIANT = repair
ECO_SIGNOFF_OUT ?= build/signoff/parasitics-route
ECO_SPEFS = $(ECO_SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef $(ECO_SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef
# The repair's setup margin on its estimates of the new nets. With 0.1 the
# ECO on run G's base estimated +0.106 ns, and sign-off read -0.054 ns
# after the reroute (variant repair2); with 0.25 it estimates +0.255 ns.
ECO_SETUP_MARGIN ?= 0.25
# The hold margin covers the clock sink buffers that the ECO adds, whose
# delay it estimates low: with 0.08 the ECO of run K3 estimated +0.081 ns
# and sign-off read +0.013 ns, on two registers behind such buffers.
ECO_HOLD_MARGIN ?= 0.15
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/proustite_cpe/$(ECO_VARIANT)

ORFS_ECO = TMPDIR=/tmp taskset -c $(FLOW_CPUS) $(MAKE) --no-print-directory \
  -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
  WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(NUM_CORES) \
  VERILOG_FILES="$(FLOW_RTL)"

.PHONY: eco-stage eco-parasitics
eco-stage: $(ECO_SPEFS)
	ECO_ODB=$(FLOW_RESULTS)/6_final.odb ECO_PARASITICS=$(ECO_SIGNOFF_OUT)/parasitics \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  $(ORFS_ECO) run RUN_SCRIPT=flow/eco_timing.tcl RUN_LOG_NAME_STEM=6_0_eco
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS_ECO) do-6_report
	$(ORFS_ECO) do-gds

eco-parasitics: $(ECO_SPEFS)

# Sign-off's configuration names the base variant under build/orfs, so
# under any other FLOW_WORK its SPEFs would be of another database
$(ECO_SPEFS) &: $(FLOW_RESULTS)/6_final.odb
	@if [ "$(FLOW_WORK)" != build/orfs ]; then \
	  echo "eco-parasitics: sign-off extracts build/orfs only, so give ECO_SIGNOFF_OUT with SPEFs of $<"; \
	  exit 1; \
	fi
	taskset -c $(FLOW_CPUS) signoff run signoff/proustite_cpe.toml -D variant=base --only parasitics \
	  -j $(NUM_CORES) --out $(ECO_SIGNOFF_OUT)
	@for spef in $(ECO_SPEFS); do \
	  test -s $$spef || { echo "eco-parasitics: sign-off wrote no $$spef"; exit 1; }; \
	done
