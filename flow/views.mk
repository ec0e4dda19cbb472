# ABSTRACT VIEWS
# LEF and one Liberty model a corner, written from the routed database. The views
# are taken from FINAL_RESULTS, the folder of the ECO stage's results.
FINAL_DB = $(FINAL_RESULTS)/6_final.odb
FINAL_SPEF = $(FINAL_RESULTS)/6_final.spef
FINAL_NETLIST = $(FINAL_RESULTS)/6_final.v

VIEWS_DIR ?= build/views
VIEWS_WORK ?= build/views_abstract
VIEWS_CORNERS = slow typ fast
VIEWS_LEF = $(VIEWS_DIR)/ranging_modem.lef
VIEWS_LIBS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/ranging_modem_$(corner).lib)
VIEWS_SDC = $(VIEWS_WORK)/ranging_modem_views.sdc
VIEWS_SCRIPTS = flow/views_load.tcl flow/views_port_slacks.tcl

.PHONY: views-abstract views-abstract-check views-abstract-cases

views-abstract: $(VIEWS_LEF) $(VIEWS_LIBS)

# The models are written from the functional constraints with common.tcl in line and
# without the driving cell, which would name the slow library and add its delay to
# every arc of every corner.
$(VIEWS_SDC): constraints/func.sdc constraints/common.tcl
	@mkdir -p $(dir $@)
	awk -v common=constraints/common.tcl ' \
		function emit(text) { if (text !~ /^[ \t]*set_driving_cell/) print text } \
		/^source .*common\.tcl/ { while ((getline line < common) > 0) emit(line); inlined++; next } \
		{ emit($$0) } \
		END { if (inlined != 1) exit 1 }' constraints/func.sdc > $@.new
	@if grep -nE 'set_driving_cell|-library|_1p[0-9]+V_' $@.new; then echo "$@: names a corner's library"; exit 1; fi
	mv $@.new $@

$(VIEWS_LEF): $(FINAL_DB) flow/views_lef.tcl
	@mkdir -p $(dir $@) $(VIEWS_WORK)
	DB=$(FINAL_DB) OUT=$@ $(PNR_RUN) flow/views_lef.tcl > $(VIEWS_WORK)/lef.log 2>&1 \
		|| (tail -20 $(VIEWS_WORK)/lef.log; rm -f $@; exit 1)

# One session a corner
$(VIEWS_LIBS): $(VIEWS_DIR)/ranging_modem_%.lib: $(FINAL_DB) $(FINAL_SPEF) $(VIEWS_SDC) flow/views_model.tcl $(VIEWS_SCRIPTS)
	@mkdir -p $(dir $@) $(VIEWS_WORK)
	CORNER=$* DB=$(FINAL_DB) SPEF=$(FINAL_SPEF) SDC=$(VIEWS_SDC) OUT=$@ \
		$(PNR_RUN) flow/views_model.tcl > $(VIEWS_WORK)/model_$*.log 2>&1 \
		|| (tail -20 $(VIEWS_WORK)/model_$*.log; rm -f $@; exit 1)

# READ-BACK CHECKS
# Port paths are timed through the abstract in a top with one instance, and in the
# block itself from its database and parasitics, with the same constraints. Both
# count port delays from the clock at the port, so the block's clock tree lies
# inside every figure, where the sign-off's budgets count from the mean arrival.
# The two sides differ only by the model's interpolation in slew and load, which
# came to 1 ps at most. The tolerance of 10 ps still catches a corner mix-up, a
# derate counted twice or a driving cell in the arcs, each 25 ps or more.
VIEWS_TOLERANCE = 0.01
VIEWS_RESETS = rst_core_n clk_core rst_fabric_n clk_fabric
VIEWS_TOP = ranging_modem_views_top
VIEWS_WRAPPER = $(VIEWS_WORK)/$(VIEWS_TOP).v
VIEWS_SIGNAL_LAYERS = Metal1 Metal2 Metal3 Metal4 Metal5
VIEWS_BLOCKED_LAYERS = $(VIEWS_SIGNAL_LAYERS) TopMetal1
VIEWS_CHECK = python3 scripts/abstract_views.py

$(VIEWS_WRAPPER): $(FINAL_NETLIST) scripts/abstract_views.py
	@mkdir -p $(dir $@)
	$(VIEWS_CHECK) wrapper --netlist $(FINAL_NETLIST) --module ranging_modem --top $(VIEWS_TOP) --instance u_block -o $@

$(VIEWS_WORK)/block_%.txt: $(FINAL_DB) $(FINAL_SPEF) $(VIEWS_SDC) flow/views_block_timing.tcl $(VIEWS_SCRIPTS)
	@mkdir -p $(dir $@)
	CORNER=$* DB=$(FINAL_DB) SPEF=$(FINAL_SPEF) SDC=$(VIEWS_SDC) RESETS="$(VIEWS_RESETS)" REPORT=$@ \
		$(PNR_RUN) flow/views_block_timing.tcl > $(VIEWS_WORK)/block_$*.log 2>&1 \
		|| (tail -20 $(VIEWS_WORK)/block_$*.log; rm -f $@; exit 1)

$(VIEWS_WORK)/abstract_%.txt: $(VIEWS_DIR)/ranging_modem_%.lib $(VIEWS_LEF) $(VIEWS_WRAPPER) $(VIEWS_SDC) flow/views_readback.tcl flow/views_port_slacks.tcl
	@mkdir -p $(dir $@)
	LEF=$(VIEWS_LEF) LIB=$< WRAPPER=$(VIEWS_WRAPPER) TOP=$(VIEWS_TOP) INSTANCE=u_block SDC=$(VIEWS_SDC) RESETS="$(VIEWS_RESETS)" REPORT=$@ \
		$(PNR_RUN) flow/views_readback.tcl > $(VIEWS_WORK)/abstract_$*.log 2>&1 \
		|| (tail -20 $(VIEWS_WORK)/abstract_$*.log; rm -f $@; exit 1)

VIEWS_LEF_CHECK = $(VIEWS_CHECK) lef --module ranging_modem --signal-layers $(VIEWS_SIGNAL_LAYERS) \
	--blocked-layers $(VIEWS_BLOCKED_LAYERS) --free-layers TopMetal2 --supply-layer TopMetal1
VIEWS_LIBERTY_CHECK = $(VIEWS_CHECK) liberty --module ranging_modem --clock clk_core clk_fabric

# Every check runs, and the target fails if any of them fails.
views-abstract-check: views-abstract $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/block_$(corner).txt $(VIEWS_WORK)/abstract_$(corner).txt)
	@status=0; \
	$(VIEWS_LEF_CHECK) --netlist $(FINAL_NETLIST) --lef $(VIEWS_LEF) || status=1; \
	$(VIEWS_LIBERTY_CHECK) --netlist $(FINAL_NETLIST) --corner-order --liberty $(VIEWS_LIBS) || status=1; \
	for corner in $(VIEWS_CORNERS); do \
		$(VIEWS_CHECK) timing --corner $$corner --tolerance $(VIEWS_TOLERANCE) \
			--block $(VIEWS_WORK)/block_$$corner.txt --abstract $(VIEWS_WORK)/abstract_$$corner.txt || status=1; \
	done; \
	exit $$status

# BAD INPUTS
# Each check is run on a bad input and must fail with its own message.
VIEWS_CASES = tests/cases/views
VIEWS_CASES_WORK = $(VIEWS_WORK)/cases

define views_expect_failure
	@if $(2) > $(VIEWS_CASES_WORK)/$(1).log 2>&1; then echo "FAIL: $(1) passed"; exit 1; fi
	@grep -qE "$(3)" $(VIEWS_CASES_WORK)/$(1).log || { echo "FAIL: $(1) failed without its message"; tail -5 $(VIEWS_CASES_WORK)/$(1).log; exit 1; }
	@echo "ok: $(1) rejected: $$(grep -hE "$(3)" $(VIEWS_CASES_WORK)/$(1).log | head -1)"
endef

VIEWS_CASE_READBACK = TOP=case_top INSTANCE=u_block WRAPPER=$(VIEWS_CASES)/case_top.v SDC=$(VIEWS_CASES)/case.sdc RESETS="rst_fabric_n clk_fabric" \
	REPORT=$(VIEWS_CASES_WORK)/readback.txt $(PNR_RUN) flow/views_readback.tcl

views-abstract-cases:
	@rm -rf $(VIEWS_CASES_WORK) && mkdir -p $(VIEWS_CASES_WORK)
	sed '/PIN frame_in\[1\]/,/END frame_in\[1\]/d' $(VIEWS_CASES)/block.lef > $(VIEWS_CASES_WORK)/missing_pin.lef
	sed '/LAYER Metal4/{n;s/RECT  0 0 96 84/RECT  0 0 96 40/}' $(VIEWS_CASES)/block.lef > $(VIEWS_CASES_WORK)/open_layer.lef
	sed '/pin ("rst_fabric_n")/d' $(VIEWS_CASES)/slow.lib > $(VIEWS_CASES_WORK)/missing_pin.lib
	sed '/pin ("frame_out\[0\]")/s/related_pin : "clk_core"/related_pin : "frame_in[0]"/' $(VIEWS_CASES)/slow.lib > $(VIEWS_CASES_WORK)/wrong_arc.lib
	sed '/pin ("clk_fabric")/s/clock : true; //' $(VIEWS_CASES)/slow.lib > $(VIEWS_CASES_WORK)/no_clock.lib
	sed 's/ranging_modem_slow/ranging_modem_fast/; s/nom_voltage : 1.08/nom_voltage : 1.32/' $(VIEWS_CASES)/slow.lib > $(VIEWS_CASES_WORK)/fast_with_slow_tree.lib
	head -20 $(VIEWS_CASES)/slow.lib > $(VIEWS_CASES_WORK)/cut_short.lib
	awk '$$1 == "output_setup" && $$2 == "clk_core" { $$4 = sprintf("%.4f", $$4 + 0.03) } { print }' \
		$(VIEWS_CASES)/block_slacks.txt > $(VIEWS_CASES_WORK)/breach_slacks.txt
	grep -v '^output_hold clk_fabric' $(VIEWS_CASES)/block_slacks.txt > $(VIEWS_CASES_WORK)/missing_slacks.txt

	@# a LEF without one signal pin, and one whose obstruction leaves half of Metal4 open
	$(call views_expect_failure,lef_missing_pin,$(VIEWS_LEF_CHECK) --netlist $(VIEWS_CASES)/block.v \
		--lef $(VIEWS_CASES_WORK)/missing_pin.lef,port frame_in\[1\] has no pin)
	$(call views_expect_failure,lef_open_layer,$(VIEWS_LEF_CHECK) --netlist $(VIEWS_CASES)/block.v \
		--lef $(VIEWS_CASES_WORK)/open_layer.lef,Metal4 is open)

	@# a Liberty cell without one pin, one whose output arc hangs on a data input, and one without a clock pin
	$(call views_expect_failure,liberty_missing_pin,$(VIEWS_LIBERTY_CHECK) --netlist $(VIEWS_CASES)/block.v \
		--liberty $(VIEWS_CASES_WORK)/missing_pin.lib,port rst_fabric_n has no pin)
	$(call views_expect_failure,liberty_wrong_arc,$(VIEWS_LIBERTY_CHECK) --netlist $(VIEWS_CASES)/block.v \
		--liberty $(VIEWS_CASES_WORK)/wrong_arc.lib,rising_edge arc of frame_out\[0\] is related to frame_in\[0\])
	$(call views_expect_failure,liberty_no_clock,$(VIEWS_LIBERTY_CHECK) --netlist $(VIEWS_CASES)/block.v \
		--liberty $(VIEWS_CASES_WORK)/no_clock.lib,clk_fabric is not a clock pin)

	@# a fast model with the slow corner's clock figures, as several corners in one session can give
	$(call views_expect_failure,liberty_corner_order,$(VIEWS_LIBERTY_CHECK) --netlist $(VIEWS_CASES)/block.v --corner-order \
		--liberty $(VIEWS_CASES)/slow.lib $(VIEWS_CASES_WORK)/fast_with_slow_tree.lib,is not below)

	@# read-back of a Liberty cut short, and of a LEF that lacks a pin of the Liberty cell
	$(call views_expect_failure,readback_unreadable,env LEF=$(VIEWS_CASES)/block.lef LIB=$(VIEWS_CASES_WORK)/cut_short.lib \
		$(VIEWS_CASE_READBACK),STA-[0-9]+\].*cut_short.lib)
	$(call views_expect_failure,readback_missing_pin,env LEF=$(VIEWS_CASES_WORK)/missing_pin.lef LIB=$(VIEWS_CASES)/slow.lib \
		$(VIEWS_CASE_READBACK),reach no pin of u_block: .frame_in\[1\] .LEF)

	@# port slacks through the abstract 0.03 ns off the block's, and a path that only the block times
	$(call views_expect_failure,timing_breach,$(VIEWS_CHECK) timing --corner slow --tolerance $(VIEWS_TOLERANCE) \
		--block $(VIEWS_CASES)/block_slacks.txt --abstract $(VIEWS_CASES_WORK)/breach_slacks.txt,output_setup clk_core to clk_core: .0.0300 ns beyond)
	$(call views_expect_failure,timing_missing_path,$(VIEWS_CHECK) timing --corner fast --tolerance $(VIEWS_TOLERANCE) \
		--block $(VIEWS_CASES)/block_slacks.txt --abstract $(VIEWS_CASES_WORK)/missing_slacks.txt,is timed only in the block)
