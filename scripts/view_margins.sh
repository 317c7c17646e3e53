#!/usr/bin/env bash
# usage: scripts/view_margins.sh [--sdc TOP_SDC] PARTITION_BUILD TOP_BUILD OUT_DIR
# PARTITION_BUILD holds 6_final.odb, 6_final.spef and the partition's Liberty views, TOP_BUILD the
# routed top's 6_final.odb and 6_final.spef, whose largest clock slew at the partitions' clk_core
# pins the partition is timed with at each corner, and the margins are read from TOP_SDC
# (constraints/liu_top.func.sdc).
set -u

top_sdc=constraints/liu_top.func.sdc
positional=()
while [ $# -gt 0 ]; do
  case $1 in
    --sdc)
      top_sdc=$(realpath -m "${2:-}")
      shift 2 || shift
      ;;
    *)
      positional+=("$(realpath -m "$1")")
      shift
      ;;
  esac
done
cd "$(dirname "$0")/.."

if [ ${#positional[@]} -ne 3 ]; then
  echo "usage: scripts/view_margins.sh [--sdc TOP_SDC] PARTITION_BUILD TOP_BUILD OUT_DIR"
  echo "FAIL view margins"
  exit 1
fi
pair_build=${positional[0]}
top_build=${positional[1]}
out=${positional[2]}
threads=${THREADS:-2}
mkdir -p "$out"

if ! command -v openroad > /dev/null || [ -z "${FLOW_HOME:-}" ]; then
  echo "FAIL view margins: openroad or FLOW_HOME missing"
  exit 1
fi

# the partition's settings, as its flow sessions get them
pair_settings=$(make -s --no-print-directory -f flow/flow.mk -f - pair-settings <<'EOF'
pair-settings:
	@echo 'SDC_FILE=$(PAIR_SDC) KIT_UPDATE_DIR=$(KIT_UPDATE_DIR) $(liu_lane_pair_ENV)'
EOF
)
eval "settings=($pair_settings)"
if [ ${#settings[@]} -lt 2 ]; then
  echo "FAIL view margins: no partition settings from flow/flow.mk"
  exit 1
fi

failed=0
for corner in SS FF; do
  start=$SECONDS
  view=$pair_build/liu_lane_pair_$([ $corner = SS ] && echo slow || echo fast).lib

  # the clock slew at the partitions' pins, from the routed top with the partition's view
  slew_log=$out/$corner.pin_slew.log
  rm -f "$out/$corner.pin_slew"
  env QT_QPA_PLATFORM=offscreen FLOW_DIR=flow BUILD_DIR="$out" DESIGN_NAME=liu_top "${settings[@]}" \
    SDC_FILE="$top_sdc" MACRO_LIBS="$view" LIB_CORNER=$corner TOP_BUILD="$top_build" OUT="$out/$corner.pin_slew" \
    timeout 900 openroad -exit -no_init -no_splash -threads "$threads" scripts/partition_pin_slew.tcl \
    > "$slew_log" 2>&1
  status=$?
  grep -E '^(FAIL|partition pin slew)' "$slew_log"
  clock_slew=$(cat "$out/$corner.pin_slew" 2> /dev/null)
  if [ $status -ne 0 ] || ! [[ $clock_slew =~ ^[0-9]+(\.[0-9]+)?$ ]]; then
    echo "FAIL view margins liu_lane_pair $corner: no clock slew at the partition pins from $top_build (exit $status, $slew_log)"
    failed=1
    continue
  fi

  log=$out/$corner.log
  env QT_QPA_PLATFORM=offscreen FLOW_DIR=flow BUILD_DIR="$out" DESIGN_NAME=liu_lane_pair "${settings[@]}" \
    LIB_CORNER=$corner PAIR_BUILD="$pair_build" TOP_SDC="$top_sdc" OUT_DIR="$out" CLOCK_SLEW_$corner="$clock_slew" \
    timeout 900 openroad -exit -no_init -no_splash -threads "$threads" scripts/view_margins.tcl \
    > "$log" 2>&1
  status=$?
  echo "=== $corner: exit $status, $((SECONDS - start)) s, $log"
  grep -E '^(PASS|FAIL|  miss|margins|own timing|outputs|inputs|view margins)' "$log"
  if [ $status -ne 0 ] || ! grep -q "^PASS view margins liu_lane_pair $corner:" "$log"; then
    if ! grep -q "^FAIL" "$log"; then
      echo "FAIL view margins liu_lane_pair $corner: the session ended without a verdict (exit $status)"
    fi
    failed=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "FAIL view margins"
  exit 1
fi
echo "PASS view margins"
