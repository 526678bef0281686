# Murphi models of the FIFO commit protocol and the event closing rules

FORMAL_DIR := build/formal
RUMUR_FLAGS := --deadlock-detection stuck
FORMAL_CC := cc -O2 -mcx16
FORMAL_TIMEOUT := 300

# model, constant, value, expected result ("pass" or the error text)
FORMAL_VARIANTS := \
  fifo_commit:JUMP_CROSSING:true:pass \
  fifo_commit:ASYNC_RESET:true:writer.within.one.FIFO \
  fifo_commit:SLACK:1:writer.within.one.FIFO \
  event_close:DEADLINE_FROM_EOE:false:deadlock \
  event_close:SKEW_ONLY_MARKS:false:closed.by.skew \
  event_close:PAST_ONLY_AHEAD:false:past.the.event

.PHONY: murphi murphi-variants

$(FORMAL_DIR)/%: formal/%.m
	@mkdir -p $(FORMAL_DIR)
	rumur $(RUMUR_FLAGS) $< -o $@.c
	$(FORMAL_CC) -o $@ $@.c -lpthread

murphi: $(FORMAL_DIR)/fifo_commit $(FORMAL_DIR)/event_close murphi-variants
	timeout $(FORMAL_TIMEOUT) $(FORMAL_DIR)/fifo_commit > $(FORMAL_DIR)/fifo_commit.out
	grep -q "No error found" $(FORMAL_DIR)/fifo_commit.out
	timeout $(FORMAL_TIMEOUT) $(FORMAL_DIR)/event_close > $(FORMAL_DIR)/event_close.out
	grep -q "No error found" $(FORMAL_DIR)/event_close.out
	@grep -h "states," $(FORMAL_DIR)/fifo_commit.out $(FORMAL_DIR)/event_close.out

# Each variant changes one rule. One that breaks the protocol must be
# caught with the expected error; the jumping crossing must still pass.
murphi-variants:
	@mkdir -p $(FORMAL_DIR)
	@set -e; for v in $(FORMAL_VARIANTS); do \
	  model=$${v%%:*}; rest=$${v#*:}; const=$${rest%%:*}; rest=$${rest#*:}; \
	  value=$${rest%%:*}; expect=$${rest#*:}; \
	  out=$(FORMAL_DIR)/$$model-$$const; \
	  sed -E "s/^( *$$const : )[a-z0-9]+;/\1$$value;/" formal/$$model.m > $$out.m; \
	  ! cmp -s formal/$$model.m $$out.m || { echo "variant $$const not applied"; exit 1; }; \
	  rumur $(RUMUR_FLAGS) $$out.m -o $$out.c; $(FORMAL_CC) -o $$out $$out.c -lpthread; \
	  if [ "$$expect" = pass ]; then \
	    timeout $(FORMAL_TIMEOUT) $$out > $$out.out || { echo "variant $$model $$const failed"; exit 1; }; \
	    grep -q "No error found" $$out.out; echo "variant $$model $$const passed"; continue; \
	  fi; \
	  if timeout $(FORMAL_TIMEOUT) $$out > $$out.out; then echo "variant $$model $$const passed, expected a failure"; exit 1; fi; \
	  grep -q "$$expect" $$out.out || { echo "variant $$model $$const failed without '$$expect'"; exit 1; }; \
	  echo "variant $$model $$const caught"; \
	done

.PHONY: model
model: murphi
