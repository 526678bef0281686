# Track-fit image
#
# Each area's fragment in mk/ adds its own targets and appends its CI
# targets to TEST_TARGETS. "make test" is the CI entry.

SHELL := /bin/bash
.DEFAULT_GOAL := test
.DELETE_ON_ERROR:

TEST_TARGETS :=

include $(sort $(wildcard mk/*.mk))

.PHONY: test list-tests
test: $(TEST_TARGETS)
	@echo "passed: $(TEST_TARGETS)"

list-tests:
	@echo $(TEST_TARGETS)
