#!/bin/bash
# Post-route ECO of fansipan_vaa in rounds
#
# A round repairs the database on sign-off's extraction of its input
# (flow/eco.tcl), routes the changed nets (flow/eco_route.tcl), streams the
# GDS and times the result on its own extraction (flow/eco_timing.tcl). The
# repair cannot see the parasitics of the nets that it adds, which cost 5.5 ps
# of setup in run eco-3, so a round that still misses setup or hold becomes
# the input of the next one. Called by make with OPENROAD, KLAYOUT, DESIGN and
# FLOW_HOME set.
set -u
flow=build/flow
out=$flow/eco
rounds=3
source_odb=$flow/final/$DESIGN.odb
parasitics=build/signoff/final_parasitics/parasitics

route() {
    local pins="" attempt log pin
    for attempt in 1 2 3 4 5; do
        log=$out/eco_route_$attempt.log
        echo "eco route, attempt $attempt: log in $log"
        if ECO_UNROUTE_PINS="$pins" env $OPENROAD flow/eco_route.tcl > "$log" 2>&1; then
            return 0
        fi
        # A pin without access point (DRT-1231) is routed again with every
        # net of its cell unrouted.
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

for round in $(seq 1 $rounds); do
    echo "eco round $round: repair of $source_odb on $parasitics"
    mkdir -p $out
    ECO_SOURCE_ODB=$source_odb ECO_PARASITICS=$parasitics env $OPENROAD flow/eco.tcl > $out/eco.log 2>&1 ||
        { tail -20 $out/eco.log; exit 1; }
    route || exit 1
    $KLAYOUT -zz -r flow/gds.py -rd design=$DESIGN -rd flow_home=$FLOW_HOME \
        -rd def_file=$out/$DESIGN.def -rd gds_file=$out/$DESIGN.gds > $out/gds.log 2>&1 ||
        { tail -20 $out/gds.log; exit 1; }

    # Extraction and timing of this round
    extraction=build/signoff/eco_round_$round
    signoff run signoff/$DESIGN.toml -D stage=eco --only parasitics -j $THREADS --out $extraction \
        > $extraction.log 2>&1
    if [ ! -s $extraction/parasitics/SS.spef ] || [ ! -s $extraction/parasitics/FF.spef ]; then
        tail -20 $extraction.log
        exit 1
    fi
    missed=0
    for corner in SS FF; do
        CORNER=$corner ECO_CHECK_PARASITICS=$extraction/parasitics env $OPENROAD flow/eco_timing.tcl \
            > $out/timing_$corner.log 2>&1 || { tail -20 $out/timing_$corner.log; exit 1; }
        grep '^eco_timing:' $out/timing_$corner.log
        if awk '$4 < 0 || $6 < 0 { bad = 1 } END { exit !bad }' $out/timing_$corner.txt; then
            missed=1
        fi
    done
    if [ $missed -eq 0 ]; then
        echo "eco round $round: setup and hold met on its own extraction"
        exit 0
    fi

    # The next round starts from this one
    rm -rf $flow/eco_round_$round
    cp -a $out $flow/eco_round_$round
    source_odb=$flow/eco_round_$round/$DESIGN.odb
    parasitics=$extraction/parasitics
done
echo "eco: setup or hold still missed after $rounds rounds; the last round is kept"
exit 0
