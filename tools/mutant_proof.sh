#!/bin/bash
# ============================================================================
# mutant_proof.sh -- one RTL mutant against the RTL in eqcheck
# ============================================================================

# Usage: mutant_proof.sh --golden OUT_DIR, then mutant_proof.sh GOLDEN_DIR
# PATCH OUT_DIR, with the settings from mutants.mk in the environment.

set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/.." && pwd)

lib_flags=""
lib_list=""
for lib in $MUTANT_LIBS; do
  lib_flags="$lib_flags --lib $lib"
  lib_list="$lib_list${lib_list:+, }'$lib'"
done

# ----------------------------------------------------------------------------
# Reference and gate netlist of one copy of the RTL
# ----------------------------------------------------------------------------

# eqcheck takes no x in a candidate and no word cells outside the golden, so
# both designs are lowered alike: Yosys maps the reference to its gate cells
# and ties every x to 0. The RTL's x (reads past the end of a table) then
# reads 0 in both.
lower() {
  local rtl_dir=$1 out=$2
  mkdir -p "$out"
  (cd "$rtl_dir" && gatesyn ref --top "$MUTANT_TOP" $MUTANT_PARAMS $lib_flags \
     --findings "$out/findings.txt" -o "$out/ref.v" $MUTANT_RTL) > "$out/ref.log" 2>&1 \
    || { tail -n 20 "$out/ref.log"; return 5; }
  cat > "$out/lower.ys" <<EOF
read_liberty -lib $MUTANT_LIBS
read_verilog -icells $out/ref.v
hierarchy -top $MUTANT_TOP
techmap
setundef -zero
opt_clean
stat
write_verilog -noattr -noexpr $out/gates.v
EOF
  yosys -q -l "$out/lower.log" "$out/lower.ys" > /dev/null 2>&1 \
    || { tail -n 20 "$out/lower.log"; return 5; }
  cp "$out/ref.v.boxes" "$out/gates.v.boxes"
}

if [ "$1" = "--golden" ]; then
  out=$(realpath -m "$2")
  rm -rf "$out"
  lower "$root" "$out"
  exit $?
fi

golden=$(realpath "$1")
patch_file=$(realpath "$2")
out=$(realpath -m "$3")

# ----------------------------------------------------------------------------
# Mutated copy of the RTL
# ----------------------------------------------------------------------------

rm -rf "$out"
mkdir -p "$out/rtl"
cp "$root"/rtl/*.sv "$out/rtl/"
patch -s -p1 --fuzz=0 -d "$out" < "$patch_file" > "$out/patch.log" 2>&1 \
  || { cat "$out/patch.log"; exit 5; }
lower "$out" "$out/mutant" || exit 5

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

# eqcheck refuses links and inputs in its working folder, so the job runs in
# the real folder with its inputs one folder below.
job=$out/job
mkdir -p "$job/in"
cp "$golden/gates.v" "$job/in/golden.v"
cp "$golden/gates.v.boxes" "$job/in/golden.v.boxes"
cp "$out/mutant/gates.v" "$job/in/mutant.v"
sed -e "s|@TOP@|$MUTANT_TOP|" -e "s|@LIBS@|$lib_list|" \
    -e "s|@WALL@|$MUTANT_WALL|" -e "s|@THREADS@|$MUTANT_THREADS|" \
    "$here/mutants.yaml" > "$job/job.yaml"

start=$(date +%s)
(cd "$job" && eqcheck --config job.yaml > run.log 2>&1)
status=$?
echo "$status $(( $(date +%s) - start ))" > "$out/status"
grep -h "Verdict" "$job/run.log" || echo "no verdict line in $job/run.log"
exit $status
