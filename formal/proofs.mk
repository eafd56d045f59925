# unbounded proofs on the tile's RTL
FORMAL_RUNS = $(CURDIR)/build/formal

.PHONY: proofs proofs-bad-bound

proofs:
	cd formal && sby -f -d $(FORMAL_RUNS)/pxd_tile_prove pxd_tile.sby prove

# the live-entry bound one lower must fail with a counterexample
proofs-bad-bound:
	cd formal && sby -f -d $(FORMAL_RUNS)/pxd_tile_bad_bound pxd_tile.sby bad_bound; test $$? -eq 2
	grep -q "failed assertion pxd_tile_formal.live_bound " $(FORMAL_RUNS)/pxd_tile_bad_bound/logfile.txt
	test -s $(FORMAL_RUNS)/pxd_tile_bad_bound/engine_0/trace.vcd
