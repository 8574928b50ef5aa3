# Lane proofs: the gated sequencer and snapshot writer against release 1.1's
# ungated units, and the sequencer's copy_step_two reset. Each script also
# runs its bad copies, which must fail.

.PHONY: proofs-lane
proofs-lane:
	tests/proofs/lane_gates.sh
	tests/proofs/copy_step_two.sh
