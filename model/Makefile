# ============================================================================
# Makefile : protocol model checks
# ============================================================================

BUILD    ?= ../build/model
THREADS  ?= 4
MODELS   := cfu_credit cfu_wbuf_arbiter

RUMUR    := rumur
CC       := cc
CFLAGS   := -O2 -mcx16

# A model that runs past five minutes has to be cut down, so the run fails.
TIME_LIMIT := 300

.PHONY: all clean
.SECONDARY:

all: $(MODELS:%=$(BUILD)/%.log)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --pack-state off --set-capacity 536870912 --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.log: $(BUILD)/%.bin
	@echo "checking $*"
	@rm -f $@
	@start=$$(date +%s); \
	  timeout $(TIME_LIMIT) $< > $@.part 2>&1; \
	  status=$$?; \
	  echo "$* ran $$(( $$(date +%s) - start )) s"; \
	  if [ $$status -ne 0 ]; then \
	    grep -A 3 "error trace for" $@.part || tail -n 20 $@.part; \
	    echo "$* failed with status $$status, see $@.part"; \
	    exit 1; \
	  fi
	@grep -A 2 "State Space Explored" $@.part | tail -n 1
	@mv $@.part $@

clean:
	rm -rf $(BUILD)
