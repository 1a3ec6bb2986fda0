#!/usr/bin/env bash
set -euo pipefail

work=$(realpath -m "$1")
top=$2
netlist=$3
stages=$4

# eqcheck refuses a path through a symbolic link and inputs in its own folder, so it runs
# in the real folder and reads everything from in/ below it.
rm -rf "$work"
mkdir -p "$work/in"
cp -r "$stages" "$work/in/stages"

# REFERENCE
# Libraries under build/ are reached through a symbolic link, which eqcheck refuses.
lib_files=()
libs=()
for lib in $LIB_FILES; do
    lib=$(realpath "$lib")
    lib_files+=("$lib")
    libs+=(--lib "$lib")
done
removed=()
for port in $REMOVED_PORTS; do
    removed+=(--remove-port "$port")
done
gatesyn ref --top "$top" "${libs[@]}" "${removed[@]}" --findings "$work/in/ref.findings" \
    -o "$work/in/ref.v" $RTL_FILES

# An x or an undriven net would need golden_x: dont_care, which this job does not give.
# ALLOWED_FINDINGS lets a kind through where the job can prove it under golden_x: free, as
# an x that no input can select.
kinds=()
for kind in stop x z undriven full_case parallel_case latch; do
    [[ " ${ALLOWED_FINDINGS:-} " == *" $kind "* ]] || kinds+=("$kind")
done
unallowed="^($(IFS='|'; echo "${kinds[*]}")) "
if grep -Eq "$unallowed" "$work/in/ref.findings"; then
    grep -E "$unallowed" "$work/in/ref.findings"
    echo "equivalence: the reference has findings that the job does not allow for"
    exit 1
fi

# NETLIST WITHOUT THE REMOVED PORTS
python3 - "$netlist" "$work/in/netlist.v" <<'EOF'
import os
import re
import sys

header = re.compile(r"(module\s+\S+\s*\()(.*?)(\);)", re.S)
text = open(sys.argv[1]).read()
for port in os.environ["REMOVED_PORTS"].split():
    match = header.search(text)
    ports = [name.strip() for name in match.group(2).split(",")]
    if port not in ports:
        sys.exit(f"equivalence: the netlist has no port {port}")
    ports.remove(port)
    text = text[:match.start(2)] + ",\n    ".join(ports) + text[match.end(2):]
    text, count = re.subn(rf"^(\s*)output(\s+(\[[^\]]+\]\s*)?){re.escape(port)}\s*;",
                          rf"\1wire\2{port};", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"equivalence: no output declaration of {port}")
open(sys.argv[2], "w").write(text)
EOF

# JOB
quoted() {
    local items=() item
    for item in "$@"; do
        items+=("'$item'")
    done
    local IFS=,
    echo "[${items[*]}]"
}
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: $top
verilog_design2_top: $top
liberty_files: $(quoted "${lib_files[@]}")
mode: replace
golden_x: free
coarse_cells: true
clock: $(quoted $CLOCKS)
constants: $CONSTANTS
hints: ['in/stages']
report_json: report.json
log_file: eqcheck.log
threads: ${THREADS:-8}
budget_wall_s: ${WALL_SECONDS:-600}
EOF

# The pulse rule refuses a reference with several clock inputs, so it is dropped there.
# Glitches on clocks and resets then go unchecked.
read -ra clocks <<< "$CLOCKS"
if (( ${#clocks[@]} > 1 )); then
    echo "control_rule: off" >> "$work/job.yaml"
fi

cd "$work"
eqcheck --config job.yaml
