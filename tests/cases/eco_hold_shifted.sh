#!/bin/sh
# ECO hold case: the first func endpoint of the ECO report reads 3 ps better
# expect eco_hold: func \S+: ECO [-+0-9.]+ ps, sign-off [-+0-9.]+ ps, difference \+[0-9.]+ ps
# Usage: eco_hold_shifted.sh ECO_REPORT SHIFTED_REPORT
awk '
  !done && /^worst hold func / {
    value = $NF == "ps" ? $(NF - 1) : $NF
    sub(/ -?[0-9.]+ ps$/, sprintf(" %.2f ps", value + 3.0))
    done = 1
  }
  { print }
  END { if (!done) exit 1 }' "$1" > "$2" || { echo "no func hold line in $1"; exit 1; }
echo "shifted the first func hold endpoint of $1 by +3 ps into $2"
