#!/bin/sh
# ============================================================================
# equiv.sh : prove one level's netlist equal to its RTL
# ============================================================================

set -e

# Level, netlist, job name, and "scan" for a netlist with stitched chains.
# The environment gives LIBS_SS, EQUIV_FILES, EQUIV_CLOCKS and
# EQUIV_BLACKBOXES.
level=$1
netlist=$2
name=$3
scan=$4

# The checker refuses a path through a link and inputs in its working
# folder, so it runs in the real folder of the netlist, with the inputs one
# below.
work=$(realpath "$(dirname "$netlist")")
mkdir -p "$work/equiv"

lib_flags=""
lib_list=""
for lib in $LIBS_SS; do
    lib_flags="$lib_flags --lib $lib"
    lib_list="$lib_list'$lib', "
done

# Reference
boxes=""
for module in $EQUIV_BLACKBOXES; do
    boxes="$boxes --blackbox $module"
done
remove=""
if [ "$scan" = "scan" ]; then
    remove="--remove-port scan_out"
fi
gatesyn ref --top "$level" $lib_flags $boxes $remove -I rtl \
    -o "$work/equiv/$name.ref.v" --findings "$work/equiv/$name.findings" $EQUIV_FILES \
    > "$work/equiv/$name.ref.log" 2>&1

# Candidate. The RTL ties the scan outputs low, so with chains stitched they
# become plain wires in the candidate and leave the reference, and scan_en
# is held low.
if [ "$scan" = "scan" ]; then
    python3 - "$netlist" "$work/equiv/$name.net.v" "$level" <<'EOF'
import re, sys
source, target, top = sys.argv[1:4]
text = open(source).read()
head = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in head.group(1).split(",") if port.strip() != "scan_out"]
text = text[:head.start(1)] + ", ".join(ports) + text[head.end(1):]
text = re.sub(r"\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;", r"wire \1scan_out;", text, count=1)
open(target, "w").write(text)
EOF
    constants="constants: {scan_en: 0}"
else
    cp "$netlist" "$work/equiv/$name.net.v"
    constants=""
fi

# Job. With more than one clock the pulse guard is off, so glitches and
# crossings stay unchecked here.
clock_list=""
for clock in $EQUIV_CLOCKS; do
    clock_list="$clock_list'$clock', "
done
control=""
if [ $(echo $EQUIV_CLOCKS | wc -w) -gt 1 ]; then
    control="control_rule: off"
fi

rm -rf "$work/equiv/$name.stages"
cp -r "$work/synth_stages" "$work/equiv/$name.stages"
cat > "$work/equiv/$name.yaml" <<EOF
input_paths:
  - ['equiv/$name.ref.v', 'equiv/$name.ref.v.boxes']
  - ['equiv/$name.net.v', 'equiv/$name.ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: [${clock_list%, }]
hints: ['equiv/$name.stages']
ignored_cells: ['TAPCELL*']
budget_wall_s: 1800
threads: $THREADS
report_json: 'equiv/$name.json'
$constants
$control
EOF

cd "$work"
eqcheck --config "equiv/$name.yaml" > "equiv/$name.log" 2>&1 || {
    status=$?
    grep -i "verdict" "equiv/$name.log" | tail -3
    exit $status
}
grep -i "verdict" "equiv/$name.log" | tail -1
