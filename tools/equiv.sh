#!/usr/bin/env bash
# Equivalence check against the RTL
set -uo pipefail

# netlist, check folder, and "different" for a case that must differ
netlist=$1
folder=$2
expect=${3:-equal}
top=loggia_mdi
stages=${EQUIV_STAGES:?EQUIV_STAGES is not set}
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# Slow corner libraries of synthesis, SRAM views last
libs=()
for vt in LVT RVT SLVT; do
  for group in INVBUF_${vt}_SS_nldm_220122.lib.gz AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
               SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib; do
    libs+=("$lib_dir/asap7sc7p5t_$group")
  done
done
libs+=("$lib_dir/fakeram_256x64.lib" "$lib_dir/fakeram7_64x256.lib")

fail() {
  echo "FAIL equiv: $*"
  exit 1
}

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$folder/in" || fail "cannot make $folder"
work=$(realpath "$folder")
[ -d "$stages" ] || fail "no synthesis stages in $stages"
stages=$(realpath "$stages")
rm -f "$work"/in/* "$work/report.json" "$work/check.log"

# Write the reference, the SRAMs as boxes and without the scan outputs,
# which it ties low
echo "writing the reference"
lib_options=()
for lib in "${libs[@]}"; do
  lib_options+=(--lib "$lib")
done
gatesyn ref --top $top "${lib_options[@]}" --blackbox fakeram_256x64 --blackbox fakeram7_64x256 \
  --remove-port scan_out --findings "$work/in/findings.txt" -o "$work/in/ref.v" $RTL_FILES \
  > "$work/ref.log" 2>&1 || { tail -5 "$work/ref.log"; fail "no reference written, see $work/ref.log"; }

# Copy the netlist without the scan outputs. After port buffering they
# are driven by buffers, whose outputs are left open.
echo "copying $netlist without scan_out"
sed -e '/^ *scan_out,$/d' -e '/^ *output \[15:0\] scan_out;$/d' -e '/^ *assign scan_out\[[0-9]*\] = [^;]*;$/d' \
  -e 's/\.\([A-Z][A-Z0-9]*\)(scan_out\[[0-9]*\])/.\1()/' \
  "$netlist" > "$work/in/net.v" || fail "cannot copy $netlist"
if grep -q 'scan_out' "$work/in/net.v"; then
  fail "scan_out is still in $work/in/net.v"
fi

# Give each spare register that a fix used the name that synthesis gave
# the RTL register it implements, so that the two are paired: EQUIV_RENAME
# lists INSTANCE REGISTER, one pair a line
if [ -n "${EQUIV_RENAME:-}" ]; then
  [ -f "$EQUIV_RENAME" ] || fail "no register list $EQUIV_RENAME"
  while read -r instance register; do
    synthesized=$(grep -o "\\\\$register\\\$[A-Za-z0-9_]*" "${stages%_stages}.v" | head -1)
    [ -n "$synthesized" ] || fail "synthesis has no register $register"
    grep -q " $instance (" "$work/in/net.v" || fail "the netlist has no instance $instance"
    sed -i "s/ $instance (/ $(printf '%s' "$synthesized" | sed 's/[\\$]/\\&/g')  (/" "$work/in/net.v"
    echo "paired $instance with $synthesized"
  done < "$EQUIV_RENAME"
fi

# Fill in the job
liberty=$(printf "'%s', " "${libs[@]}")
sed -e "s|@TOP@|$top|g" -e "s|@LIBERTY@|${liberty%, }|" -e "s|@STAGES@|$stages|" \
  tools/equiv_job.yaml > "$work/job.yaml"

# Run the check; only exit 0 is a proof
echo "checking in $work"
start=$(date +%s)
(cd "$work" && eqcheck --config job.yaml > run.log 2>&1)
status=$?
seconds=$(( $(date +%s) - start ))
grep -E 'Verdict|Found difference|diagnosis' "$work/run.log" | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] /  /' | cut -c1-400
case $status in
  0) result="equal" ; text="equal to the RTL (exit 0)" ;;
  1) result="different" ; text="not equal to the RTL (exit 1)" ;;
  2) result="unknown" ; text="no answer (exit 2), which counts as a failure" ;;
  *) result="unknown" ; text="the check could not run (exit $status), see $work/run.log" ;;
esac
echo "$netlist: $text, in $seconds s"

if [ "$result" = "$expect" ]; then
  echo "PASS equiv: $result as expected"
  exit 0
fi
fail "expected $expect, got $result"
