#!/bin/bash
# Kept outside the build and CI: the revision B route of run revb-rb11, which runs as it stands at commit 6083af7
# (with flow/revb_eco.tcl and the Makefile of that commit). Revision B's route now runs flow/eco_route.sh and
# flow/revb_final.tcl.
# Allium-RXD revision B detailed route, one router session an attempt
# Usage: flow/revb_route.sh <attempts> <openroad command...>
# FLOW_BUILD names revision B's build folder. A session that stops with DRT-1231 writes $FLOW_BUILD/route_retry.odb
# (flow/revb_route.tcl) and exits; the next session routes that database, so that no router state of the stopped
# attempt carries over. The script fails when the last attempt still writes a retry database.
set -u
attempts=$1
shift
build=$FLOW_BUILD
retry=$build/route_retry.odb
input=$build/eco.odb
rm -f "$retry" "$build/route_retry_in.odb"
for ((attempt = 1; attempt <= attempts; attempt++)); do
    echo "revb route: attempt $attempt of $attempts reads $input"
    env REVB_ROUTE_IN="$input" "$@" flow/revb_route.tcl || exit 1
    if [ ! -f "$retry" ]; then
        exit 0
    fi
    mv "$retry" "$build/route_retry_in.odb"
    input=$build/route_retry_in.odb
done
echo "revb route: DRT-1231 in each of $attempts attempts"
exit 1
