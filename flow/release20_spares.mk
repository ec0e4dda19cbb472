# RELEASE 2.0: SPARE ISLANDS IN THE FLOORPLAN
# The islands are worked out from the plan and fixed right after the bands and the
# frame registers, before global placement. The spare flip-flops are set aside
# while the chains are stitched and while the placed design's constraints are
# checked, so those hooks count among the floorplan's settings too.
R20_SPARES = $(R20_FLOW)/plan/spares.tcl
R20_SPARE_OUT = $(R20)/spares
R20_PLACED_DEF = $(R20_FLOW)/placed.def

$(R20_SPARES): $(R20_FLOW)/plan/plan.tcl scripts/spare_floorplan.py scripts/spare_islands.py flow/floorplan.py
	@mkdir -p $(R20_SPARE_OUT)
	python3 scripts/spare_floorplan.py --plan $< $(SPARE_LEFS) --tcl $@.new \
		--report $(R20_SPARE_OUT)/islands.txt --csv $(R20_SPARE_OUT)/islands.csv
	mv $@.new $@

R20_FLOORPLAN_SETTINGS += flow/post_tapcell_low_power.tcl flow/spare_floorplan.tcl flow/spare_flops.tcl \
	flow/scan_stitch_low_power.tcl flow/check_placed_low_power.tcl $(R20_SPARES)
$(R20_FLOW)/floorplan.sha256: $(R20_SPARES)

.PHONY: release20-spares release20-placed-def release20-coverage spare-floorplan-cases
release20-spares: $(R20_SPARES)

# COVERAGE ON THE PLACED DEF
# Every register against the nearest island, a copy's register against the
# islands of its own copy. The copy registers that release 1.2 left beyond
# 100 um are listed with their distances.
R12_FAR_REGISTERS = u_track.u_loop_tmr_a/state[67] u_track.u_loop_tmr_a/state[68] u_track.u_loop_tmr_b/state[44] \
	u_track.u_loop_tmr_c/state[121] u_track.u_loop_tmr_c/state[122] u_track.u_loop_tmr_c/state[127] \
	u_sequencer.u_config_tmr_c/state_q[6] u_sequencer.u_parser_tmr_c/state_q[14] \
	u_sequencer.u_parser_tmr_c/state_q[15] u_sequencer.u_parser_tmr_c/state_q[17] \
	u_sequencer.u_state_tmr_c/state_q[53]

$(R20_PLACED_DEF): $(R20_FLOW)/place.done flow/write_placed.tcl
	RESULTS=$(R20_BASE) OUT=$@ $(PNR_RUN) flow/write_placed.tcl > $(R20_FLOW)/placed_def.log 2>&1 \
		|| (tail -20 $(R20_FLOW)/placed_def.log; exit 1)

release20-placed-def: $(R20_PLACED_DEF)

release20-coverage: $(R20_PLACED_DEF)
	@mkdir -p $(R20_SPARE_OUT)
	@set -f; python3 scripts/spare_coverage.py --def $(R20_PLACED_DEF) $(SPARE_LEFS) --worst 100000 \
		--report $(R20_SPARE_OUT)/spare_coverage.txt > /dev/null; status=$$?; \
	sed '/^Worst/,/^$$/d' $(R20_SPARE_OUT)/spare_coverage.txt; \
	echo "copy registers beyond 100 um in release 1.2:"; \
	for name in $(R12_FAR_REGISTERS); do \
		found=$$(grep -F " $$name\$$" $(R20_SPARE_OUT)/spare_coverage.txt | tail -1); \
		echo "$${found:-  $$name is not in the DEF}"; done; \
	exit $$status

# BAD INPUTS
# A good plan and a band too narrow for an island; the insertion on a small
# layout, and a cell over a placed cell, a cell in a row of the other
# orientation and a cell over a blockage
SPARE_FLOORPLAN_CASES = tests/cases/spare_floorplan
SPARE_FLOORPLAN_BUILD ?= build/spare-floorplan-cases
SPARE_FLOORPLAN_RUN = python3 scripts/spare_floorplan.py $(SPARE_LEFS)
SPARE_FLOORPLAN_HOOK = $(PNR_RUN) $(SPARE_FLOORPLAN_CASES)/hook_case.tcl

define expect_spare_floorplan_failure
	@if $(2) > $(SPARE_FLOORPLAN_BUILD)/$(1).log 2>&1; then echo "FAIL: $(1) passed"; exit 1; fi
	@grep -q "$(3)" $(SPARE_FLOORPLAN_BUILD)/$(1).log || { echo "FAIL: $(1) failed without its message"; tail -5 $(SPARE_FLOORPLAN_BUILD)/$(1).log; exit 1; }
	@echo "ok: $(1) rejected: $$(grep -h "$(3)" $(SPARE_FLOORPLAN_BUILD)/$(1).log | head -1)"
endef

spare-floorplan-cases:
	@rm -rf $(SPARE_FLOORPLAN_BUILD) && mkdir -p $(SPARE_FLOORPLAN_BUILD)
	sed 's/ 180\.000 / 40.000 /g' $(SPARE_FLOORPLAN_CASES)/plan.tcl > $(SPARE_FLOORPLAN_BUILD)/narrow_band.tcl
	sed 's/19200 3780 R0/9600 3780 R0/' $(SPARE_FLOORPLAN_CASES)/hook_spares.tcl > $(SPARE_FLOORPLAN_BUILD)/overlap.tcl
	sed 's/24000 7560 MX/24000 7560 R0/' $(SPARE_FLOORPLAN_CASES)/hook_spares.tcl > $(SPARE_FLOORPLAN_BUILD)/flipped.tcl
	sed 's/24000 7560 MX/50400 7560 MX/' $(SPARE_FLOORPLAN_CASES)/hook_spares.tcl > $(SPARE_FLOORPLAN_BUILD)/blocked.tcl

	@# every band point within 95 um of an island of its copy, and every cell in free sites
	$(SPARE_FLOORPLAN_RUN) --plan $(SPARE_FLOORPLAN_CASES)/plan.tcl --tcl $(SPARE_FLOORPLAN_BUILD)/good.tcl \
		--report $(SPARE_FLOORPLAN_BUILD)/good.txt > /dev/null
	@grep -qE "^tmr_west_c +2 " $(SPARE_FLOORPLAN_BUILD)/good.txt || { echo "FAIL: good plan, not two islands of copy c"; exit 1; }
	@echo "ok: good plan passes: $$(tail -1 $(SPARE_FLOORPLAN_BUILD)/good.txt)"

	@# bands 20 um wide, which hold the flip-flops but not the rest of an island
	$(call expect_spare_floorplan_failure,narrow_band,$(SPARE_FLOORPLAN_RUN) --plan $(SPARE_FLOORPLAN_BUILD)/narrow_band.tcl \
		--tcl $(SPARE_FLOORPLAN_BUILD)/narrow_band_out.tcl --report $(SPARE_FLOORPLAN_BUILD)/narrow_band.txt,no free sites for .* in tmr_west_a)

	@# the insertion itself
	SPARE_FLOORPLAN_DATA=$(SPARE_FLOORPLAN_CASES)/hook_spares.tcl $(SPARE_FLOORPLAN_HOOK) > $(SPARE_FLOORPLAN_BUILD)/hook.log 2>&1 \
		|| { tail -5 $(SPARE_FLOORPLAN_BUILD)/hook.log; exit 1; }
	@echo "ok: good insertion passes: $$(grep -h '^spares:' $(SPARE_FLOORPLAN_BUILD)/hook.log)"
	$(call expect_spare_floorplan_failure,hook_overlap,SPARE_FLOORPLAN_DATA=$(SPARE_FLOORPLAN_BUILD)/overlap.tcl $(SPARE_FLOORPLAN_HOOK),spare_i001_inv0 .* overlaps u_placed)
	$(call expect_spare_floorplan_failure,hook_flipped,SPARE_FLOORPLAN_DATA=$(SPARE_FLOORPLAN_BUILD)/flipped.tcl $(SPARE_FLOORPLAN_HOOK),spare_i001_nand0 .* is on no row of that orientation)
	$(call expect_spare_floorplan_failure,hook_blocked,SPARE_FLOORPLAN_DATA=$(SPARE_FLOORPLAN_BUILD)/blocked.tcl $(SPARE_FLOORPLAN_HOOK),spare_i001_nand0 .* overlaps a placement blockage)
