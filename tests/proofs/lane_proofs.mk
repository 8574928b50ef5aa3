# Lane proofs: the gated sequencer and snapshot writer against release 1.1's
# ungated units, read from the copies in tests/proofs/release_1_1, and the
# sequencer's copy_step_two reset. Each gate must pass every edge while
# scan_en is high, and the sequencer's gates while rst is, and out of them
# only an edge at which its own term, written in the miter from the command
# pins and release 1.1's state, held in the clock's low phase. Each script
# also runs its bad copies, which must fail, among them gates with scan
# enable held at 1 and gates opened by a wider term than their own.

.PHONY: proofs-lane
proofs-lane:
	tests/proofs/lane_gates.sh
	tests/proofs/copy_step_two.sh
