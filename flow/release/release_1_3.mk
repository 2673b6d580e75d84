# ============================================================================
# release_1_3.mk : the Release 1.3 function, applied to a copy of the sources
# ============================================================================

# The 1.3 function lives in eco/release_1_3.patch, applied to a copy of the
# sources in build/release_1_3/src. Every later release starts from it.
# Release 1.3 itself was a metal change on the Release 1.2 layouts; its
# scripts are kept in eco/release_1_3 and ran at commit 1884e19.
ECO_PATCH := eco/release_1_3.patch
ECO_BUILD := $(BUILD)/release_1_3
ECO_SRC   := $(ECO_BUILD)/src

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
ECO_BASE_SOURCES = $(sort $(shell find rtl sim model tb tests designs -type f) design.json)

$(ECO_BUILD)/sources.sha: FORCE
	@$(call stamp,$@,$(ECO_BASE_SOURCES) $(ECO_PATCH) scripts/eco_sources.py,$(ECO_SRC))

$(ECO_BUILD)/sources.applied: $(ECO_BUILD)/sources.sha
	python3 scripts/eco_sources.py --patch $(ECO_PATCH) --out $(ECO_SRC)
	@touch $@

.PHONY: eco-sources
eco-sources: $(ECO_BUILD)/sources.applied

# ----------------------------------------------------------------------------
# The new tests against the 1.2 RTL
# ----------------------------------------------------------------------------
# The patched benches run on the 1.2 RTL: the partition's am_errors run and
# every top run (the ID, and the top's lock and lost runs) must fail, every
# other run pass. The bench check on the 1.3 RTL is sign-off's.
ECO_BENCH_BASE = $(ECO_BUILD)/bench_on_1_2

.PHONY: eco-bench-base
eco-bench-base: $(ECO_BUILD)/sources.applied
	python3 scripts/eco_bench_base.py --src $(ECO_SRC) --out $(ECO_BENCH_BASE) -j $(THREADS) \
	  --level signoff/fxr_lane_1_3.toml=am_errors --level signoff/fxr_top_1_3.toml=all \
	  --report $(ECO_BENCH_BASE).txt

# The comparison seen failing: the partition's runs against a wrong list
# (hunt expected to fail, am_errors to pass)
.PHONY: eco-bench-base-open
eco-bench-base-open: $(ECO_BUILD)/sources.applied
	@python3 scripts/eco_bench_base.py --src $(ECO_SRC) --out $(ECO_BENCH_BASE)_open -j $(THREADS) \
	  --level signoff/fxr_lane_1_3.toml=hunt --report $(ECO_BENCH_BASE)_open.txt \
	  && { echo "eco-bench-base open: a wrong list was not refused"; exit 1; } || true
	@grep -q '^  BAD  am_errors .* expected PASS' $(ECO_BENCH_BASE)_open.txt \
	  && grep -q '^  BAD  hunt .* expected FAIL' $(ECO_BENCH_BASE)_open.txt \
	  || { echo "eco-bench-base open: the comparison did not name both runs"; exit 1; }
	@echo "eco-bench-base open: the wrong list refused as it must be"

