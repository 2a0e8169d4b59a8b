# Proustite-CPE testbench, built and run with Verilator directly

TB_BUILD := $(BUILD)/tb
TB_TOP := proustite_cpe_tb
TB_FILES := tb/cpe_tb_ring_host.sv tb/cpe_tb_sample_source.sv tb/cpe_tb_spectrum_sink.sv tb/proustite_cpe_tb.sv
TB_RTL ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
TB_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
TB_MODELS := $(TB_SRAM)/RM_IHPSG13_1P_1024x32_c2_bm_bist.v $(TB_SRAM)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $(TB_SRAM)/RM_IHPSG13_2P_1024x32_c2_bm_bist.v $(TB_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(TB_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(TB_BUILD)/sg13g2_slgcp_1.v
TB_RUNS ?= workload:1 registers:2 bpsk:3 qpsk:4 tones:5 noise:6 levels:7 stream:8 errors:9 resets:10 \
  reset_sweep:11 start_sweep:12

.PHONY: bench-build bench-quick bench-random bench-broken

# The kit's clock-gate model relies on specify-block delayed signals, which
# Verilator does not drive, so a plain latch model stands in for it here.
$(TB_BUILD)/sg13g2_slgcp_1.v:
	mkdir -p $(TB_BUILD)
	printf '%s\n' 'module sg13g2_slgcp_1 (output GCLK, input GATE, input SCE, input CLK);' \
	  '  reg enable;' '  always_latch if (!CLK) enable = GATE | SCE;' '  assign GCLK = CLK & enable;' \
	  'endmodule' > $@

TB_VERILATOR := verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  -DFUNCTIONAL --top-module $(TB_TOP)

bench-build: $(TB_BUILD)/sg13g2_slgcp_1.v
	$(TB_VERILATOR) -Mdir $(TB_BUILD)/obj -o $(TB_TOP) $(TB_MODELS) $(TB_RTL) $(TB_FILES) \
	  > $(TB_BUILD)/build.log 2>&1 || (tail -40 $(TB_BUILD)/build.log; false)

# Run every test with its seed and report the last line of each
bench-quick: bench-build
	@status=0; for run in $(TB_RUNS); do \
	  test=$${run%%:*}; seed=$${run##*:}; \
	  start=$$(date +%s.%N); \
	  $(TB_BUILD)/obj/$(TB_TOP) +test=$$test +seed=$$seed +period_ns=10 > $(TB_BUILD)/$$test.log 2>&1; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -v '^- ' $(TB_BUILD)/$$test.log | tail -1); \
	  awk -v test=$$test -v time=$$(awk "BEGIN { print $$end - $$start }") -v last="$$last" \
	    'BEGIN { printf "%-12s %6.2f s  %s\n", test, time, last }'; \
	  grep -q 'BENCH FAIL' $(TB_BUILD)/$$test.log && status=1; \
	  [ "$$last" = "BENCH PASS" ] || status=1; \
	done; exit $$status

# Run every test from random flop and memory contents, as the netlist runs do
# Assertions are left out, as in the netlist runs. Initial edges are needed,
# or a reset net that starts low never clears the flops behind it.
TB_RANDOM_SEEDS ?= 3 7 13

bench-random: $(TB_BUILD)/sg13g2_slgcp_1.v
	$(TB_VERILATOR) --no-assert --x-assign unique --x-initial unique --x-initial-edge -Mdir $(TB_BUILD)/random -o $(TB_TOP) \
	  $(TB_MODELS) $(TB_RTL) $(TB_FILES) > $(TB_BUILD)/random.log 2>&1 || (tail -40 $(TB_BUILD)/random.log; false)
	@status=0; for run in $(TB_RUNS); do \
	  test=$${run%%:*}; seed=$${run##*:}; \
	  for start in $(TB_RANDOM_SEEDS); do \
	    $(TB_BUILD)/random/$(TB_TOP) +verilator+rand+reset+2 +verilator+seed+$$start +test=$$test +seed=$$seed \
	      +period_ns=10 > $(TB_BUILD)/$$test.random$$start.log 2>&1; \
	    last=$$(grep -v '^- ' $(TB_BUILD)/$$test.random$$start.log | tail -1); \
	    first=$$(grep -m 1 'BENCH FAIL' $(TB_BUILD)/$$test.random$$start.log); \
	    printf '%-12s start %-3s %s\n' $$test $$start "$${first:-$$last}"; \
	    [ "$$last" = "BENCH PASS" ] || status=1; \
	  done; \
	done; exit $$status

# Run each test on a copy of the RTL with a planted fault from tests/broken
# (entries are patch:test:seed), where it must end with BENCH FAIL. Each
# entry must name one of TB_RUNS, so that a fault is caught by a run that
# the sign-off repeats.
TB_BROKEN ?= twiddle_unsigned:tones:5 config_cleared:resets:10 config_with_table:resets:10
TB_BROKEN_BUILD := $(TB_BUILD)/broken

bench-broken: $(TB_BUILD)/sg13g2_slgcp_1.v
	@status=0; count=0; for entry in $(TB_BROKEN); do \
	  fault=$${entry%%:*}; run=$${entry#*:}; test=$${run%%:*}; seed=$${run##*:}; count=$$((count + 1)); \
	  folder=$(TB_BROKEN_BUILD)/$$fault; \
	  case " $(strip $(TB_RUNS)) " in *" $$run "*) ;; \
	    *) echo "bench-broken: FAIL, $$run for $$fault is not one of TB_RUNS"; status=1; continue;; esac; \
	  echo "bench-broken: building the bench with tests/broken/$$fault.patch"; \
	  rm -rf $$folder; mkdir -p $$folder; cp -r rtl $$folder/rtl; \
	  if ! patch --batch --no-backup-if-mismatch -d $$folder -p0 < tests/broken/$$fault.patch > $$folder/patch.log 2>&1; then \
	    echo "bench-broken: FAIL, tests/broken/$$fault.patch does not apply"; cat $$folder/patch.log; status=1; continue; fi; \
	  if ! $(TB_VERILATOR) -Mdir $$folder/obj -o $(TB_TOP) $(TB_MODELS) $(addprefix $$folder/,$(TB_RTL)) $(TB_FILES) \
	    > $$folder/build.log 2>&1; then \
	    echo "bench-broken: FAIL, the bench does not build with $$fault"; tail -20 $$folder/build.log; status=1; continue; fi; \
	  echo "bench-broken: running +test=$$test +seed=$$seed with $$fault"; \
	  $$folder/obj/$(TB_TOP) +test=$$test +seed=$$seed +period_ns=10 > $$folder/$$test.log 2>&1; \
	  last=$$(grep -v '^- ' $$folder/$$test.log | tail -1); \
	  awk '/^BENCH FAIL/ { exit } /^\[.*\] case [a-z_]+: N = / { loaded = $$0 } END { if (loaded != "") print "  " loaded }' \
	    $$folder/$$test.log; \
	  grep -m 4 'BENCH FAIL' $$folder/$$test.log | sed 's/^/  /'; \
	  case "$$last" in \
	    "BENCH FAIL"*) echo "bench-broken: $$test caught $$fault";; \
	    *) echo "bench-broken: FAIL, $$test ended with '$$last' with $$fault"; status=1;; \
	  esac; \
	done; \
	[ $$count -gt 0 ] || { echo "bench-broken: FAIL, no planted faults"; status=1; }; \
	if [ $$status -ne 0 ]; then echo "bench-broken: FAIL"; exit 1; fi; \
	echo "bench-broken: PASS, all $$count planted faults were caught"
