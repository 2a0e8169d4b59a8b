# Reset race bench of the ring crossing

RACE_BUILD := $(TB_BUILD)/ring_sync_race
RACE_RTL := rtl/cpe_sync.sv rtl/cpe_clock_gate.sv rtl/cpe_ring_sync.sv
RACE_BENCH := tb/cpe_ring_sync_race.sv
RACE_PATCH := tests/broken/ring_sync_same_edge.patch
RACE_VERILATOR := verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module cpe_ring_sync_race

.PHONY: ring-sync-race ring-sync-race-test

# Build the bench on the crossing and run it
ring-sync-race: $(TB_BUILD)/sg13g2_slgcp_1.v
	@echo "ring-sync-race: building the bench on rtl/cpe_ring_sync.sv"
	rm -rf $(RACE_BUILD)/design
	mkdir -p $(RACE_BUILD)/design
	$(RACE_VERILATOR) -Mdir $(RACE_BUILD)/design -o race $(TB_BUILD)/sg13g2_slgcp_1.v $(RACE_RTL) $(RACE_BENCH) \
	  > $(RACE_BUILD)/design/build.log 2>&1 || (tail -20 $(RACE_BUILD)/design/build.log; false)
	$(RACE_BUILD)/design/race > $(RACE_BUILD)/design/race.log 2>&1 || true
	@grep -v '^- [SV]' $(RACE_BUILD)/design/race.log
	@last=$$(grep '^RACE ' $(RACE_BUILD)/design/race.log | tail -1); \
	  if [ "$$last" = "RACE PASS" ]; then echo "ring-sync-race: PASS"; \
	  else echo "ring-sync-race: FAIL, the bench ended with '$$last'"; exit 1; fi

# Run the bench on a copy with the planted fault, which it must fail
ring-sync-race-test: $(TB_BUILD)/sg13g2_slgcp_1.v
	@echo "ring-sync-race-test: building the bench on a copy with $(RACE_PATCH)"
	rm -rf $(RACE_BUILD)/broken
	mkdir -p $(RACE_BUILD)/broken/rtl
	cp $(RACE_RTL) $(RACE_BUILD)/broken/rtl/
	patch -s -d $(RACE_BUILD)/broken -p0 < $(RACE_PATCH)
	$(RACE_VERILATOR) -Mdir $(RACE_BUILD)/broken/obj -o race $(TB_BUILD)/sg13g2_slgcp_1.v \
	  $(addprefix $(RACE_BUILD)/broken/,$(RACE_RTL)) $(RACE_BENCH) \
	  > $(RACE_BUILD)/broken/build.log 2>&1 || (tail -20 $(RACE_BUILD)/broken/build.log; false)
	$(RACE_BUILD)/broken/obj/race > $(RACE_BUILD)/broken/race.log 2>&1 || true
	@grep -m 3 '^RACE FAIL \[' $(RACE_BUILD)/broken/race.log || true
	@last=$$(grep '^RACE ' $(RACE_BUILD)/broken/race.log | tail -1); \
	  if grep -q '^RACE FAIL \[.*configuration' $(RACE_BUILD)/broken/race.log \
	    && grep -q '^RACE FAIL \[.*held status' $(RACE_BUILD)/broken/race.log; then \
	    echo "ring-sync-race-test: PASS, the bench failed both races on the planted fault"; \
	  else echo "ring-sync-race-test: FAIL, the bench ended with '$$last' on the planted fault"; exit 1; fi
