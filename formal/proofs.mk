# unbounded proofs on the tile's RTL
FORMAL_RUNS = $(CURDIR)/build/formal
PROOF_SECONDS ?= 3600
PROOF_STEPS = step_queue step_slots step_order step_assembly step_entries step_marks step_chain step_ends step_issue

.PHONY: proofs proofs-bad-bound proof-totals $(addprefix proof-,$(PROOF_STEPS))

# the invariant holds only if every task passes, and a task still undecided after PROOF_SECONDS fails
proofs: $(addprefix proof-,$(PROOF_STEPS)) proof-totals

# the other assertions must reach each step through their delay registers, or the split is circular
$(addprefix proof-,$(PROOF_STEPS)): proof-%:
	cd formal && timeout $(PROOF_SECONDS) sby -f -d $(FORMAL_RUNS)/pxd_tile_$* pxd_tile.sby $*
	grep -q "yosys-smt2-register .*chformal" $(FORMAL_RUNS)/pxd_tile_$*/model/design_smt2.smt2

proof-totals:
	cd formal && timeout $(PROOF_SECONDS) sby -f -d $(FORMAL_RUNS)/pxd_tile_totals pxd_tile.sby totals

# the live-entry bound one lower must fail with a counterexample
proofs-bad-bound:
	cd formal && sby -f -d $(FORMAL_RUNS)/pxd_tile_bad_bound pxd_tile.sby bad_bound; test $$? -eq 2
	grep -q "failed assertion pxd_tile_formal.live_bound " $(FORMAL_RUNS)/pxd_tile_bad_bound/logfile.txt
	test -s $(FORMAL_RUNS)/pxd_tile_bad_bound/engine_0/trace.vcd
