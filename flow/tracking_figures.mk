# TRACKING FIGURES
# The code-phase figures of the tracking channel that the specification (Loops)
# and the interface note (Outbound packets) give, measured at the ports of
# release 3.0's RTL. Each burst is one simulation, so a failed run names its
# burst. Two run side by side with one simulation thread each; the simulator
# keeps one more thread of its own, so they take four threads at most.
TRACKING_FIGURES = build/tracking-figures
TRACKING_BURSTS ?= 48
TRACKING_HALF = $(shell expr \( $(TRACKING_BURSTS) + 1 \) / 2)

# Bursts at a quarter of full scale with code_shift 6 and no Doppler; the
# seed of each burst is its number
TRACKING_CASES = rectangular smoothed smoothed_noise16 smoothed_noise32
TRACKING_rectangular = --width 0 --noise 0
TRACKING_smoothed = --width 0.5 --noise 0
TRACKING_smoothed_noise16 = --width 0.5 --noise 16
TRACKING_smoothed_noise32 = --width 0.5 --noise 32
TRACKING_COUNT_rectangular = $(TRACKING_BURSTS)
TRACKING_COUNT_smoothed = $(TRACKING_HALF)
TRACKING_COUNT_smoothed_noise16 = $(TRACKING_BURSTS)
TRACKING_COUNT_smoothed_noise32 = $(TRACKING_HALF)

# Two short bursts whose ends take strobes on both cycle parities, then a core reset
TRACKING_end = --kind end --burst 10

TRACKING_RUNS = $(foreach case,$(TRACKING_CASES),$(addprefix $(case)/,$(shell seq 1 $(TRACKING_COUNT_$(case))))) end/1
TRACKING_RECORDS = $(addprefix $(TRACKING_FIGURES)/,$(addsuffix /record.txt,$(TRACKING_RUNS)))

.PHONY: tracking-figures tracking-figures-cases

tracking-figures: $(R30)/src.done
	@rm -rf $(TRACKING_FIGURES) && mkdir -p $(TRACKING_FIGURES)
	@printf '%s\n' $(abspath $(KIT_MODELS)/sg13g2_udp.v $(KIT_MODELS)/sg13g2_stdcell.v $(R30_RTL) \
		$(foreach m,$(SRAMS),tb/models/$(m).v) tb/tracking_figures_tb.sv) > $(TRACKING_FIGURES)/files.f
	$(MAKE) --no-print-directory -j2 $(TRACKING_RECORDS)
	python3 scripts/tracking_figures.py --work $(TRACKING_FIGURES) \
		$(foreach case,$(TRACKING_CASES),--case $(case)=$(TRACKING_COUNT_$(case))) --end $(TRACKING_FIGURES)/end/1 \
		--title "Release 3.0 RTL, bursts at a quarter of full scale, code_shift 6, no Doppler" \
		--out $(TRACKING_FIGURES)/report.txt

# The stem is CASE/SEED
$(TRACKING_FIGURES)/%/record.txt: | $(TRACKING_FIGURES)/files.f
	@mkdir -p $(@D)
	python3 scripts/tracking_stream.py --model $(R30_SRC)/model $(TRACKING_$(firstword $(subst /, ,$*))) \
		--seed $(lastword $(subst /, ,$*)) --out $(@D)
	SIM_THREADS=1 $(SIM_RUN) tracking_figures_tb $(TRACKING_FIGURES)/files.f $$(cat $(@D)/run.args) \
		+events=$(abspath $(@D))/events.txt +record=$(abspath $@).new > $(@D)/simulation.log 2>&1 \
		|| { tail -5 $(@D)/simulation.log; exit 1; }
	mv $@.new $@

# BAD INPUT
# The reduction must stop on a line that it cannot read, a missing burst and a
# burst without tags, and the sweep's check on a tag one fraction step off its channel
TRACKING_CASE_INPUTS = tests/cases/tracking_figures
TRACKING_SWEEP_CASE_INPUTS = tests/cases/tracking_sweep
TRACKING_CASE_WORK = build/tracking-figures-cases

# Arguments: case name, record file, reduction arguments, expected message
define tracking_figures_failure
	@mkdir -p $(TRACKING_CASE_WORK)/$(1)/track/1
	@cp $(TRACKING_CASE_INPUTS)/run.json $(TRACKING_CASE_INPUTS)/events.txt $(TRACKING_CASE_WORK)/$(1)/track/1/
	@cp $(TRACKING_CASE_INPUTS)/$(2) $(TRACKING_CASE_WORK)/$(1)/track/1/record.txt
	@if python3 scripts/tracking_figures.py --work $(TRACKING_CASE_WORK)/$(1) $(3) > $(TRACKING_CASE_WORK)/$(1).log 2>&1; \
		then echo "FAIL: $(1) passed"; exit 1; fi
	@grep -qF '$(4)' $(TRACKING_CASE_WORK)/$(1).log || { echo "FAIL: $(1) failed without its message"; \
		cat $(TRACKING_CASE_WORK)/$(1).log; exit 1; }
	@echo "ok: $(1) rejected: $$(cat $(TRACKING_CASE_WORK)/$(1).log)"
endef

tracking-figures-cases:
	@rm -rf $(TRACKING_CASE_WORK) && mkdir -p $(TRACKING_CASE_WORK)
	$(call tracking_figures_failure,cut_line,cut_tag.txt,--case track=1,cannot read the line)
	$(call tracking_figures_failure,missing_burst,no_tags.txt,--case track=2,missing burst)
	$(call tracking_figures_failure,no_tags,no_tags.txt,--case track=1,no tags)
	@mkdir -p $(TRACKING_CASE_WORK)/tag_off/run
	@cp $(TRACKING_SWEEP_CASE_INPUTS)/run.json $(TRACKING_SWEEP_CASE_INPUTS)/events.txt $(TRACKING_CASE_WORK)/tag_off/run/
	@cp $(TRACKING_SWEEP_CASE_INPUTS)/tag_off.txt $(TRACKING_CASE_WORK)/tag_off/run/record.txt
	@echo $(TRACKING_CASE_WORK)/tag_off/run > $(TRACKING_CASE_WORK)/tag_off/runs.txt
	@if python3 scripts/tracking_sweep.py confirm --model model --runs $(TRACKING_CASE_WORK)/tag_off/runs.txt \
		> $(TRACKING_CASE_WORK)/tag_off.log 2>&1; then echo "FAIL: tag_off passed"; exit 1; fi
	@grep -qF 'differs from the model' $(TRACKING_CASE_WORK)/tag_off.log || { echo "FAIL: tag_off failed without its message"; \
		cat $(TRACKING_CASE_WORK)/tag_off.log; exit 1; }
	@echo "ok: tag_off rejected: $$(cat $(TRACKING_CASE_WORK)/tag_off.log)"

# TRACKING SWEEP
# The range of the latched code phase over every lag, aligning position and timing
# class of the aligning sample, for the input of the specification's figure (Loops).
# The sweep runs a channel built from the model's loop rules on four processes, and
# the bench then runs its worst alignments, two at a time, to check them tag by tag.
TRACKING_SWEEP = build/tracking-sweep
TRACKING_SWEEP_PROCESSES = 4

.PHONY: tracking-sweep

tracking-sweep: $(R30)/src.done
	@rm -rf $(TRACKING_SWEEP) && mkdir -p $(TRACKING_SWEEP)
	@printf '%s\n' $(abspath $(KIT_MODELS)/sg13g2_udp.v $(KIT_MODELS)/sg13g2_stdcell.v $(R30_RTL) \
		$(foreach m,$(SRAMS),tb/models/$(m).v) tb/tracking_figures_tb.sv) > $(TRACKING_SWEEP)/files.f
	python3 scripts/tracking_sweep.py sweep --model $(R30_SRC)/model --work $(TRACKING_SWEEP) \
		--processes $(TRACKING_SWEEP_PROCESSES)
	python3 scripts/tracking_sweep.py streams --model $(R30_SRC)/model --work $(TRACKING_SWEEP)
	$(MAKE) --no-print-directory -j2 $$(sed 's|$$|/record.txt|' $(TRACKING_SWEEP)/bench/runs.txt)
	python3 scripts/tracking_sweep.py confirm --model $(R30_SRC)/model --runs $(TRACKING_SWEEP)/bench/runs.txt \
		--out $(TRACKING_SWEEP)/confirm.txt
	cat $(TRACKING_SWEEP)/sweep.txt $(TRACKING_SWEEP)/confirm.txt > $(TRACKING_SWEEP)/report.txt

$(TRACKING_SWEEP)/bench/%/record.txt:
	SIM_THREADS=1 $(SIM_RUN) tracking_figures_tb $(TRACKING_SWEEP)/files.f $$(cat $(@D)/run.args) \
		+events=$(abspath $(@D))/events.txt +record=$(abspath $@).new > $(@D)/simulation.log 2>&1 \
		|| { tail -5 $(@D)/simulation.log; exit 1; }
	mv $@.new $@
