#!/bin/sh
# Equivalence of a netlist against the RTL

set -eu
netlist=$1
stages=$2
work=$3
columns=$4
rtl=$(realpath "$5")
root=$(pwd)
ref=$PDK_ROOT/ihp-sg13g2/libs.ref

# Lay out the inputs one folder below a real working folder
echo "eqcheck: preparing $work"
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log" "$work/result"
mkdir -p "$work/in"
cp "$ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib" "$work/in/"
cp "$ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib" "$work/in/"
cp "$ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib" "$work/in/"
cp -r "$stages" "$work/in/st"
cp "$root/tools/eqcheck.yaml" "$work/job.yaml"
if [ -n "${EQCHECK_THREADS:-}" ]; then
    sed -i "s/^threads: .*/threads: $EQCHECK_THREADS/" "$work/job.yaml"
fi

# Write the reference without the scan outputs, which the chains drive only after stitching
echo "eqcheck: writing the reference from $rtl at ENGINE_COLUMNS=$columns"
gatesyn ref --top trigger_summary -G "ENGINE_COLUMNS=$columns" \
    --lib "$ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib" \
    --lib "$ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib" \
    --lib "$ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib" \
    --remove-port scan_out --findings "$work/in/findings.txt" \
    -o "$work/in/ref.v" $(ls "$rtl"/*.sv | sort)

# Copy the netlist without the scan outputs
python3 "$root/tools/remove_port.py" "$netlist" "$work/in/net.v" scan_out

# Prove, timing the run
echo "eqcheck: proving $netlist"
cd "$work"
start=$(date +%s)
status=0
eqcheck --config job.yaml || status=$?
end=$(date +%s)
echo "exit $status, $((end - start)) s" > result
echo "eqcheck: exit $status after $((end - start)) s"
exit $status
