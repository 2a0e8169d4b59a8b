# Port trace comparison with a released RTL

PORT_TRACE_BUILD := $(TB_BUILD)/port_trace
PORT_TRACE_REFERENCE ?= b7f5c61
PORT_TRACE_REFERENCE_DIR := $(PORT_TRACE_BUILD)/reference_$(PORT_TRACE_REFERENCE)
PORT_TRACE_NAME ?= current
PORT_TRACE_DIR := $(PORT_TRACE_BUILD)/$(PORT_TRACE_NAME)
PORT_TRACE_RTL ?= $(TB_RTL)
PORT_TRACE_SOURCES := $(TB_FILES) tb/port_trace.sv
PORT_TRACE_MODELS := $(patsubst $(TB_BUILD)/%,$(PORT_TRACE_BUILD)/%,$(TB_MODELS))
PORT_TRACE_VERILATOR := $(subst -j 4,-j 2,$(subst --top-module $(TB_TOP),--top-module port_trace,$(TB_VERILATOR)))

.PHONY: port-trace-compare port-trace-test port-trace-commit

# Write the latch model of the clock gate with the bench's own rule, so that
# nothing lands outside the trace folder.
$(PORT_TRACE_BUILD)/sg13g2_slgcp_1.v:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) TB_BUILD=$(PORT_TRACE_BUILD) $@

# Look the reference up on every run, so that a clone without it fails
port-trace-commit:
	@git rev-parse --verify --quiet '$(PORT_TRACE_REFERENCE)^{commit}' > /dev/null || \
	  { echo "port-trace-compare: FAIL, git does not find the reference commit $(PORT_TRACE_REFERENCE)"; exit 1; }

# Build the reference from its own RTL and file list
$(PORT_TRACE_REFERENCE_DIR)/obj/port_trace: $(PORT_TRACE_SOURCES) $(PORT_TRACE_BUILD)/sg13g2_slgcp_1.v | port-trace-commit
	@echo "port-trace-compare: building the trace top on the RTL of $(PORT_TRACE_REFERENCE)"
	rm -rf $(PORT_TRACE_REFERENCE_DIR)
	mkdir -p $(PORT_TRACE_REFERENCE_DIR)
	git archive -o $(PORT_TRACE_REFERENCE_DIR)/rtl.tar $(PORT_TRACE_REFERENCE) rtl
	tar -x -f $(PORT_TRACE_REFERENCE_DIR)/rtl.tar -C $(PORT_TRACE_REFERENCE_DIR)
	git show $(PORT_TRACE_REFERENCE):design.json > $(PORT_TRACE_REFERENCE_DIR)/design.json
	files=$$(python3 -c "import json, sys; print(' '.join(sys.argv[1] + '/' + name for name in json.load(open(sys.argv[1] + '/design.json'))['files']))" \
	  $(PORT_TRACE_REFERENCE_DIR)) && \
	$(PORT_TRACE_VERILATOR) -Mdir $(PORT_TRACE_REFERENCE_DIR)/obj -o port_trace $(PORT_TRACE_MODELS) $$files $(PORT_TRACE_SOURCES) \
	  > $(PORT_TRACE_REFERENCE_DIR)/build.log 2>&1 || (tail -20 $(PORT_TRACE_REFERENCE_DIR)/build.log; false)

# Build the RTL under comparison
$(PORT_TRACE_DIR)/obj/port_trace: design.json $(PORT_TRACE_RTL) $(PORT_TRACE_SOURCES) $(PORT_TRACE_BUILD)/sg13g2_slgcp_1.v
	@echo "port-trace-compare: building the trace top on the $(PORT_TRACE_NAME) RTL"
	mkdir -p $(PORT_TRACE_DIR)
	$(PORT_TRACE_VERILATOR) -Mdir $(PORT_TRACE_DIR)/obj -o port_trace $(PORT_TRACE_MODELS) $(PORT_TRACE_RTL) $(PORT_TRACE_SOURCES) \
	  > $(PORT_TRACE_DIR)/build.log 2>&1 || (tail -20 $(PORT_TRACE_DIR)/build.log; false)

# Run each test on both builds side by side, then compare the traces line
# by line. A run that does not end with BENCH PASS, or leaves an empty
# trace, fails the target as a differing trace does.
port-trace-compare: port-trace-commit $(PORT_TRACE_REFERENCE_DIR)/obj/port_trace $(PORT_TRACE_DIR)/obj/port_trace
	@echo "port-trace-compare: comparing $(PORT_TRACE_NAME) with $(PORT_TRACE_REFERENCE)"
	@differing=; failing=; total=0; \
	for run in $(TB_RUNS); do \
	  test=$${run%%:*}; seed=$${run##*:}; total=$$((total + 1)); \
	  for side in $(PORT_TRACE_REFERENCE_DIR) $(PORT_TRACE_DIR); do \
	    ( $$side/obj/port_trace +test=$$test +seed=$$seed +period_ns=10 > $$side/$$test.out 2>&1; \
	      echo $$? > $$side/$$test.status; \
	      grep '^PORT_TRACE ' $$side/$$test.out > $$side/$$test.trace; \
	      grep -v '^PORT_TRACE ' $$side/$$test.out > $$side/$$test.log; \
	      rm -f $$side/$$test.out ) & \
	  done; wait; \
	  bench=; \
	  for side in $(PORT_TRACE_REFERENCE_DIR) $(PORT_TRACE_DIR); do \
	    last=$$(grep -v '^- ' $$side/$$test.log | tail -1); \
	    if [ "$$(cat $$side/$$test.status)" != 0 ] || grep -q 'BENCH FAIL' $$side/$$test.log || [ "$$last" != "BENCH PASS" ]; then \
	      bench="$$bench, $$(basename $$side) ends with '$$last'"; fi; \
	  done; \
	  reference=$(PORT_TRACE_REFERENCE_DIR)/$$test.trace; current=$(PORT_TRACE_DIR)/$$test.trace; \
	  lines=$$(wc -l < $$reference); \
	  if [ "$$lines" -eq 0 ] || [ ! -s $$current ]; then \
	    result="EMPTY trace"; differing="$$differing $$test"; \
	  elif cmp -s $$reference $$current; then \
	    result=same; \
	  else \
	    message=$$(cmp $$reference $$current 2>&1 | head -1); \
	    line=$$(echo "$$message" | sed -n 's/.*line \([0-9][0-9]*\).*/\1/p'); \
	    case "$$message" in *EOF*) line=$$((line + 1));; esac; \
	    result="DIFFER from line $$line of $$(wc -l < $$current) lines"; \
	    differing="$$differing $$test"; \
	  fi; \
	  printf '%-12s %8s lines  %s%s\n' $$test $$lines "$$result" "$$bench"; \
	  case "$$result" in DIFFER*) \
	    printf '  %s: %s\n' $(PORT_TRACE_REFERENCE) "$$(sed -n "$${line}p" $$reference)" $(PORT_TRACE_NAME) "$$(sed -n "$${line}p" $$current)";; esac; \
	  [ -z "$$bench" ] || failing="$$failing $$test"; \
	done; \
	status=0; \
	if [ -n "$$differing" ]; then \
	  set -- $$differing; \
	  echo "port-trace-compare: FAIL, the traces differ in $$# of $$total runs, first in $$1"; status=1; fi; \
	if [ -n "$$failing" ]; then \
	  echo "port-trace-compare: FAIL, runs without BENCH PASS:$$failing"; status=1; fi; \
	[ $$total -gt 0 ] || { echo "port-trace-compare: FAIL, no runs"; status=1; }; \
	[ $$status -ne 0 ] || echo "port-trace-compare: PASS, all $$total traces match $(PORT_TRACE_REFERENCE) and every run ends with BENCH PASS"; \
	exit $$status

# Bad input: crossbar read data loaded one cycle early
PORT_TRACE_BAD := $(PORT_TRACE_BUILD)/early_read

port-trace-test:
	@echo "port-trace-test: planting an early crossbar read in a copy of the RTL"
	rm -rf $(PORT_TRACE_BAD)
	mkdir -p $(PORT_TRACE_BAD)
	cp -r rtl $(PORT_TRACE_BAD)/rtl
	sed -i 's/if (read_data_valid) begin/if (bank_read_enable) begin/' $(PORT_TRACE_BAD)/rtl/cpe_bank_crossbar.sv
	@! cmp -s rtl/cpe_bank_crossbar.sv $(PORT_TRACE_BAD)/rtl/cpe_bank_crossbar.sv || \
	  { echo "port-trace-test: FAIL, the fault was not planted"; exit 1; }
	scripts/expect_failure.sh port-trace-early-read $(PORT_TRACE_BAD)/check.log \
	  'traces differ in [0-9]+ of [0-9]+ runs, first in [a-z_]+' \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) port-trace-compare PORT_TRACE_NAME=early_read \
	  PORT_TRACE_RTL="$(patsubst rtl/%,$(PORT_TRACE_BAD)/rtl/%,$(TB_RTL))"
