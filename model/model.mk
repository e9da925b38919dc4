# protocol models, run outside CI

MODEL_DIR := $(or $(BUILD),$(CURDIR)/build)/model
MODEL_SOURCES := model
MODEL_NAMES := messages bank_pipeline
MODEL_THREADS := 4
MODEL_SECONDS := 300

.PHONY: model
model: $(addprefix $(MODEL_DIR)/,$(MODEL_NAMES))
	@status=0; \
	for name in $(MODEL_NAMES); do \
	  log=$(MODEL_DIR)/$$name.log; \
	  start=$$(date +%s); \
	  timeout $(MODEL_SECONDS) $(MODEL_DIR)/$$name > $$log 2>&1; \
	  code=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ $$code -eq 0 ] && grep -q 'No error found' $$log; then \
	    echo "$$name: passed, $$(grep -o '[0-9]* states' $$log | tail -n 1) in $$seconds s"; \
	  elif [ $$code -eq 124 ]; then \
	    echo "$$name: FAILED, not finished in $(MODEL_SECONDS) s, see $$log"; \
	    status=1; \
	  else \
	    echo "$$name: FAILED with exit code $$code, see $$log"; \
	    grep -A 2 'error trace for' $$log | tail -n 1 | sed 's/^[[:space:]]*/  /'; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# the thread count is fixed when the checker is generated
$(MODEL_DIR)/%.c: $(MODEL_SOURCES)/%.m
	@mkdir -p $(@D)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	$(CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread
