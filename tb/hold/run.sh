#!/usr/bin/env bash
# Hold check demonstration

set -u
build=${1:-build/hold}
mkdir -p "$build"

# Take the device options from the flow settings
device=$(sed -n 's/^NEXTPNR_DEVICE := //p' flow/nextpnr.mk)
if [ -z "$device" ]; then
  echo "hold: no NEXTPNR_DEVICE in flow/nextpnr.mk"
  exit 1
fi

# Synthesize the planted and the clean design
for plant in 1 0; do
  echo "hold: synthesizing PLANT=$plant"
  yosys -q -l "$build/synth$plant.log" \
    -p "read_slang tb/hold/hold_skew.sv --top hold_skew -G PLANT=$plant; synth_ecp5 -top hold_skew -json $build/plant$plant.json" \
    || exit 1
done

# Place and route one case
# --no-promote-globals keeps the clocks on fabric routing, where nextpnr
# counts their delay. On the global network it takes the clock delay as 0.
# The clean design runs on globals only, because on fabric clocks even its
# own shift registers can miss hold by a few picoseconds.
route() {
  local name=$1 json=$2
  shift 2
  echo "hold: nextpnr $name"
  nextpnr-ecp5 $device --lpf tb/hold/hold.lpf --json "$json" --pre-place tb/hold/place.py --router router2 \
    "$@" -l "$build/$name.log" -q > "$build/$name.stdout" 2>&1
  echo "hold: nextpnr $name exit code $?"
}

route planted "$build/plant1.json" --no-promote-globals
route planted_global "$build/plant1.json" --sdf "$build/planted_global.sdf"
route clean "$build/plant0.json" --sdf "$build/clean.sdf"
route packed "$build/plant1.json" --pack-only

# Check each case against the verdict it must get
# planted_global passes on its log although its skew is as large as
# planted's, which is the limit of what nextpnr sees on global clocks. Its
# SDF file holds the fabric part of the clock path, so it fails there.
status=0
expect() {
  local want=$1
  shift
  python3 scripts/check_hold.py "$@"
  local got=$?
  if { [ "$want" = fail ] && [ $got -ne 0 ]; } || { [ "$want" = pass ] && [ $got -eq 0 ]; }; then
    echo "hold: $*: verdict $want as expected"
  else
    echo "hold: $*: expected to $want, check_hold exit code $got"
    status=1
  fi
}

expect fail "$build/planted.log"
expect pass "$build/planted_global.log"
expect fail "$build/planted_global.log" --sdf "$build/planted_global.sdf"
expect pass "$build/clean.log" --sdf "$build/clean.sdf"
expect fail "$build/packed.log"
expect fail "$build/missing.log"

if [ $status -eq 0 ]; then echo "hold: every case as expected"; else echo "hold: FAIL"; fi
exit $status
