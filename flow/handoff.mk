KTEX_HANDOFF ?= $(KTEX_ROOT)/build/handoff

# TOP VIEWS
# Each corner's timing view is written in a session of its own: with several corners loaded, the
# fast view took the slow delays.
$(ktex_top_ABSTRACT) &: $(KTEX_BUILD)/ktex_top/8_final.odb $(KTEX_BUILD)/ktex_top/8_final.spef \
		$(KTEX_ABSTRACT) $(KTEX_ROOT)/flow/abstract.tcl $(ktex_top_COMMON)
	$(call ktex_stage,ktex_top,abstract_slow,flow/abstract.tcl)
	$(call ktex_stage,ktex_top,abstract_typ,flow/abstract.tcl,KTEX_CORNER=TT)
	$(call ktex_stage,ktex_top,abstract_fast,flow/abstract.tcl,KTEX_CORNER=FF)

# HAND-OFF
# The collection reads the finished files and builds nothing, so that a missing view fails at once
# instead of starting hours of flow.
.PHONY: handoff
handoff:
	cd $(KTEX_ROOT) && $(PYTHON) flow/handoff.py --root $(KTEX_ROOT) --build $(KTEX_BUILD) \
	  --checks $(KTEX_CHECKS) --signoff $(KTEX_SIGNOFF_OUT) --output $(KTEX_HANDOFF)
