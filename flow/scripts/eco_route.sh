#!/bin/bash
# Route step of one ECO round: kept-wire tries, then full reroutes
#
# usage: eco_route.sh BUILD_DIR ECO_NAME ECO_FROM THREADS
set -eo pipefail

build=$1
name=$2
from=$3
threads=$4

# A kept-wire try that stops on a pin without an access point (DRT-1231)
# gives the pin's net up: its wires go on the next try. After this many
# tries every signal net is routed again on its guides, and should that fail,
# from fresh global routes. A kept-wire try takes 20 to 25 minutes on this
# block before it stops, and a routing on the guides about as long as the
# route stage. One try is made: a second try stopped too in the first
# rounds of the port repair run and the tree repair run (it ended in the
# fifth closure run), and the routing on the guides does not depend on the
# tries, since it routes every signal net again from the round's repaired
# database.
kept_tries=1

drop=$build/${name}_route_drop.txt
rm -f "$build/${name}"_route_*.log
: > "$drop"

route() {
    ECO_STEP=route ECO_ROUTE_SCOPE=$1 ECO_ROUTE_TRY=$2 ECO_ROUTE_DROP=$drop ECO_FROM=$from ECO_NAME=$name \
        openroad -threads "$threads" -exit -no_init -log "$3" flow/rpe/eco.tcl > /dev/null
}

for try in $(seq 1 $kept_tries); do
    log=$build/${name}_route_kept$try.log
    if route kept "$try" "$log"; then
        exit 0
    fi
    pins=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*$/\1/p' "$log")
    if [ -z "$pins" ]; then
        tail -20 "$log"
        exit 1
    fi
    echo "kept-wire try $try stopped on DRT-1231 at: $pins"
    echo "$pins" >> "$drop"
done

log=$build/${name}_route_guides.log
if route guides 0 "$log"; then
    exit 0
fi
echo "routing on the guides failed:"
tail -5 "$log"

log=$build/${name}_route_all.log
route all 0 "$log" || { tail -20 "$log"; exit 1; }
