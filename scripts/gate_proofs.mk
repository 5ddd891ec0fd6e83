# clock gate proofs of the D stepping's macro wrappers, and their controls
# Each case applies the patch to its own copy of the frozen RTL and proves the patched wrapper against
# the frozen one (formal/macro_clock_gates/prove.py). A proof passes only when proved, a control only
# when the solver fails it at its named assertion. Four cases run at a time, one core each.
GATE_PROOF_DIR = $(dir $(BUILD))riser_pre_d/formal
GATE_PATCH = eco/macro_clock_gates.patch
GATE_PROOFS = sram_256x64 sram_64x256 regfile_64x64
GATE_PROOF_CONTROLS = sram_256x64_write_enable sram_256x64_gate_without_latch sram_64x256_shift_ungated \
  regfile_64x64_read_ungated regfile_64x64_write_on_read_enable

.PHONY: gate-proofs

gate-proofs:
	@mkdir -p $(GATE_PROOF_DIR)
	@begin=$$(date +%s); \
	for case in $(GATE_PROOFS) $(GATE_PROOF_CONTROLS); do rm -f $(GATE_PROOF_DIR)/$$case.status; done; \
	printf '%s\n' $(GATE_PROOFS) $(GATE_PROOF_CONTROLS) | xargs -P 4 -I CASE sh -c \
	  'python3 formal/macro_clock_gates/prove.py CASE $(GATE_PROOF_DIR)/CASE $(GATE_PATCH) \
	     > $(GATE_PROOF_DIR)/CASE.log 2>&1; echo $$? > $(GATE_PROOF_DIR)/CASE.status'; \
	passed=0; failed=0; \
	for case in $(GATE_PROOFS) $(GATE_PROOF_CONTROLS); do \
	  status=$$(cat $(GATE_PROOF_DIR)/$$case.status 2>/dev/null); \
	  if [ "$$status" = 0 ]; then passed=$$((passed + 1)); tail -1 $(GATE_PROOF_DIR)/$$case.log; \
	  else failed=$$((failed + 1)); echo "$$case: failed (exit $${status:-none}), see $(GATE_PROOF_DIR)/$$case.log"; fi; \
	done; \
	echo "gate-proofs: $$passed passed, $$failed failed in $$(($$(date +%s) - begin)) s"; \
	test $$failed -eq 0
