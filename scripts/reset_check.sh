#!/bin/bash
# ============================================================================
# reset_check.sh : four-state reset check of partition and top
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)

# Another tree with rtl/ and sim/, such as a patched copy, can stand in
rtl_root=$(cd "${1:-$root}" && pwd)
work=${RESET_CHECK_DIR:-$root/build/reset_check}
seeds=${RESET_CHECK_SEEDS:-1 2 3}
mkdir -p "$work"
work=$(cd "$work" && pwd)

# ----------------------------------------------------------------------------
# One design: file list, simulation through the tools' make include, verdict
# ----------------------------------------------------------------------------
check() {
  local name=$1 top=$2 bench=$3 seed=$4
  shift 4
  local list=$work/$name.$seed.f
  local log=$work/$name.$seed.log

  # The bench goes first so that its time unit holds for the RTL
  printf '%s\n' "$root/scripts/$bench" > "$list"
  for pattern in "$@"; do
    for file in $rtl_root/$pattern; do
      if [ ! -f "$file" ]; then
        echo "reset check $name: no file matches $pattern"
        return 1
      fi
      echo "$file" >> "$list"
    done
  done

  make -s --no-print-directory -C "$root" -f - run LIST="$list" TOP="$top" SEED="$seed" > "$log" 2>&1 <<'EOF'
include tools/tools.mk
run:
	$(call simulate,$(LIST),$(TOP),$(SEED),)
EOF
  local status=$?

  grep -E '^RESET CHECK X' "$log" | head -10
  local verdict
  verdict=$(grep -E '^RESET CHECK (PASS|FAIL)' "$log" | tail -1)
  if [ $status -ne 0 ] || [ -z "$verdict" ]; then
    echo "reset check $name: the simulation gave no verdict (exit $status); see $log"
    tail -5 "$log"
    return 1
  fi
  echo "$verdict, seed $seed"
  case "$verdict" in
    "RESET CHECK PASS"*) return 0 ;;
    *)                   return 1 ;;
  esac
}

# ----------------------------------------------------------------------------
# Partition and top
# ----------------------------------------------------------------------------
failed=0

for seed in $seeds; do
  check fxr_lane reset_check_lane reset_check_lane.sv $seed \
    rtl/common/fxr_sync.v rtl/common/fxr_reset_sync.v rtl/common/fxr_clock_gate.v \
    sim/ICGx1_ASAP7_75t_R.v 'rtl/lane/*.v' || failed=1

  check fxr_top reset_check_top reset_check_top.sv $seed \
    'rtl/common/*.v' sim/ICGx1_ASAP7_75t_R.v sim/fakeregfile_128x64.v \
    'rtl/lane/*.v' 'rtl/top/*.v' || failed=1
done

if [ $failed -ne 0 ]; then
  echo "RESET CHECK FAIL"
  exit 1
fi
echo "RESET CHECK PASS"
