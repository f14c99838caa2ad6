PROOF_OUT = $(BUILD)/proofs
PROOFS = fetch_band shape_wdata shape_remainder reciprocal_partial

.PHONY: proofs $(addprefix proof-,$(PROOFS))

# Each survivor of the mutant draw is proved to change nothing that the chip reads, and the
# same proof must fail on a planted fault that changes what it reads.
proofs: $(addprefix proof-,$(PROOFS))

$(addprefix proof-,$(PROOFS)):
	mkdir -p $(PROOF_OUT)
	cd $(PROJECT_ROOT) && sby -f -d $(PROOF_OUT)/$(@:proof-%=%)_proof tests/proofs/$(@:proof-%=%).sby proof \
	  > $(PROOF_OUT)/$(@:proof-%=%)_proof.log 2>&1 || { tail -5 $(PROOF_OUT)/$(@:proof-%=%)_proof.log; exit 1; }
	tail -1 $(PROOF_OUT)/$(@:proof-%=%)_proof.log
	cd $(PROJECT_ROOT) && sby -f -d $(PROOF_OUT)/$(@:proof-%=%)_planted tests/proofs/$(@:proof-%=%).sby planted \
	  > $(PROOF_OUT)/$(@:proof-%=%)_planted.log 2>&1 || { tail -5 $(PROOF_OUT)/$(@:proof-%=%)_planted.log; exit 1; }
	tail -1 $(PROOF_OUT)/$(@:proof-%=%)_planted.log
