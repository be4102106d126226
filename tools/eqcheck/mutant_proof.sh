#!/usr/bin/env bash
# ====================================================================
# mutant_proof.sh
# Sequential proof of one RTL mutant against the design
# ====================================================================
#
# mutant_proof.sh WORK_DIR CASE CASE_FILE RTL_FILE...
# Exit 0 proved equal, 1 a difference was found, 2 no answer, 3 and up
# the proof could not run.

set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd -P)
work=$1
case_name=$2
case_file=$3
shift 3
rtl=("$@")

: "${EQUIV_LIBS:?Liberty files not given}"
wall=${MUTANT_WALL_S:-600}
check_wall=${MUTANT_CHECK_WALL_S:-1800}
provers=${MUTANT_PROVERS:-equiv model}
reset_cycles=8

say() { echo "mutant_proof: $case_name: $*"; }

# ====================================================================
# Mutant copy of the RTL
# ====================================================================

read -r _ expect file line reset boxes cuts edit < <(awk -v name="$case_name" '$1 == name' "$case_file")
[ -n "${edit:-}" ] || { say "no such case in $case_file" >&2; exit 3; }
[ "$boxes" = "-" ] && boxes=""
[ "$cuts" = "-" ] && cuts=""
case $reset in
  any) core_reset_cycles=1 ;;
  [1-9]) core_reset_cycles=$reset ;;
  *) say "reset '$reset' is neither 'any' nor a cycle count" >&2; exit 3 ;;
esac

source_file=""
for path in "${rtl[@]}"; do
  [ -f "$path" ] || { say "$path not found" >&2; exit 5; }
  case $path in */"$file") source_file=$path ;; esac
done
[ -n "$source_file" ] || { say "$file is not in the design list" >&2; exit 3; }

# The tools refuse linked paths, so the folder is resolved first
mkdir -p "$work"
work=$(realpath "$work")
cd "$work"
rm -rf rtl in model *.log job.yaml report.json verdict.txt
mkdir -p rtl in model
cp "${rtl[@]}" rtl/
mutant=rtl/$(basename "$file")

sed -i "${line}{${edit}}" "$mutant"
diff "$source_file" "$mutant" > edit.diff
hunks=$(grep -Ec '^[0-9]' edit.diff)
if [ "$hunks" -ne 1 ] || ! grep -Eq "^${line}[cd][0-9]+$" edit.diff || [ "$(grep -c '^<' edit.diff)" -ne 1 ]; then
  say "the edit '$edit' did not change line $line of $file alone" >&2
  cat edit.diff >&2
  exit 3
fi
say "$file line $line edited, rst_n pulses of $reset cycles, boxes ${boxes:-none}, cuts ${cuts:-none}, expect $expect"
cat edit.diff

base_files=("${rtl[@]}")
mutant_files=()
for path in "${rtl[@]}"; do mutant_files+=("rtl/$(basename "$path")"); done

lib_args=()
liberty=()
for lib in $EQUIV_LIBS; do
  [ -f "$lib" ] || { say "$lib not found" >&2; exit 5; }
  lib_args+=(--lib "$(realpath "$lib")")
  liberty+=("'$(realpath "$lib")'")
done

# A case may box further modules and cut registers of its own
box_args=()
for module in ${MUTANT_BOXES:-} ${boxes//,/ }; do box_args+=(--blackbox "$module"); done

# ====================================================================
# Equivalence tool: synthesized mutant against the RTL
# ====================================================================

equiv_proof() {
  local wrapper=$here/iseo_equiv_top.sv

  gatesyn ref --threads 3 --top iseo_equiv_top -G CORE_RESET_CYCLES=$core_reset_cycles \
    "${lib_args[@]}" "${box_args[@]}" --boxes-by-parameters \
    --findings in/ref.findings -o in/ref.v "${base_files[@]}" "$wrapper" > ref.log 2>&1 \
    || { tail -20 ref.log; say "reference not written" >&2; return 4; }

  # Registers keep their polarity and stay apart, and no power-up value
  # is assumed, so that the netlist holds the mutant as written.
  gatesyn --top iseo_equiv_top -G CORE_RESET_CYCLES=$core_reset_cycles \
    "${lib_args[@]}" "${box_args[@]}" --boxes-by-parameters \
    --threads 3 --same-polarity --registers keep --unreset \
    --dont-use 'sg13g2_lgcp_1' --dont-use 'sg13g2_sdf*' --dont-use 'sg13g2_dlygate4sd*' \
    --dont-use 'sg13g2_ebufn_*' --dont-use 'sg13g2_einvn_*' --dont-use 'sg13g2_sighold' \
    --stages in/stages -o in/net.v "${mutant_files[@]}" "$wrapper" > synth.log 2>&1 \
    || { tail -20 synth.log; say "mutant not synthesized" >&2; return 4; }
  grep 'FLOW-040' synth.log

  sed -e "s|@LIBERTY@|$(IFS=,; echo "${liberty[*]}")|" \
      -e "s|@RESET_CYCLES@|$reset_cycles|" \
      -e "s|@WALL@|$wall|" \
      "$here/mutant_job.yaml.in" > job.yaml

  local status=0
  local start=$SECONDS
  timeout $((wall + 300)) eqcheck --config job.yaml > equiv.log 2>&1 || status=$?
  grep -E 'Verdict|Found difference for' equiv.log || tail -5 equiv.log
  say "equivalence tool exit $status after $((SECONDS - start)) s"
  return $status
}

# ====================================================================
# Model checker: miter of the two RTL copies
# ====================================================================

# aclk and every clock gate rise only with clk, so their registers move
# onto clk with enables and one step of the model is one clk cycle. Boxes
# are compared at their pins and their outputs are free, alike in both.
model_proof() {
  local side
  for side in base mutant; do
    local files=("${base_files[@]}")
    [ $side = mutant ] && files=("${mutant_files[@]}")
    gatesyn ref --threads 3 --top iseo_tcn "${lib_args[@]}" "${box_args[@]}" \
      -o model/$side.v --json model/$side.ref.json "${files[@]}" > model/$side.log 2>&1 \
      || { tail -20 model/$side.log; say "reference of the $side not written" >&2; return 4; }
    python3 "$here/clock_enables.py" --input model/$side.ref.json --output model/$side.enabled.json || return 4
    python3 "$here/register_cuts.py" --input model/$side.enabled.json --output model/$side.json \
      --cut ${cuts//,/ } || return 4
  done

  : > model/miter.ys
  for side in base mutant; do
    cat >> model/miter.ys <<EOF
read_verilog -lib model/base.v.boxes
read_json model/$side.json
hierarchy -top iseo_tcn
proc
flatten
expose -evert t:iseo_*
rename iseo_tcn $side
design -stash $side
EOF
  done
  cat >> model/miter.ys <<EOF
design -copy-from base -as gold base
design -copy-from mutant -as gate mutant
miter -equiv -flatten -ignore_gold_x gold gate miter
hierarchy -top miter
write_rtlil model/miter.il
EOF
  TMPDIR=/tmp yosys -q -l model/miter.log model/miter.ys > /dev/null 2>&1 \
    || { grep -i error model/miter.log; say "miter not built" >&2; return 4; }

  python3 "$here/mutant_harness.py" --miter model/miter.il --core-reset-cycles $core_reset_cycles \
    --output model/harness.v || return 4

  # Registers start at 0 in both copies. Both reset synchronizers then
  # hold their resets, so the first state is the reset state, and every
  # input, resets included, is free from the first cycle on.
  cat > model/aig.ys <<EOF
read_rtlil model/miter.il
read_verilog -sv model/harness.v
hierarchy -top harness
proc
flatten
async2sync
dffunmap
opt_clean
setundef -undriven -zero
setundef -zero -init
opt -fast -nosdff -nodffe
dffunmap
techmap
opt -fast -nosdff -nodffe
dffunmap
aigmap
write_aiger -zinit model/harness.aig
EOF
  TMPDIR=/tmp yosys -q -l model/aig.log model/aig.ys > /dev/null 2>&1 \
    || { grep -i error model/aig.log; say "model not written" >&2; return 4; }

  # Register correspondence merges the registers that stay equal, and
  # property directed reachability proves what is left. ABC hangs where
  # TMPDIR is long, and leaves files in its folder, so it runs in one of
  # its own under /tmp.
  local scratch
  scratch=$(mktemp -d)
  local status=0
  local start=$SECONDS
  (cd "$scratch" && TMPDIR=/tmp TERM=xterm timeout $((check_wall + 120)) yosys-abc -c \
    "read_aiger $work/model/harness.aig; print_stats; strash; scorr; print_stats; pdr -T $check_wall") \
    > model.log 2>&1 || status=$?
  rm -rf "$scratch"
  grep -E 'i/o =|Property proved|was asserted in frame|Reached timeout' model.log
  say "model checker exit $status after $((SECONDS - start)) s"
  if [ $status -ne 0 ]; then
    return 2
  elif grep -q 'was asserted in frame' model.log; then
    return 1
  elif grep -q 'Property proved' model.log; then
    return 0
  fi
  return 2
}

# ====================================================================
# Verdict
# ====================================================================

# The model checker stands in only where the equivalence tool gave no
# answer or did not run. A proof or a difference from either is final.
verdict=2
for prover in $provers; do
  case $prover in
    equiv) equiv_proof; verdict=$? ;;
    model) model_proof; verdict=$? ;;
    *) say "unknown prover $prover" >&2; exit 3 ;;
  esac
  [ $verdict -le 1 ] && break
done

case $verdict in
  0) result="proved equal" ;;
  1) result="differs" ;;
  2) result="undecided" ;;
  *) result="not run" ;;
esac
echo "$case_name $expect $result ($prover)" > verdict.txt
say "$result by the $([ "$prover" = equiv ] && echo 'equivalence tool' || echo 'model checker')"
exit $verdict
