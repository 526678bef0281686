# Track-fit image
#
# Each area's fragment in mk/ adds its own targets and appends its CI
# targets to TEST_TARGETS. "make test" is the CI entry.

SHELL := /bin/bash
.DEFAULT_GOAL := test
.DELETE_ON_ERROR:

# Both engine folders hold a module fit_engine with the same ports, and the
# image takes the one named here (make ENGINE_DIR=rtl/engine_lean ...)
ENGINE_DIR ?= rtl/engine
ENGINE_DIRS := rtl/engine rtl/engine_lean

# Targets that fail today stay out of CI in MISS_TARGETS until they pass
TEST_TARGETS :=
MISS_TARGETS :=

include $(sort $(wildcard mk/*.mk))

.PHONY: test list-tests list-misses
test: $(TEST_TARGETS)
	@echo "passed: $(TEST_TARGETS)"

list-tests:
	@echo $(TEST_TARGETS)

list-misses:
	@echo $(MISS_TARGETS)
