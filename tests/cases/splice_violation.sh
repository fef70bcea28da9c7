#!/bin/sh
# Splice case: the router reports a violation of a changed net
# expect splice: 1 router violations of changed nets
# Usage: splice_violation.sh ROUTER_REPORT OUT_REPORT
cp "$1" "$2"
printf 'violation type: Short\n\tsrcs: net:eco_read_0 net:VSS\n\tbbox = (73.1640, 69.0840) - (73.1880, 69.1080) on Layer M5\n' >> "$2"
tail -3 "$2"
