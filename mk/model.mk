MODEL_BUILD := $(BUILD)/model
MODEL_PYTHON := PYTHONDONTWRITEBYTECODE=1 $(PYTHON)

.PHONY: cases cases-check model-selftest

cases:
	$(MODEL_PYTHON) model/gen_cases.py --output tests/cases

# the committed case files must be exactly what the generator writes
cases-check:
	@rm -rf $(MODEL_BUILD)/cases
	@mkdir -p $(MODEL_BUILD)/cases
	$(MODEL_PYTHON) model/gen_cases.py --output $(MODEL_BUILD)/cases > /dev/null
	diff -r -x README.rst tests/cases $(MODEL_BUILD)/cases

# the last step expects the containment check to fail on the model without
# the one-ulp step, and fails if it passes or stops before its result line
model-selftest: cases-check
	$(MODEL_PYTHON) tests/model/selftest.py
	$(MODEL_PYTHON) tests/model/selftest.py --mutants
	@$(MODEL_PYTHON) tests/model/selftest.py --without-step > $(MODEL_BUILD)/without_step.log 2>&1; \
	status=$$?; \
	tail -n 2 $(MODEL_BUILD)/without_step.log; \
	if [ $$status -ne 1 ] || ! grep -Eq '^RESULT model=without_step containment_failures=[1-9]' $(MODEL_BUILD)/without_step.log; then \
		echo "model-selftest: the containment check did not fail on the model without the step"; \
		exit 1; \
	fi
	@echo "model-selftest: pass"
