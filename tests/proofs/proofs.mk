PROOF_OUT = $(BUILD)/proofs
PROOF_RTL = rtl
PROOFS = fetch_band shape_wdata shape_remainder reciprocal_partial

.PHONY: proofs eco-proofs $(addprefix proof-,$(PROOFS))

# Each survivor of the mutant draw is proved to change nothing that the chip reads, and the
# same proof must fail on a planted fault that changes what it reads.
proofs: $(addprefix proof-,$(PROOFS))

# the same proofs on the late change's patched sources
eco-proofs: eco-rtl
	$(MAKE) --no-print-directory proofs PROOF_RTL=$(ECO_SRC)/rtl PROOF_OUT=$(ECO_OUT)/proofs

$(addprefix proof-,$(PROOFS)):
	mkdir -p $(PROOF_OUT)
	sed 's|^rtl/|$(PROOF_RTL)/|' tests/proofs/$(@:proof-%=%).sby > $(PROOF_OUT)/$(@:proof-%=%).sby
	cd $(PROJECT_ROOT) && sby -f -d $(PROOF_OUT)/$(@:proof-%=%)_proof $(PROOF_OUT)/$(@:proof-%=%).sby proof \
	  > $(PROOF_OUT)/$(@:proof-%=%)_proof.log 2>&1 || { tail -5 $(PROOF_OUT)/$(@:proof-%=%)_proof.log; exit 1; }
	tail -1 $(PROOF_OUT)/$(@:proof-%=%)_proof.log
	cd $(PROJECT_ROOT) && sby -f -d $(PROOF_OUT)/$(@:proof-%=%)_planted $(PROOF_OUT)/$(@:proof-%=%).sby planted \
	  > $(PROOF_OUT)/$(@:proof-%=%)_planted.log 2>&1 || { tail -5 $(PROOF_OUT)/$(@:proof-%=%)_planted.log; exit 1; }
	tail -1 $(PROOF_OUT)/$(@:proof-%=%)_planted.log
