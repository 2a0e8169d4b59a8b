# Reference model and test cases

MODEL_BUILD := $(BUILD)/model
MODEL_WORKERS ?= 4

.PHONY: cases model-test model-check model-check-faults

# Write the case files of tests/cases
cases:
	mkdir -p $(MODEL_BUILD)
	python3 -B model/gen_cases.py --trace $(MODEL_BUILD)/trace

# Unit tests of the model, also run by pytest
model-test:
	mkdir -p $(MODEL_BUILD)
	set -o pipefail; python3 -B model/test_model.py | tee $(MODEL_BUILD)/test.log

# Design-review checks R2, R4, R7 and the bank placement
model-check: model-test
	mkdir -p $(MODEL_BUILD)
	set -o pipefail; python3 -B model/model_check.py --workers $(MODEL_WORKERS) | tee $(MODEL_BUILD)/check.log

# Each check against its deliberate faults, which must all fail
model-check-faults:
	mkdir -p $(MODEL_BUILD)
	set -o pipefail; python3 -B model/model_check.py --faults --workers $(MODEL_WORKERS) | tee $(MODEL_BUILD)/check_faults.log
