# Murphi models of the lane-map switch

OUT ?= ../../build/murphi
THREADS ?= 2
LIMIT ?= 300

RUMUR := rumur --threads $(THREADS) --pack-state off --set-capacity 536870912
CC := cc
CFLAGS := -O2 -mcx16

MODELS := lane_messages lane_pipeline

# Rules that the models add to the specification. Each one turned back to
# the plain reading of the specification must give a counterexample in the
# models with two beats of skew.
RULES := \
  lane_messages.KEPT_MASK_READ \
  lane_messages.KEPT_ONE_STRIKE \
  lane_messages.LATE_LANE_DROPPED \
  lane_messages.AWAIT_LOCKING \
  lane_pipeline.READ_SET_FIXED \
  lane_pipeline.WAITED_LANE_DROPPED

.PHONY: model counterexamples clean
model: $(MODELS:%=$(OUT)/%.log) $(MODELS:%=$(OUT)/wide/%.log)

counterexamples: $(RULES:%=$(OUT)/plain/%.log)

.SECONDARY:
.SECONDEXPANSION:

# Two beats of skew. The liveness property would take these runs past the
# time limit, so they check safety only.
$(OUT)/wide/lane_messages.m: lane_messages.m
	@mkdir -p $(@D)
	sed -e 's/^  SKEW : 1;/  SKEW : 2;/' -e 's/^  HORIZON : 1;/  HORIZON : 2;/' \
	  -e 's/^  WINDOW : 2;/  WINDOW : 3;/' -e '/^liveness/d' $< > $@
	test $$(diff $< $@ | grep -c '^<') = 4

$(OUT)/wide/lane_pipeline.m: lane_pipeline.m
	@mkdir -p $(@D)
	sed -e 's/^  SKEW : 1;/  SKEW : 2;/' -e 's/^  DEPTH : 2;/  DEPTH : 3;/' \
	  -e '/^liveness/d' $< > $@
	test $$(diff $< $@ | grep -c '^<') = 3

$(OUT)/plain/%.m: $(OUT)/wide/$$(basename $$*).m
	@mkdir -p $(@D)
	sed -e '/^  $(subst .,,$(suffix $*)) : /{s/true/TRUE/;s/false/true/;s/TRUE/false/}' $< > $@
	! cmp -s $< $@

$(OUT)/%.c: %.m
	@mkdir -p $(@D)
	$(RUMUR) --output $@ $<

$(OUT)/%.c: $(OUT)/%.m
	$(RUMUR) --output $@ $<

$(OUT)/%: $(OUT)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# The checker must pass within the time limit.
$(OUT)/%.log: $(OUT)/%
	timeout $(LIMIT) $< > $@.part || { tail -n 40 $@.part; exit 1; }
	mv $@.part $@
	@grep 'rules fired in' $@

# The plain reading must fail with a trace.
$(OUT)/plain/%.log: $(OUT)/plain/%
	! timeout $(LIMIT) $< > $@.part
	grep -A 2 'error trace for' $@.part
	mv $@.part $@

clean:
	rm -rf $(OUT)
