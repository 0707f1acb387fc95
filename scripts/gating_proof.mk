.PHONY: prove-gating prove-gating-core prove-recovery

GATING_PROOF ?= $(BUILD)/gating_proof
GATING_RTL ?= rtl
GATING_THREADS ?= 4
GATING_BUDGET ?= 600
GATING_CORE_BUDGET ?= 1800
GATING_TIMEOUT ?=
# The proof compares with release 1.1, which exists at three lanes alone, so it proves the 18-channel
# part's dpsd_core with dpsd_corr as a box, and a PART=24 call stops. The 24-channel part shares the RTL
# and differs in its defines only.
GATING_TOP := dpsd_core
GATING_BOXES := dpsd_corr

# Release 1.1 is the RTL of its commit with the revision's patch applied. The result must equal rtl/ of
# the commit that folded the patch in, or the golden is not the release. Release 3.1's functional changes,
# ported to release 1.1's RTL, then go on top, and every hunk must apply exactly.
GATING_RELEASE ?= 6535c4c
GATING_RELEASE_PATCH := eco/alarm_inhibit.patch
GATING_FOLD ?= 15a9f91
GATING_FIXES := scripts/release_1_1_with_3_1.patch
GATING_GOLDEN := $(GATING_PROOF)/golden
$(GATING_GOLDEN)/rtl.done: $(GATING_FIXES)
	@for commit in $(GATING_RELEASE) $(GATING_FOLD); do \
		git cat-file -e "$$commit^{commit}" 2> /dev/null || { echo "commit $$commit is not in this clone, \
		so release 1.1 cannot be rebuilt: fetch the whole history (git fetch --unshallow)"; exit 1; }; \
	done
	rm -rf $(GATING_GOLDEN) && mkdir -p $(GATING_GOLDEN)/fold
	git archive $(GATING_RELEASE) rtl $(GATING_RELEASE_PATCH) | tar -x -C $(GATING_GOLDEN)
	patch -d $(GATING_GOLDEN) -p1 --batch --forward --quiet < $(GATING_GOLDEN)/$(GATING_RELEASE_PATCH)
	git archive $(GATING_FOLD) rtl | tar -x -C $(GATING_GOLDEN)/fold
	diff -r $(GATING_GOLDEN)/rtl $(GATING_GOLDEN)/fold/rtl || { echo "release 1.1 rebuilt from \
	$(GATING_RELEASE) and $(GATING_RELEASE_PATCH) differs from rtl/ of $(GATING_FOLD)"; exit 1; }
	patch -d $(GATING_GOLDEN) -p1 --batch --forward --fuzz=0 --quiet < $(GATING_FIXES) || { echo "$(GATING_FIXES) \
	does not apply exactly to release 1.1"; exit 1; }
	touch $@

# Units that revision 3.0 changed beyond their gates differ from release 1.1 by construction. They are
# left out here and proved against release 2.0 with their gates (prove-recovery).
GATING_CHANGED ?= sched loop_eng
GATING_SKIP = $(if $(GATING_CHANGED),--skip '$(GATING_CHANGED)' --skip-reason 'changed in revision 3.0 and proved against release 2.0 (make prove-recovery)')

GATING_CLAIM = release 1.1 (rtl/ of $(GATING_RELEASE) with $(GATING_RELEASE_PATCH), equal to rtl/ of $(GATING_FOLD)) \
	with release 3.1's fixes ($(GATING_FIXES))

# Each unit runs even when one before it failed, and the summary fails if any unit has no passing result.
GATING_RUN = env GOLDEN_RTL=$(GATING_GOLDEN)/rtl CANDIDATE_RTL=$(GATING_RTL) PACKAGE=$(notdir $(PACKAGE)) \
	LIBS='$(CELL_LIB) $(SRAM_LIBS)' THREADS=$(GATING_THREADS) PYTHON=$(PYTHON)
define prove_gating
	rm -rf $(1) && mkdir -p $(1)
	$(PYTHON) scripts/gating_proof.py units --rtl $(GATING_RTL) --golden $(GATING_GOLDEN)/rtl --top $(GATING_TOP) \
		$(addprefix --box ,$(GATING_BOXES)) $(2) --output $(1)/units.tsv
	grep -v '^#' $(1)/units.tsv | while IFS="$$(printf '\t')" read -r name module parameters boxes; do \
		$(GATING_RUN) BUDGET=$(3) $(if $(GATING_TIMEOUT),TIMEOUT=$(GATING_TIMEOUT)) $(GATING_PROOF_UNIT) $$name $$module "$$parameters" "$$boxes" $(1)/$$name; \
	done; \
	$(PYTHON) scripts/gating_proof.py summary --units $(1)/units.tsv --results $(1) --rtl $(GATING_RTL) \
		--golden "$(GATING_CLAIM)" \
		--output $(4)
endef

ifneq ($(PART),)
prove-gating prove-gating-core:
	$(error the gating proof compares the 18-channel part with release 1.1 and is run without PART)
else
prove-gating: $(GATING_GOLDEN)/rtl.done
	$(call prove_gating,$(GATING_PROOF)/units,$(if $(UNITS),--only '$(UNITS)') $(GATING_SKIP),$(GATING_BUDGET),$(GATING_PROOF)/summary.txt)

prove-gating-core: $(GATING_GOLDEN)/rtl.done
	$(call prove_gating,$(GATING_PROOF)/core,--whole,$(GATING_CORE_BUDGET),$(GATING_PROOF)/core_summary.txt)
endif

# The units that revision 3.0 changed, each proved against release 2.0 (rtl/ of 78bf6f8) with its gates,
# at both lane counts where it takes them. The proofs run side by side and each must pass.
RECOVERY_PROOF ?= $(BUILD)/recovery_proof
RECOVERY_THREADS ?= 3
RECOVERY_PROOFS = \
	ingest:tests/proofs/ingest/run.py --lanes 3 4 --threads $(RECOVERY_THREADS) --out $(RECOVERY_PROOF)/ingest \
	fifo:tests/proofs/fifo/run.py --threads $(RECOVERY_THREADS) --out $(RECOVERY_PROOF)/fifo \
	rounding:tests/proofs/rounding/prove.py --out $(RECOVERY_PROOF)/rounding \
	stamp_3:tests/proofs/stamp/prove.py --lanes 3 --out $(RECOVERY_PROOF)/stamp_3 \
	stamp_4:tests/proofs/stamp/prove.py --lanes 4 --out $(RECOVERY_PROOF)/stamp_4 \
	test_eng_3:tests/proofs/test_eng/prove.py --lanes 3 --threads $(RECOVERY_THREADS) --work $(RECOVERY_PROOF)/test_eng_3 \
	test_eng_4:tests/proofs/test_eng/prove.py --lanes 4 --threads $(RECOVERY_THREADS) --work $(RECOVERY_PROOF)/test_eng_4
prove-recovery:
	rm -rf $(RECOVERY_PROOF) && mkdir -p $(RECOVERY_PROOF)
	echo '$(RECOVERY_PROOFS)' | sed 's/ \([a-z_0-9]*\):/\n\1:/g' | { while IFS=: read -r name command; do \
		( $(PYTHON) $$command > $(RECOVERY_PROOF)/$$name.log 2>&1; echo $$? > $(RECOVERY_PROOF)/$$name.exit ) & \
	done; wait; }
	@status=0; for exit in $(RECOVERY_PROOF)/*.exit; do \
		name=$$(basename $$exit .exit); \
		if [ "$$(cat $$exit)" = 0 ]; then echo "PASS $$name"; else echo "FAIL $$name (exit $$(cat $$exit))"; status=1; fi; \
	done; [ -n "$$(ls $(RECOVERY_PROOF)/*.exit 2> /dev/null)" ] || status=1; exit $$status
