# Model: library, programs, unit tests, acceptance bars and test cases

MODEL_BUILD := $(CURDIR)/build/model
MODEL_DPI_LIB := $(MODEL_BUILD)/libtrkfit_dpi.so
MODEL_MAKE := $(MAKE) -C $(CURDIR)/model BUILD=$(MODEL_BUILD)

.PHONY: model-build model-dpi model-test acceptance cases cases-check

model-build:
	$(MODEL_MAKE) all

model-dpi:
	$(MODEL_MAKE) dpi

model-test:
	$(MODEL_MAKE) test

acceptance:
	$(MODEL_MAKE) acceptance

cases:
	$(MODEL_MAKE) cases CASES=$(CURDIR)/tests/cases

# The committed cases must be exactly what the generator writes now
cases-check:
	rm -rf $(MODEL_BUILD)/cases-check && mkdir -p $(MODEL_BUILD)/cases-check
	$(MODEL_MAKE) cases CASES=$(MODEL_BUILD)/cases-check
	@for f in $(MODEL_BUILD)/cases-check/*; do \
	  cmp $$f $(CURDIR)/tests/cases/$$(basename $$f) || exit 1; \
	done
	@for f in $(CURDIR)/tests/cases/*.hex $(CURDIR)/tests/cases/*.svh; do \
	  test -f $(MODEL_BUILD)/cases-check/$$(basename $$f) || { echo "$$f: not written by the generator"; exit 1; }; \
	done
	@echo "cases-check: tests/cases matches model/writecases"

TEST_TARGETS += model-test cases-check

# Field upgrade: the same bars for the fit with the vertex segment and q/p
.PHONY: upgrade-accuracy upgrade-acceptance
upgrade-accuracy: model-build
	$(MODEL_BUILD)/upgrade_accuracy --count 100000 --seed 1

upgrade-acceptance: model-build
	$(MODEL_BUILD)/upgrade_acceptance --seed 1
