# unbounded proofs on the tile's RTL
FORMAL_RUNS = $(CURDIR)/build/formal
PROOF_SECONDS ?= 3600

.PHONY: proofs proofs-bad-bound

# a proof still undecided after PROOF_SECONDS fails
proofs:
	cd formal && timeout $(PROOF_SECONDS) sby -f -d $(FORMAL_RUNS)/pxd_tile_prove pxd_tile.sby prove

# the live-entry bound one lower must fail with a counterexample
proofs-bad-bound:
	cd formal && sby -f -d $(FORMAL_RUNS)/pxd_tile_bad_bound pxd_tile.sby bad_bound; test $$? -eq 2
	grep -q "failed assertion pxd_tile_formal.live_bound " $(FORMAL_RUNS)/pxd_tile_bad_bound/logfile.txt
	test -s $(FORMAL_RUNS)/pxd_tile_bad_bound/engine_0/trace.vcd
