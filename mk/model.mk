MODEL_BUILD := build/model

.PHONY: cases model-test

cases:
	$(PYTHON) -B tests/gen_cases.py --out tests/cases

# committed cases must match the generator
model-test:
	mkdir -p $(MODEL_BUILD)
	$(PYTHON) -B -m unittest discover -s model -p 'test_*.py' > $(MODEL_BUILD)/test_model.log 2>&1 \
		|| { cat $(MODEL_BUILD)/test_model.log; exit 1; }
	tail -n 3 $(MODEL_BUILD)/test_model.log
	rm -rf $(MODEL_BUILD)/cases
	$(PYTHON) -B tests/gen_cases.py --out $(MODEL_BUILD)/cases > $(MODEL_BUILD)/cases.log
	diff -r -x README.rst tests/cases $(MODEL_BUILD)/cases
