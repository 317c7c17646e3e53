#!/usr/bin/env bash
# usage: scripts/ci_checks.sh [function] [reset] [align] [flow] [early] [floorplan] [scan] [row_loop]
#   [cases] [flat_timing] [layout]
# with no argument every step up to cases runs; the two levels' function checks
# run beside the rest
set -u
cd "$(dirname "$0")/.."

export HOME="$(mktemp -d)"
export NUM_CORES=4
out=build/ci
mkdir -p "$out"

# tools of the machine image; the checks use python3's standard library only
for tool in signoff openroad sta yosys verilator iverilog python3 make; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL ci: $tool is not installed"
    exit 1
  fi
done
if [ -z "${FLOW_HOME:-}" ]; then
  echo "FAIL ci: FLOW_HOME is not set"
  exit 1
fi

# each step leaves its verdict in a file, since some run in the background
verdicts=$out/verdicts
rm -rf "$verdicts"
mkdir -p "$verdicts"

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name: $*"
  if "$@" > "$out/$name.log" 2>&1; then
    echo pass > "$verdicts/$name"
    tail -n 3 "$out/$name.log"
  else
    echo fail > "$verdicts/$name"
    tail -n 25 "$out/$name.log"
  fi
  echo "--- $name: $((SECONDS - start)) s"
}

# a bad case must fail and print its expected misses
expect_failure() {
  local log=$1
  shift
  local command=$1
  shift
  if bash -c "$command" > "$log" 2>&1; then
    echo "the check passed a bad case: $command"
    return 1
  fi
  local pattern
  for pattern in "$@"; do
    if ! grep -q -- "$pattern" "$log"; then
      echo "the bad case did not show: $pattern"
      return 1
    fi
  done
  grep -E '^(FAIL|  miss|  u_)' "$log" | head -n 12
}

# the sign-off corners read the kit update's Liberty, which make writes
function_checks() {
  step kit_update make kit-update
  for level in liu_lane_pair liu_top; do
    step "$level.function" signoff run "signoff/$level.toml" --only lock,design,bench,coverage,mutants \
      -j "$NUM_CORES" --out "$out/$level.function" &
  done
}

# four-state reset simulation of the whole RTL in Icarus
reset_checks() {
  step reset bash scripts/reset_sim.sh -o "$out/reset_sim"
}

# bench runs with the alignment assertions bound in
align_checks() {
  step align bash scripts/align_assert.sh -o "$out/align_assert"
}

# synthesis of both levels, and the partition through placement; the flow
# stops on an illegal macro, and early and floorplan below catch the rest. The
# top's cell table needs the routed partition's abstract, so CI stops at the
# top's netlist.
flow_checks() {
  step flow make -j 2 place-pair build/liu_top/1_2_yosys.v NUM_CORES="$NUM_CORES"
}

early_checks() {
  step liu_lane_pair.early signoff run signoff/liu_lane_pair.toml \
    --early build/liu_lane_pair/3_place.odb -j "$NUM_CORES" --out "$out/liu_lane_pair.early"
  step liu_top.early signoff run signoff/liu_top.toml \
    --early build/liu_top/1_2_yosys.v -j "$NUM_CORES" --out "$out/liu_top.early"
}

floorplan_checks() {
  step floorplan env DESIGN_NAME=liu_lane_pair DATABASE=build/liu_lane_pair/3_place.odb \
    FLOW_CONFIG=flow/liu_lane_pair/config.mk \
    openroad -exit -no_init -no_splash scripts/check_floorplan.tcl
}

# a pattern through every scan chain of the placed partition
scan_checks() {
  step scan_flush bash scripts/scan_flush.sh liu_lane_pair --stage 3_place --out "$out/scan_flush"
}

row_loop_checks() {
  step row_loop python3 scripts/check_row_loop.py \
    --top build/liu_top/1_2_yosys.v --pair build/liu_lane_pair/1_2_yosys.v
}

# flat timing and the routed layout targets read the final databases, which
# CI doesn't build
flat_timing_checks() {
  step flat_timing env OUT_ROOT="$out/flat_timing" JOBS=2 bash scripts/flat_timing.sh
}

layout_checks() {
  step liu_lane_pair.layout env DESIGN_NAME=liu_lane_pair DATABASE=build/liu_lane_pair/6_final.odb \
    openroad -exit -no_init -no_splash scripts/check_layout.tcl
  step liu_top.layout env DESIGN_NAME=liu_top DATABASE=build/liu_top/6_final.odb \
    openroad -exit -no_init -no_splash scripts/check_layout.tcl
}

# each own check fails on its bad case
case_checks() {
  local cases=tests/cases
  step floorplan_bad expect_failure "$out/floorplan_bad.run.log" \
    "DESIGN_NAME=liu_lane_pair DATABASE=$cases/floorplan_bad/liu_lane_pair.def \
     FLOW_CONFIG=$cases/floorplan_bad/config.mk \
     openroad -exit -no_init -no_splash scripts/check_floorplan.tcl" \
    "MAX_ROUTING_LAYER is M7" "is R0, planned MY" "planned 19.980 35.520" \
    "keep-out of" "is on north, planned south" "not on a supply net" "FAIL floorplan"
  step row_loop_nine_cycles expect_failure "$out/row_loop_nine_cycles.run.log" \
    "python3 scripts/check_row_loop.py --top $cases/row_loop_nine_cycles/liu_top.v \
     --pair $cases/row_loop_nine_cycles/liu_lane_pair.v" \
    "row_out_a\[0\] to row_in_a\[0\] takes 9 cycles" "FAIL row loop"
  local flat=$cases/flat_timing_bad
  step flat_timing_bad expect_failure "$out/flat_timing_bad.run.log" \
    "MODE=func CORNER=SS TOP_NETLIST=$flat/liu_top.v PAIR_NETLIST=$flat/liu_lane_pair.v \
     TOP_SPEF=$flat/liu_top.spef PAIR_SPEF=$flat/liu_lane_pair.spef SDC=$flat/liu_top.sdc \
     OUT_DIR=$out/flat_timing_bad sta -no_init -no_splash -exit scripts/flat_timing.tcl" \
    "port 'scan_out' not found" "1 partially unannotated drivers" "setup slack -126.9 ps" \
    "hold slack -46.1 ps" "FAIL flat timing func SS"
  step layout_bad_pair expect_failure "$out/layout_bad_pair.run.log" \
    "DESIGN_NAME=liu_lane_pair DATABASE=$cases/layout_bad_pair/liu_lane_pair.def \
     openroad -exit -no_init -no_splash scripts/check_layout.tcl" \
    "unplaced instances: 1" "SLVT share 75.00% is above 28%" "does not round to 54%" \
    "FAIL layout liu_lane_pair"
  step layout_bad_top expect_failure "$out/layout_bad_top.run.log" \
    "DESIGN_NAME=liu_top DATABASE=$cases/layout_bad_top/liu_top.def \
     EXTRA_LEFS=$cases/layout_bad_top/liu_lane_pair.lef \
     openroad -exit -no_init -no_splash scripts/check_layout.tcl" \
    "SLVT share 66.67% is above 28%" "does not round to 5 to 1" \
    "channel u_pair1 to u_pair2 is 20.088 um" "north band of u_pair0" "FAIL layout liu_top"
  step scan_broken_link expect_failure "$out/scan_broken_link.run.log" \
    "bash scripts/scan_flush.sh liu_lane_pair --stage 3_place --edit $cases/scan_broken_link/edit.tcl \
     --out $out/scan_broken_link" \
    "is driven by" "FAIL scan flush"
  step scan_enable_low expect_failure "$out/scan_enable_low.run.log" \
    "bash scripts/scan_flush.sh liu_lane_pair --stage 3_place --edit $cases/scan_enable_low/edit.tcl \
     --out $out/scan_enable_low" \
    "SCAN FLUSH FAIL" "FAIL scan flush"
  step reset_x expect_failure "$out/reset_x.run.log" \
    "mkdir -p $out/reset_x_rtl && sed -f $cases/reset_x/no_count_reset.sed rtl/liu_rx_align_fifo.sv \
       > $out/reset_x_rtl/liu_rx_align_fifo.sv && ! cmp -s rtl/liu_rx_align_fifo.sv $out/reset_x_rtl/liu_rx_align_fifo.sv \
       && bash scripts/reset_sim.sh -o $out/reset_x $out/reset_x_rtl/liu_rx_align_fifo.sv" \
    "FAIL  alignment FIFOs" "u_align_fifo.unread_count" "FAIL reset"
  step align_empty_read expect_failure "$out/align_empty_read.run.log" \
    "bash scripts/align_assert.sh -o $out/align_empty_read -t closers,lock $cases/align_empty_read/liu_align_ctrl.sv" \
    "u_align_fifo: read of an empty FIFO" "reads of an empty FIFO" "FAIL align assertions"
  step align_restart_spacing expect_failure "$out/align_restart_spacing.run.log" \
    "bash scripts/align_assert.sh -o $out/align_restart_spacing -t align,lock $cases/align_restart_spacing/liu_align_ctrl.sv" \
    "u_align: restart 6 cycles after the previous one" "restarts closer than 16 cycles" "FAIL align assertions"

  step activity_misspelt expect_failure "$out/activity_misspelt.run.log" \
    "bash scripts/activity.sh -o $out/activity_misspelt -g $cases/activity_misspelt/groups.txt" \
    "no signal write_adress in u_pair0.g_lane\[0\].u_tx.u_delay" "FAIL activity"

  step dropin_moved_pin expect_failure "$out/dropin_moved_pin.run.log" \
    "bash scripts/dropin.sh check --list $cases/dropin_moved_pin/dropin.txt --out $out/dropin_moved_pin \
     liu_lane_pair=$cases/dropin_moved_pin/liu_lane_pair.def" \
    "in the list only: liu_lane_pair pin rst_n INPUT M4 100.680 75.312" \
    "in this build only: liu_lane_pair pin rst_n INPUT M4 100.680 75.360" "FAIL drop-in: 2 lines differ"

  step banned_cell expect_failure "$out/banned_cell.run.log" \
    "python3 scripts/check_banned.py $cases/banned_cell/liu_lane_pair.v" \
    "FAx1_ASAP7_75t_SL 1" "XOR2xp5_ASAP7_75t_R 1" "FAIL banned cells: 2 instances"
}

steps=("$@")
if [ ${#steps[@]} -eq 0 ]; then
  steps=(function reset align flow early floorplan scan row_loop cases)
fi
for name in "${steps[@]}"; do
  case $name in
    function) function_checks ;;
    reset) reset_checks ;;
    align) align_checks ;;
    flow) flow_checks ;;
    early) early_checks ;;
    floorplan) floorplan_checks ;;
    scan) scan_checks ;;
    row_loop) row_loop_checks ;;
    cases) case_checks ;;
    flat_timing) flat_timing_checks ;;
    layout) layout_checks ;;
    *)
      echo "FAIL ci: no step $name"
      exit 1
      ;;
  esac
done

wait
passed=0
failed=0
failures=()
for verdict in "$verdicts"/*; do
  [ -e "$verdict" ] || continue
  if [ "$(cat "$verdict")" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$(basename "$verdict")")
  fi
done
if [ $failed -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
