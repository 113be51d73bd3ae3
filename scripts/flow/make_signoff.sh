#!/bin/bash
# The recipe of 'make signoff': both levels rebuilt to GDS, a whole run of the sign-off
# command on each, and the project's own checks on the final databases.
#
# Every step runs even after a failure, and the script fails if any did. Each step logs to
# build/signoff_all/STEP.log and adds "PASS STEP" or "FAIL STEP" to build/signoff_all/steps.txt.
# Two steps run beside others to shorten the run: the tile's sign-off beside the top's build
# (the top reads only the tile's views), and the checks that read only the final databases
# beside the top's sign-off. Flat timing reads both sign-off folders and runs last. Sign-off
# and the checks are called directly once make has built their inputs, so that only one make
# at a time reads the build folder's stage hashes.
#
# Environment: MAKE (the calling make), SIGNOFF (the sign-off command), SIGNOFF_JOBS (cores
# of each sign-off run), FINAL_DATABASES (the checks' database variables).
set -u
MAKE=${MAKE:-make}
SIGNOFF=${SIGNOFF:-signoff}
JOBS=${SIGNOFF_JOBS:-8}
read -r -a FINAL <<< "${FINAL_DATABASES:-}"
CHECKS=(scan-sim-tile scan-sim-top scan-sim-negative xcheck check-slvt check-utilization check-channels
        clock-slew-tile clock-slew-top clock-slew-negative)
out=build/signoff_all
rm -rf $out
mkdir -p $out

step() {  # step NAME COMMAND...
  local name=$1; shift
  if "$@" > $out/$name.log 2>&1; then
    echo "PASS $name" | tee -a $out/steps.txt
  else
    echo "FAIL $name ($out/$name.log)" | tee -a $out/steps.txt
  fi
}

for target in tile-place tile-constraints-negative tile-gds tile-views-final; do
  step $target $MAKE --no-print-directory $target
done

step signoff-tile $SIGNOFF run signoff/harrier_tile.toml -j $JOBS --record --out build/signoff_tile &
for target in top-place top-constraints-negative top-gds; do
  step $target $MAKE --no-print-directory $target
done
wait

step signoff-top $SIGNOFF run signoff/harrier_top.toml -j $JOBS --record --out build/signoff_top &
# Power first: at three processes it is the longest of the checks.
step power $MAKE --no-print-directory power POWER_ARGS="--sectors all --jobs 3 --out build/power \
  --tile-database build/harrier_tile/8_final.odb --tile-spef build/harrier_tile/8_final.spef \
  --top-database build/harrier_top/8_final.odb --top-spef build/harrier_top/8_final.spef"
for target in "${CHECKS[@]}"; do
  step $target $MAKE --no-print-directory $target "${FINAL[@]}"
done
wait

for target in flat-timing flat-timing-negative; do
  step $target $MAKE --no-print-directory $target "${FINAL[@]}"
done

grep -h "^SIGNOFF " $out/signoff-tile.log $out/signoff-top.log
expected=$((10 + ${#CHECKS[@]} + 2))
steps=$(grep -c "^PASS \|^FAIL " $out/steps.txt)
if [ "$steps" -ne "$expected" ]; then
  echo "make signoff: $steps of $expected steps reported"; exit 1
fi
if grep -q "^FAIL" $out/steps.txt; then
  echo "make signoff: failed:$(grep '^FAIL' $out/steps.txt | cut -d' ' -f2 | tr '\n' ' ')"; exit 1
fi
echo "make signoff: all $expected steps passed"
