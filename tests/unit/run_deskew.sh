#!/bin/sh
# Run the deskew against release 1.3 in lockstep

# With the argument "bad" the bench runs on two broken copies of the deskew instead, and
# passes only when it fails on both. The release's deskew comes from the release commit in
# the repository's history, or from the file that DESKEW_RELEASE names.

root=$(cd "$(dirname "$0")/../.." && pwd)
build="${FRONT_BUILD:-$root/build/front/unit}/deskew"
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
release_commit=c8f4e12
cycles="${DESKEW_CYCLES:-1000000}"
mkdir -p "$build"

# Take release 1.3's deskew under its own module name
if [ -n "${DESKEW_RELEASE:-}" ]; then
  sed 's/^module deskew /module released_deskew /' "$DESKEW_RELEASE" > "$build/released_deskew.sv" || exit 1
elif git -C "$root" show "$release_commit:rtl/deskew.sv" > "$build/release.sv" 2>/dev/null; then
  sed 's/^module deskew /module released_deskew /' "$build/release.sv" > "$build/released_deskew.sv"
else
  echo "deskew lockstep: FAIL, release commit $release_commit is not in this checkout and DESKEW_RELEASE is not set"
  exit 1
fi
if ! grep -q "^module released_deskew " "$build/released_deskew.sv"; then
  echo "deskew lockstep: FAIL, no deskew module in the release's file"
  exit 1
fi

# Build and run the bench on one copy of the deskew
run_copy() {
  name=$1
  deskew=$2
  echo "== deskew lockstep: $name"
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --top-module deskew_lockstep_tb -Mdir "$build/$name" -o bench \
    "$root/rtl/clock_gate.sv" "$deskew" "$build/released_deskew.sv" "$root/tests/unit/deskew_lockstep_tb.sv" \
    "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" > "$build/$name.build.log" 2>&1 \
    || { echo "deskew lockstep: FAIL, build of $name, see $build/$name.build.log"; return 2; }
  "$build/$name/bench" +cycles="$cycles" +seed="${DESKEW_SEED:-1}" > "$build/$name.log" 2>&1
  cat "$build/$name.log"
  grep -q "^deskew_lockstep: [0-9]* passed, 0 failed" "$build/$name.log"
}

# Break a copy of the deskew and expect the bench to fail on it
run_broken() {
  name=$1
  expression=$2
  sed "$expression" "$root/rtl/deskew.sv" > "$build/$name.sv"
  if cmp -s "$root/rtl/deskew.sv" "$build/$name.sv"; then
    echo "deskew lockstep: FAIL, the change for $name matched nothing"
    return 1
  fi
  run_copy "$name" "$build/$name.sv" > "$build/$name.out"
  result=$?
  grep -E "MISMATCH|FAIL|passed" "$build/$name.out" | head -8
  if [ $result -eq 0 ]; then
    echo "deskew lockstep: FAIL, the bench passed $name"
    return 1
  elif [ $result -eq 2 ]; then
    return 1
  fi
  echo "deskew lockstep: the bench failed on $name, as it must"
}

if [ "${1:-}" = "bad" ]; then
  status=0
  # Report a write into full storage at seven samples
  run_broken seven_entries 's/full\[lane\]       = storage_fill\[lane\]\[3\];/full[lane]       = storage_fill[lane] == 4'"'"'d7;/' || status=1
  # Open the output gate without the realign term
  run_broken output_gate 's/\.enable      (pop_now),/.enable      (release_now || (running \&\& pop_phase)),/' || status=1
  exit $status
fi

run_copy current "$root/rtl/deskew.sv"
