MODEL_BUILD := build/model
RUMUR ?= rumur
RUMUR_FLAGS := --threads 4 --deadlock-detection stuck
MODEL_CC ?= cc
MODEL_CFLAGS := -std=gnu11 -O2 -mcx16

MODEL_CHECKS := dpc_messages dpc_pipeline dpc_pipeline_lanes3 dpc_pipeline_lanes2 dpc_pipeline_rate

.PHONY: model
model: $(addprefix $(MODEL_BUILD)/,$(MODEL_CHECKS))
	@for check in $(MODEL_CHECKS); do \
	  printf '%-22s ' $$check; \
	  if ! $(MODEL_BUILD)/$$check > $(MODEL_BUILD)/$$check.log 2>&1; then \
	    echo FAIL; tail -n 80 $(MODEL_BUILD)/$$check.log; exit 1; \
	  fi; \
	  grep -E 'states, .* rules fired' $(MODEL_BUILD)/$$check.log | sed 's/^[[:space:]]*//'; \
	done

# MODEL SOURCES
$(MODEL_BUILD)/dpc_messages.m: model/dpc_messages.m
	@mkdir -p $(@D)
	cp $< $@

$(MODEL_BUILD)/dpc_pipeline.m: model/dpc_pipeline.m
	@mkdir -p $(@D)
	cp $< $@

$(MODEL_BUILD)/dpc_pipeline_lanes3.m: model/dpc_pipeline.m
	@mkdir -p $(@D)
	sed -e 's/^  LANES: 4;/  LANES: 3;/' $< > $@

$(MODEL_BUILD)/dpc_pipeline_lanes2.m: model/dpc_pipeline.m
	@mkdir -p $(@D)
	sed -e 's/^  LANES: 4;/  LANES: 2;/' $< > $@

# The rate run is one path at full size, so it keeps the real ring and two bands.
$(MODEL_BUILD)/dpc_pipeline_rate.m: model/dpc_pipeline.m
	@mkdir -p $(@D)
	sed -e 's/^  COOPERATIVE: false;/  COOPERATIVE: true;/' \
	    -e 's/^  RING: 7; /  RING: 64;/' \
	    -e 's/^  ROWS: 10; /  ROWS: 128;/' $< > $@

# VERIFIERS
$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread
