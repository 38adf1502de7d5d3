#!/bin/sh
# ----------------------------------------------------------------------------
# prove_mutant.sh : eqcheck of a unit against one of its mutants
# ----------------------------------------------------------------------------
set -eu

# Exit 0 equivalent, 1 a difference, 2 no answer, 3 the check could not run
trap 'echo "EQUIVALENCE $PROOF_TOP could not run"; exit 3' EXIT

tools=$(dirname "$(realpath "$0")")
threads=${THREADS:-4}
budget=${PROOF_BUDGET_S:-200}

# eqcheck refuses paths through links and inputs beside its job
mkdir -p "$1"
work=$(realpath "$1")
rm -rf "$work"
mkdir -p "$work/in/lib"

# Libraries of the instantiated cells, unpacked
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=""
options=""
for kind in SIMPLE_RVT_SS_nldm_211120 INVBUF_RVT_SS_nldm_220122 AO_RVT_SS_nldm_211120 OA_RVT_SS_nldm_211120; do
    gzip -dc "$nldm/asap7sc7p5t_$kind.lib.gz" > "$work/in/lib/$kind.lib"
    libs="$libs'in/lib/$kind.lib', "
    options="$options --lib $work/in/lib/$kind.lib"
done
cp "$nldm/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" "$work/in/lib/SEQ_RVT.lib"
libs="$libs'in/lib/SEQ_RVT.lib'"
options="$options --lib $work/in/lib/SEQ_RVT.lib"

# Reference from the original RTL, netlist from the mutant
# A register that no reset sets keeps an unknown start in the netlist, as in
# the reference, so that both start alike under unset_registers: coupled.
gatesyn ref --top "$PROOF_TOP" $options -o "$work/in/golden.v" $PROOF_GOLDEN > "$work/reference.log" 2>&1
gatesyn --top "$PROOF_TOP" $options --keep-power-up --threads "$threads" -o "$work/in/candidate.v" \
    $PROOF_CANDIDATE > "$work/synthesis.log" 2>&1

sed -e "s|@TOP@|$PROOF_TOP|g" -e "s|@LIBS@|$libs|" -e "s|@THREADS@|$threads|" -e "s|@BUDGET@|$budget|" \
    "$tools/mutant_job.yaml" > "$work/job.yaml"

trap - EXIT
cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
case $status in
    0) echo "EQUIVALENCE $PROOF_TOP equivalent"; exit 0 ;;
    1) echo "EQUIVALENCE $PROOF_TOP differs, waves in $work/difference.vcd"; exit 1 ;;
    2) echo "EQUIVALENCE $PROOF_TOP undecided"; exit 2 ;;
    *) echo "EQUIVALENCE $PROOF_TOP could not run (exit $status)"; exit 3 ;;
esac
