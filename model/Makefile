# Murphi models of the checkpoint messages and of one link's retention
#
# make -C model model          check both models (about 3 minutes on 4 threads)
# make -C model model-faults   check that each rejected reading of the specification fails

RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
BUILD ?= ../build/model
CFLAGS = -std=gnu11 -O2 -mcx16

MODELS = lsr_messages lsr_retention

MESSAGE_FAULTS = DROP_PENDING_AT_REWIND NEWER_EPOCH_ON_RESTART WATCH_OWN_BUSY_ONLY MARK_DURING_REPLAY
RETENTION_FAULTS = POINTER_AT_MARK END_FIXED_AT_FIRST_REWIND MARK_REFUSED_ONLY_WHEN_BUSY NO_SKID_BUFFER

.PHONY: model model-faults
.DELETE_ON_ERROR:

model: $(MODELS:%=$(BUILD)/%.log)

$(BUILD)/%.c: %.m
	@mkdir -p $(BUILD)
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# The verifier exits non-zero on any error, and a run without the closing line is no pass.
$(BUILD)/%.log: $(BUILD)/%.bin
	/usr/bin/time -f "elapsed %e s" -o $@.time timeout 300 $< > $@.run 2>&1
	grep -q "No error found" $@.run
	grep -h "states, " $@.run
	cat $@.time
	mv $@.run $@

# Each fault switch set to 1 must give an error trace.
model-faults:
	@mkdir -p $(BUILD)/faults
	@set -e; \
	for fault in $(MESSAGE_FAULTS:%=lsr_messages:%) $(RETENTION_FAULTS:%=lsr_retention:%); do \
	  model=$${fault%%:*}; switch=$${fault#*:}; out=$(BUILD)/faults/$$switch; \
	  grep -q "^  $$switch: 0;" $$model.m; \
	  sed "s/^  $$switch: 0;/  $$switch: 1;/" $$model.m > $$out.m; \
	  $(RUMUR) --quiet --threads 1 --output $$out.c $$out.m; \
	  $(CC) $(CFLAGS) -o $$out.bin $$out.c -lpthread; \
	  if timeout 300 $$out.bin > $$out.log 2>&1; then \
	    echo "$$switch: no error found, expected one"; exit 1; \
	  fi; \
	  grep -q "error trace" $$out.log || { echo "$$switch: run failed without a trace"; exit 1; }; \
	  echo "$$switch: $$(sed -n '/error trace for/{n;n;p;}' $$out.log | sed 's/^[[:space:]]*//')"; \
	done
