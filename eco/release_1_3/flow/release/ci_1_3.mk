# ============================================================================
# ci_1_3.mk : Release 1.3 checks run on every landing
# ============================================================================

# The patched sources' function at both levels, and the constraints of
# both changed levels: the partition on its placed base layout, the top on
# the 1.3 synthesis, which CI makes without the partition's timing view.
.PHONY: ci-release-1.3 ci-function-lane-1.3 ci-function-top-1.3 ci-early-1.3

ci-function-lane-1.3: eco-sources
	signoff run signoff/fxr_lane_1_3.toml --only lock,design,bench,coverage,mutants \
	  --out $(CI_OUT)/ci-fxr_lane_1_3-function

ci-function-top-1.3: eco-sources
	signoff run signoff/fxr_top_1_3.toml --only lock,design,bench,coverage,mutants \
	  --out $(CI_OUT)/ci-fxr_top_1_3-function

ci-early-1.3: eco-sources lane-place
	$(MAKE) --no-print-directory top-synth BUILD=$(ECO_BUILD) RTL_DIR=$(ECO_SRC)/rtl TOP_LANE_LIB=
	signoff run signoff/fxr_lane_1_3.toml --early $(LANE_BUILD)/5_place.def --out $(CI_OUT)/ci-fxr_lane_1_3-early
	signoff run signoff/fxr_top_1_3.toml --early $(ECO_TOP_SYNTH) $(CI_TOP_NO_VIEWS) \
	  --out $(CI_OUT)/ci-fxr_top_1_3-early

ci-release-1.3: ci-function-lane-1.3 ci-function-top-1.3 ci-early-1.3

ci: ci-release-1.3
