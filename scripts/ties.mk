# Tie cell sharing check

TIES_BUILD ?= $(CHECKS_BUILD)/ties
TIES_ODB ?= $(CHECKS_PLACED_ODB)
TIES_THREADS ?= $(CHECKS_THREADS)
TIES_CPUS ?= $(CHECKS_CPUS)
TIES_OPENROAD = env TMPDIR=/tmp taskset -c $(TIES_CPUS) timeout 600 openroad -exit -no_init -threads $(TIES_THREADS)
TIES_FAULTS = "sg13g2_tiehi load lies within .* farther, [^,]* [45][0-9][0-9]\.[0-9]+ um from" "sg13g2_tielo drives more than 8 loads" \
  "sg13g2_tielo drives a load" "every signal input is on a net"

.PHONY: check-ties test-ties

check-ties:
	mkdir -p $(TIES_BUILD)
	set -o pipefail; TIES_ODB=$(TIES_ODB) $(TIES_OPENROAD) scripts/tie_check.tcl < /dev/null | tee $(TIES_BUILD)/check.log

# Plant one of each fault in a copy and require the check to name them all
test-ties:
	mkdir -p $(TIES_BUILD)
	CHECK_ODB=$(TIES_ODB) BAD_ODB=$(TIES_BUILD)/bad_ties.odb $(TIES_OPENROAD) tests/cases/bad_ties.tcl < /dev/null
	TIES_ODB=$(TIES_BUILD)/bad_ties.odb scripts/expect_failure.sh test-ties $(TIES_BUILD)/bad_ties.log \
	  '^FAIL: ' $(TIES_OPENROAD) scripts/tie_check.tcl < /dev/null
	@for fault in $(TIES_FAULTS); do \
	  if grep -E "^FAIL: .*$$fault" $(TIES_BUILD)/bad_ties.log; then :; else \
	    echo "test-ties: FAIL, the check missed: $$fault"; exit 1; \
	  fi; \
	done
	@echo "test-ties: PASS, the check rejected each planted fault"
