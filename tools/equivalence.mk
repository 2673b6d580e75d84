# ============================================================================
# equivalence.mk : equivalence reference with macros, result summary
# ============================================================================

# Kept apart from tools.mk because that file's content enters the synthesis
# stamps, and a change there restarts both levels from synthesis.

# $(call reference_boxed,TOP,OUT_FILE,SOURCES,MACRO_LIBS,BLACKBOXES,REMOVED_PORTS)
define reference_boxed
@echo "reference: $(1) into $(2)"
@$(SYNTH_TOOL) ref --top $(1) $(foreach lib,$(KIT_LIBS_SS) $(4),--lib $(lib)) \
  $(foreach box,$(5),--blackbox $(box)) $(foreach p,$(6),--remove-port $(p)) \
  --findings $(2).findings -o $(2) $(3) > $(2).log 2>&1 \
  || { tail -30 $(2).log; exit 1; }
endef

# $(call equivalence_summary,WORK_DIR,OUT_FILE): result, exit code, wall
# time, budget and threads of the last run, one 'key value' a line
define equivalence_summary
@python3 -c 'import json, sys; \
  report = json.load(open(sys.argv[1])); \
  print("result", report["verdict"].lower().replace(" ", "_")); \
  print("exit", report["exit_code"]); \
  print("wall_s", round(report["resources"]["wall_s"], 1)); \
  print("budget_wall_s", report["budgets"]["wall_s"]); \
  print("threads", report["resources"]["hardware_threads"])' $(1)/report.json > $(2)
endef
