# ============================================================================
# model.mk : model checking of the snoop filter protocol
# ============================================================================

MODEL_SOURCE := model/murphi
MODEL_BUILD  := build/murphi
MODEL_RUMUR  := rumur --threads 4 --deadlock-detection stuttering
MODEL_CC     := cc -O2 -mcx16

.PHONY: model
.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier

model: $(MODEL_BUILD)/filter_messages.log \
       $(MODEL_BUILD)/filter_lane.log \
       $(MODEL_BUILD)/filter_lane_three.log

# The lane with three requests outstanding runs without its liveness
# property, which takes ten minutes at that size.
$(MODEL_BUILD)/filter_lane_three.m: $(MODEL_SOURCE)/filter_lane.m
	mkdir -p $(MODEL_BUILD)
	sed -e 's/^  REQUEST_LIMIT : 2;/  REQUEST_LIMIT : 3;/' -e '/^liveness/,$$d' $< > $@
	grep -q '^  REQUEST_LIMIT : 3;' $@
	! grep -q '^liveness' $@

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	mkdir -p $(MODEL_BUILD)
	$(MODEL_RUMUR) --output $@ $<

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(MODEL_RUMUR) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	$< > $@.part 2>&1 || { tail -n 80 $@.part; exit 1; }
	grep -q 'No error found' $@.part
	mv $@.part $@
	grep 'states,' $@
