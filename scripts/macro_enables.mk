.PHONY: macro-enables

# enabled cycles of every macro clock pin in the sign-off's power workload, on the RTL, and the
# Liberty clock power that a clock gate in front of each pin would save
MACRO_ENABLES_THREADS = 4

macro-enables:
	python3 scripts/macro_enables.py --design $(DESIGN_JSON) --signoff $(SIGNOFF_CONFIG) \
	  --monitor tests/power/macro_enables.sv --work $(BUILD)/macro_enables --output $(BUILD)/macro_enables.txt \
	  --threads $(MACRO_ENABLES_THREADS)
