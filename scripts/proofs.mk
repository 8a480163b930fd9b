PROOF_RTL ?= rtl
PROOF_CELLS ?= $(dir $(PROOF_RTL))tb/cells
PROOF_SECONDS ?= 1800
HEAD_GRANTED_MUTATION ?= scripts/head_granted.mutation
PROOF_DIR ?= build/proofs/head_granted
GATING_NETLIST ?= $(FLOW_DIR)/final.v

.PHONY: head_granted_proof clock_gating

# the surviving head_granted mutant against the design, at the scheduler's outputs
head_granted_proof:
	TMPDIR=/tmp python3 scripts/mutant_proof.py --rtl $(PROOF_RTL) --cells $(PROOF_CELLS) \
	  --mutation $(HEAD_GRANTED_MUTATION) --harness scripts/head_granted_miter.sv \
	  --work $(PROOF_DIR)/$(subst /,_,$(PROOF_RTL)) --seconds $(PROOF_SECONDS)

# flops clocked through a clock gate
clock_gating:
	python3 scripts/clock_gating.py $(GATING_NETLIST)
