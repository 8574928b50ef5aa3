# Release 1.1: the wake marker, a functional ECO on release 1.0's routed top

WAKE := build/npd_top_wake
WAKE_SOURCE := $(WAKE)/source
WAKE_SYNTH := $(WAKE)/synth
WAKE_PATCHES := $(sort $(wildcard eco/wake/*.patch))

# Patched copy
# The released sources are copied as they are and the patches applied to
# the copy, whose file hashes are listed in the patched stamp. Synthesis reads the copy's constraints and hooks too, so that
# it runs with the release's settings.
WAKE_COPIED := $(TOP_RTL) $(sort $(wildcard tb/*.sv tb/*.svh)) constraints/npd_top_func.sdc \
	flow/npd_top/synth_canonicalize.tcl flow/common/drop_block_parameters.tcl

$(WAKE)/stamps/source: FORCE $(WAKE_COPIED) $(WAKE_PATCHES)
	$(call stamp,patch)

$(WAKE_SOURCE)/patched: $(WAKE)/stamps/source
	rm -rf $(WAKE_SOURCE)
	mkdir -p $(WAKE_SOURCE)
	cp --parents $(WAKE_COPIED) $(WAKE_SOURCE)
	for file in $(WAKE_PATCHES); do \
		echo "patch: $$file"; \
		patch --batch --forward --no-backup-if-mismatch -p1 -d $(WAKE_SOURCE) < $$file || exit 1; \
	done
	! find $(WAKE_SOURCE) -name '*.rej' | grep .
	cd $(WAKE_SOURCE) && find . -type f ! -name patched | sort | xargs sha256sum > patched

# Synthesis of the copy
WAKE_ORFS := $(call orfs,npd_top,$(WAKE_SYNTH)) NPD_ROOT=$(CURDIR)/$(WAKE_SOURCE)

$(WAKE)/stamps/synth: FORCE $(WAKE_SOURCE)/patched flow/npd_top/config.mk
	$(call stamp,$(SYNTH_DONT_USE) $(THREADS))

$(WAKE_SYNTH)/1_2_yosys.v: $(WAKE)/stamps/synth
	@mkdir -p $(WAKE_SYNTH)/logs
	$(WAKE_ORFS) clean_synth > /dev/null
	$(TIMED) $(WAKE_ORFS) $(CURDIR)/$@ 2>&1 | tee $(WAKE_SYNTH)/logs/1_2_yosys_make.log
	sed -n '/design hierarchy/,$$p' $(WAKE_SYNTH)/reports/synth_stat.txt | grep -m1 'cells$$'
	grep -A1 "Chip area for top module" $(WAKE_SYNTH)/reports/synth_stat.txt

.PHONY: wake-source wake-synth
wake-source: $(WAKE_SOURCE)/patched
wake-synth: $(WAKE_SYNTH)/1_2_yosys.v
