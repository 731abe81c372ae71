#!/usr/bin/env bash
# Rebuild all seven layouts and sign off the releases in production, 1.4.1 and 1.2.1, side by side
#
# The layouts build in their order of descent: release 1.0, then 1.1 on it, then 1.2 and 1.3 on 1.1, then 1.2.1 on
# 1.2 and 1.4 on 1.3, then 1.4.1 on 1.4. A sign-off run starts as soon as its layout exists, beside the builds that
# follow: release 1.2.1 in one lane, release 1.4.1 in the other. With SIGNOFF_ALL=1 the lanes sign off all seven
# releases, 1.0, 1.2, 1.3 and 1.2.1 in one and 1.1, 1.4 and 1.4.1 in the other. The project's own checks follow
# once both lanes end, one release after another, so that no two makes share the build folder's stamps.
set -u
make=${MAKE:-make}
signoff=${SIGNOFF:-signoff}
jobs=${SIGNOFF_LANE_JOBS:-2}
record=${SIGNOFF_RECORD:-}
all=${SIGNOFF_ALL:-}
out=build/signoff
mkdir -p $out
rm -f $out/*.built $out/*.failed $out/*.status

# Free memory and load once a minute, so that a slow check can be explained from the record
machine_log() {
    echo "time_utc,mem_total_mb,mem_used_mb,mem_available_mb,load_1min,load_5min,running_tasks"
    while true; do
        read -r load1 load5 _ tasks _ < /proc/loadavg
        free -m | awk -v t="$(date -u +%FT%TZ)" -v l1=$load1 -v l5=$load5 -v r=$tasks \
          '/^Mem:/ { print t "," $2 "," $3 "," $7 "," l1 "," l5 "," r }'
        sleep 60
    done
}
machine_log > $out/machine.log &
logger=$!
trap 'kill $logger 2>/dev/null' EXIT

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

# Sign-off of a release in a lane once its layout exists
lane_run() {
    local layout=$1 config=$2 folder=$3
    if wait_for $layout; then run $config $folder; else echo 1 > $out/$folder.status; fi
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

if [ -n "$all" ]; then
    folders="full eco1 grade eco2 eco3 grade-eco4 eco4"
    ( lane_run release signoff/dhf.toml full; lane_run grade signoff/dhf_1g55.toml grade
      lane_run eco2 signoff/dhf_eco2.toml eco2; lane_run grade-eco4 signoff/dhf_1g55_eco4.toml grade-eco4 ) &
    lane_a=$!
    ( lane_run eco signoff/dhf_eco1.toml eco1; lane_run eco3 signoff/dhf_eco3.toml eco3
      lane_run eco4 signoff/dhf_eco4.toml eco4 ) &
    lane_b=$!
else
    folders="grade-eco4 eco4"
    ( lane_run grade-eco4 signoff/dhf_1g55_eco4.toml grade-eco4 ) &
    lane_a=$!
    ( lane_run eco4 signoff/dhf_eco4.toml eco4 ) &
    lane_b=$!
fi

# A failed build fails every layout built on it
if build release synth layout && build eco eco-sources eco; then
    if build grade grade-sources grade; then
        build grade-eco4 grade-eco4-sources grade-eco4-synth grade-eco4 || true
    else
        touch $out/grade-eco4.failed
    fi
    if build eco2 eco2; then
        if build eco3 eco3-sources eco3-synth eco3; then
            build eco4 eco4-sources eco4-synth eco4 || true
        else
            touch $out/eco4.failed
        fi
    else
        touch $out/eco3.failed $out/eco4.failed
    fi
else
    touch $out/release.failed $out/eco.failed $out/grade.failed $out/eco2.failed $out/eco3.failed \
      $out/grade-eco4.failed $out/eco4.failed
fi
wait $lane_a $lane_b

status=0
for folder in $folders; do
    [ "$(cat $out/$folder.status 2>/dev/null)" = 0 ] || { echo "sign-off run $folder did not pass"; status=1; }
done
for checks in checks eco-checks grade-checks eco2-checks eco3-checks grade-eco4-checks eco4-checks; do
    $make --no-print-directory $checks || { echo "$checks failed"; status=1; }
done
exit $status
