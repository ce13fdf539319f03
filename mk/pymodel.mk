PYTHON ?= python3

.PHONY: vectors model-test

vectors:
	$(PYTHON) model/make_vectors.py tests/cases/rs_vectors.memh

model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider model
