# Planted faults: every row of tests/faults.tsv must be caught by its check

FAULTS_WORK := $(CURDIR)/build/faults

.PHONY: faults
faults:
	python3 scripts/mutate.py run --work $(FAULTS_WORK)

TEST_TARGETS += faults
