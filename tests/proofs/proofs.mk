# Proofs of the top's clock gates and coefficient store
#
# Each gate proof sets a gated unit beside release 1.1's ungated one, read
# from the release commit (the store's beside release 1.2's, from a committed
# copy), and proves by k-induction (SymbiYosys, smtbmc with Yices) that their
# outputs agree at every step from any pair of corresponding states, with
# resets, clears and test_mode as free inputs. The clock gate is
# the kit cell's latch model in a multiclock proof, so a gated register sees
# an edge only when the enable was high in the clock's low phase, and traces
# start with the clocks low. Every proof also shows each new gate passing
# every edge while its domain's reset or test_mode is high, and passing an
# edge out of them only when its own enable term is high, so a gate held
# open, which changes no output and only costs power, fails too. A script
# then runs its bad copies, each of which must fail, and exits non-zero on
# any other verdict.
#
# tests/proofs/snapshot_ram.sh: the snapshot SRAM wrapper with u_write_gate
# and u_read_gate, on the SRAM model, gives the same read data and holds the
# same word at every address, compared at one address chosen freely for each
# trace. Bad copies: a write gate that misses address 127, a read gate that
# misses address 0, write and read gates shut in reset, a write gate shut in
# test, write and read gates open in test (their test enable held at 1), a
# read gate that also opens for writes. About 10 s.
#
# tests/proofs/store_valid.sh: the valid-bit argument on the engine itself,
# by PDR (abc pdr) at TAPS = 4, the smallest at which the update works (at 2
# and 3 a sweep reads the tap before it ahead of that tap's write). From
# the first clear after an engine reset, every valid row has had each of its
# words written since the last clear, disabled taps included, and every head
# that the update, the transfer or the coefficient window takes as a
# coefficient holds a word written since then, while the window reads zero
# for a row that is not valid. The turn equals the phase from that clear on.
# The correlation unit's outputs are free, so a swap in the cycle of an
# update's done is assumed away; the engine's unit bench asserts it. A cover
# task reaches a valid row, a transfer word and a window word. Bad copies:
# disabled taps not written, an update that reads words not yet written, a
# window that reads a row that is not valid, a clear that cancels nothing,
# a turn that a clear does not restart. About 10 minutes.
#
# tests/proofs/engine_store.sh: the store whose turn a clear restarts gives
# the phase of release 1.2's store (the copy npd_engine_store_r12.sv beside
# it, so the proof needs no older commit), and its heads wherever the word
# at the head has been written since the last clear, which every valid row
# has, at TAPS = 28 and once for each row, through resets and clears. Word
# w of a row matches release 1.2's word at (w + turn1.2 - turn) mod TAPS, the
# valid bit is set only for a row written in full and cleared by a clear,
# the turn equals the phase once a clear has been seen, and both turns start
# below TAPS (one that powers up above it is 0 after the first clock, with no
# word written). Each row gate passes an edge out of reset and test only
# when its row is written. Bad copies: a row gate that misses word 0, row
# gates shut in reset and in test, row gates open in test (their test enable
# held at 1, a fault that changes no output), row gates open for a write to
# any row, release 1.2's turn (not restarted by a clear), a turn that the
# engine reset restarts too, and valid bits set by any update's done whether
# or not the row was written in full. About 9 minutes.
#
# tests/proofs/engine_corr.sh: the correlation unit with u_buffer_gate gives
# done, rd_en, rd_addr and buffer one of release 1.1's, at TAPS = 28. Its
# multipliers are cut in both copies and their products assumed to agree when
# the operands agree. Bad copies: a buffer gate that misses the last pass,
# one shut in reset and in test, one open in test (its test enable held at
# 1), and one that also opens for every sum. About 30 s.

PROOFS_TOP := tests/proofs/snapshot_ram.sh tests/proofs/store_valid.sh tests/proofs/engine_store.sh \
	tests/proofs/engine_corr.sh

.PHONY: proofs-top
proofs-top:
	@status=0; \
	for proof in $(PROOFS_TOP); do \
		echo "=== $$proof"; \
		bash $$proof || status=1; \
	done; \
	exit $$status
