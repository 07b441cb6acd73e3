# Murphi models of the ring ordering rules, run outside CI with `make model`

MODEL_BUILD := build/model
MODEL_THREADS := 4
RUMUR := rumur --threads $(MODEL_THREADS) --pack-state off
MODEL_CC := cc -O2 -mcx16
MODEL_RUNS := fca_messages fca_pipeline_ring fca_pipeline_order

.PHONY: model
model: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.log)

$(MODEL_BUILD)/fca_messages.m: model/fca_messages.m
	mkdir -p $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/fca_pipeline_ring.m: model/fca_pipeline.m
	mkdir -p $(MODEL_BUILD)
	cp $< $@

# one word a bank keeps the scoreboard run under five minutes
$(MODEL_BUILD)/fca_pipeline_order.m: model/fca_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed -e 's/^  WORDS: 2;/  WORDS: 1;/' -e 's/^  TRACK: false;/  TRACK: true;/' $< > $@
	grep -q '^  TRACK: true;' $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin
	timeout 300 $< > $@ 2>&1 || { tail -n 60 $@; exit 1; }
	grep -q 'No error found' $@
	grep -A 2 'State Space Explored' $@
