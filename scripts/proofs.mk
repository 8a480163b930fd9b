PROOF_RTL ?= rtl
PROOF_CELLS ?= $(dir $(PROOF_RTL))tb/cells
PROOF_SECONDS ?= 1800
HEAD_GRANTED_MUTATION ?= scripts/head_granted.mutation
PROOF_DIR ?= build/proofs/head_granted
PROOF_DEPTH ?= 4
INDUCTION_DIR ?= build/proofs/head_granted_induction
GATING_NETLIST ?= $(FLOW_DIR)/final.v

.PHONY: head_granted_proof head_granted_induction clock_gating

# the surviving head_granted mutant against the design, at the scheduler's outputs
head_granted_proof:
	TMPDIR=/tmp python3 scripts/mutant_proof.py --rtl $(PROOF_RTL) --cells $(PROOF_CELLS) \
	  --mutation $(HEAD_GRANTED_MUTATION) --harness scripts/head_granted_miter.sv \
	  --work $(PROOF_DIR)/$(subst /,_,$(PROOF_RTL)) --seconds $(PROOF_SECONDS)

# the same mutant by k-induction over invariants of the scheduler and the result port.
# the induction assumes the queue bound, so it passes only when the second harness
# proves that bound on the design.
# a mutant that changes an output must end in FAIL with a counterexample:
#   make head_granted_induction HEAD_GRANTED_MUTATION=tests/cases/head_granted/command_valid_reset.mutation
head_granted_induction:
	TMPDIR=/tmp python3 scripts/mutant_proof.py --method induction --depth $(PROOF_DEPTH) \
	  --rtl $(PROOF_RTL) --cells $(PROOF_CELLS) --mutation $(HEAD_GRANTED_MUTATION) \
	  --harness scripts/head_granted_induction.sv --lemma scripts/head_granted_queue_bound.sv \
	  --work $(INDUCTION_DIR)/$(subst /,_,$(PROOF_RTL)) --seconds $(PROOF_SECONDS)

# flops clocked through a clock gate
clock_gating:
	python3 scripts/clock_gating.py $(GATING_NETLIST)
