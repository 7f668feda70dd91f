PYTHON ?= python3

.PHONY: model-cases model-occupancy model-test

model-cases:
	$(PYTHON) model/make_cases.py --output tests/cases

model-occupancy:
	$(PYTHON) model/occupancy.py --output doc/generated/queue_occupancy.rst

model-test:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py'
