# PICTURE OF THE CLOCK GATES
# The gates of the routed release 2.0 layout by kind, each register by the gate
# nearest above it in the tree, with close views of the west zone and of the
# copies in channel X3. The layout is read as release20-layout left it.
runs/012-gates.png: $(R20_FINAL)/6_final.def scripts/gate_picture.py scripts/layout_picture.py
	$(KLAYOUT_PYTHON) scripts/gate_picture.py --def $< $(foreach l,$(FLOORPLAN_LEFS),--lef $(l)) \
		--view 'west zone:190:620' --view 'X3, copies:640:320' --size 360 --out $@

# POWER BREAKDOWN
# Release 2.0's sign-off power by group and unit, with each gate's enable duty
# beside the estimate's bank
R20_POWER_INPUTS = --netlist $(R20_FINAL)/6_final.v --activity $(R20_SIGNOFF)/activity/activity.tcl \
	--instances $(R20_SIGNOFF)/power/instances.tsv --liberty $(POWER_LIBERTY)

.PHONY: release20-power-breakdown
release20-power-breakdown:
	@test $(R20_SIGNOFF)/power/instances.tsv -nt $(R20_FINAL)/6_final.v \
		|| { echo "power breakdown: no sign-off power of $(R20_FINAL)/6_final.v in $(R20_SIGNOFF)"; exit 1; }
	python3 scripts/power_breakdown.py $(R20_POWER_INPUTS) --estimate $(R20_ESTIMATE)/estimate.csv \
		--estimate-registers $(R20_ESTIMATE)/registers.csv --out $(R20)/power_breakdown.txt
	@sed -n '/^GROUPS/,/^total/p' $(R20)/power_breakdown.txt
