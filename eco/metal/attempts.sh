#!/bin/sh
# Runs the metal-only change (the command given) until it lands: an attempt that ends with exit
# code 3 left routing markers at spare cells that the router could not reach past the held wiring,
# and named them in $METAL_EXCLUDED; the next attempt chooses its spares without them.
set -u
attempts=4
METAL_EXCLUDED=$FLOW_OUT/metal_excluded.txt
export METAL_EXCLUDED
: > "$METAL_EXCLUDED"
attempt=1
while :; do
    echo "attempt $attempt of $attempts, spare cells left out: $(tr '\n' ' ' < "$METAL_EXCLUDED")"
    "$@"
    status=$?
    [ "$status" -eq 3 ] || exit "$status"
    if [ "$attempt" -ge "$attempts" ]; then
        echo "the router left markers in each of $attempts attempts"
        exit 1
    fi
    attempt=$((attempt + 1))
done
