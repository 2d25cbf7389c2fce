#!/bin/bash
# Allium-RXD detailed route of a routed database's changed nets, one router session an attempt
# Usage: flow/eco_route.sh <attempts> <openroad command...>
# ECO_ROUTE_IN names the database to route and ECO_ROUTE_OUT the routed one. A session that stops with DRT-1231
# writes $ECO_ROUTE_OUT.retry.odb (flow/eco_route.tcl) and exits; the next session routes that database, so that
# no router state of the stopped attempt carries over. The script fails when the last attempt still writes a retry
# database.
set -u
attempts=$1
shift
retry=$ECO_ROUTE_OUT.retry.odb
input=$ECO_ROUTE_IN
rm -f "$retry" "$ECO_ROUTE_OUT.retry_in.odb" "$ECO_ROUTE_OUT"
for ((attempt = 1; attempt <= attempts; attempt++)); do
    echo "eco route: attempt $attempt of $attempts reads $input"
    env ECO_ROUTE_SESSION_IN="$input" "$@" flow/eco_route.tcl || exit 1
    if [ ! -f "$retry" ]; then
        if [ ! -f "$ECO_ROUTE_OUT" ]; then
            echo "eco route: attempt $attempt wrote neither $ECO_ROUTE_OUT nor a retry database"
            exit 1
        fi
        rm -f "$ECO_ROUTE_OUT.retry_in.odb"
        exit 0
    fi
    mv "$retry" "$ECO_ROUTE_OUT.retry_in.odb"
    input=$ECO_ROUTE_OUT.retry_in.odb
done
echo "eco route: DRT-1231 in each of $attempts attempts"
exit 1
