#!/bin/sh
# Splice case: the router's DEF comes back with one changed net unrouted
# expect splice: eco_read_0 was not routed
# Usage: splice_net_unrouted.sh ROUTED_DEF OUT_DEF
awk '
  /^    - / { skip = ($2 == "eco_read_0") }
  skip && /\+ ROUTED/ { sub(/ *\+ ROUTED.*/, " ;"); print; dropping = 1; next }
  dropping && skip { next }
  { dropping = 0; print }
' "$1" > "$2"
grep -A1 '^    - eco_read_0 ' "$2" | head -2
