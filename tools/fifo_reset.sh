# One case of `make check-fifo-reset`: the FIFO against a mutant, by eqcheck
# bash tools/fifo_reset.sh SOURCE LABEL CASE equal|differ OUT

set -u
source_dir=$1
label="$2 $3"
case_name=$3
expect=$4
out=$5

SYNTH=${SYNTH:-gatesyn}
EQCHECK=${EQCHECK:-eqcheck}
YOSYS=${YOSYS:-yosys}
THREADS=${THREADS:-2}
WALL_S=${WALL_S:-300}

fail() {
  echo "FIFO_RESET FAIL $label: $1"
  exit 1
}

case $expect in
  equal) expect_status=0; expect_verdict=EQUIVALENT ;;
  differ) expect_status=1; expect_verdict=NOT-EQUIVALENT ;;
  *) fail "unknown expectation '$expect'" ;;
esac

rm -rf "$out"
mkdir -p "$out/src" "$out/in" "$out/out"

# mutant and hold copy
python3 tests/fifo_reset/mutant.py --source "$source_dir" --case "$case_name" --out "$out/src" \
  > "$out/out/mutant.log" 2>&1 || fail "no mutant, see $out/out/mutant.log"

# golden: the FIFO's RTL as gatesyn's reference
$SYNTH ref --top ppmr_fifo --lib "$CELL_LIB" -o "$out/in/ref.v" --findings "$out/in/ref.findings" \
  "$source_dir/rtl/ppmr_clock_gate.sv" "$source_dir/rtl/ppmr_sync.sv" "$out/src/ppmr_fifo_hold.sv" \
  "$source_dir/rtl/ppmr_fifo.sv" > "$out/out/ref.log" 2>&1 || fail "no reference, see $out/out/ref.log"

# candidate: the mutant's reference lowered to gates
# gatesyn's own netlist of the mutant (with --same-polarity, also with every
# register kept and its stages as hints) left eqcheck without an answer within
# budgets of 60 to 300 s, so the mutant's reference is lowered by Yosys instead. eqcheck
# refuses an x on a cell pin of the candidate, so the unreachable default of a
# case statement is tied to 0 there; the golden keeps its x under golden_x: free.
$SYNTH ref --top ppmr_fifo_mutant --lib "$CELL_LIB" -o "$out/src/mutant_ref.v" \
  --findings "$out/src/mutant_ref.findings" \
  "$source_dir/rtl/ppmr_clock_gate.sv" "$source_dir/rtl/ppmr_sync.sv" "$out/src/ppmr_fifo_hold.sv" \
  "$out/src/ppmr_fifo_mutant.sv" > "$out/out/mutant_ref.log" 2>&1 \
  || fail "no reference of the mutant, see $out/out/mutant_ref.log"
$YOSYS -q -l "$out/out/lower.log" -p "read_liberty -lib $CELL_LIB; read_verilog -icells $out/src/mutant_ref.v; \
  hierarchy -top ppmr_fifo_mutant; techmap; setundef -zero; opt_clean; \
  write_verilog -noattr -noexpr $out/in/mutant.v" > /dev/null 2>&1 \
  || fail "mutant not lowered, see $out/out/lower.log"

# job
sed -e "s|@CELL_LIB@|$CELL_LIB|" -e "s|@THREADS@|$THREADS|" -e "s|@WALL_S@|$WALL_S|" \
  tools/fifo_reset.yaml > "$out/job.yaml"

# eqcheck refuses paths through a symbolic link and inputs in its own folder,
# so it runs in the resolved case folder with its inputs in in/.
cd "$(realpath "$out")" || fail "no folder $out"
start=$SECONDS
$EQCHECK --config job.yaml > out/eqcheck.txt 2>&1
status=$?
seconds=$((SECONDS - start))

# verdict: exactly one line, and it must agree with the exit status
line=$(grep -m1 -o 'Verdict: .*' out/eqcheck.txt | cut -c10-)
if [ "$status" -ne "$expect_status" ]; then
  fail "eqcheck exit $status, expected $expect_status ($expect) in ${seconds} s: ${line:-no verdict}; see $out/out/eqcheck.txt"
fi
verdicts=$(grep -c 'Verdict: ' out/eqcheck.txt)
verdict=$(sed -n 's/^.*Verdict: \([A-Z-]*\) (exit \([0-9]\)).*$/\1 \2/p' out/eqcheck.txt)
if [ "$verdicts" -ne 1 ] || [ "$verdict" != "$expect_verdict $status" ]; then
  fail "eqcheck exit $status without one verdict line that matches it, see $out/out/eqcheck.txt"
fi
port=$(grep -m1 -o 'Found difference for PO: [^ ]*' out/eqcheck.txt | cut -c26-)
echo "FIFO_RESET PASS $label: eqcheck exit $status, $expect_verdict${port:+ at $port} in ${seconds} s, as expected"
