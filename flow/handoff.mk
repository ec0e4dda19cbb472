# HAND-OFF VIEWS
# The views are written from the database that the abstract views take, else from the
# last full build.
HANDOFF_RESULTS ?= $(or $(FINAL_RESULTS),$(ORFS_RESULTS))
HANDOFF_DB = $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_VIEWS ?= build/views
HANDOFF_WORK ?= build/handoff-work
HANDOFF_DIR ?= build/handoff
HANDOFF_CHECKS = $(HANDOFF_WORK)/checks
HANDOFF_DESIGN ?= design.json
HANDOFF_PACKAGE ?= rtl/ranging_modem_pkg.sv
HANDOFF_MODEL_SOURCE ?= model
VIEWS_RTL ?= $(RTL_FILES)
STA ?= sta -no_init -no_splash -exit
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

VIEW = $(HANDOFF_VIEWS)/ranging_modem
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift
VIEW_NETLISTS = $(VIEW).v $(VIEW)_physical.v
VIEW_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(VIEW)_$(corner).spef)
VIEW_SDCS = $(foreach mode,$(HANDOFF_MODES),$(VIEW)_$(mode).sdc)
VIEW_FILES = $(VIEW).gds $(VIEW_NETLISTS) $(VIEW_SPEFS) $(VIEW_SDCS) $(HANDOFF_VIEWS)/triplet_spacing.txt \
	$(HANDOFF_VIEWS)/scan_chains.txt

# LIBRARIES AND EXTRACTION RULES BY CORNER
PLATFORM_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
HANDOFF_LIBERTY_slow = $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach m,$(SRAMS),$(SRAM_VIEWS)/lib/$(m)_slow_1p08V_125C.lib)
HANDOFF_LIBERTY_typ = $(PLATFORM_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib $(foreach m,$(SRAMS),$(SRAM_VIEWS)/lib/$(m)_typ_1p20V_25C.lib)
HANDOFF_LIBERTY_fast = $(PLATFORM_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib $(foreach m,$(SRAMS),$(SRAM_VIEWS)/lib/$(m)_fast_1p32V_m55C.lib)

# The platform has one set of extraction rules, with a single model, so the three
# corners share its wire values and differ in their cells only.
HANDOFF_RC_RULES ?= $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
HANDOFF_RC_RULES_slow ?= $(HANDOFF_RC_RULES)
HANDOFF_RC_RULES_typ ?= $(HANDOFF_RC_RULES)
HANDOFF_RC_RULES_fast ?= $(HANDOFF_RC_RULES)

# The run that made the views: the database's folder and its date
RUN_NAME ?= $(notdir $(HANDOFF_RESULTS))-$(shell date -u -r $(HANDOFF_DB) +%Y-%m-%dT%H:%MZ 2>/dev/null || echo undated)

.PHONY: views views-files views-model views-check views-cases netlist-bench handoff

views: views-abstract views-abstract-check views-files views-model views-check

views-files: $(VIEW_FILES)

# NETLISTS
$(VIEW).v $(VIEW)_physical.v &: $(HANDOFF_DB) flow/write_netlists.tcl
	@mkdir -p $(HANDOFF_VIEWS) $(HANDOFF_WORK)
	DB=$(HANDOFF_DB) LOGICAL=$(VIEW).v PHYSICAL=$(VIEW)_physical.v $(PNR_VIEWS_RUN) flow/write_netlists.tcl \
		> $(HANDOFF_WORK)/netlists.log 2>&1 || (tail -20 $(HANDOFF_WORK)/netlists.log; rm -f $(VIEW_NETLISTS); exit 1)

# LAYOUT
# The merged GDS is checked as copied: one top cell, the SRAMs, and every cell of the
# physical netlist with layout of its own.
$(VIEW).gds: $(HANDOFF_RESULTS)/6_final.gds $(VIEW)_physical.v scripts/check_gds.py
	@mkdir -p $(HANDOFF_WORK)
	cp $< $(HANDOFF_WORK)/ranging_modem.gds
	$(KLAYOUT_PYTHON) scripts/check_gds.py --gds $(HANDOFF_WORK)/ranging_modem.gds --top ranging_modem \
		--netlist $(VIEW)_physical.v $(foreach m,$(SRAMS),--macro $(m))
	mv $(HANDOFF_WORK)/ranging_modem.gds $@

# PARASITICS
# One session a corner
$(VIEW_SPEFS): $(VIEW)_%.spef: $(HANDOFF_DB) flow/extract_corner.tcl
	@mkdir -p $(HANDOFF_VIEWS) $(HANDOFF_WORK)
	@test -f "$(HANDOFF_RC_RULES_$*)" || { echo "no extraction rules for corner $*: '$(HANDOFF_RC_RULES_$*)'"; exit 1; }
	CORNER=$* RULES=$(HANDOFF_RC_RULES_$*) DB=$(HANDOFF_DB) OUT=$(HANDOFF_WORK)/$*.spef \
		$(PNR_VIEWS_RUN) flow/extract_corner.tcl > $(HANDOFF_WORK)/extract_$*.log 2>&1 \
		|| (tail -20 $(HANDOFF_WORK)/extract_$*.log; exit 1)
	mv $(HANDOFF_WORK)/$*.spef $@

# CONSTRAINTS
# The crossing exceptions of common.tcl name register pins. They are given by clock
# in the written file where no other path runs between the two clocks.
$(VIEW_SDCS): $(VIEW)_%.sdc: $(HANDOFF_DB) constraints/%.sdc constraints/common.tcl flow/write_mode_sdc.tcl \
		scripts/standalone_sdc.py
	@mkdir -p $(HANDOFF_VIEWS) $(HANDOFF_WORK)
	LIBERTY="$(HANDOFF_LIBERTY_slow)" DB=$(HANDOFF_DB) MODE_SDC=constraints/$*.sdc OUT=$(HANDOFF_WORK)/$*.raw.sdc \
		ENDS=$(HANDOFF_WORK)/$*.ends $(PNR_VIEWS_RUN) flow/write_mode_sdc.tcl > $(HANDOFF_WORK)/sdc_$*.log 2>&1 \
		|| (tail -20 $(HANDOFF_WORK)/sdc_$*.log; exit 1)
	python3 scripts/standalone_sdc.py --sdc $(HANDOFF_WORK)/$*.raw.sdc --ends $(HANDOFF_WORK)/$*.ends \
		--out $(HANDOFF_WORK)/$*.sdc
	mv $(HANDOFF_WORK)/$*.sdc $@

# SPACING REPORT
$(HANDOFF_VIEWS)/triplet_spacing.txt: $(HANDOFF_RESULTS)/6_final.def $(HANDOFF_RESULTS)/6_final.v scripts/triplet_spacing.py
	@mkdir -p $(HANDOFF_WORK)/reports
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) triplet-spacing REPORTS=$(HANDOFF_WORK)/reports \
		ROUTED_DEF=$(HANDOFF_RESULTS)/6_final.def ROUTED_NETLIST=$(HANDOFF_RESULTS)/6_final.v
	cp $(HANDOFF_WORK)/reports/triplet_spacing.txt $@

# SCAN CHAIN ORDER
$(HANDOFF_VIEWS)/scan_chains.txt: $(HANDOFF_RESULTS)/6_final.def scripts/scan_order.py
	@mkdir -p $(HANDOFF_VIEWS)
	python3 scripts/scan_order.py --def $< $(foreach l,$(FLOORPLAN_LEFS),--lef $(l)) \
		$(if $(SCAN_SPARES),--spare '$(SCAN_SPARES)') --out $@

# PIN MAP OF THE INTEGRATION NOTES
# Generated from the routed DEF and committed with the notes
doc/pin_map.rst: $(HANDOFF_RESULTS)/6_final.def scripts/pin_map.py
	python3 scripts/pin_map.py --def $< --run "$(RUN_NAME)" --out $@

# REFERENCE MODEL
# The package, the case runner and the search cases. The command of the README is
# run in the copy.
HANDOFF_MODEL = $(HANDOFF_VIEWS)/model

views-model:
	rm -rf $(HANDOFF_MODEL) && mkdir -p $(HANDOFF_MODEL)/ranging_model $(HANDOFF_MODEL)/cases
	cp $(HANDOFF_MODEL_SOURCE)/ranging_model/*.py $(HANDOFF_MODEL)/ranging_model/
	cp $(HANDOFF_MODEL_SOURCE)/run_case.py $(HANDOFF_MODEL)/
	cp $(HANDOFF_MODEL_SOURCE)/handoff.rst $(HANDOFF_MODEL)/README.rst
	cp tests/cases/*.hex $(HANDOFF_MODEL)/cases/
	@command=$$(awk '/^\.\. code-block:: sh/ { block = 1; next } block && /^   [^ ]/ { sub(/^   /, ""); print; exit }' \
		$(HANDOFF_MODEL)/README.rst); \
	test -n "$$command" || { echo "$(HANDOFF_MODEL)/README.rst: no command"; exit 1; }; \
	echo "cd $(HANDOFF_MODEL) && $$command"; \
	cd $(HANDOFF_MODEL) && PYTHONDONTWRITEBYTECODE=1 sh -c "$$command"

# READ-BACK CHECKS
# A check leaves its report only when it passes, so a failed one runs again.
define passed
	@mkdir -p $(dir $(1))
	@( $(2) ) > $(1).new 2>&1; status=$$?; cat $(1).new; \
		if [ $$status -eq 0 ]; then mv $(1).new $(1); else rm -f $(1).new; exit 1; fi
endef

READ_BACK = python3 scripts/read_back.py --timer "$(STA)"

views-check: $(HANDOFF_CHECKS)/equiv.txt $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECKS)/spef_$(corner).txt) \
		$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CHECKS)/sdc_$(mode).txt)
	@for report in $^; do echo "== $$report"; tail -1 $$report; done

# The netlist against the RTL, by the equivalence checker
$(HANDOFF_CHECKS)/equiv.txt: $(VIEW).v $(VIEWS_RTL)
	$(call passed,$@,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views-equiv \
		VIEWS_EQUIV_NETLIST=$(VIEW).v VIEWS_EQUIV_DIR=$(HANDOFF_WORK)/equiv)

# Each corner's parasitics on the netlist: every driver annotated and no name unmatched
$(HANDOFF_CHECKS)/spef_%.txt: $(VIEW)_%.spef $(VIEW).v scripts/read_back.py scripts/read_back.tcl
	$(call passed,$@,$(READ_BACK) $(foreach l,$(HANDOFF_LIBERTY_$*),--liberty $(l)) --netlist $(VIEW).v \
		--spef $< --work $(HANDOFF_WORK)/read_back/spef_$*)

# Each mode's file stands alone, matches every object at the slow and fast corners,
# and gives every endpoint the slack of the mode's own constraints.
$(HANDOFF_CHECKS)/sdc_%.txt: $(VIEW)_%.sdc $(VIEW).v constraints/%.sdc constraints/common.tcl \
		scripts/read_back.py scripts/read_back.tcl scripts/standalone_sdc.py
	$(call passed,$@,python3 scripts/standalone_sdc.py --check-only --sdc $< \
		&& $(READ_BACK) $(foreach l,$(HANDOFF_LIBERTY_fast),--liberty $(l)) --netlist $(VIEW).v --sdc $< \
			--work $(HANDOFF_WORK)/read_back/sdc_$*_fast \
		&& $(READ_BACK) $(foreach l,$(HANDOFF_LIBERTY_slow),--liberty $(l)) --netlist $(VIEW).v --sdc $< \
			--reference constraints/$*.sdc --work $(HANDOFF_WORK)/read_back/sdc_$*_slow)

# NETLIST BENCH
# The bench's workload run on the routed netlist, from unknown state, with the kit's
# cell models; it prints the search figure and fails above the search bound.
NETLIST_BENCH = python3 scripts/netlist_bench.py --design $(HANDOFF_DESIGN) --package $(HANDOFF_PACKAGE) \
	--cells $(KIT_MODELS)/sg13g2_stdcell.v --primitives $(KIT_MODELS)/sg13g2_udp.v \
	$(foreach m,$(SRAMS),--model tb/models/$(m).v) --simulator "$(SIM_RUN)" --plusarg +test=workload

netlist-bench: $(VIEW).v
	$(NETLIST_BENCH) --netlist $(VIEW).v --work $(HANDOFF_WORK)/netlist_bench

# HAND-OFF SET
handoff: views netlist-bench
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	cp -r $(HANDOFF_VIEWS)/. $(HANDOFF_DIR)/
	python3 scripts/manifest.py --dir $(HANDOFF_DIR) --run "$(RUN_NAME)" --out $(HANDOFF_DIR)/MANIFEST.txt \
		$(foreach file,$(VIEW_FILES) $(HANDOFF_MODEL)/README.rst $(VIEWS_LEF) $(VIEWS_LIBS),--require $(patsubst $(HANDOFF_VIEWS)/%,%,$(file)))
	@cat $(HANDOFF_DIR)/MANIFEST.txt | cut -f1,2

# BAD INPUTS
# Each read-back check is run on a bad input and must fail with its own message.
HANDOFF_CASES = tests/cases/handoff
HANDOFF_CASES_WORK = $(HANDOFF_WORK)/cases
SWAPPED_NETLIST = $(HANDOFF_CASES_WORK)/frame_out_swapped.v

define handoff_expect_failure
	@if ( $(2) ) > $(HANDOFF_CASES_WORK)/$(1).log 2>&1; then echo "FAIL: $(1) passed"; exit 1; fi
	@grep -q "$(3)" $(HANDOFF_CASES_WORK)/$(1).log || { echo "FAIL: $(1) failed without its message"; \
		tail -5 $(HANDOFF_CASES_WORK)/$(1).log; exit 1; }
	@echo "ok: $(1) rejected: $$(grep -h "$(3)" $(HANDOFF_CASES_WORK)/$(1).log | head -1)"
endef

views-cases: $(VIEW).v
	@rm -rf $(HANDOFF_CASES_WORK) && mkdir -p $(HANDOFF_CASES_WORK)

	@# a layout without its SRAM
	$(call handoff_expect_failure,gds_without_sram,$(KLAYOUT_PYTHON) scripts/check_gds.py \
		--gds $(HANDOFF_CASES)/no_sram.gds --top ranging_modem --netlist $(HANDOFF_CASES)/no_sram.v \
		--macro RM_IHPSG13_1P_256x32_c2_bm_bist,the layout has no instance of RM_IHPSG13_1P_256x32_c2_bm_bist)

	@# parasitics that name a net the netlist lacks, and leave its driver unannotated
	$(call handoff_expect_failure,spef_unmatched,$(READ_BACK) --liberty $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
		--netlist $(HANDOFF_CASES)/small.v --spef $(HANDOFF_CASES)/unmatched.spef \
		--work $(HANDOFF_CASES_WORK)/spef_unmatched,net u_unit.*state_next not found)

	@# constraints that name a port the netlist lacks
	$(call handoff_expect_failure,sdc_unknown_port,$(READ_BACK) --liberty $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
		--netlist $(HANDOFF_CASES)/small.v --sdc $(HANDOFF_CASES)/unknown_port.sdc \
		--work $(HANDOFF_CASES_WORK)/sdc_unknown_port,port 'sample_data\[0\]' not found)

	@# constraints that source a file and name a pin inside the block
	$(call handoff_expect_failure,sdc_inner_pin,python3 scripts/standalone_sdc.py --check-only \
		--sdc $(HANDOFF_CASES)/inner_pin.sdc,line 2 sources another file)

	@# a crossing exception whose pins are not all the ends between its clocks
	$(call handoff_expect_failure,sdc_crossing_widened,python3 scripts/standalone_sdc.py \
		--sdc $(HANDOFF_CASES)/crossing.raw.sdc --ends $(HANDOFF_CASES)/crossing.ends \
		--out $(HANDOFF_CASES_WORK)/crossing.sdc,cannot be given by clock)

	@# the strong case with a wrong peak index
	cp tests/cases/strong_samples.hex $(HANDOFF_CASES_WORK)/wrong_peak_samples.hex
	cp tests/cases/strong_result.hex $(HANDOFF_CASES_WORK)/wrong_peak_result.hex
	cp $(HANDOFF_CASES)/wrong_peak_params.hex $(HANDOFF_CASES_WORK)/
	$(call handoff_expect_failure,model_wrong_peak,PYTHONDONTWRITEBYTECODE=1 python3 model/run_case.py \
		$(HANDOFF_CASES_WORK)/wrong_peak,peak index 300$(comma) the case gives 301)

	@# the routed netlist with the drivers of frame_out[0] and frame_out[1] swapped
	sed -f $(HANDOFF_CASES)/frame_out_swapped.sed $(VIEW).v > $(SWAPPED_NETLIST)
	@test $$(diff $(VIEW).v $(SWAPPED_NETLIST) | grep -c '^>') -eq 2 || { echo "FAIL: the swap did not apply"; exit 1; }
	$(call handoff_expect_failure,bench_frame_out_swapped,$(NETLIST_BENCH) --netlist $(SWAPPED_NETLIST) \
		--work $(HANDOFF_CASES_WORK)/bench,BENCH FAIL)
	$(call handoff_expect_failure,equiv_frame_out_swapped,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
		views-equiv VIEWS_EQUIV_NETLIST=$(SWAPPED_NETLIST) VIEWS_EQUIV_DIR=$(HANDOFF_CASES_WORK)/equiv,is not equivalent to the RTL)
