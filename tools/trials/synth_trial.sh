#!/bin/bash
# Trial synthesis of the RTL of a commit or a folder, for investigations of the netlist size
#
#   tools/trials/synth_trial.sh OUT SOURCE SDC [DEFINE]
#
# OUT is a new folder (emptied first). SOURCE is a commit, whose rtl/ files the design description lists, or a folder
# holding rtl/ with those files. SDC is a constraints file. DEFINE sets the size (LQ_ENTRIES_PER_THREAD=96 by default).
# SYNTH_OPTS adds options to the build command (for example "-seed 1", "-profile", "-effort high" or
# "-dump blast=FILE.gates.v"), and PRE_TCL names a Tcl file that runs before the RTL is read. The last note of the
# run, with cells, registers and area, is printed; reports go to OUT/reports and the log to OUT/logs/1_synth.log.
set -euo pipefail
out=$(realpath -m "$1"); source=$2; sdc=$(realpath "$3"); define=${4:-LQ_ENTRIES_PER_THREAD=96}
root=$(git rev-parse --show-toplevel)
rm -rf "$out"; mkdir -p "$out/src" "$out/logs"
cd "$root"
files=$(python3 -c "import json; print(' '.join(json.load(open('design_96.json'))['files']))")
rtl=""
for f in $files; do
  if [ -d "$source" ]; then cp "$source/$f" "$out/src/$(basename "$f")"; else git show "$source:$f" > "$out/src/$(basename "$f")"; fi
  rtl="$rtl $out/src/$(basename "$f")"
done
kit=/opt/orfs/flow/platforms/asap7/lib/NLDM
libs=""
for vt in RVT LVT; do
  for lib in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
             SEQ_${vt}_SS_nldm_220123.lib SIMPLE_${vt}_SS_nldm_211120.lib.gz; do
    libs="$libs $kit/asap7sc7p5t_$lib"
  done
done
libs="$libs $kit/fakeregfile_32x46.lib"
status=0
SYNTH_TOP=ibaneta_lq SYNTH_OUT_DIR="$out" SYNTH_THREADS=${THREADS:-4} SYNTH_LIBS="$libs" SYNTH_RTL="$rtl" SYNTH_SDC="$sdc" \
  SYNTH_DEFINES="$define" SYNTH_PARAMETERS="" SYNTH_OPTS="${SYNTH_OPTS:-}" PRE_TCL="${PRE_TCL:-}" \
  gatesyn tools/trials/synth_trial.tcl > "$out/logs/1_synth.log" 2>&1 || status=$?
grep -F "[FLOW-040]" "$out/logs/1_synth.log" | tail -1 || { echo "synth_trial: no result note in $out/logs/1_synth.log"; status=1; }
exit $status
