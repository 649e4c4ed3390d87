#!/bin/sh
# Stage restart by input content

set -e
results=$1
accept=$2
config=flow/config.mk
mkdir -p "$results"

# Print one section of the flow settings, from its label line to the next label
section() {
  awk -v want="# $1" '
    /^# (Design|Synthesis|Floorplan|Placement|Clock tree|Routing|Repair|Finishing)$/ { inside = ($0 == want) }
    inside' "$config"
}

# Hash the previous hash, the settings sections and the files given
stage_hash() {
  previous=$1
  sections=$2
  shift 2
  {
    echo "$previous"
    for name in $sections; do
      section "$(echo "$name" | tr _ ' ')"
    done
    for file in "$@"; do
      if [ -f "$file" ]; then
        echo "$file"
        cat "$file"
      else
        echo "$file missing"
      fi
    done
  } | sha256sum | cut -d' ' -f1
}

# Results of a stage in the order ORFS makes them, which is their name order with
# the clock period first
stage_results() {
  ls "$results" 2>/dev/null | LC_ALL=C sort | grep -E "^$1" | grep -v '\.inputs$' \
    | awk '/^clock_period/ { print; next } { rest = rest $0 "\n" } END { printf "%s", rest }' || true
}

# Touch a result a millisecond after the one before
# Touching in a loop leaves many results on one timestamp tick, and then make
# may find a result older than its input.
stamp_time=$(date +%s)
stamp_step=0
touch_result() {
  stamp_step=$((stamp_step + 1))
  touch -d "@$stamp_time.$(printf %09d $((stamp_step * 1000000)))" "$1"
}

rtl=$(ls rtl/*.sv)
sdc=$(awk -F' *= *' '/^export SDC_FILE *=/ { print $2 }' "$config")

synth=$(stage_hash "" "Design Synthesis" $rtl $sdc flow/synth.tcl)
floorplan=$(stage_hash "$synth" "Floorplan" flow/floorplan.tcl flow/tracks.tcl flow/fastroute.tcl \
  flow/scan_replace.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/set_rc.tcl flow/rc_fitted.tcl)
place=$(stage_hash "$floorplan" "Placement" flow/read_flops.tcl flow/scan_stitch.tcl flow/macro_pin_cells.tcl \
  flow/macro_diodes.tcl)
cts=$(stage_hash "$place" "Clock_tree" flow/clock_prepare.tcl flow/cts.tcl flow/clock_leaves.tcl \
  flow/report_clocks.tcl)
route=$(stage_hash "$cts" "Routing" flow/route.tcl flow/route_pre.tcl flow/route_post.tcl flow/macro_diodes.tcl)
repair=$(stage_hash "$route" "Repair" flow/route_repair.tcl flow/extract.tcl flow/clock_slews.tcl)
final=$(stage_hash "$repair" "Finishing")

# Compare each stage's hash with the one kept beside its results
# Each hash covers the stage's own inputs and the hash of the stage before it. Results
# whose hash is unchanged are touched in ORFS's order, so that its date checks pass
# them. The first stage whose hash changed loses its results and those of every later
# stage. With --accept, the present results are taken as built from the present inputs.
changed=""
for stage in "synth:1_ clock_period.txt mem.json:$synth" "floorplan:2_:$floorplan" "place:3_:$place" \
             "cts:4_:$cts" "route:5_1_ 5_2_ route.guide:$route" \
             "repair:5_3_ 5_route:$repair" "final:6_:$final"; do
  name=${stage%%:*}
  rest=${stage#*:}
  patterns=${rest%:*}
  hash=${rest##*:}
  stamp="$results/$name.inputs"
  pattern=$(echo "$patterns" | sed 's/ /|^/g')
  files=$(stage_results "$pattern")
  if [ "$accept" = "--accept" ]; then
    echo "$hash" > "$stamp"
    if [ -n "$files" ]; then
      echo "restart: $name results accepted"
    fi
    continue
  fi
  if [ -z "$changed" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
    for file in $files; do
      touch_result "$results/$file"
    done
    if [ -n "$files" ]; then
      echo "restart: $name inputs unchanged, results kept"
    fi
    continue
  fi
  if [ -z "$changed" ]; then
    changed=$name
    echo "restart: $name inputs changed, rebuilding from $name"
  fi
  for file in $files; do
    rm -f "$results/$file"
  done
  echo "$hash" > "$stamp"
done
