# Release 2.1: the 1.2 GHz grade with a clock gate on each memory clock pin

# Each target runs make again with GRADE=1200mhz RELEASE=2.1, so that the stage scripts, constraints
# and checks of release 2.0 build and judge release 2.1 into build/release_2_1 (grade/grade.mk).
LP_DIR := build/lp
LP_SRC := $(LP_DIR)/src
LP_PATCH := lp/release_2_1.patch
LP_PATCHED := $(LP_SRC)/patched.sha256
LP_BUILD := build/release_2_1
LP_LAYOUT := $(LP_BUILD)/layout
LP_MAKE := $(CHECK_MAKE) GRADE=1200mhz RELEASE=2.1
LP_SIGNOFF_OUT := build/signoff/pembina_csb_1200mhz_lp

.PHONY: lp-src lp-synth lp-place lp-final lp-ci-flow

# Copy the release 1.1 sources and apply the release 2.1 patch
# The copy is remade when the patch or a release 1.1 source changes in content, under a lock, as
# make eco-src does.
lp-src: $(LP_PATCHED)

$(LP_PATCHED): $(ECO_PATCHED) $(LP_PATCH) FORCE
	@mkdir -p $(LP_DIR); exec 9> $(LP_DIR)/src.lock; flock 9; \
	new=$$(mktemp $(LP_DIR)/patch_inputs.XXXXXX); \
	cat $(ECO_PATCHED) > $$new && sha256sum $(LP_PATCH) >> $$new; \
	status=0; \
	if ! cmp -s $$new $@; then \
	  rm -rf $(LP_SRC) && mkdir -p $(LP_SRC) && cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(LP_SRC)/ && \
	  patch -d $(LP_SRC) -p1 --quiet --no-backup-if-mismatch < $(LP_PATCH) && \
	  cp $$new $@ && echo "lp: patched sources in $(LP_SRC)" || status=1; \
	fi; \
	rm -f $$new; exit $$status

lp-synth: lp-src
	@$(LP_MAKE) synth
lp-place: lp-src
	@$(LP_MAKE) place
lp-final: lp-src
	@$(LP_MAKE) final
lp-ci-flow: lp-src
	@$(LP_MAKE) ci-flow
include tools/edges.mk
include tools/lp_equiv.mk
