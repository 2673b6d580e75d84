# ============================================================================
# ci.mk : checks run on every landing
# ============================================================================

include formal/formal.mk

CI_OUT := $(BUILD)/signoff

# Partition views are not built in CI, so the top's early run judges no
# partition paths
CI_TOP_NO_VIEWS := -D lane_lef=$(BUILD)/none/fxr_lane.lef \
                   -D lane_lib=$(BUILD)/none/fxr_lane

.PHONY: ci ci-model ci-function-lane ci-function-top ci-early

# Self-tests of the reference model and a check that the committed expected
# files are the model's
ci-model:
	python3 model/test_model.py
	python3 model/make_cases.py
	git diff --exit-code --stat -- tests/cases

# Function of both levels from the sources
ci-function-lane:
	signoff run signoff/fxr_lane.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/ci-fxr_lane-function

ci-function-top:
	signoff run signoff/fxr_top.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/ci-fxr_top-function

# Constraints of both levels: the placed partition and the synthesized top
ci-early: lane-place top-synth
	signoff run signoff/fxr_lane.toml --early $(LANE_BUILD)/5_place.def --out $(CI_OUT)/ci-fxr_lane-early
	signoff run signoff/fxr_top.toml --early $(TOP_SYNTH)/fxr_top.v $(CI_TOP_NO_VIEWS) --out $(CI_OUT)/ci-fxr_top-early

# The own checks' pending rule on its hand-written cases
ci: own-checks-open-case

ci: ci-model formal ci-function-lane ci-function-top ci-flow ci-early
	@echo "ci: every step passed"

# ----------------------------------------------------------------------------
# Sign-off of every level
# ----------------------------------------------------------------------------
# Release 1.5, the 1.25 GHz grade with the 1.5 mend: both levels from the
# mended sources to GDS at 0.8 ns, then the sign-off command on each, the
# own checks, the floorplan checks and the partition's spare check
.PHONY: signoff signoff-1.4 signoff-1.2
signoff: layouts-1.5
	$(MAKE) --no-print-directory signoff-levels-1.5

# Release 1.4.1: both levels from the 1.3 sources to GDS at 0.8 ns, held to
# the checksums of Release 1.4's DEFs, then the same steps
signoff-1.4: layouts-1.4
	$(MAKE) --no-print-directory layouts-check-1.4
	$(MAKE) --no-print-directory signoff-levels-1.4

# Release 1.2: both levels from their sources to GDS, then the sign-off
# command on each and the project's own checks
signoff-1.2: lane-handoff lane-final-timing top-final top-gds
	$(MAKE) --no-print-directory signoff-levels
