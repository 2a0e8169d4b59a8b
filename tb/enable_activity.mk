# Clock-gate enable activity over the workload run

ENABLE_ACTIVITY_BUILD := $(TB_BUILD)/enable_activity
ENABLE_ACTIVITY_RUN := +test=workload +seed=1 +period_ns=10

.PHONY: enable-activity enable-activity-test

# Build the bench under the activity top, run the workload and print the
# table. A missing enable stops the build, and a run that does not end with
# BENCH PASS fails the target.
define enable_activity_build
	mkdir -p $(1)
	$(subst --top-module $(TB_TOP),--top-module enable_activity,$(TB_VERILATOR)) $(2) -Mdir $(1)/obj -o enable_activity \
	  $(TB_MODELS) $(TB_RTL) $(TB_FILES) tb/enable_activity.sv > $(1)/build.log 2>&1 || (tail -20 $(1)/build.log; false)
endef

define enable_activity_run
	@echo "enable-activity: running $(3) from $(1)"
	$(1)/obj/enable_activity $(2) > $(1)/run.log 2>&1 || (tail -20 $(1)/run.log; false)
	@grep '^ENABLE_ACTIVITY' $(1)/run.log | sed 's/^ENABLE_ACTIVITY //'
	@if grep -q 'BENCH FAIL' $(1)/run.log || [ "$$(grep -v -e '^- ' -e '^ENABLE_ACTIVITY' $(1)/run.log | tail -1)" != "BENCH PASS" ]; then \
	  echo "enable-activity: FAIL, the run did not end with BENCH PASS"; grep 'BENCH FAIL' $(1)/run.log | head -3; exit 1; fi
	@gates=$$(grep -c '^ENABLE_ACTIVITY u_' $(1)/run.log); \
	  if [ "$$gates" -eq 0 ]; then echo "enable-activity: FAIL, no enable table"; exit 1; fi; \
	  echo "enable-activity: PASS, $$gates gates sampled"
endef

enable-activity: $(TB_BUILD)/sg13g2_slgcp_1.v
	$(call enable_activity_build,$(ENABLE_ACTIVITY_BUILD),)
	$(call enable_activity_run,$(ENABLE_ACTIVITY_BUILD),$(ENABLE_ACTIVITY_RUN),workload)

# Bad inputs: an enable that the design lacks, and a run that fails
enable-activity-test: $(TB_BUILD)/sg13g2_slgcp_1.v
	scripts/expect_failure.sh enable-activity-missing $(ENABLE_ACTIVITY_BUILD)/missing/check.log \
	  'u_missing_gate' \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) enable-activity-missing
	$(call enable_activity_build,$(ENABLE_ACTIVITY_BUILD)/failing,)
	scripts/expect_failure.sh enable-activity-failing $(ENABLE_ACTIVITY_BUILD)/failing/check.log \
	  'did not end with BENCH PASS' \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) enable-activity-failing

.PHONY: enable-activity-missing enable-activity-failing
enable-activity-missing:
	$(call enable_activity_build,$(ENABLE_ACTIVITY_BUILD)/missing,-DENABLE_ACTIVITY_MISSING)

enable-activity-failing:
	$(call enable_activity_run,$(ENABLE_ACTIVITY_BUILD)/failing,+test=no_such_test +seed=1 +period_ns=10,a test the bench lacks)
