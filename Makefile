SIGNOFF ?= signoff
SIGNOFF_THREADS := 4
OUT := build/signoff

.PHONY: all model bench mutants early ci signoff views handoff pictures clean $(OUT)/ktex_pixel.status $(OUT)/ktex_top.status

all: place-pixel place-top

include flow/flow.mk
include checks/checks.mk
include flow/handoff.mk

# REFERENCE MODEL
model:
	python3 model/test_ktex_model.py

# FUNCTION
bench:
	$(SIGNOFF) run signoff/ktex_top.toml -j $(SIGNOFF_THREADS) --only lock,design,bench --out $(OUT)/ktex_top.bench
	$(SIGNOFF) run signoff/ktex_pixel.toml -j $(SIGNOFF_THREADS) --only lock,design,bench --out $(OUT)/ktex_pixel.bench

mutants:
	$(SIGNOFF) run signoff/ktex_top.toml -j $(SIGNOFF_THREADS) --only mutants,coverage --out $(OUT)/ktex_top.mutants
	$(SIGNOFF) run signoff/ktex_pixel.toml -j $(SIGNOFF_THREADS) --only mutants,coverage --out $(OUT)/ktex_pixel.mutants

# CONSTRAINTS BEFORE ROUTING
early: gpl-pixel synth-top placed-views-pixel automotive
	$(SIGNOFF) run signoff/ktex_pixel.toml -j $(SIGNOFF_THREADS) --early build/flow/ktex_pixel/4_gpl.odb
	$(SIGNOFF) run signoff/ktex_top.toml -j $(SIGNOFF_THREADS) --early $(ktex_top_NETLIST) -D pixel_views=build/flow/ktex_pixel/placed

# CONTINUOUS INTEGRATION
ci: model bench mutants early check-pixel

# SIGN-OFF
# Every level is judged and every own check runs, and the target fails unless every level gives
# SIGNOFF PASS and every own check passes. An open level exits 0, so its verdict line is kept in
# a file, which also lets the partition's run go on beside the top's flow without a miss stopping
# the runs after it. The top's run reads the partition's.
$(OUT)/ktex_pixel.status: final-pixel views-pixel
	mkdir -p $(OUT)
	$(SIGNOFF) run signoff/ktex_pixel.toml -j $(SIGNOFF_THREADS) > $(OUT)/ktex_pixel.log 2>&1; \
	  cat $(OUT)/ktex_pixel.log; tail -n 1 $(OUT)/ktex_pixel.log > $@

$(OUT)/ktex_top.status: final-top $(OUT)/ktex_pixel.status
	$(SIGNOFF) run signoff/ktex_top.toml -j $(SIGNOFF_THREADS) > $(OUT)/ktex_top.log 2>&1; \
	  cat $(OUT)/ktex_top.log; tail -n 1 $(OUT)/ktex_top.log > $@

# The top's own views serve only the hand-off, so its sign-off run does not wait for them.
signoff: $(OUT)/ktex_pixel.status $(OUT)/ktex_top.status views-top
	status=0; \
	for level in ktex_pixel ktex_top; do \
	  if ! grep -q '^SIGNOFF PASS' $(OUT)/$$level.status; then echo "signoff: $$level not signed off: $$(cat $(OUT)/$$level.status)"; status=1; fi; \
	done; \
	$(MAKE) -k checks || status=1; \
	exit $$status

views: handoff

# LAYOUT PICTURES
# Copies the routed pictures of a finished build into doc/img, for a commit with the run's record.
pictures:
	@for level in ktex_pixel ktex_top; do \
	  test -s build/img/$${level}_routed.png || { echo "pictures: no build/img/$${level}_routed.png"; exit 1; }; \
	  cp build/img/$${level}_routed.png doc/img/; \
	done

clean:
	rm -rf build/flow build/signoff build/automotive build/img
