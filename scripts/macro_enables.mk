.PHONY: macro-enables

# enabled cycles of every macro clock pin in the sign-off's power workload, on the RTL, and the
# Liberty clock power that a clock gate in front of each pin would save
MACRO_ENABLES_THREADS = 4

macro-enables:
	python3 scripts/macro_enables.py --design $(DESIGN_JSON) --signoff $(SIGNOFF_CONFIG) \
	  --monitor tests/power/macro_enables.sv --work $(BUILD)/macro_enables --output $(BUILD)/macro_enables.txt \
	  --threads $(MACRO_ENABLES_THREADS)

# the west and south transfers of one bench run at two main clock periods, compared
.PHONY: transfers
TRANSFER_RUN = +test=random +seed=1
TRANSFER_PERIODS = 1.2195 1.111

transfers:
	python3 scripts/transfers.py --design $(DESIGN_JSON) --common signoff/riser_pre.common.toml \
	  --run '$(TRANSFER_RUN)' --periods $(TRANSFER_PERIODS) --work $(BUILD)/transfers --threads $(MACRO_ENABLES_THREADS)
