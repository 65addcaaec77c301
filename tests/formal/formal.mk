# Proofs behind the held-write buffer and the cpl_tx queue

FORMAL_DIR ?= $(FLOW_DIR)/formal

.PHONY: proofs

# Prove the spacing, the allocation rule and the bound, reach six entries, and see the bound fail with the looser spacing;
# prove that the cpl_tx input queue never overwrites an unread entry, reach all eight, and see it fail one stage deeper
proofs:
	@mkdir -p $(FORMAL_DIR)
	sby -f -d $(FORMAL_DIR)/spacing tests/formal/timeout_op_spacing.sby prove
	sby -f -d $(FORMAL_DIR)/init_ready tests/formal/init_ready.sby prove
	sby -f -d $(FORMAL_DIR)/entry5 tests/formal/pending_entry5.sby prove
	sby -f -d $(FORMAL_DIR)/entry5_cover tests/formal/pending_entry5.sby cover
	@if sby -f -d $(FORMAL_DIR)/entry5_loose tests/formal/pending_entry5.sby loose > $(FORMAL_DIR)/loose.log 2>&1; then \
	  echo "proofs: slot 6 stayed empty with the looser spacing"; exit 1; fi
	@grep -q "DONE (FAIL" $(FORMAL_DIR)/loose.log || { echo "proofs: the looser run did not end in FAIL"; tail -5 $(FORMAL_DIR)/loose.log; exit 1; }
	@echo "proofs: slot 6 is written with the looser spacing, as it must be"
	sby -f -d $(FORMAL_DIR)/tx_queue tests/formal/tx_queue.sby prove
	sby -f -d $(FORMAL_DIR)/tx_queue_cover tests/formal/tx_queue.sby cover
	@if sby -f -d $(FORMAL_DIR)/tx_queue_deep tests/formal/tx_queue.sby deep > $(FORMAL_DIR)/tx_deep.log 2>&1; then \
	  echo "proofs: the cpl_tx queue held with one more stage behind the stop"; exit 1; fi
	@grep -q "DONE (FAIL" $(FORMAL_DIR)/tx_deep.log || { echo "proofs: the deeper run did not end in FAIL"; tail -5 $(FORMAL_DIR)/tx_deep.log; exit 1; }
	@echo "proofs: the cpl_tx queue overflows with one more stage behind the stop, as it must"
