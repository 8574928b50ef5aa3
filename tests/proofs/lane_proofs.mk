# Lane proofs: the gated sequencer and snapshot writer against release 1.1's
# ungated units, each gate passing an edge only when its enable net or
# scan_en was high in the clock's low phase, and the sequencer's
# copy_step_two reset. Each script also runs its bad copies, which must
# fail, among them a shadow gate and a word gate whose scan enable is held
# at 1.

.PHONY: proofs-lane
proofs-lane:
	tests/proofs/lane_gates.sh
	tests/proofs/copy_step_two.sh
