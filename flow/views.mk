# Hand-off views

# One revision: its final layout, sign-off's extraction of that layout and
# its mode SDCs with the variables that its sign-off sets for them. The ECO
# revision gives its own, for example VIEWS_REVISION=proustite_cpe_eco
# VIEWS_RESULTS=... VIEWS_PARASITICS=... VIEWS_SDC_VARS=CPE_REVISION=eco
VIEWS_REVISION ?= proustite_cpe
VIEWS_RESULTS ?= build/orfs/results/ihp-sg13g2/proustite_cpe/repair
VIEWS_PARASITICS ?= build/signoff/proustite_cpe/parasitics
VIEWS_SDC_STEM ?= constraints/proustite_cpe
VIEWS_SDC_VARS ?=
VIEWS_MODES ?= func shift
VIEWS_MODEL_MODE ?= func
VIEWS_CORNERS ?= slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_OUT ?= build/views
VIEWS_CPUS ?= 0-5

VIEWS_DIR = $(VIEWS_OUT)/$(VIEWS_REVISION)
VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_STEM = $(VIEWS_DIR)/$(VIEWS_REVISION)
VIEWS_ODB = $(VIEWS_RESULTS)/6_final.odb
VIEWS_OPENROAD = env TMPDIR=/tmp taskset -c $(VIEWS_CPUS) openroad -exit -no_init -threads 1

VIEWS_SDCS = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_STEM)_$(mode)_$(corner).sdc))
VIEWS_COPIES = $(VIEWS_STEM).gds $(VIEWS_STEM).odb \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_STEM)_$(corner).spef) $(VIEWS_SDCS)
VIEWS_FILES = $(VIEWS_COPIES) $(VIEWS_STEM).lef $(VIEWS_STEM).v $(VIEWS_STEM).pg.v \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_STEM)_$(corner).lib) $(VIEWS_STEM)_pins.csv

.PHONY: views views-copies views-check pin-order io-paths views-tests

views: $(VIEWS_FILES)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views-check

views-copies: $(VIEWS_COPIES)

# Check the views, then time each mode at each corner with the source SDC
# and with the written one, each in a session of its own
VIEWS_SDC_CHECK_CORNERS ?= $(VIEWS_CORNERS)
VIEWS_SDC_CHECK = VIEWS_MODE=$$mode VIEWS_CORNER=$$corner VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(VIEWS_STEM)_$$corner.spef

views-check:
	set -o pipefail; VIEWS_DIR=$(VIEWS_DIR) VIEWS_REVISION=$(VIEWS_REVISION) VIEWS_CORNERS="$(VIEWS_CORNERS)" \
	  VIEWS_MODES="$(VIEWS_MODES)" $(VIEWS_OPENROAD) flow/views_check.tcl | tee $(VIEWS_WORK)/views_check.log
	set -o pipefail; failed=; for mode in $(VIEWS_MODES); do for corner in $(VIEWS_SDC_CHECK_CORNERS); do \
	  slacks=$(VIEWS_WORK)/sdc_check_$${mode}_$$corner; \
	  $(VIEWS_SDC_CHECK) VIEWS_SDC=$(VIEWS_SDC_STEM)_$$mode.sdc VIEWS_SDC_ROLE=source VIEWS_SDC_VARS="$(VIEWS_SDC_VARS)" \
	    VIEWS_SLACKS=$$slacks.source.tsv $(VIEWS_OPENROAD) flow/views_sdc_check.tcl | tee $$slacks.source.log \
	  && $(VIEWS_SDC_CHECK) VIEWS_SDC=$(VIEWS_STEM)_$${mode}_$$corner.sdc VIEWS_SDC_ROLE=written VIEWS_SLACKS=$$slacks.written.tsv \
	    VIEWS_SLACKS_REFERENCE=$$slacks.source.tsv $(VIEWS_OPENROAD) flow/views_sdc_check.tcl | tee $$slacks.written.log \
	  || failed="$$failed $$mode/$$corner"; \
	done; done; \
	if [ -n "$$failed" ]; then echo "views-check: FAIL, the written SDCs time differently from the source in$$failed"; exit 1; fi

# Copy the layout, the database for the I/O paths and the extraction
$(VIEWS_STEM).gds: $(VIEWS_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_STEM).odb: $(VIEWS_ODB)
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_STEM)_%.spef: $(VIEWS_PARASITICS)/%.spef
	mkdir -p $(@D)
	cp $< $@

# Resolve each mode's SDC on the final layout, one corner at a time
define VIEWS_SDC_RULE
$(VIEWS_STEM)_$(1)_%.sdc: $(VIEWS_SDC_STEM)_$(1).sdc $(VIEWS_ODB) $(VIEWS_STEM)_%.spef flow/views_sdc.tcl
	mkdir -p $(VIEWS_WORK)
	set -o pipefail; VIEWS_CORNER=$$* VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(VIEWS_STEM)_$$*.spef VIEWS_SOURCE_SDC=$$< \
	  VIEWS_SDC=$$@ VIEWS_SDC_VARS="$(VIEWS_SDC_VARS)" $(VIEWS_OPENROAD) flow/views_sdc.tcl | tee $(VIEWS_WORK)/sdc_$(1)_$$*.log \
	  || { rm -f $$@; exit 1; }
endef
$(foreach mode,$(VIEWS_MODES),$(eval $(call VIEWS_SDC_RULE,$(mode))))
.SECONDARY: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/$(VIEWS_REVISION)_model_$(corner).sdc)

# Write the abstract and both netlists, and check the netlist against the flow's
$(VIEWS_STEM).lef $(VIEWS_STEM).v $(VIEWS_STEM).pg.v &: $(VIEWS_ODB) flow/views_abstract.tcl
	mkdir -p $(VIEWS_WORK)
	set -o pipefail; VIEWS_ODB=$(VIEWS_ODB) VIEWS_LEF=$(VIEWS_STEM).lef VIEWS_NETLIST=$(VIEWS_STEM).v \
	  VIEWS_PG_NETLIST=$(VIEWS_STEM).pg.v $(VIEWS_OPENROAD) flow/views_abstract.tcl | tee $(VIEWS_WORK)/abstract.log
	@if ! cmp -s $(VIEWS_STEM).v $(VIEWS_RESULTS)/6_final.v; then \
	  echo "views: FAIL, $(VIEWS_RESULTS)/6_final.v is not the netlist of $(VIEWS_ODB)"; \
	  rm -f $(VIEWS_STEM).v; exit 1; \
	fi

# Drop the driving cells from the models' SDCs. write_timing_model adds
# a port's driving cell into every arc from that port, the clock's too,
# where the chip's own driver then counts a second time.
$(VIEWS_WORK)/$(VIEWS_REVISION)_model_%.sdc: $(VIEWS_STEM)_$(VIEWS_MODEL_MODE)_%.sdc
	mkdir -p $(@D)
	sed '/^set_driving_cell /d' $< > $@

# Write each corner's model in a session with that corner alone
$(VIEWS_STEM)_%.lib: $(VIEWS_STEM)_%.spef $(VIEWS_WORK)/$(VIEWS_REVISION)_model_%.sdc $(VIEWS_ODB) flow/views_liberty.tcl
	set -o pipefail; VIEWS_CORNER=$* VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$< \
	  VIEWS_SDC=$(VIEWS_WORK)/$(VIEWS_REVISION)_model_$*.sdc VIEWS_LIBERTY=$@ VIEWS_WORK=$(VIEWS_WORK) \
	  $(VIEWS_OPENROAD) flow/views_liberty.tcl | tee $(VIEWS_WORK)/liberty_$*.log

# Pin order, in the views and as the committed copy
PIN_ORDER_CSV ?= doc/pins/$(VIEWS_REVISION).csv

$(VIEWS_STEM)_pins.csv: $(VIEWS_ODB) scripts/pin_order.tcl
	mkdir -p $(@D)
	PINS_ODB=$(VIEWS_ODB) PINS_CSV=$@ PINS_REVISION=$(VIEWS_REVISION) $(VIEWS_OPENROAD) scripts/pin_order.tcl

pin-order:
	mkdir -p $(dir $(PIN_ORDER_CSV))
	PINS_ODB=$(VIEWS_ODB) PINS_CSV=$(PIN_ORDER_CSV) PINS_REVISION=$(VIEWS_REVISION) \
	  $(VIEWS_OPENROAD) scripts/pin_order.tcl

# Worst I/O paths of each revision, side by side in one table. Each
# REVISION=FOLDER names a views folder, which make views-copies fills, and
# IO_PATHS_SOURCE names the run that made the layouts in the header.
IO_PATHS_REVISIONS ?= $(VIEWS_REVISION)=$(VIEWS_DIR)
IO_PATHS_SOURCE ?=
IO_PATHS_OUT ?= runs/io_paths.rst
IO_PATHS_WORK ?= $(VIEWS_OUT)/io_paths

io-paths: $(if $(filter $(VIEWS_REVISION)=$(VIEWS_DIR),$(IO_PATHS_REVISIONS)),$(VIEWS_COPIES))
	taskset -c $(VIEWS_CPUS) python3 scripts/io_paths.py $(IO_PATHS_REVISIONS) --out $(IO_PATHS_OUT) \
	  --work $(IO_PATHS_WORK) --source "$(IO_PATHS_SOURCE)"

# Bad inputs, one for each check
VIEWS_TESTS = $(VIEWS_OUT)/tests
VIEWS_EXPECT = scripts/expect_failure.sh
VIEWS_SDC_TEST = VIEWS_MODE=func VIEWS_CORNER=slow_1p08V_125C VIEWS_ODB=$(VIEWS_ODB) \
  VIEWS_SPEF=$(VIEWS_STEM)_slow_1p08V_125C.spef

views-tests: $(VIEWS_FILES)
	rm -rf $(VIEWS_TESTS)/views
	bash tests/cases/views_faults.sh $(VIEWS_DIR) $(VIEWS_TESTS)/views $(VIEWS_REVISION)
	VIEWS_DIR=$(VIEWS_TESTS)/views VIEWS_REVISION=$(VIEWS_REVISION) VIEWS_CORNERS="$(VIEWS_CORNERS)" \
	  VIEWS_MODES="$(VIEWS_MODES)" $(VIEWS_EXPECT) views-tests $(VIEWS_TESTS)/views_check.log \
	  'fast_1p32V_m40C clock-to-output .* is not faster' $(VIEWS_OPENROAD) flow/views_check.tcl
	grep -E 'typ_1p20V_25C.lib does not read|$(VIEWS_REVISION).gds is empty' $(VIEWS_TESTS)/views_check.log
	test $$(grep -c -E 'typ_1p20V_25C.lib does not read|$(VIEWS_REVISION).gds is empty' $(VIEWS_TESTS)/views_check.log) -eq 2
	mkdir -p $(VIEWS_TESTS)/pins
	CHECK_ODB=$(VIEWS_ODB) BAD_ODB=$(VIEWS_TESTS)/pins/off_edge.odb $(VIEWS_OPENROAD) tests/cases/pin_order_off_edge.tcl
	PINS_ODB=$(VIEWS_TESTS)/pins/off_edge.odb PINS_CSV=$(VIEWS_TESTS)/pins/off_edge.csv PINS_REVISION=$(VIEWS_REVISION) \
	  $(VIEWS_EXPECT) views-tests $(VIEWS_TESTS)/pins/off_edge.log 'Pin smp_valid touches no edge' \
	  $(VIEWS_OPENROAD) scripts/pin_order.tcl
	rm -rf $(VIEWS_TESTS)/sdc
	mkdir -p $(VIEWS_TESTS)/sdc
	VIEWS_CORNER=slow_1p08V_125C VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(VIEWS_STEM)_slow_1p08V_125C.spef \
	  VIEWS_SOURCE_SDC=tests/cases/views_sdc_helper_clock.sdc \
	  VIEWS_SDC=$(VIEWS_TESTS)/sdc/helper_clock.sdc VIEWS_SDC_VARS= $(VIEWS_EXPECT) views-tests $(VIEWS_TESTS)/sdc/helper_clock.log \
	  'FLW-0987.*at_mean_arrival' $(VIEWS_OPENROAD) flow/views_sdc.tcl
	test ! -e $(VIEWS_TESTS)/sdc/helper_clock.sdc
	sed -f tests/cases/views_sdc_budget.sed $(VIEWS_STEM)_func_slow_1p08V_125C.sdc > $(VIEWS_TESTS)/sdc/$(VIEWS_REVISION)_func_slow_1p08V_125C.sdc
	! cmp -s $(VIEWS_STEM)_func_slow_1p08V_125C.sdc $(VIEWS_TESTS)/sdc/$(VIEWS_REVISION)_func_slow_1p08V_125C.sdc
	set -o pipefail; $(VIEWS_SDC_TEST) VIEWS_SDC=$(VIEWS_SDC_STEM)_func.sdc VIEWS_SDC_ROLE=source VIEWS_SDC_VARS="$(VIEWS_SDC_VARS)" \
	  VIEWS_SLACKS=$(VIEWS_TESTS)/sdc/source.tsv $(VIEWS_OPENROAD) flow/views_sdc_check.tcl | tee $(VIEWS_TESTS)/sdc/source.log
	$(VIEWS_SDC_TEST) VIEWS_SDC=$(VIEWS_TESTS)/sdc/$(VIEWS_REVISION)_func_slow_1p08V_125C.sdc VIEWS_SDC_ROLE=written \
	  VIEWS_SLACKS=$(VIEWS_TESTS)/sdc/budget.tsv VIEWS_SLACKS_REFERENCE=$(VIEWS_TESTS)/sdc/source.tsv \
	  $(VIEWS_EXPECT) views-tests $(VIEWS_TESTS)/sdc/budget.log 'FAIL, func slow_1p08V_125C smp_valid setup slack' \
	  $(VIEWS_OPENROAD) flow/views_sdc_check.tcl
	bash tests/cases/views_sdc_other_corner.sh $(VIEWS_STEM)_func_slow_1p08V_125C.sdc \
	  $(VIEWS_STEM)_func_fast_1p32V_m40C.sdc $(VIEWS_TESTS)/sdc/other_corner.sdc
	$(VIEWS_SDC_TEST) VIEWS_SDC=$(VIEWS_TESTS)/sdc/other_corner.sdc VIEWS_SDC_ROLE=written \
	  VIEWS_SLACKS=$(VIEWS_TESTS)/sdc/other_corner.tsv VIEWS_SLACKS_REFERENCE=$(VIEWS_TESTS)/sdc/source.tsv \
	  $(VIEWS_EXPECT) views-tests $(VIEWS_TESTS)/sdc/other_corner.log 'FAIL, func slow_1p08V_125C smp_valid setup slack' \
	  $(VIEWS_OPENROAD) flow/views_sdc_check.tcl
	rm -rf $(VIEWS_TESTS)/unconstrained
	mkdir -p $(VIEWS_TESTS)/unconstrained
	ln -s $(abspath $(VIEWS_STEM).odb) $(VIEWS_TESTS)/unconstrained/$(VIEWS_REVISION).odb
	ln -s $(abspath $(VIEWS_STEM)_slow_1p08V_125C.spef) $(VIEWS_TESTS)/unconstrained/$(VIEWS_REVISION)_slow_1p08V_125C.spef
	sed -f tests/cases/io_paths_unconstrained.sed $(VIEWS_STEM)_func_slow_1p08V_125C.sdc > $(VIEWS_TESTS)/unconstrained/$(VIEWS_REVISION)_func_slow_1p08V_125C.sdc
	! cmp -s $(VIEWS_STEM)_func_slow_1p08V_125C.sdc $(VIEWS_TESTS)/unconstrained/$(VIEWS_REVISION)_func_slow_1p08V_125C.sdc
	$(VIEWS_EXPECT) views-tests $(VIEWS_TESTS)/unconstrained/io_paths.log 'Group spectrum: no constrained setup path' \
	  taskset -c $(VIEWS_CPUS) python3 scripts/io_paths.py $(VIEWS_REVISION)=$(VIEWS_TESTS)/unconstrained \
	  --out $(VIEWS_TESTS)/unconstrained/io_paths.rst --work $(VIEWS_TESTS)/unconstrained/work \
	  --modes func --corners slow_1p08V_125C
	test ! -e $(VIEWS_TESTS)/unconstrained/io_paths.rst
	rm -rf $(VIEWS_TESTS)/copied
	mkdir -p $(VIEWS_TESTS)/copied
	ln -s $(abspath $(VIEWS_STEM).odb) $(VIEWS_TESTS)/copied/$(VIEWS_REVISION).odb
	ln -s $(abspath $(VIEWS_STEM)_slow_1p08V_125C.spef) $(VIEWS_TESTS)/copied/$(VIEWS_REVISION)_slow_1p08V_125C.spef
	cp $(VIEWS_SDC_STEM)_func.sdc $(VIEWS_TESTS)/copied/$(VIEWS_REVISION)_func_slow_1p08V_125C.sdc
	$(VIEWS_EXPECT) views-tests $(VIEWS_TESTS)/copied/io_paths.log 'is not a written SDC of make views' \
	  taskset -c $(VIEWS_CPUS) python3 scripts/io_paths.py $(VIEWS_REVISION)=$(VIEWS_TESTS)/copied \
	  --out $(VIEWS_TESTS)/copied/io_paths.rst --work $(VIEWS_TESTS)/copied/work --modes func --corners slow_1p08V_125C
	test ! -e $(VIEWS_TESTS)/copied/io_paths.rst
	rm -rf $(VIEWS_TESTS)/stale
	mkdir -p $(VIEWS_TESTS)/stale/results
	ln -s $(abspath $(VIEWS_ODB)) $(VIEWS_TESTS)/stale/results/6_final.odb
	sed '/^module /,/;/s/^ *rst_n,$$//' $(VIEWS_RESULTS)/6_final.v > $(VIEWS_TESTS)/stale/results/6_final.v
	! cmp -s $(VIEWS_RESULTS)/6_final.v $(VIEWS_TESTS)/stale/results/6_final.v
	$(VIEWS_EXPECT) views-tests $(VIEWS_TESTS)/stale/views.log 'is not the netlist of' \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(VIEWS_TESTS)/stale/views/$(VIEWS_REVISION)/$(VIEWS_REVISION).lef \
	  VIEWS_OUT=$(VIEWS_TESTS)/stale/views VIEWS_RESULTS=$(VIEWS_TESTS)/stale/results
	$(VIEWS_EXPECT) views-tests $(VIEWS_TESTS)/driver/liberty.log 'FLW-0962.*still sets a driving cell' \
	  env VIEWS_CORNER=fast_1p32V_m40C VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(VIEWS_STEM)_fast_1p32V_m40C.spef \
	  VIEWS_SDC=$(VIEWS_STEM)_$(VIEWS_MODEL_MODE)_fast_1p32V_m40C.sdc VIEWS_LIBERTY=$(VIEWS_TESTS)/driver/driver.lib \
	  VIEWS_WORK=$(VIEWS_TESTS)/driver $(VIEWS_OPENROAD) flow/views_liberty.tcl
	test ! -e $(VIEWS_TESTS)/driver/driver.lib
	@echo "views-tests: PASS, the views, their check, the SDCs, the pin order and the I/O paths rejected their bad inputs"

# Time that scan_en needs before a clock edge, on the revision's final
# layout at the slow corner, for the integration notes
.PHONY: scan-en-delay
scan-en-delay: $(VIEWS_STEM)_slow_1p08V_125C.spef
	mkdir -p $(VIEWS_WORK)
	set -o pipefail; SCAN_EN_CORNER=slow_1p08V_125C SCAN_EN_ODB=$(VIEWS_ODB) \
	  SCAN_EN_SPEF=$(VIEWS_STEM)_slow_1p08V_125C.spef \
	  $(VIEWS_OPENROAD) scripts/scan_en_delay.tcl | tee $(VIEWS_WORK)/scan_en_delay.log
	@grep -q '^scan_en_delay: PASS' $(VIEWS_WORK)/scan_en_delay.log
