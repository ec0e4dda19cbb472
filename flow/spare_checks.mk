# SPARE CELLS OF RELEASE 1.2
# Both checks take the routed DEF of the layout stage as it stands.
SPARE_DEF ?= build/release-1.2/flow/results/ihp-sg13g2/ranging_modem/eco/6_final.def
SPARE_MAP ?= build/release-1.2/views/spare_map.csv
SPARE_REPORTS ?= build/release-1.2/reports
SPARE_LEFS = $(foreach l,$(FLOORPLAN_LEFS),--lef $(l))

.PHONY: spare-coverage spare-map-check spare-check-cases

spare-coverage:
	python3 scripts/spare_coverage.py --def $(SPARE_DEF) $(SPARE_LEFS) --report $(SPARE_REPORTS)/spare_coverage.txt

spare-map-check:
	@mkdir -p $(SPARE_REPORTS)
	python3 scripts/spare_map.py --def $(SPARE_DEF) --map $(SPARE_MAP) $(SPARE_LEFS) \
		> $(SPARE_REPORTS)/spare_map.txt 2>&1; status=$$?; cat $(SPARE_REPORTS)/spare_map.txt; exit $$status

# BAD INPUTS
# The case layouts are written from short descriptions; each bad case adds or
# changes a line. The good ones must pass and every bad one must fail with its
# own message.
SPARE_CASES_BUILD ?= build/spare-cases
SPARE_COVERAGE_CASES = tests/cases/spare_coverage
SPARE_MAP_CASES = tests/cases/spare_map
SPARE_CELL_LEF = --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
SPARE_LAYOUT = python3 $(SPARE_COVERAGE_CASES)/make_layout.py
SPARE_COVERAGE_LAYOUT = $(SPARE_LAYOUT) $(SPARE_COVERAGE_CASES)/registers.txt
SPARE_COVERAGE_CASE = python3 scripts/spare_coverage.py $(SPARE_CELL_LEF) --def $(SPARE_CASES_BUILD)
SPARE_MAP_LAYOUT = $(SPARE_LAYOUT) $(SPARE_MAP_CASES)/layout.txt
SPARE_MAP_CASE = python3 scripts/spare_map.py $(SPARE_CELL_LEF) --def $(SPARE_CASES_BUILD)

define expect_spare_failure
	@if $(2) > $(SPARE_CASES_BUILD)/$(1).log 2>&1; then echo "FAIL: $(1) passed"; exit 1; fi
	@grep -q "$(3)" $(SPARE_CASES_BUILD)/$(1).log || { echo "FAIL: $(1) failed without its message"; tail -5 $(SPARE_CASES_BUILD)/$(1).log; exit 1; }
	@echo "ok: $(1) rejected: $$(grep -h "$(3)" $(SPARE_CASES_BUILD)/$(1).log | head -1)"
endef

spare-check-cases:
	@rm -rf $(SPARE_CASES_BUILD) && mkdir -p $(SPARE_CASES_BUILD)

	@# coverage layouts
	$(SPARE_COVERAGE_LAYOUT) $(SPARE_COVERAGE_CASES)/islands.txt -o $(SPARE_CASES_BUILD)/good.def
	$(SPARE_COVERAGE_LAYOUT) $(SPARE_COVERAGE_CASES)/islands.txt \
		--with 'register u_ctrl.far_q 388.32 189.00' -o $(SPARE_CASES_BUILD)/far.def
	$(SPARE_COVERAGE_LAYOUT) $(SPARE_COVERAGE_CASES)/islands.txt \
		--with 'island i004 300.00 30.24 without nor1' -o $(SPARE_CASES_BUILD)/incomplete.def
	$(SPARE_COVERAGE_LAYOUT) $(SPARE_COVERAGE_CASES)/islands.txt --with 'island i004a 100.32 173.88' \
		--with 'register u_sequencer.u_config_tmr_b/mode_q 100.32 192.78' -o $(SPARE_CASES_BUILD)/wrong_copy.def
	$(SPARE_COVERAGE_LAYOUT) $(SPARE_COVERAGE_CASES)/islands.txt \
		--with 'island i004b 100.32 173.88' -o $(SPARE_CASES_BUILD)/wrong_band.def
	$(SPARE_COVERAGE_LAYOUT) -o $(SPARE_CASES_BUILD)/no_island.def
	sed '/^NETS/,$$d' $(SPARE_CASES_BUILD)/good.def > $(SPARE_CASES_BUILD)/cut.def

	@# every register within 100 um of an island of its own copy
	$(SPARE_COVERAGE_CASE)/good.def --report $(SPARE_CASES_BUILD)/good.txt > /dev/null
	@grep -q "registers judged: 10 " $(SPARE_CASES_BUILD)/good.txt || { echo "FAIL: good layout, not 10 registers"; exit 1; }
	@echo "ok: good layout passes: $$(tail -1 $(SPARE_CASES_BUILD)/good.txt)"

	@# an untriplicated register 120 um from the nearest island
	$(call expect_spare_failure,coverage_far,$(SPARE_COVERAGE_CASE)/far.def,worst u_ctrl.far_q 120.30 um)

	@# an island without its second NOR2
	$(call expect_spare_failure,coverage_incomplete,$(SPARE_COVERAGE_CASE)/incomplete.def,island i004 is incomplete: no nor1)

	@# a copy b register beside a copy a island, 119 um from the nearest copy b island
	$(call expect_spare_failure,coverage_wrong_copy,$(SPARE_COVERAGE_CASE)/wrong_copy.def,worst u_sequencer.u_config_tmr_b/mode_q 119.22 um from island i002b)

	@# a copy b island placed in an a band
	$(call expect_spare_failure,coverage_wrong_band,$(SPARE_COVERAGE_CASE)/wrong_band.def,island i004b lies in tmr_west_a)

	@# no spare cells at all
	$(call expect_spare_failure,coverage_no_island,$(SPARE_COVERAGE_CASE)/no_island.def,FAIL: no island)

	@# a DEF that ends after its components
	$(call expect_spare_failure,coverage_cut,$(SPARE_COVERAGE_CASE)/cut.def,cut short)

	@# map layouts and maps
	$(SPARE_MAP_LAYOUT) -o $(SPARE_CASES_BUILD)/map.def
	$(SPARE_MAP_LAYOUT) --with 'connect spare_i001_nand0 A hi0' -o $(SPARE_CASES_BUILD)/map_tied_high.def
	$(SPARE_MAP_LAYOUT) --with 'connect spare_i001_mux0 S open' -o $(SPARE_CASES_BUILD)/map_open_input.def
	$(SPARE_MAP_LAYOUT) --with 'connect spare_i001_xor0 B lo0' -o $(SPARE_CASES_BUILD)/map_nine_loads.def
	sed '/,spare_i001_nand0,/s/,15\.120,/,18.900,/' $(SPARE_MAP_CASES)/good.csv > $(SPARE_CASES_BUILD)/moved.csv
	grep -v ',spare_i002a_xor0,' $(SPARE_MAP_CASES)/good.csv > $(SPARE_CASES_BUILD)/missing.csv

	@# the map of the good layout
	$(SPARE_MAP_CASE)/map.def --map $(SPARE_MAP_CASES)/good.csv > $(SPARE_CASES_BUILD)/map_good.log
	@echo "ok: good map passes: $$(tail -1 $(SPARE_CASES_BUILD)/map_good.log)"

	@# a NAND2 one row above its place in the layout
	$(call expect_spare_failure,map_moved,$(SPARE_MAP_CASE)/map.def --map $(SPARE_CASES_BUILD)/moved.csv,spare_i001_nand0 is at .* 18.900. in the map)

	@# a spare of the layout left out of the map
	$(call expect_spare_failure,map_missing,$(SPARE_MAP_CASE)/map.def --map $(SPARE_CASES_BUILD)/missing.csv,spare_i002a_xor0 is in the DEF but not in the map)

	@# a NAND2 input on the tie-high net, and a MUX2 select left open
	$(call expect_spare_failure,map_tied_high,$(SPARE_MAP_CASE)/map_tied_high.def --map $(SPARE_MAP_CASES)/good.csv,spare_i001_nand0 A is tied high)
	$(call expect_spare_failure,map_open_input,$(SPARE_MAP_CASE)/map_open_input.def --map $(SPARE_MAP_CASES)/good.csv,spare_i001_mux0 S is not connected)

	@# a ninth load on a tie-low net
	$(call expect_spare_failure,map_nine_loads,$(SPARE_MAP_CASE)/map_nine_loads.def --map $(SPARE_MAP_CASES)/good.csv,tie net spare_i001_tie_lo0 has 9 loads)
