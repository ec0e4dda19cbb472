.PHONY: eco eco-case

# ECO ON THE ROUTED DESIGN
# The routed base database is repaired into the flow variant "eco", whose final
# views the flow's own report and GDS steps then write.
ECO_ORFS = $(ORFS) FLOW_VARIANT=eco $(if $(NUM_CORES),NUM_CORES=$(NUM_CORES))
ECO_ROUNDS ?= 2

# The flow's extraction reads setup slack about 80 ps better than sign-off's at
# the slow corner (0.263 against 0.189 ns on the base design), so the ECO's setup
# repair aims past zero by more than that.
ECO_SETUP_MARGIN ?= 0.1

define eco_stage
	@rm -rf $(1)/results/ihp-sg13g2/ranging_modem/eco $(1)/logs/ihp-sg13g2/ranging_modem/eco \
		$(1)/reports/ihp-sg13g2/ranging_modem/eco $(1)/objects/ihp-sg13g2/ranging_modem/eco
	ECO_INPUT=$(abspath $(2)) ECO_ROUNDS=$(ECO_ROUNDS) ECO_HOLD_ARGS="$(ECO_HOLD_ARGS)" $(ECO_ORFS) FLOW_BUILD=$(abspath $(1)) \
		SETUP_SLACK_MARGIN=$(ECO_SETUP_MARGIN) RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco run
	cp $(1)/results/ihp-sg13g2/ranging_modem/eco/6_1_fill.sdc $(1)/results/ihp-sg13g2/ranging_modem/eco/6_final.sdc
	$(ECO_ORFS) FLOW_BUILD=$(abspath $(1)) do-6_report do-gds
	@for view in odb def gds v spef sdc; do test -s $(1)/results/ihp-sg13g2/ranging_modem/eco/6_final.$$view \
		|| { echo "eco: no 6_final.$$view"; exit 1; }; done
endef

ECO_SETTINGS = flow/eco.tcl flow/eco.mk flow/tmr_regions.tcl flow/checks.tcl

$(FLOW_BUILD)/eco.sha256: FORCE
	$(call digest,$@,$(ECO_SETTINGS))

$(FLOW_BUILD)/eco.done: $(FLOW_BUILD)/final.done $(FLOW_BUILD)/eco.sha256
	$(call eco_stage,$(FLOW_BUILD),$(ORFS_RESULTS)/6_final.odb)
	touch $@

eco: $(FLOW_BUILD)/eco.done

# The final views are the ECO stage's
$(FINAL_RESULTS)/6_final.%: $(FLOW_BUILD)/eco.done ;

# ECO ON A DAMAGED COPY
# The case's edits downsize cells on late paths and remove hold and fanout
# buffers, in a round without repair whose routed result is the input of the
# stage. The stage must find violations, leave none and route clean.
ECO_CASE_BUILD = $(FLOW_BUILD)/eco-case
ECO_CASE_LOG = $(ECO_CASE_BUILD)/logs/ihp-sg13g2/ranging_modem/eco/6_0_eco.log

eco-case: $(FLOW_BUILD)/final.done
	rm -rf $(ECO_CASE_BUILD) && mkdir -p $(ECO_CASE_BUILD)
	cp -r $(FLOW_BUILD)/plan $(ECO_CASE_BUILD)/
	ECO_INPUT=$(abspath $(ORFS_RESULTS))/6_final.odb ECO_EDITS=$(abspath tests/cases/eco/inject.tcl) ECO_REPAIR=0 \
		$(ORFS) FLOW_BUILD=$(abspath $(ECO_CASE_BUILD)) $(if $(NUM_CORES),NUM_CORES=$(NUM_CORES)) \
		RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=6_0_inject run
	$(call eco_stage,$(ECO_CASE_BUILD),$(ECO_CASE_BUILD)/results/ihp-sg13g2/ranging_modem/base/6_1_fill.odb)
	@grep -h "^eco" $(ECO_CASE_LOG)
	@grep -q "^eco: [1-9][0-9]* violations found, 0 left" $(ECO_CASE_LOG) \
		|| { echo "FAIL: the stage did not find and mend the violations of the case"; exit 1; }
	@echo "ok: eco case mended: $$(grep -h '^eco: .* violations found' $(ECO_CASE_LOG))"
