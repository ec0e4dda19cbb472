# THE SHORT RESET PART BEFORE AND AFTER THE PATCH
# Release 3.2's bench on release 3.1's RTL must carry out the write whose header
# link_in takes at the second fabric edge after an 8 ns core reset, and lose the
# header of the tag made in the first cycle after a 1.3 ns one. On release 3.2's
# RTL it must pass. The part alone runs in a few seconds.
R32_SHORT_CASE = $(R32)/short-resets-case
R32_SHORT_INBOUND = short core reset, case A: DETECT reads 00000010 after the core reset
R32_SHORT_OUTBOUND = short core reset, case B: 0 TIME_TAG packets after the core reset

# Arguments: source folder, output folder
define short_resets_run
	@mkdir -p $(2)
	@printf '%s\n' $(KIT_MODELS)/sg13g2_udp.v $(KIT_MODELS)/sg13g2_stdcell.v $(addprefix $(1)/,$(RTL_FILES)) \
		$(foreach m,$(SRAMS),tb/models/$(m).v) $(1)/tb/ranging_modem_tb_pkg.sv $(1)/tb/ranging_modem_tb.sv > $(2)/files.f
	$(SIM_RUN) ranging_modem_tb $(2)/files.f +test=short_resets > $(2)/sim.log 2>&1; \
		grep -h '^BENCH' $(2)/sim.log || { echo "short resets: no verdict in $(2)/sim.log"; tail -5 $(2)/sim.log; exit 1; }
endef

.PHONY: release32-short-resets-case
release32-short-resets-case: $(R32)/src.done
	@rm -rf $(R32_SHORT_CASE) && mkdir -p $(R32_SHORT_CASE)/before
	cp -r $(R32_SRC)/rtl $(R32_SRC)/tb $(R32_SHORT_CASE)/before/
	patch -p1 -R -s -d $(R32_SHORT_CASE)/before --no-backup-if-mismatch < eco/release-3.2/rtl.patch
	$(call short_resets_run,$(R32_SHORT_CASE)/before,$(R32_SHORT_CASE)/before-run)
	@grep -q '^BENCH FAIL' $(R32_SHORT_CASE)/before-run/sim.log || { echo "FAIL: release 3.1's RTL passed the short reset part"; exit 1; }
	@grep -q '$(R32_SHORT_INBOUND)' $(R32_SHORT_CASE)/before-run/sim.log \
		|| { echo "FAIL: release 3.1's RTL failed the short reset part without the carried-out write"; exit 1; }
	@grep -q '$(R32_SHORT_OUTBOUND)' $(R32_SHORT_CASE)/before-run/sim.log \
		|| { echo "FAIL: release 3.1's RTL failed the short reset part without the lost tag"; exit 1; }
	@echo "ok: release 3.1's RTL rejected: $$(grep -h -m1 '$(R32_SHORT_INBOUND)' $(R32_SHORT_CASE)/before-run/sim.log)"
	@echo "ok: release 3.1's RTL rejected: $$(grep -h -m1 '$(R32_SHORT_OUTBOUND)' $(R32_SHORT_CASE)/before-run/sim.log)"
	$(call short_resets_run,$(R32_SRC),$(R32_SHORT_CASE)/after-run)
	@grep -q '^BENCH PASS' $(R32_SHORT_CASE)/after-run/sim.log || { echo "FAIL: release 3.2's RTL failed the short reset part"; exit 1; }
