#!/usr/bin/env bash
# Equivalence of the placed, scan-stitched netlist with the RTL: run.sh DATABASE WORK_DIR
set -euo pipefail

database=$1
mkdir -p "$2"
# eqcheck refuses paths through a symbolic link and inputs in its own folder
work=$(readlink -f "$2")
rm -rf "$work"/ref "$work"/net "$work"/stages "$work"/report.json "$work"/eqcheck.log
mkdir -p "$work"/ref "$work"/net

kit=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in $SYNTH_VT SLVT; do
    for part in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
                SEQ_${vt}_SS_nldm_220123.lib SIMPLE_${vt}_SS_nldm_211120.lib.gz; do
        libs+=("$kit/asap7sc7p5t_$part")
    done
done
for master in $MACRO_MASTERS; do
    libs+=("$kit/$master.lib")
done
# SLVT may come in through the layout's repairs, so its cells are known here in any case
mapfile -t libs < <(printf '%s\n' "${libs[@]}" | awk '!seen[$0]++')

# Placed netlist, and a copy without the scan outputs
NETLIST_DB=$database NETLIST_OUT=$work/net/full.v \
    laypnr -threads "$THREADS" -exit tools/eqcheck/netlist.tcl > "$work"/netlist.log 2>&1
python3 - "$work"/net/full.v "$work"/net/placed.v <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
head_end = text.index(");")
head = text[:head_end]
head = re.sub(r",\s*scan_out\b", "", head)
head = re.sub(r"\bscan_out\s*,\s*", "", head)
body = re.sub(r"(?m)^(\s*)output\s+(\[\d+:\d+\]\s+)?scan_out\s*;", r"\1wire \2scan_out;", text[head_end:])
open(sys.argv[2], "w").write(head + body)
EOF

# Reference from the RTL, scan outputs removed likewise
lib_words=()
for lib in "${libs[@]}"; do
    lib_words+=(--lib "$lib")
done
gatesyn ref --top "$TOP" "${lib_words[@]}" -G EXPANSION_ENTRIES="$EXPANSION_ENTRIES" \
    --remove-port scan_out --threads "$THREADS" \
    -o "$work"/ref/ref.v --findings "$work"/ref/findings.txt $RTL > "$work"/ref.log 2>&1

cp -r "$SYNTH_DIR"/stages "$work"/stages
liberty=$(printf "'%s', " "${libs[@]}")
sed -e "s|@TOP@|$TOP|g" -e "s|@LIBERTY@|${liberty%, }|" -e "s|@THREADS@|$THREADS|" \
    tools/eqcheck/job.yaml > "$work"/job.yaml

cd "$work"
echo "eqcheck: netlist from $database, reference findings:" $(awk '$1 !~ /^(wire|memory|module|file|box)$/' "$work"/ref/findings.txt)
eqcheck --config job.yaml
