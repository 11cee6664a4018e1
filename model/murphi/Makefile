# ==========================================================================
# Makefile  Generate, compile and run the Murphi models
# ==========================================================================

BUILD   := ../../build/murphi
THREADS := 4
LIMIT   := 1200

RUMUR   := rumur --threads $(THREADS) --deadlock-detection stuck
CC      := cc
CFLAGS  := -O2 -mcx16

# Lane variants are copies of lane.m with one constant changed
LANES   := lane_a0 lane_a1
MODELS  := link $(LANES)

.PHONY: all clean $(MODELS) lane_split_claim link_ring_free link_response_late

all: $(MODELS) lane_split_claim link_ring_free link_response_late

$(BUILD):
	mkdir -p $@

$(BUILD)/lane_a0.m: lane.m | $(BUILD)
	cp $< $@

$(BUILD)/lane_a1.m: lane.m | $(BUILD)
	sed 's/^  VICTIM_A1     : false;/  VICTIM_A1     : true;/' $< > $@
	grep -q 'VICTIM_A1     : true' $@

$(BUILD)/lane_split_claim.m: lane.m | $(BUILD)
	sed 's/^  SHARED_CLAIM  : true;/  SHARED_CLAIM  : false;/' $< > $@
	grep -q 'SHARED_CLAIM  : false' $@

$(BUILD)/link_ring_free.m: link.m | $(BUILD)
	sed 's/^  HOLD_RING      : true;/  HOLD_RING      : false;/' $< > $@
	grep -q 'HOLD_RING      : false' $@

$(BUILD)/link_response_late.m: link.m | $(BUILD)
	sed 's/^  RESPONSE_FIRST : true;/  RESPONSE_FIRST : false;/' $< > $@
	grep -q 'RESPONSE_FIRST : false' $@

$(BUILD)/link.c: link.m | $(BUILD)
	$(RUMUR) --output $@ $<

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# The verifier exits non-zero when it finds an error, and timeout fails a
# model that runs past the limit.
$(MODELS): %: $(BUILD)/%
	timeout $(LIMIT) $(BUILD)/$* --colour off > $(BUILD)/$*.log 2>&1 || (tail -40 $(BUILD)/$*.log; exit 1)
	grep -A4 '^Status' $(BUILD)/$*.log
	grep -A2 'State Space Explored' $(BUILD)/$*.log

# Claims of one edge counted separately must overflow the hand-off buffer,
# which shows that the shared count of lane_a0 is needed.
lane_split_claim: $(BUILD)/lane_split_claim
	! timeout $(LIMIT) $(BUILD)/$@ --colour off > $(BUILD)/$@.log 2>&1
	grep -q 'hand-off buffer overflow' $(BUILD)/$@.log
	grep -A2 'State Space Explored' $(BUILD)/$@.log

# Without the descriptor hold after a hub reset, a descriptor reaches the hub
# before any RING_SIZE write has been accepted.
link_ring_free: $(BUILD)/link_ring_free
	! timeout $(LIMIT) $(BUILD)/$@ --colour off > $(BUILD)/$@.log 2>&1
	grep -q 'descriptor sent before the ring was set' $(BUILD)/$@.log
	grep -A2 'State Space Explored' $(BUILD)/$@.log

# Without the response's precedence, a descriptor at the new ring size
# reaches the hub ahead of the accepted RING_SIZE write's response.
link_response_late: $(BUILD)/link_response_late
	! timeout $(LIMIT) $(BUILD)/$@ --colour off > $(BUILD)/$@.log 2>&1
	grep -q 'descriptor at a new ring size before its RING_SIZE response' $(BUILD)/$@.log
	grep -A2 'State Space Explored' $(BUILD)/$@.log

clean:
	rm -rf $(BUILD)
