# ============================================================================
# ci_1_5.mk : Release 1.5 checks run on every landing
# ============================================================================

# Both levels' bench, coverage and mutants at 0.8 ns, the runs with the new
# cases seen failing on the 1.3 RTL (and that comparison seen refusing a
# wrong list), and the early sign-off checks of both levels' constraints.
# The partition's sources are those of Release 1.4.1, so its placement,
# floorplan, scan and equivalence checks are Release 1.4's in CI, and its
# early check here reads that placed partition.
.PHONY: ci-release-1.5 ci-function-lane-1.5 ci-function-top-1.5 ci-early-1.5 ci-fix-bench

ci-function-lane-1.5: sources-1.5
	signoff run signoff/fxr_lane_1_5.toml --only lock,design,bench,coverage,mutants \
	  --out $(CI_OUT)/ci-fxr_lane_1_5-function

ci-function-top-1.5: sources-1.5
	signoff run signoff/fxr_top_1_5.toml --only lock,design,bench,coverage,mutants \
	  --out $(CI_OUT)/ci-fxr_top_1_5-function

ci-fix-bench: fix-bench-base fix-bench-base-open

ci-early-1.5: ci-flow-1.4 sources-1.5
	$(G15_MAKE) top-synth TOP_LANE_LIB=
	signoff run signoff/fxr_lane_1_5.toml --early $(G14_BUILD)/fxr_lane/5_place.def \
	  --out $(CI_OUT)/ci-fxr_lane_1_5-early
	signoff run signoff/fxr_top_1_5.toml --early $(G15_BUILD)/synth/fxr_top/fxr_top.v $(CI_TOP_NO_VIEWS) \
	  --out $(CI_OUT)/ci-fxr_top_1_5-early

ci-release-1.5: ci-function-lane-1.5 ci-function-top-1.5 ci-fix-bench ci-early-1.5

ci: ci-release-1.5
