#!/usr/bin/env bash
# usage: scripts/align_assert.sh [-o FOLDER] [-t TEST,...] [FILE...]
# each FILE replaces the design file of the same name, for the bad cases
set -u
cd "$(dirname "$0")/.."

out=build/align_assert
tests=workload,align,skew_max,rules,closers,framing,delay,crc_errors,cfg_errors,reset_core,reset_cfg,lock
while [ $# -gt 0 ]; do
  case $1 in
    -o) out=$2; shift 2 ;;
    -t) tests=$2; shift 2 ;;
    *) break ;;
  esac
done

fail() {
  echo "FAIL align assertions: $*"
  exit 1
}

for tool in verilator python3 timeout awk; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

# design and bench files, with the replacements
kit_cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
design=$(python3 scripts/design_files.py designs/liu_top.json) || fail "designs/liu_top.json is not readable"
files=($design macros/fakeregfile_64x64.sv macros/fakeregfile_128x64.sv
  "$kit_cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$kit_cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v")

for replacement in "$@"; do
  [ -f "$replacement" ] || fail "no file $replacement"
  matched=0
  for index in "${!files[@]}"; do
    if [ "$(basename "${files[$index]}")" = "$(basename "$replacement")" ]; then
      files[$index]=$replacement
      matched=$((matched + 1))
    fi
  done
  [ $matched -eq 1 ] || fail "$replacement replaces $matched design files, not one"
  echo "replaced: $replacement"
done

files+=(tb/assert/liu_align_fifo_assert.sv tb/assert/liu_align_restart_assert.sv tb/assert/liu_align_binds.sv)
for file in "${files[@]}"; do
  [ -f "$file" ] || fail "no file $file"
done

# The bench is built as make builds it, with the checkers bound in and
# without C++ optimisation, because the optimised build takes longer than
# every run together.
rm -rf "$out"
mkdir -p "$out"
threads=${NUM_CORES:-4}
start=$SECONDS
timeout 600 verilator --binary --timing --assert -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \
  --top-module liu_tb -Mdir "$out/obj" -o Vliu_tb "${files[@]}" > "$out/build.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "the build timed out"
if [ $status -ne 0 ] || [ ! -x "$out/obj/Vliu_tb" ]; then
  grep -E '^%Error' "$out/build.log" | head -n 20
  fail "compile error, see $out/build.log"
fi
echo "built in $((SECONDS - start)) s"

# one single-threaded run per test, as many side by side as there are cores
run_test() {
  local test=$1
  local begin=$SECONDS
  timeout 300 "$out/obj/Vliu_tb" +test="$test" > "$out/$test.log" 2>&1
  echo "$? $((SECONDS - begin))" > "$out/$test.status"
}

IFS=, read -r -a names <<< "$tests"
[ ${#names[@]} -gt 0 ] || fail "no test named"
for test in "${names[@]}"; do
  while [ "$(jobs -r | wc -l)" -ge "$threads" ]; do
    wait -n
  done
  run_test "$test" &
done
wait

# figures of each run
failures=()
total_reads=0
total_restarts=0
total_intervals=0
closest=-1
for test in "${names[@]}"; do
  log=$out/$test.log
  [ -f "$out/$test.status" ] || { failures+=("$test did not run"); continue; }
  read -r status seconds < "$out/$test.status"
  if [ "$status" -eq 124 ]; then
    failures+=("$test timed out")
    continue
  fi
  [ "$status" -eq 0 ] || failures+=("$test ended with status $status")
  grep -q '^BENCH PASS' "$log" || failures+=("$test: $(grep -E '^BENCH ' "$log" | tail -n 1)")

  # the checker paths run from liu_tb.dut to the bound instance
  grep -E '^ASSERT FAIL' "$log" | head -n 6 | sed -e 's/^ASSERT FAIL liu_tb\.dut\./  /' -e 's/\.u_fifo_assert:/:/' \
    -e 's/\.u_restart_assert:/:/' -e "s/\$/ ($test)/"

  fifo=$(awk '/^ALIGN FIFO / {
      fifos++
      if (fifos == 1 || $5 < least) least = $5
      if ($5 > most) most = $5
      if ($7 >= 0 && (occupancy == "" || $7 < occupancy)) occupancy = $7
      unread += $5; empty += $9; same += $11; pointers += $13
      if ($5 == 0) idle++
    }
    END { printf "%d %d %d %d %d %d %d %d %d", fifos, least, most, occupancy, unread, empty, same, pointers, idle }' "$log")
  read -r fifos least most occupancy reads empty same pointers idle <<< "$fifo"
  controllers=$(grep -c '^ALIGN RESTART ' "$log")
  if [ "$fifos" -ne 12 ] || [ "$controllers" -ne 1 ]; then
    failures+=("$test: figures of $fifos FIFO checkers and $controllers controller checkers, not 12 and 1, see $log")
    continue
  fi
  read -r restarts intervals spacing close both <<< "$(awk '/^ALIGN RESTART / { print $5, $7, $9, $11, $15 }' "$log")"

  spacings="closest $spacing cycles"
  [ "$intervals" != 0 ] || spacings="no spacing"
  echo "  $test: reads $least to $most per FIFO (lowest occupancy $occupancy), $restarts restarts, $spacings, $seconds s"
  [ "$empty" -eq 0 ] || failures+=("$test: $empty reads of an empty FIFO")
  [ "$pointers" -eq 0 ] || failures+=("$test: $pointers cycles with occupancy and pointers apart")
  [ "$same" -eq 0 ] || failures+=("$test: $same reads at a FIFO in its restart cycle")
  [ "$both" -eq 0 ] || failures+=("$test: $both restarts issued with a read")
  [ "$close" -eq 0 ] || failures+=("$test: $close restarts closer than 16 cycles, closest $spacing")
  [ "$idle" -eq 0 ] || failures+=("$test: $idle FIFOs never read")
  [ "$restarts" -gt 0 ] || failures+=("$test: no restart")

  total_reads=$((total_reads + reads))
  total_restarts=$((total_restarts + restarts))
  total_intervals=$((total_intervals + intervals))
  if [ "$intervals" -gt 0 ] && { [ $closest -lt 0 ] || [ "$spacing" -lt $closest ]; }; then
    closest=$spacing
  fi
done
[ $total_intervals -gt 0 ] || failures+=("no test restarted after its first restart, so no spacing was checked")

summary="${#names[@]} tests, $total_reads FIFO reads checked, $total_restarts restarts, $total_intervals spacings, closest $closest cycles, $((SECONDS - start)) s"
if [ ${#failures[@]} -gt 0 ]; then
  printf '  %s\n' "${failures[@]}"
  fail "$summary"
fi
echo "PASS align assertions: $summary"
