# Project checks beside signoff

CHECKS_BUILD ?= build/checks
CHECKS_RESULTS ?= build/orfs/results/ihp-sg13g2/proustite_cpe/base
CHECKS_PLACED_ODB ?= $(CHECKS_RESULTS)/3_3_place_gp.odb
CHECKS_CTS_ODB ?= $(CHECKS_RESULTS)/4_cts.odb
CHECKS_FINAL_RESULTS ?= $(dir $(CHECKS_RESULTS))repair
CHECKS_FINAL_ODB ?= $(CHECKS_FINAL_RESULTS)/6_final.odb
CHECKS_FINAL_NETLIST ?= $(CHECKS_FINAL_RESULTS)/6_final.v
CHECKS_FINAL_SPEF ?= $(CHECKS_FINAL_RESULTS)/6_final.spef
CHECKS_FINAL_GDS ?= $(CHECKS_FINAL_RESULTS)/6_final.gds
CHECKS_THREADS ?= 4
CHECKS_CPUS ?= 0-$(shell echo $$(($(CHECKS_THREADS) - 1)))
CHECKS_PYTHON_EXE ?= $(or $(PYTHON_EXE),python3)

CHECKS_RUN = env TMPDIR=/tmp taskset -c $(CHECKS_CPUS)
CHECKS_OPENROAD = $(CHECKS_RUN) openroad -exit -no_init -threads $(CHECKS_THREADS)
CHECKS_EXPECT = scripts/expect_failure.sh

.PHONY: checks-early checks-final checks-tests checks-tests-early
.PHONY: check-x-after-reset check-x-after-reset-netlist check-scan-flush check-utilization
.PHONY: check-clock-report check-no-topmetal2 check-density
.PHONY: test-x-after-reset test-scan-flush test-utilization test-clock-report test-no-topmetal2 test-density

# Groups after global placement and on the final layout, and the bad-input tests
checks-early: check-x-after-reset check-scan-flush check-utilization check-ties
	@echo "checks-early: PASS"

checks-final:
	@status=0; for check in check-x-after-reset check-x-after-reset-netlist check-utilization \
	    check-scan-flush check-clock-report check-no-topmetal2 check-density check-ties; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check CHECKS_PLACED_ODB=$(CHECKS_FINAL_ODB) \
	    TIES_BUILD=$(CHECKS_BUILD)/ties-final || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "checks-final: FAIL"; exit 1; fi; echo "checks-final: PASS"

checks-tests: checks-tests-early test-clock-report test-power-sources
	@echo "checks-tests: PASS, every check rejected its bad input"

checks-tests-early: test-x-after-reset test-scan-flush test-utilization test-no-topmetal2 test-density test-ties
	@echo "checks-tests-early: PASS, the checks that run before the clock tree rejected their bad inputs"

# Four-state simulation after reset
check-x-after-reset:
	$(CHECKS_RUN) python3 scripts/x_after_reset.py --out $(CHECKS_BUILD)/x_after_reset/rtl

check-x-after-reset-netlist:
	$(CHECKS_RUN) python3 scripts/x_after_reset.py --netlist $(CHECKS_FINAL_NETLIST) \
	  --out $(CHECKS_BUILD)/x_after_reset/netlist

# Scan shift through every chain
check-scan-flush:
	$(CHECKS_RUN) python3 scripts/scan_flush.py --odb $(CHECKS_PLACED_ODB) --threads $(CHECKS_THREADS) \
	  --out $(CHECKS_BUILD)/scan_flush/design

# Utilization of the core less the keep-out
check-utilization:
	CHECK_ODB=$(CHECKS_PLACED_ODB) $(CHECKS_OPENROAD) scripts/utilization.tcl

# Insertion delay, port-register skew and clock-tree slew
check-clock-report:
	$(CHECKS_RUN) python3 scripts/clock_report.py --odb $(CHECKS_FINAL_ODB) --spef $(CHECKS_FINAL_SPEF) \
	  --threads $(CHECKS_THREADS) --out $(CHECKS_BUILD)/clock_report/design

# TopMetal2 and keep-out in the GDS
check-no-topmetal2:
	$(CHECKS_RUN) $(CHECKS_PYTHON_EXE) scripts/no_topmetal2.py --gds $(CHECKS_FINAL_GDS)

# Metal density in the kit's windows
check-density:
	$(CHECKS_RUN) $(CHECKS_PYTHON_EXE) scripts/density.py --gds $(CHECKS_FINAL_GDS) --threads $(CHECKS_THREADS)

# Bad inputs, one for each check
test-x-after-reset:
	rm -rf $(CHECKS_BUILD)/x_after_reset/unreset
	mkdir -p $(CHECKS_BUILD)/x_after_reset/unreset/source
	cp -r design.json rtl $(CHECKS_BUILD)/x_after_reset/unreset/source/
	sed -i -f tests/cases/x_after_reset_unreset.sed $(CHECKS_BUILD)/x_after_reset/unreset/source/rtl/cpe_sequencer.sv
	! cmp -s rtl/cpe_sequencer.sv $(CHECKS_BUILD)/x_after_reset/unreset/source/rtl/cpe_sequencer.sv
	$(CHECKS_EXPECT) test-x-after-reset $(CHECKS_BUILD)/x_after_reset/unreset/check.log \
	  'est_valid +in reset +[1-9]' \
	  $(CHECKS_RUN) python3 scripts/x_after_reset.py --source-root $(CHECKS_BUILD)/x_after_reset/unreset/source \
	  --out $(CHECKS_BUILD)/x_after_reset/unreset

test-scan-flush:
	mkdir -p $(CHECKS_BUILD)/scan_flush
	CHECK_ODB=$(CHECKS_PLACED_ODB) BAD_ODB=$(CHECKS_BUILD)/scan_flush/cut_chain.odb \
	  $(CHECKS_OPENROAD) tests/cases/scan_flush_cut_chain.tcl
	$(CHECKS_EXPECT) test-scan-flush $(CHECKS_BUILD)/scan_flush/cut_chain.log \
	  'trace: fork_or_cut' \
	  $(CHECKS_RUN) python3 scripts/scan_flush.py --odb $(CHECKS_BUILD)/scan_flush/cut_chain.odb \
	  --threads $(CHECKS_THREADS) --out $(CHECKS_BUILD)/scan_flush/cut_chain
	CHECK_ODB=$(CHECKS_PLACED_ODB) BAD_ODB=$(CHECKS_BUILD)/scan_flush/foreign_gate.odb \
	  $(CHECKS_OPENROAD) tests/cases/scan_flush_foreign_gate.tcl
	$(CHECKS_EXPECT) test-scan-flush $(CHECKS_BUILD)/scan_flush/foreign_gate.log \
	  '^scan_flush: +0 .*trace: fork_or_cut' \
	  $(CHECKS_RUN) python3 scripts/scan_flush.py --odb $(CHECKS_BUILD)/scan_flush/foreign_gate.odb \
	  --threads $(CHECKS_THREADS) --out $(CHECKS_BUILD)/scan_flush/foreign_gate

test-utilization:
	mkdir -p $(CHECKS_BUILD)/utilization
	CHECK_ODB=$(CHECKS_PLACED_ODB) BAD_ODB=$(CHECKS_BUILD)/utilization/small_core.odb \
	  $(CHECKS_OPENROAD) tests/cases/utilization_small_core.tcl
	CHECK_ODB=$(CHECKS_BUILD)/utilization/small_core.odb \
	  $(CHECKS_EXPECT) test-utilization $(CHECKS_BUILD)/utilization/small_core.log 'FAIL, .* is over' \
	  $(CHECKS_OPENROAD) scripts/utilization.tcl

test-clock-report:
	mkdir -p $(CHECKS_BUILD)/clock_report
	CHECK_ODB=$(CHECKS_CTS_ODB) BAD_ODB=$(CHECKS_BUILD)/clock_report/unbuffered.odb \
	  $(CHECKS_OPENROAD) tests/cases/clock_report_unbuffered.tcl
	$(CHECKS_EXPECT) test-clock-report $(CHECKS_BUILD)/clock_report/unbuffered.log \
	  'clk slew .* over .* at ' \
	  $(CHECKS_RUN) python3 scripts/clock_report.py --odb $(CHECKS_BUILD)/clock_report/unbuffered.odb \
	  --threads $(CHECKS_THREADS) --out $(CHECKS_BUILD)/clock_report/unbuffered

test-no-topmetal2:
	mkdir -p $(CHECKS_BUILD)/no_topmetal2
	$(CHECKS_PYTHON_EXE) tests/cases/no_topmetal2_gds.py --good $(CHECKS_BUILD)/no_topmetal2/good.gds \
	  --bad $(CHECKS_BUILD)/no_topmetal2/bad.gds
	$(CHECKS_RUN) $(CHECKS_PYTHON_EXE) scripts/no_topmetal2.py --gds $(CHECKS_BUILD)/no_topmetal2/good.gds
	$(CHECKS_EXPECT) test-no-topmetal2 $(CHECKS_BUILD)/no_topmetal2/bad.log \
	  '[1-9][0-9]* shapes on 134/|inside the keep-out, for example' \
	  $(CHECKS_RUN) $(CHECKS_PYTHON_EXE) scripts/no_topmetal2.py --gds $(CHECKS_BUILD)/no_topmetal2/bad.gds

test-density:
	mkdir -p $(CHECKS_BUILD)/density
	$(CHECKS_RUN) $(CHECKS_PYTHON_EXE) tests/cases/density_gds.py --good $(CHECKS_BUILD)/density/good.gds \
	  --dense $(CHECKS_BUILD)/density/dense.gds --bare $(CHECKS_BUILD)/density/bare.gds
	$(CHECKS_RUN) $(CHECKS_PYTHON_EXE) scripts/density.py --gds $(CHECKS_BUILD)/density/good.gds --threads $(CHECKS_THREADS)
	$(CHECKS_EXPECT) test-density $(CHECKS_BUILD)/density/dense.log 'Metal3 100\.00% in window .* over M3Fil\.k' \
	  $(CHECKS_RUN) $(CHECKS_PYTHON_EXE) scripts/density.py --gds $(CHECKS_BUILD)/density/dense.gds --threads $(CHECKS_THREADS)
	$(CHECKS_EXPECT) test-density $(CHECKS_BUILD)/density/bare.log 'no shape on Metal4' \
	  $(CHECKS_RUN) $(CHECKS_PYTHON_EXE) scripts/density.py --gds $(CHECKS_BUILD)/density/bare.gds --threads $(CHECKS_THREADS)

# Supply feed points of the sign-off's static drop, from the layout's straps
POWER_SOURCES = signoff/proustite_cpe.power.toml

.PHONY: power-sources check-power-sources test-power-sources
power-sources:
	CHECK_ODB=$(CHECKS_FINAL_ODB) SOURCES_TOML=$(POWER_SOURCES) $(CHECKS_OPENROAD) scripts/power_sources.tcl

check-power-sources:
	mkdir -p $(CHECKS_BUILD)/power_sources
	CHECK_ODB=$(CHECKS_FINAL_ODB) SOURCES_TOML=$(CHECKS_BUILD)/power_sources/sources.toml \
	  $(CHECKS_OPENROAD) scripts/power_sources.tcl
	@if cmp -s $(POWER_SOURCES) $(CHECKS_BUILD)/power_sources/sources.toml; then \
	  echo "check-power-sources: PASS, $(POWER_SOURCES) matches the layout's straps"; \
	else \
	  echo "check-power-sources: FAIL, $(POWER_SOURCES) differs from the layout's straps; run make power-sources"; exit 1; \
	fi

test-power-sources:
	mkdir -p $(CHECKS_BUILD)/power_sources
	CHECK_ODB=$(CHECKS_RESULTS)/2_1_floorplan.odb SOURCES_TOML=$(CHECKS_BUILD)/power_sources/no_grid.toml \
	  $(CHECKS_EXPECT) test-power-sources $(CHECKS_BUILD)/power_sources/no_grid.log 'FLW-094[12]' \
	  $(CHECKS_OPENROAD) scripts/power_sources.tcl
	sed '0,/"TopMetal1", /s/"TopMetal1", \([0-9.]*\)/"TopMetal1", 1\1/' $(POWER_SOURCES) > $(CHECKS_BUILD)/power_sources/moved.toml
	! cmp -s $(POWER_SOURCES) $(CHECKS_BUILD)/power_sources/moved.toml
	$(CHECKS_EXPECT) test-power-sources $(CHECKS_BUILD)/power_sources/moved.log 'differs from the layout' \
	  $(MAKE) --no-print-directory check-power-sources POWER_SOURCES=$(CHECKS_BUILD)/power_sources/moved.toml
