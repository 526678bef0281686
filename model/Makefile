# Bit-exact model: library, programs, unit tests and the DPI library

BUILD ?= ../build/model
# One spelling of every object path, so the dependency files always match
override BUILD := $(abspath $(BUILD))
CXX ?= g++
CXXFLAGS ?= -std=c++17 -O2 -Wall -Wextra
CXXFLAGS += -fPIC -MMD -MP -I.

# A file with a main() at the start of a line is a program, every other file goes into the library
SOURCES := $(sort $(wildcard *.cpp))
PROGRAM_SOURCES := $(shell grep -l '^int main' $(SOURCES) /dev/null)
LIBRARY_SOURCES := $(filter-out $(PROGRAM_SOURCES),$(SOURCES))
TEST_SOURCES := $(sort $(wildcard tests/*.cpp))
DPI_SOURCES := $(sort $(wildcard dpi/*.cpp))

LIBRARY := $(BUILD)/libtrkfit_model.a
PROGRAMS := $(addprefix $(BUILD)/,$(PROGRAM_SOURCES:.cpp=))
TESTS := $(addprefix $(BUILD)/,$(TEST_SOURCES:.cpp=))
DPI_LIBRARY := $(BUILD)/libtrkfit_dpi.so

# svdpi.h comes with Verilator
VERILATOR_ROOT ?= $(shell verilator --getenv VERILATOR_ROOT 2>/dev/null)
DPI_FLAGS := -I$(VERILATOR_ROOT)/include/vltstd -Idpi

.PHONY: all library programs tests dpi test acceptance cases clean
all: library programs tests dpi

library: $(LIBRARY)
programs: $(PROGRAMS)
tests: $(TESTS)
dpi: $(DPI_LIBRARY)

$(BUILD)/%.o: %.cpp
	@mkdir -p $(dir $@)
	$(CXX) $(CXXFLAGS) -c $< -o $@

$(BUILD)/dpi/%.o: dpi/%.cpp
	@mkdir -p $(dir $@)
	@test -f $(VERILATOR_ROOT)/include/vltstd/svdpi.h || { echo "svdpi.h not found: Verilator is needed for the DPI library"; exit 1; }
	$(CXX) $(CXXFLAGS) $(DPI_FLAGS) -c $< -o $@

$(LIBRARY): $(addprefix $(BUILD)/,$(LIBRARY_SOURCES:.cpp=.o))
	@test -n "$(LIBRARY_SOURCES)" || { echo "no library sources"; exit 1; }
	rm -f $@
	ar rcs $@ $^

$(PROGRAMS): $(BUILD)/%: $(BUILD)/%.o $(LIBRARY)
	$(CXX) $(CXXFLAGS) $< $(LIBRARY) -o $@

$(TESTS): $(BUILD)/tests/%: $(BUILD)/tests/%.o $(LIBRARY)
	$(CXX) $(CXXFLAGS) $< $(LIBRARY) -o $@

$(DPI_LIBRARY): $(addprefix $(BUILD)/,$(DPI_SOURCES:.cpp=.o)) $(LIBRARY)
	$(CXX) -shared -o $@ $(filter %.o,$^) -Wl,--whole-archive $(LIBRARY) -Wl,--no-whole-archive

# Every test runs even after a failure, and the totals come from each test's last line
test: $(TESTS)
	@passed=0; failed=0; broken=0; \
	for t in $(TESTS); do \
	  echo "== $$t"; \
	  $$t > $$t.log 2>&1; rc=$$?; cat $$t.log; \
	  last=$$(tail -n 1 $$t.log); \
	  p=$$(echo "$$last" | sed -n 's/^\([0-9]*\) passed, \([0-9]*\) failed$$/\1/p'); \
	  f=$$(echo "$$last" | sed -n 's/^\([0-9]*\) passed, \([0-9]*\) failed$$/\2/p'); \
	  if [ -z "$$p" ]; then echo "$$t: no result line (exit $$rc)"; broken=$$((broken+1)); continue; fi; \
	  passed=$$((passed+p)); failed=$$((failed+f)); \
	  if [ $$rc -ne 0 ] && [ $$f -eq 0 ]; then echo "$$t: exit $$rc with no failed check"; broken=$$((broken+1)); fi; \
	done; \
	failed=$$((failed+broken)); \
	echo "total: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

ACCEPTANCE_ARGS ?=
acceptance: $(BUILD)/acceptance
	$(BUILD)/acceptance $(ACCEPTANCE_ARGS)

CASES ?= ../tests/cases
cases: $(BUILD)/writecases
	$(BUILD)/writecases $(CASES)

clean:
	rm -rf $(BUILD)

-include $(shell find $(BUILD) -name '*.d' 2>/dev/null)
