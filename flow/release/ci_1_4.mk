# ============================================================================
# ci_1_4.mk : Release 1.4 checks run on every landing
# ============================================================================

# The grade's benches and coverage at 0.8 ns on both levels, the partition
# placed at 0.8 ns with its floorplan, scan and equivalence checks, and the
# early sign-off checks of both levels' constraints at the grade's period.
# The grade's mutants run in its whole sign-off only: CI runs those of the
# same RTL and benches at 1.0 ns (ci-function-*-1.3), and both sets of
# mutants together would take CI past its time.
.PHONY: ci-release-1.4 ci-function-lane-1.4 ci-function-top-1.4 ci-flow-1.4 ci-early-1.4 ci-views

# The view step's correction on its smallest case, and refusing bad figures
ci-views: view-correct-open

ci-function-lane-1.4: sources-1.4
	signoff run signoff/fxr_lane_1_4.toml --only lock,design,bench,coverage \
	  --out $(CI_OUT)/ci-fxr_lane_1_4-function

ci-function-top-1.4: sources-1.4
	signoff run signoff/fxr_top_1_4.toml --only lock,design,bench,coverage \
	  --out $(CI_OUT)/ci-fxr_top_1_4-function

ci-flow-1.4: sources-1.4
	$(G14_MAKE) ci-flow

ci-early-1.4: ci-flow-1.4
	$(G14_MAKE) top-synth TOP_LANE_LIB=
	signoff run signoff/fxr_lane_1_4.toml --early $(G14_BUILD)/fxr_lane/5_place.def \
	  --out $(CI_OUT)/ci-fxr_lane_1_4-early
	signoff run signoff/fxr_top_1_4.toml --early $(G14_BUILD)/synth/fxr_top/fxr_top.v $(CI_TOP_NO_VIEWS) \
	  --out $(CI_OUT)/ci-fxr_top_1_4-early

# The partition's sources are those of Release 1.5, whose CI runs its bench,
# coverage and mutants (ci-function-lane-1.5)
ci-release-1.4: ci-function-top-1.4 ci-early-1.4 ci-views

ci: ci-release-1.4
