#!/bin/bash
set -euo pipefail
if [ $# -ne 2 ]; then
    echo "usage: tools/equivalence.sh NETLIST FOLDER" >&2
    exit 2
fi
netlist=$1
folder=$(mkdir -p "$2" && readlink -f "$2")
threads=${THREADS:-8}

# The prover refuses paths through links and inputs in its working folder, so it runs in the
# real folder with its inputs one below.
rm -rf "$folder/in"
mkdir -p "$folder/in"
# Spare flip-flops that a metal-only change took carry the names of the registers that they
# hold, so that the prover pairs them through the synthesis stages like the others.
python3 scripts/name_spare_registers.py "$netlist" "$SYNTH_NETLIST" "$folder/in/netlist.v" > "$folder/names.log"
cp -r "$SYNTH_STAGES" "$folder/in/stages"
libs=()
for lib in $KIT_SLOW_LIBS; do
    libs+=(--lib "$lib")
done
defines=()
for define in ${DESIGN_DEFINES:-}; do
    defines+=(-D "$define")
done
gatesyn ref --top "$DESIGN_TOP" "${libs[@]}" "${defines[@]}" --threads "$threads" -o "$folder/in/ref.v" $DESIGN_FILES \
    > "$folder/ref.log" 2>&1

liberty=$(printf "'%s', " $KIT_SLOW_LIBS)
cat > "$folder/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN_TOP'
verilog_design2_top: '$DESIGN_TOP'
liberty_files: [${liberty%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_ramp', 'clk_fabric']
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
hints: ['in/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
budget_wall_s: 1800
threads: $threads
JOB
cd "$folder"
eqcheck --config job.yaml
