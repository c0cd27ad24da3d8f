#!/bin/bash
# STATUS.SATURATED ECO on the released database, in steps
#
# The patch step copies the cones into the released database, places them
# and routes the changed nets (eco/patch.tcl, eco/route.tcl). Each round
# after it repairs on sign-off's extraction of the step before
# (eco/repair.tcl) and routes again. Every step streams its GDS and is timed
# on its own extraction, and the first step that meets setup and hold at
# both corners with no routing violation left becomes build/saturated/final. Called by make with OPENROAD,
# KLAYOUT, DESIGN, THREADS and FLOW_HOME set.
set -u
root=build/saturated
rounds=3
start_odb=build/flow/eco/$DESIGN.odb
start_chains=build/flow/scan/chains.txt
base_instances=$root/cones/base_instances.txt

route() {
    local out=$1 pins="" attempt log pin
    for attempt in 1 2 3 4 5; do
        log=$out/route_$attempt.log
        echo "eco route, attempt $attempt: log in $log"
        if ECO_OUT=$out ECO_UNROUTE_PINS="$pins" env $OPENROAD eco/route.tcl > "$log" 2>&1; then
            return 0
        fi
        pin=$(sed -n 's/.*DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' "$log" | tail -1)
        if [ -z "$pin" ]; then
            tail -20 "$log"
            return 1
        fi
        echo "eco route stopped on $pin (DRT-1231)"
        pins="$pins $pin"
    done
    return 1
}

# GDS, extraction and timing of a step; returns 0 when setup and hold are met
# and the router left no violation
judge() {
    local step=$1 out=$root/$1 corner missed=0
    if grep -q 'violation type' $out/violations.rpt; then
        echo "eco: $(grep -c 'violation type' $out/violations.rpt) routing violations left in $step"
        missed=1
    fi
    $KLAYOUT -zz -r flow/gds.py -rd design=$DESIGN -rd flow_home=$FLOW_HOME \
        -rd def_file=$out/$DESIGN.def -rd gds_file=$out/$DESIGN.gds > $out/gds.log 2>&1 ||
        { tail -20 $out/gds.log; exit 1; }
    signoff run signoff/${DESIGN}_saturated.toml -D stage=$step --only parasitics -j $THREADS \
        --out $root/${step}_extraction > $root/${step}_extraction.log 2>&1
    if [ ! -s $root/${step}_extraction/parasitics/SS.spef ] || [ ! -s $root/${step}_extraction/parasitics/FF.spef ]; then
        tail -20 $root/${step}_extraction.log
        exit 1
    fi
    for corner in SS FF; do
        CORNER=$corner ECO_OUT=$out ECO_CHECK_PARASITICS=$root/${step}_extraction/parasitics \
            env $OPENROAD eco/timing.tcl > $out/timing_$corner.log 2>&1 || { tail -20 $out/timing_$corner.log; exit 1; }
        grep '^eco_timing:' $out/timing_$corner.log
        if awk '$4 < 0 || $6 < 0 { bad = 1 } END { exit !bad }' $out/timing_$corner.txt; then
            missed=1
        fi
    done
    return $missed
}

keep() {
    rm -rf $root/final
    cp -a $root/$1 $root/final
    echo "eco: step $1 is kept as $root/final"
    exit 0
}

# Patch step, unless ECO_RESUME names a kept step to go on from
resume=${ECO_RESUME:-}
if [ -z "$resume" ]; then
    rm -rf $root/patch $root/round_* $root/final $root/*_extraction
    mkdir -p $root/patch
    echo "eco patch: cones of $root/cones/cones.txt into $start_odb"
    ECO_START_ODB=$start_odb ECO_CONES=$root/cones/cones.txt ECO_START_CHAINS=$start_chains ECO_OUT=$root/patch \
        env $OPENROAD eco/patch.tcl > $root/patch/patch.log 2>&1 || { tail -20 $root/patch/patch.log; exit 1; }
    grep '^patch:' $root/patch/patch.log
    route $root/patch || exit 1
    judge patch && keep patch
    previous=patch
    first=1
else
    previous=$resume
    first=$(( ${resume#round_} + 1 ))
    echo "eco: going on from $root/$resume"
fi

# Rounds on extracted parasitics
for round in $(seq $first $rounds); do
    step=round_$round
    mkdir -p $root/$step
    cp $root/patch/chains.txt $root/patch/patch.txt $root/$step/
    echo "eco round $round: repair of $root/$previous on its extraction"
    ECO_SOURCE_ODB=$root/$previous/$DESIGN.odb ECO_PARASITICS=$root/${previous}_extraction/parasitics \
        ECO_START_INSTANCES=$base_instances ECO_OUT=$root/$step \
        env $OPENROAD eco/repair.tcl > $root/$step/repair.log 2>&1 || { tail -20 $root/$step/repair.log; exit 1; }
    grep '^repair:\|^unroute:' $root/$step/repair.log
    route $root/$step || exit 1
    judge $step && keep $step
    previous=$step
done
echo "eco: setup or hold still missed after $rounds rounds; the last round is kept"
keep $previous
