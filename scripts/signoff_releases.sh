#!/usr/bin/env bash
# Rebuild and sign off releases 1.0, 1.1, 1.2 and 1.3, two sign-off runs side by side
#
# A sign-off run starts as soon as its layout exists, beside the builds that follow: release 1.0's run and then
# release 1.2's in one lane, release 1.1's and then release 1.3's in the other. The project's own checks follow
# once both lanes end, one release after another, so that no two makes share the build folder's stamps.
set -u
make=${MAKE:-make}
signoff=${SIGNOFF:-signoff}
jobs=${SIGNOFF_LANE_JOBS:-3}
record=${SIGNOFF_RECORD:-}
out=build/signoff
mkdir -p $out
rm -f $out/*.built $out/*.status

run() {
    local config=$1 folder=$2
    start=$SECONDS
    $signoff run -j $jobs $config --out $out/$folder $record > $out/$folder.log 2>&1
    echo $? > $out/$folder.status
    echo "sign-off of $config ended in $((SECONDS - start)) s: $(grep -E '^SIGNOFF' $out/$folder.log | tail -n 1)"
}

wait_for() {
    until [ -e $out/$1.built ] || [ -e $out/$1.failed ]; do sleep 20; done
    [ -e $out/$1.built ]
}

build() {
    local name=$1; shift
    start=$SECONDS
    if $make --no-print-directory "$@" > $out/build-$name.log 2>&1; then
        touch $out/$name.built; echo "build of $name: $((SECONDS - start)) s"
    else
        touch $out/$name.failed; echo "build of $name failed, log in $out/build-$name.log"; return 1
    fi
}

build release synth layout || exit 1
( run signoff/dhf.toml full
  if wait_for grade; then run signoff/dhf_1g55.toml grade; else echo 1 > $out/grade.status; fi ) &
lane_a=$!
if build eco eco-sources eco; then
    ( run signoff/dhf_eco1.toml eco1
      if wait_for eco2; then run signoff/dhf_eco2.toml eco2; else echo 1 > $out/eco2.status; fi ) &
    lane_b=$!
    build grade grade-sources grade
    build eco2 eco2
else
    touch $out/grade.failed $out/eco2.failed
    echo 1 > $out/eco1.status
    lane_b=
fi
wait $lane_a ${lane_b:-}

status=0
for folder in full eco1 grade eco2; do
    [ "$(cat $out/$folder.status 2>/dev/null)" = 0 ] || { echo "sign-off run $folder did not pass"; status=1; }
done
for checks in checks eco-checks grade-checks eco2-checks; do
    $make --no-print-directory $checks || { echo "$checks failed"; status=1; }
done
exit $status
