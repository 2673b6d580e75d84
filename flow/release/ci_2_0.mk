# ============================================================================
# ci_2_0.mk : Release 2.0 checks run on every landing
# ============================================================================

# The derivative's partition placed in the column outline with its
# floorplan, scan and equivalence checks, the floorplan check seen failing
# on a lane pin moved off its edge, and the early sign-off checks of both
# 2.0 levels' constraints. Benches and coverage of the same sources at
# 0.8 ns run in Release 1.4's CI.
.PHONY: ci-release-2.0 ci-flow-2.0 ci-early-2.0

ci-flow-2.0: lane-check-2.0
	$(G20_MAKE) lane-eq

ci-early-2.0: ci-flow-2.0
	$(G20_MAKE) top-synth TOP_LANE_LIB=
	signoff run signoff/fxr_lane_2_0.toml --early $(G20_BUILD)/fxr_lane/5_place.def \
	  --out $(CI_OUT)/ci-fxr_lane_2_0-early
	signoff run signoff/fxr_top_2_0.toml --early $(G20_BUILD)/synth/fxr_top/fxr_top.v $(CI_TOP_NO_VIEWS) \
	  --out $(CI_OUT)/ci-fxr_top_2_0-early

ci-release-2.0: ci-flow-2.0 lane-check-2.0-open ci-early-2.0

ci: ci-release-2.0
