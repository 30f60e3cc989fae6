#!/usr/bin/env bash
# ============================================================================
# link_bench.sh : the top bench with the link checks at every tile's pins
# ============================================================================
#
# Sign-off's bench may not reach inside the design, so its runs leave the
# link checks out. This run builds the same bench with the probes of
# tb/bfw_top_link_probes.sv bound to the eight tiles and the four link
# stages, and runs the workload with +link_probes, under which the bench
# fails unless every probe is found and every link check passes.
#
#   scripts/link_bench.sh                         the RTL as it stands
#   scripts/link_bench.sh --stage FILE            FILE in place of the link
#                                                 stage (a bad case: exit 1)
#
# Exit 0: BENCH PASS with the hand-off figure. Exit 1: the bench failed.
# Exit 2: the run could not be made (no tool, no build, no verdict line).

set -uo pipefail

cannot_run() {
  echo "link_bench: cannot run: $*" >&2
  exit 2
}

stage=rtl/top/bfw_link_stage.sv
if [ $# -eq 2 ] && [ "$1" = --stage ]; then
  stage=$2
elif [ $# -ne 0 ]; then
  cannot_run "usage: scripts/link_bench.sh [--stage FILE]"
fi
[ -f "$stage" ] || cannot_run "no file $stage"
command -v verilator > /dev/null || cannot_run "verilator is not installed"

root=$(pwd)
work=${LINK_BENCH_WORK:-build/link_bench}/$(basename "$stage" .sv)
rm -rf "$work" && mkdir -p "$work" || cannot_run "cannot make $work"

# The RTL list of the top's design file, with the stage replaced.
rtl=()
for file in rtl/common/*.sv rtl/tile/*.sv rtl/top/*.sv; do
  if [ "$file" = rtl/top/bfw_link_stage.sv ]; then
    rtl+=("$root/$stage")
  else
    rtl+=("$root/$file")
  fi
done

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
  --Mdir "$root/$work/obj" --top-module bfw_top_tb -o bench -j ${LINK_BENCH_JOBS:-4} \
  -I"$root/tb" "$root/tb/bfw_bench_pkg.sv" "$root/tb/models/fakeram_256x128.sv" "${rtl[@]}" \
  "$root/tb/bfw_top_tb.sv" "$root/tb/bfw_top_link_probes.sv" > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; cannot_run "the bench did not build (log $work/build.log)"; }

timeout 300 "$work/obj/bench" +test=workload +link_probes +period_ns=0.909 > "$work/run.log" 2>&1
status=$?
[ $status -eq 124 ] && cannot_run "the workload run timed out (log $work/run.log)"

# Verilator's own closing lines begin with '- '.
last=$(grep -v -e '^\s*$' -e '^- ' "$work/run.log" | tail -n 1)
figure=$(grep -o 'FIGURE handoff_cycles [0-9]*' "$work/run.log" | head -n 1)
if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$work/run.log" && [ -n "$figure" ]; then
  echo "link_bench: PASS with $stage, $figure"
  exit 0
fi
if grep -q 'BENCH FAIL\|%Error' "$work/run.log"; then
  grep -m 10 -i 'fail\|error' "$work/run.log"
  echo "link_bench: FAIL with $stage (log $work/run.log)"
  exit 1
fi
cannot_run "no verdict in $work/run.log (last line: $last)"
