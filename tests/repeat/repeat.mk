# Digests of each stage's database, written out as DEF, to show that two builds repeat

DIGEST_STAGES := floorplan pdn place cts resize groute droute eco recover final
DIGEST_FILE ?= $(FLOW_DIR)/digests.txt

.PHONY: stage-digests compare-digests compare-digests-fault

# Write the DEF of every stage that has a database and list its SHA-256
stage-digests:
	@rm -f $(DIGEST_FILE).new
	@for stage in $(DIGEST_STAGES); do \
	  db=$(FLOW_DIR)/$$stage/$(DESIGN_NAME).odb; \
	  if [ ! -f $$db ]; then echo "stage-digests: $$stage has no database"; continue; fi; \
	  DIGEST_DB=$$db DIGEST_DEF=$(FLOW_DIR)/$$stage/digest.def openroad -no_init -exit tests/repeat/stage_def.tcl \
	    > $(FLOW_DIR)/$$stage/digest.log 2>&1 || { echo "stage-digests: $$stage failed, see $(FLOW_DIR)/$$stage/digest.log"; exit 1; }; \
	  echo "$$stage $$(sha256sum < $(FLOW_DIR)/$$stage/digest.def | cut -d' ' -f1)" >> $(DIGEST_FILE).new; \
	  rm -f $(FLOW_DIR)/$$stage/digest.def; \
	done
	@mv $(DIGEST_FILE).new $(DIGEST_FILE)
	@cat $(DIGEST_FILE)

# Compare the digests of two builds stage by stage; OTHER names the other build's digest file
compare-digests:
	@test -f $(DIGEST_FILE) && test -f "$(OTHER)" || { echo "compare-digests: need $(DIGEST_FILE) and OTHER=file"; exit 1; }
	@awk 'NR == FNR {other[$$1] = $$2; next} ($$1 in other) {count++; print $$1, ($$2 == other[$$1] ? "equal" : "DIFFERENT")} \
	  END {if (!count) print "no common stage"}' $(OTHER) $(DIGEST_FILE) | tee $(FLOW_DIR)/digests_compared.txt
	@! grep -q "DIFFERENT\|no common" $(FLOW_DIR)/digests_compared.txt

# Fault case: the build's own digests against a copy with the placement's digest changed, which must differ
compare-digests-fault:
	@sed 's/^place .*/place 0000/' $(DIGEST_FILE) > $(FLOW_DIR)/digests_fault.txt
	@if $(MAKE) --no-print-directory compare-digests OTHER=$(FLOW_DIR)/digests_fault.txt > $(FLOW_DIR)/digests_fault.log 2>&1; then \
	  echo "compare-digests-fault: the compare passed a changed placement"; exit 1; fi
	@grep -qx "place DIFFERENT" $(FLOW_DIR)/digests_compared.txt
	@echo "compare-digests-fault: the compare failed on the changed placement, as it must"
