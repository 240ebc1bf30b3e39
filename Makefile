SIGNOFF ?= signoff
SIGNOFF_THREADS := 4
OUT := build/signoff

.PHONY: all model bench mutants early ci signoff views clean $(OUT)/ktex_pixel.status $(OUT)/ktex_top.status

all: place-pixel place-top

include flow/flow.mk
include checks/checks.mk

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
# Every level is judged and every own check runs, and the target fails if any of them failed.
# A level's verdict is kept in a file, so that the partition's run can go on beside the top's
# flow and a miss does not stop the runs after it. The top's run reads the partition's.
$(OUT)/ktex_pixel.status: final-pixel views-pixel
	mkdir -p $(OUT)
	$(SIGNOFF) run signoff/ktex_pixel.toml -j $(SIGNOFF_THREADS); echo $$? > $@

$(OUT)/ktex_top.status: final-top views-top $(OUT)/ktex_pixel.status
	$(SIGNOFF) run signoff/ktex_top.toml -j $(SIGNOFF_THREADS); echo $$? > $@

signoff: $(OUT)/ktex_pixel.status $(OUT)/ktex_top.status
	status=0; \
	for level in ktex_pixel ktex_top; do \
	  if [ "$$(cat $(OUT)/$$level.status)" != 0 ]; then echo "signoff: $$level not signed off"; status=1; fi; \
	done; \
	$(MAKE) -k checks || status=1; \
	exit $$status

views: views-pixel views-top

clean:
	rm -rf build/flow build/signoff build/automotive
