#!/usr/bin/env bash
# Equivalence proofs of surviving mutants

set -u -o pipefail
cd "$(dirname "$0")/../.."

NAME=mutant_proofs
OUT=${CHECK_OUT:-build/checks}/$NAME${FAULT:+_$FAULT}
TIME_LIMIT=${TIME_LIMIT:-300}

finish() {
  echo "$1 $NAME${FAULT:+ (fault $FAULT)}${2:+: $2}"
  [ "$1" = PASS ]
}

for tool in python3 sby yices-smt2; do
  command -v $tool > /dev/null || { finish FAIL "$tool not found"; exit 1; }
done
case "${FAULT:-}" in
  "" | wrong_product | wrong_tag) ;;
  *) finish FAIL "unknown fault $FAULT"; exit 1 ;;
esac

rm -rf "$OUT"
mkdir -p "$OUT"

# Write the pair models from the RTL
python3 tests/mutant_proofs/make_pairs.py "$OUT" "${FAULT:-}" || { finish FAIL "pair models not written"; exit 1; }

# Prove each pair by k-induction from a reset
failed=""
for model in lane_pair sequencer_pair; do
  cat > "$OUT/$model.sby" <<END
[options]
mode prove
depth 8
multiclock off

[engines]
smtbmc yices

[script]
read_slang $model.sv --top $model
prep -top $model
async2sync

[files]
$model.sv
END
  echo "== $NAME: proving $model"
  (cd "$OUT" && timeout "$TIME_LIMIT" sby -f "$model.sby" > "$model.log" 2>&1)
  verdict=$(grep -o 'DONE ([A-Z]*' "$OUT/$model.log" | tail -1 | cut -d'(' -f2)
  echo "$model: ${verdict:-no verdict}"
  grep -h 'failed assertion' "$OUT/$model.log" | head -2
  [ "$verdict" = PASS ] || failed="$failed $model"
done

[ -z "$failed" ] || { finish FAIL "not proved:$failed, see $OUT"; exit 1; }
finish PASS "lane_pair and sequencer_pair proved"
