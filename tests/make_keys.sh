#!/usr/bin/env bash
# ============================================================================
# make_keys.sh : stage keys of the Makefile, run on stub tools
# ============================================================================

set -uo pipefail

# The copy is built by a make of its own, even when a make calls this script.
unset MAKEFLAGS MFLAGS MAKELEVEL

# A miss exits with 1, a check that cannot run with 2.
cannot_run() {
  echo "make_keys: cannot run: $*" >&2
  exit 2
}

edit=""
if [ $# -eq 2 ] && [ "$1" = --edit ]; then
  edit=$(realpath "$2") || cannot_run "no file $2"
elif [ $# -ne 0 ]; then
  echo "usage: $0 [--edit MAKEFILE_EDIT.sed]" >&2
  exit 2
fi

root=$(git -C "$(dirname "$0")" rev-parse --show-toplevel) || cannot_run "not in a git checkout"
work=$(mktemp -d "${TMPDIR:-/tmp}/make_keys.XXXXXX") || cannot_run "no scratch folder"
# MAKE_KEYS_KEEP=1 keeps the scratch folder for a look after the run.
[ -n "${MAKE_KEYS_KEEP:-}" ] || trap 'rm -rf "$work"' EXIT
repo=$work/repo
build=$work/build
kit=$work/kit
stubs=$work/stubs
log=$work/stages.log

# ----------------------------------------------------------------------------
# Checkout copy, kit and tools
# ----------------------------------------------------------------------------

mkdir -p "$repo"
(cd "$root" && git ls-files -z | xargs -0 cp --parents -t "$repo") || cannot_run "copy of the checkout"

if [ -n "$edit" ]; then
  cp "$repo/Makefile" "$work/Makefile.orig"
  sed -i -f "$edit" "$repo/Makefile" || cannot_run "sed -f $edit"
  if cmp -s "$repo/Makefile" "$work/Makefile.orig"; then
    cannot_run "$edit changes nothing in the Makefile"
  fi
fi

# The kit files that the Makefile names, each holding its own name.
for file in lef/asap7_tech_1x_201209.lef lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef \
            lef/fakeram_256x128.lef gds/asap7sc7p5t_28_{L,R,SL}_220121a.gds \
            lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib lib/NLDM/fakeram_256x128.lib \
            liberty_suppressions.tcl setRC.tcl rcx_patterns.rules openRoad/make_tracks.tcl \
            KLayout/asap7.lyt; do
  mkdir -p "$(dirname "$kit/$file")"
  echo "$file" > "$kit/$file"
done

# One stub stands in for every tool. It writes the stage's outputs and logs
# the main one, relative to the build folder.
mkdir -p "$stubs"
cat > "$stubs/tool" <<'EOF'
#!/usr/bin/env bash
set -eu

record() {
  echo "${1#"$STUB_BUILD"/}" >> "$STUB_LOG"
}

outputs() {
  local dir=$1 name
  shift
  mkdir -p "$dir"
  for name in "$@"; do
    echo "$name" > "$dir/$name"
  done
  record "$dir/$1"
}

case $(basename "$0") in
  yosys)
    # Comments do not reach the netlist.
    mkdir -p "$RESULTS_DIR"
    grep -hv '^[[:space:]]*//' $RTL_FILES | sha256sum > "$RESULTS_DIR/1_synth.v"
    echo units > "$RESULTS_DIR/synth_units.txt"
    record "$RESULTS_DIR/1_synth.v" ;;
  tclsh)
    [ "$1" = flow/libs.tcl ] || { echo "stub: tclsh $*" >&2; exit 3; }
    outputs "$3" asap7_LVT_SS.lib ;;
  klayout)
    out=$(printf '%s\n' "$@" | sed -n 's/^out=//p')
    echo gds > "$out"
    record "${out%.tmp}" ;;
  openroad)
    script=${!#}
    if [ "${script##*/}" = "${STUB_FAIL:-}" ]; then
      record "$RESULTS_DIR/failed"
      exit 1
    fi
    case ${script##*/} in
      check_floorplan.tcl) ;;
      floorplan_*.tcl)     outputs "$RESULTS_DIR" 2_floorplan.odb floorplan.txt ;;
      scan.tcl)            outputs "$RESULTS_DIR" 3_scan.odb ;;
      pdn.tcl)             outputs "$RESULTS_DIR" 4_pdn.odb ;;
      place.tcl)           outputs "$RESULTS_DIR" 5_place.odb scan_chains.txt 5_place_summary.txt ;;
      cts.tcl)             outputs "$RESULTS_DIR" 6_cts.odb 6_cts_summary.txt 6_cts_clock.txt ;;
      stage_equiv.tcl)     outputs "$RESULTS_DIR" "${STAGE}_equiv.odb" ;;
      global_route.tcl)    outputs "$RESULTS_DIR" 7_grt.odb 7_grt_summary.txt ;;
      detail_route.tcl)    outputs "$RESULTS_DIR" 8_drt.odb 8_drt_summary.txt ;;
      final.tcl)           outputs "$RESULTS_DIR" 9_final.odb 9_final.def 9_final.spef 9_final_summary.txt ;;
      ir.tcl)              outputs "$RESULTS_DIR" "11_ir${IR_TAG:+_$IR_TAG}_summary.txt" ;;
      eco_repair.tcl)      outputs "$RESULTS_DIR" 12_eco_repair.odb 12_eco_repair_summary.txt ;;
      eco_route.tcl)       outputs "$RESULTS_DIR" 12_eco.odb 12_eco.def 12_eco_summary.txt ;;
      abstract.tcl)
        outputs "$RESULTS_DIR" "${DESIGN_NAME}_$CORNER.lib"
        if [ "$CORNER" = SS ]; then
          echo lef > "$RESULTS_DIR/$DESIGN_NAME.lef"
        fi ;;
      *) echo "stub: no outputs known for $script" >&2; exit 3 ;;
    esac ;;
  signoff)
    if [ "${STUB_FAIL:-}" = equiv ]; then
      echo "FAIL  equiv        5 of 6 items passed, 0 s"
      exit 1
    fi
    echo "PASS  equiv        6 of 6 items passed, 0 s" ;;
  *) echo "stub: unknown tool $0" >&2; exit 3 ;;
esac
EOF
chmod +x "$stubs/tool"
for tool in yosys openroad klayout tclsh signoff; do
  ln -s tool "$stubs/$tool"
done

# ----------------------------------------------------------------------------
# Make runs and expected stages
# ----------------------------------------------------------------------------

targets=(flow abstract-bfw_tile ir-bfw_tile ir-bfw_top eco-bfw_tile eco-bfw_top
         "$build/bfw_tile/12_eco.gds" "$build/bfw_top/12_eco.gds")

make_in_copy() {
  (cd "$repo" && PATH="$stubs:$PATH" STUB_LOG="$log" STUB_BUILD="$build" \
    make -j3 BUILD="$build" PLATFORM_DIR="$kit" OPENROAD="$stubs/openroad" \
    OPENROAD_ROUTE="$stubs/openroad" YOSYS="$stubs/yosys" "$@")
}

run() {
  : > "$log"
  make_in_copy "$@" > "$work/make.log" 2>&1 || {
    tail -20 "$work/make.log" >&2
    cannot_run "make $* failed"
  }
}

# A run in which a stage must fail.
run_failing() {
  : > "$log"
  if make_in_copy "$@" > "$work/make.log" 2>&1; then
    echo "MISS  make $* passed, a failure was expected"
    misses=$((misses + 1))
  fi
}

level_stages=(1_synth.v 2_floorplan.odb 3_scan.odb 4_pdn.odb 5_place.odb 6_cts.odb 6_cts_equiv.odb
              7_grt.odb 7_grt_equiv.odb 8_drt.odb 9_final.odb 9_final.gds 11_ir_summary.txt 11_ir_x125_summary.txt
              12_eco_repair.odb 12_eco.odb 12_eco.gds)
views=(bfw_tile/bfw_tile_{SS,TT,FF}.lib bfw_tile/final/bfw_tile_{SS,TT,FF}.lib)

# Stages of a level from the one named on.
from() {
  local level=$1 first=$2 stage on=0
  for stage in "${level_stages[@]}"; do
    [ "$stage" = "$first" ] && on=1
    [ $on = 1 ] && echo "$level/$stage"
  done
}

misses=0
expect() {
  local name=$1 want got
  shift
  want=$(printf '%s\n' "$@" | sed '/^$/d' | sort)
  got=$(sort "$log")
  if [ "$want" = "$got" ]; then
    printf 'pass  %-46s %2d\n' "$name" "$(grep -c . "$log")"
  else
    printf 'MISS  %-46s %2d\n' "$name" "$(grep -c . "$log")"
    diff <([ -z "$want" ] || echo "$want") <(echo "$got") | sed -n 's/^< /      expected, not run: /p; s/^> /      ran, not expected: /p'
    misses=$((misses + 1))
  fi
}

# Scripts of the tool commands that make -n lists, check_floorplan aside.
listed() {
  make_in_copy -n "${targets[@]}" > "$work/dry_run.log" 2>&1 || cannot_run "make -n failed"
  sed -e ':a' -e '/\\$/N; s/\\\n//; ta' "$work/dry_run.log" |
    grep -E "$stubs/(openroad|yosys)|^klayout|^tclsh" | grep -v check_floorplan |
    grep -oE ' flow/[a-z_]+\.(tcl|py)' | sed 's/^ //'
}

repeat() {
  local count=$1 word=$2
  for ((; count > 0; count--)); do
    echo "$word"
  done
}

everything=(flow/lib/asap7_LVT_SS.lib $(from bfw_tile 1_synth.v) $(from bfw_top 1_synth.v) "${views[@]}")
after_cts=($(from bfw_tile 6_cts.odb) "${views[@]}" $(from bfw_top 2_floorplan.odb))
after_cts_scripts=($(repeat 2 flow/cts.tcl) $(repeat 4 flow/stage_equiv.tcl) $(repeat 2 flow/global_route.tcl)
                   $(repeat 2 flow/detail_route.tcl)
                   $(repeat 2 flow/final.tcl) $(repeat 4 flow/stream.py) $(repeat 4 flow/ir.tcl)
                   $(repeat 2 flow/eco_repair.tcl) $(repeat 2 flow/eco_route.tcl) $(repeat 6 flow/abstract.tcl)
                   flow/floorplan_top.tcl flow/scan.tcl flow/pdn.tcl flow/place.tcl)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

run "${targets[@]}"
expect "full build runs every stage once" "${everything[@]}"

run "${targets[@]}"
expect "second make" ""

find "$repo" "$kit" -type f -exec touch {} +
run "${targets[@]}"
expect "every file of the checkout and kit touched" ""

listed > "$log"
expect "make -n after the touch lists nothing" ""

echo "# key check" >> "$repo/flow/cts.tcl"
listed > "$log"
expect "make -n after a cts.tcl edit lists its stages" "${after_cts_scripts[@]}"

run "${targets[@]}"
expect "cts.tcl edited" "${after_cts[@]}"

run "${targets[@]}"
expect "make after the edit" ""

cp "$root/flow/cts.tcl" "$repo/flow/cts.tcl"
run "${targets[@]}"
expect "cts.tcl reverted" "${after_cts[@]}"

rtl=$(ls "$repo"/rtl/tile/*.sv | head -1)
echo "// key check" >> "$rtl"
run "${targets[@]}"
expect "comment added to ${rtl#"$repo"/}" bfw_tile/1_synth.v bfw_top/1_synth.v

run "${targets[@]}"
expect "make after the comment" ""

echo "# key check" >> "$repo/flow/bfw_top.tcl"
run "${targets[@]}"
expect "top settings edited" $(from bfw_top 2_floorplan.odb)

echo "# key check" >> "$repo/flow/detail_route.tcl"
STUB_FAIL=detail_route.tcl run_failing drt-bfw_tile
expect "detail_route.tcl edited, routing fails" bfw_tile/failed

run "${targets[@]}"
expect "make after the failed routing" $(from bfw_tile 8_drt.odb) "${views[@]}" $(from bfw_top 2_floorplan.odb)

# Keys removed and every build file dated anew, as in a restored cache.
find "$build" -name '*.key' -delete
find "$build" -type f -exec touch {} +
run adopt-keys
expect "adopt-keys" ""

run "${targets[@]}"
expect "make after adopt-keys" ""

echo "# key check" >> "$repo/flow/eco_route.tcl"
run "${targets[@]}"
expect "eco_route.tcl edited after adopt-keys" bfw_{tile,top}/12_eco.{odb,gds}

# A failed equivalence check stops the next stage until it passes, and a
# check left out with STAGE_EQUIV=0 runs at the next make.
cp "$root/flow/cts.tcl" "$repo/flow/cts.tcl"
echo "# key check" >> "$repo/flow/cts.tcl"
STUB_FAIL=equiv run_failing grt-bfw_tile
expect "equivalence fails after the tree" bfw_tile/6_cts.odb bfw_tile/6_cts_equiv.odb

STUB_FAIL=equiv run_failing grt-bfw_tile
expect "make after the failed check" bfw_tile/6_cts_equiv.odb

run grt-bfw_tile STAGE_EQUIV=0
expect "check left out with STAGE_EQUIV=0" bfw_tile/7_grt.odb

run grt-bfw_tile
expect "make after the check was left out" bfw_tile/6_cts_equiv.odb

run "${targets[@]}"
expect "make of every target after the tree" $(from bfw_tile 7_grt_equiv.odb) "${views[@]}" $(from bfw_top 2_floorplan.odb)

if [ $misses -ne 0 ]; then
  echo "make_keys: $misses checks missed"
  exit 1
fi
echo "make_keys: every check passed"
