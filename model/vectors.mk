# Reference model vectors

PYTHON ?= python3

.PHONY: vectors
vectors:
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) model/che_vectors.py --out tests/cases
