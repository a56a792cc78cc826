#!/bin/bash
# Proves a flat netlist of slc equal to the RTL. Arguments: netlist, work folder, stages folder of its synthesis,
# QUEUE_DEPTH (or "default"), thread count, then the RTL files. Exit 0 only for a proof.
set -euo pipefail
netlist=$1 folder=$2 stages=$3 depth=$4 threads=$5
shift 5

platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
libs=("$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for macro in 512x64 512x16 256x48 256x16; do
  libs+=("$sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_slow_1p08V_125C.lib")
done

# REFERENCE AND CANDIDATE
# Both lose their scan outputs. The checker refuses links and inputs in its own folder, so it runs in the real
# folder with the inputs one level below.
rm -rf "$folder"
mkdir -p "$folder/in"
folder=$(cd "$folder" && pwd -P)
parameter=()
if [ "$depth" != default ]; then parameter=(-G "QUEUE_DEPTH=$depth"); fi
gatesyn ref --top slc "${parameter[@]}" $(printf -- '--lib %s ' "${libs[@]}") --remove-port scan_out \
  --threads "$threads" -o "$folder/in/ref.v" "$@" > "$folder/ref.log" 2>&1 || { tail -20 "$folder/ref.log"; exit 1; }
python3 scripts/remove_ports.py "$netlist" "$folder/in/net.v" scan_out
cp -r "$stages" "$folder/in/stages"
listed=$(printf "'%s', " "${libs[@]}")
sed -e "s|@LIBS@|${listed%, }|" -e "s|@THREADS@|$threads|" tools/eqcheck.yaml > "$folder/job.yaml"

# PROOF
cd "$folder"
status=0
eqcheck --config job.yaml > check.log 2>&1 || status=$?
grep "Verdict" check.log || tail -5 check.log
if [ "$status" -ne 0 ]; then
  echo "equivalence: exit $status, not proved"
  exit 1
fi
