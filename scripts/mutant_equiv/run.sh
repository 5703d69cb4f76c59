#!/usr/bin/env bash
# usage: scripts/mutant_equiv/run.sh [CASE...]
# A case is CASE.patch in this folder, applied to a copy of rtl/. Optional
# CASE.unmatched holds regular expressions of register names left unmatched;
# MUTANT_EQUIV_MATCH_ALL=1 ignores it, and MUTANT_EQUIV_MODE=prove or bounded
# overrides the mode of a case.
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${MUTANT_EQUIV_OUT:-$root/build/h-mutants}
mkdir -p "$out"
out=$(cd "$out" && pwd)
cases=${*:-lane1_array_gate lane8_ingress_access lane97_even_enable top95_peel_row2}
search_frames=${MUTANT_EQUIV_SEARCH_FRAMES:-12}
gla_seconds=${MUTANT_EQUIV_GLA_SECONDS:-600}
pdr_seconds=${MUTANT_EQUIV_PDR_SECONDS:-2400}
bounded_frames=${MUTANT_EQUIV_BOUNDED_FRAMES:-24}
bounded_seconds=${MUTANT_EQUIV_BOUNDED_SECONDS:-5400}
sources="dec_pkg clock_gate uf_compare uf_node uf_edge uf_array uf_control lane_store_ram lane_corr_ram lane_ingress lane_loader lane_commit dec_lane"

# In lane1 the node array registers differ from the original's after a step
# start, and no unbounded proof closed with them unmatched, so that case is
# checked to a stated depth from reset.
mode_of() {
  case $1 in
    lane1_array_gate) echo "${MUTANT_EQUIV_MODE:-bounded}" ;;
    *) echo "${MUTANT_EQUIV_MODE:-prove}" ;;
  esac
}

failed=0
summary=()

for name in $cases; do
  work=$out/$name
  mode=$(mode_of "$name")
  test -f "$here/$name.patch" || { echo "mutant-equiv: no patch $name.patch"; exit 1; }
  rm -rf "$work"
  mkdir -p "$work/rtl"
  cp "$root"/rtl/*.sv "$work/rtl/"
  patch -s -d "$work" -p1 < "$here/$name.patch"
  if diff -q -r "$root/rtl" "$work/rtl" > /dev/null; then
    echo "mutant-equiv: $name.patch changed nothing"
    exit 1
  fi
  cp "$here"/prepare.ys "$here"/miter.ys "$here"/aiger.ys "$here"/cut_point.v "$here"/harness.sv "$work/"
  # CASE.func marks a case checked in the functional mode only (scan_en and test_mode at 0)
  if [ -f "$here/$name.func" ] || [ -n "${MUTANT_EQUIV_FUNC_ONLY:-}" ]; then
    sed -i 's/^read_verilog -formal -sv harness.sv$/read_verilog -formal -sv -DFUNC_ONLY harness.sv/' "$work/miter.ys"
    grep -q -- '-DFUNC_ONLY harness.sv' "$work/miter.ys" || { echo "mutant-equiv: $name: miter.ys has no harness line to mark"; exit 1; }
    func_only="functional mode only"
  else
    func_only="every mode"
  fi
  : > "$work/gold.f"
  : > "$work/gate.f"
  for source in $sources; do
    echo "$root/rtl/$source.sv" >> "$work/gold.f"
    echo "$work/rtl/$source.sv" >> "$work/gate.f"
  done
  for side in gold gate; do
    echo "$here/sram_models.sv" >> "$work/$side.f"
    echo "$here/icg_model.sv" >> "$work/$side.f"
  done
  cd "$work"
  start=$(date +%s)

  # both lanes, flattened, registers named
  for side in gold gate; do
    yosys -qq -l $side.log -p "read_slang --top dec_lane -j 1 --single-unit --ignore-assertions -F $side.f; script prepare.ys; tee -q -o $side.registers select -list c:* %co1:+[Q] w:* %i x:* %d; rename dec_lane $side; write_rtlil $side.il" > /dev/null 2>&1 || { tail -n 5 $side.log; exit 1; }
  done
  sed -i 's#^dec_lane/##' gold.registers gate.registers
  if [ -f "$here/$name.unmatched" ] && [ -z "${MUTANT_EQUIV_MATCH_ALL:-}" ]; then
    grep -E -f "$here/$name.unmatched" gold.registers > unmatched.txt || true
  else
    : > unmatched.txt
  fi

  # miter with cut points, joined power-up state
  yosys -qq -l miter.log miter.ys > /dev/null 2>&1 || { tail -n 5 miter.log; exit 1; }
  yosys -qq -l aiger.log aiger.ys > /dev/null 2>&1 || { tail -n 5 aiger.log; exit 1; }
  python3 "$here/tie_init.py" aiger miter.aim miter.aag joined.aig | tee tie.log
  echo "mutant-equiv: $name: $(wc -l < gold.registers) registers, $(wc -l < unmatched.txt) unmatched, $(cat matched.txt | grep -o '[0-9]* objects' | cut -d' ' -f1) bits checked, mode $mode, $func_only"

  # counterexample search, then the proof
  verdict=""
  yosys-abc -c "read_aiger joined.aig; bmc3 -F $search_frames; write_cex -a cex.aiw" > search.log 2>&1
  if grep -q "was asserted" search.log; then
    verdict="FAIL (counterexample)"
  elif [ "$mode" = prove ]; then
    yosys-abc -c "read_aiger joined.aig; orpos; strash; scleanup; &get; &scorr; &put; print_stats; &get; &gla -T $gla_seconds; &gla_derive; &put; print_stats; pdr -T $pdr_seconds" > proof.log 2>&1 || true
    if grep -q "^Property proved" proof.log; then
      verdict="PROVED"
    elif grep -q "was asserted" proof.log; then
      verdict="FAIL (counterexample of the abstraction, not replayed)"
    else
      verdict="FAIL (undecided)"
    fi
  else
    yosys-abc -c "read_aiger joined.aig; orpos; strash; scleanup; &get; &scorr; &put; print_stats; bmc3 -F $bounded_frames -T $bounded_seconds; write_cex -a cex.aiw" > proof.log 2>&1 || true
    if grep -q "was asserted" proof.log; then
      verdict="FAIL (counterexample)"
    elif grep -q "No output asserted in $bounded_frames frames" proof.log && ! grep -q "timeout" proof.log; then
      verdict="BOUNDED ($bounded_frames cycles from reset, not a full proof)"
    else
      verdict="FAIL (bound of $bounded_frames cycles not reached)"
    fi
  fi
  seconds=$(( $(date +%s) - start ))
  grep -h -E "was asserted|No output asserted|Property proved|Invariant|Resource limit" search.log proof.log 2>/dev/null | sed "s#^#mutant-equiv: $name: #" || true

  # replay of a counterexample
  if [ -f cex.aiw ] && grep -q "was asserted" search.log proof.log 2>/dev/null; then
    python3 "$here/tie_init.py" witness miter.aim cex.aiw cex_joined.aiw
    yosys-witness aiw2yw cex_joined.aiw miter.ywa cex.yw > /dev/null
    yosys -q -l replay.log -p "read_rtlil miter.il; hierarchy -top harness; async2sync; formalff -setundef -clk2ff -ff2anyinit; setundef -undriven -anyseq; sim -r cex.yw -vcd cex.vcd" > /dev/null 2>&1 || true
    grep "Failed assertion" replay.log | sed -e 's/.*\$techmap.//' -e 's/_equiv\..*//' | sort -u > failed.txt || true
    if [ ! -s failed.txt ]; then
      echo "mutant-equiv: $name: the replay shows no unequal signal"
    fi
    echo "mutant-equiv: $name: unequal signals: $(head -5 failed.txt | tr '\n' ' ')"
    python3 "$here/trace.py" cex.vcd failed.txt > trace.txt
    cat trace.txt
  fi

  echo "mutant-equiv: $name: $verdict, $seconds s"
  summary+=("$name: $verdict, $seconds s")
  case $verdict in PROVED|BOUNDED*) ;; *) failed=1 ;; esac
  cd "$root"
done

printf 'mutant-equiv: %s\n' "${summary[@]}"
exit $failed
