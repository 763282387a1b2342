#!/usr/bin/env bash
# Equivalence of a netlist with the ECO's patched RTL

set -euo pipefail
netlist=$1
work_dir=$2
hints=${3:-}
: "${SYNTH_LIBS:?}" "${RTL_FILES:?}" "${RTL_DEFINES:?}"
: "${SYNTH:=gatesyn}" "${EQ:=eqcheck}" "${EQ_BUDGET_S:=3600}" "${EQ_THREADS:=4}"
tools_dir=$(cd "$(dirname "$0")" && pwd)

# Work in the real folder, with the inputs one folder below, since eqcheck refuses links
mkdir -p "$work_dir"
work_dir=$(realpath "$work_dir")
rm -rf "$work_dir/in" "$work_dir/passed"
mkdir -p "$work_dir/in"

# Write the reference without the scan outputs, with the configuration's defines
echo "equiv: writing the reference from the RTL with $RTL_DEFINES"
lib_flags=()
for lib in $SYNTH_LIBS; do
    lib_flags+=(--lib "$lib")
done
define_flags=()
for define in $RTL_DEFINES; do
    define_flags+=(-D "$define")
done
"$SYNTH" ref --top haiphong_mpt "${lib_flags[@]}" "${define_flags[@]}" --remove-port scan_out \
    --findings "$work_dir/in/reference.findings" -o "$work_dir/in/reference.v" $RTL_FILES

# Show the findings that bear on x
awk '$1 ~ /^(x|z|undriven|full_case|parallel_case|latch|stop)$/' "$work_dir/in/reference.findings"

# Copy the netlist with scan_out turned into a wire
echo "equiv: copying $netlist without scan_out"
sed -E -e '0,/\);/ { s/\<scan_out, *//; s/, *scan_out\)/)/ }' \
    -e 's/^( *)output +(\[15:0\] +)?scan_out *;/\1wire \2scan_out;/' \
    "$netlist" > "$work_dir/in/netlist.v"
if grep -qE '^ *output .*\<scan_out\>' "$work_dir/in/netlist.v"; then
    echo "equiv: scan_out is still an output of the copy" >&2
    exit 5
fi

# Write the job
liberty=$(printf "'%s', " $SYNTH_LIBS)
sed -e "s|@LIBERTY@|${liberty%, }|" -e "s|@BUDGET@|$EQ_BUDGET_S|" -e "s|@THREADS@|$EQ_THREADS|" \
    "$tools_dir/equiv_eco.yaml.in" > "$work_dir/job.yaml"
if [ -n "$hints" ]; then
    cp -r "$hints" "$work_dir/in/hints"
    echo "hints: ['in/hints']" >> "$work_dir/job.yaml"
fi

# Run the check; only exit 0 passes
echo "equiv: proving $netlist against the RTL"
cd "$work_dir"
status=0
"$EQ" --config job.yaml || status=$?
if [ "$status" -ne 0 ]; then
    echo "equiv: FAILED with exit $status (1 not equivalent, 2 no answer, 3 to 5 refused or not run)" >&2
    exit 1
fi
touch passed
echo "equiv: passed"
