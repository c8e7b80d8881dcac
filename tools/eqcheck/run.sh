#!/usr/bin/env bash
# Proves a synthesized hga_tile netlist equal to the RTL with eqcheck.
# Usage: tools/eqcheck/run.sh NETLIST STAGES_DIR WORK_DIR [LANES] [RTL_DIR]
set -euo pipefail

netlist=$1
stages=$2
work=$3
lanes=${4:-32}
rtl=${5:-rtl}
here=$(cd "$(dirname "$0")" && pwd)

# Libraries of the synthesis, macros last
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in LVT SLVT; do
    libs+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
    libs+=("$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz")
    libs+=("$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz")
    libs+=("$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz")
    libs+=("$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz")
done
for macro in fakeram_256x64 fakeram7_64x256 fakeram7_256x32; do
    libs+=("$lib_dir/$macro.lib")
done

# eqcheck refuses a path through a link and inputs in its own folder
mkdir -p "$work"
work=$(cd "$work" && pwd -P)
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# Reference from the RTL, without the scan outputs that layout rewires
sources=("$rtl/hga_pkg.sv")
for file in "$rtl"/*.sv; do
    [ "$(basename "$file")" = hga_pkg.sv ] || sources+=("$file")
done
lib_words=()
for lib in "${libs[@]}"; do
    lib_words+=(--lib "$lib")
done
gatesyn ref --top hga_tile "${lib_words[@]}" -G "LANES=$lanes" --remove-port scan_out --threads 4 \
    -o "$work/in/ref.v" --findings "$work/in/findings.txt" "${sources[@]}"

# Netlist copy with scan_out as an inner wire, as in the reference
perl -0pe 's/^(module hga_tile\s*\((?:(?!\);).)*?)\bscan_out\s*,\s*/$1/ms; s/^(module hga_tile\s*\((?:(?!\);).)*?),\s*scan_out\s*\)/$1)/ms; s/^\s*output \[8:0\] scan_out;/  wire [8:0] scan_out;/m' \
    "$netlist" > "$work/in/hga_tile.v"
grep -q "^  wire \[8:0\] scan_out;" "$work/in/hga_tile.v"
cp -r "$stages" "$work/in/stages"

# Job. Where the RTL leaves a value open (an x), any netlist value must pass there.
golden_x=free
if grep -qE "^(x|undriven|full_case|parallel_case) " "$work/in/findings.txt"; then
    golden_x=dont_care
fi
liberty=$(printf "'%s', " "${libs[@]}")
sed -e "s|@LIBERTY@|${liberty%, }|" -e "s|@GOLDEN_X@|$golden_x|" "$here/job.yaml.in" > "$work/job.yaml"

# Keys that the hints ask for, such as clock_gates: as_enables behind inferred gates
if [ -f "$stages/hints.lec" ]; then
    sed -n 's/^# the job needs \([a-z_]*: [a-z_]*\)$/\1/p' "$stages/hints.lec" >> "$work/job.yaml"
fi

# Only exit 0 is a pass
cd "$work"
start=$(date +%s)
status=0
eqcheck --config job.yaml || status=$?
echo "eqcheck exit $status after $(( $(date +%s) - start )) s"
exit "$status"
