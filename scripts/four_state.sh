#!/usr/bin/env bash
# Four-state simulation of txf_top in Icarus: no control output unknown after reset
set -euo pipefail

cd "$(dirname "$0")/.."

seed=${1:-1}
out=build/four_state
bench=tests/four_state/txf_xreset_tb.sv
bank_model=sim/fakeram7_256x32.sv
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
closed_gate=tests/four_state/icg_closed_on_unknown.v

fail() {
  echo "four-state: FAIL $*"
  exit 1
}

# Tools
for tool in iverilog vvp timeout python3; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
version=$(iverilog -V 2>&1) || fail "iverilog -V does not run"
version=${version%%$'\n'*}
[[ $version =~ ^Icarus\ Verilog\ version\ ([0-9]+) ]] || fail "iverilog -V printed '$version'"
(( BASH_REMATCH[1] >= 13 )) || fail "Icarus 13 or later is needed, found '$version'"
echo "four-state: $version"

# Sources
[[ -n ${FLOW_HOME:-} ]] || fail "FLOW_HOME is not set, so the ICG model cannot be found"
for file in designs/txf_top.json "$bench" "$bank_model" "$cells" "$closed_gate"; do
  [[ -f $file ]] || fail "missing $file"
done
mkdir -p "$out"

# The RTL has no timescale, so every file gets 1ns/1ps unless it sets its own (the cell model does)
files=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' designs/txf_top.json) \
  || fail "cannot read the file list of designs/txf_top.json"
sources=()
for file in $files; do
  [[ -f $file ]] || fail "missing $file"
  sources+=("$file")
done

# Two builds: the platform's clock gate model, and one that shuts on an unknown enable
for gate in cell closed; do
  gate_model=$cells
  if [[ $gate == closed ]]; then
    gate_model=$closed_gate
  fi
  printf '%s\n' "+timescale+1ns/1ps" "${sources[@]}" "$bank_model" "$gate_model" "$bench" > "$out/$gate.f"
  status=0
  timeout 600 iverilog -g2012 -s txf_xreset_tb -o "$out/$gate.vvp" -c "$out/$gate.f" > "$out/$gate.compile.log" 2>&1 || status=$?
  (( status != 124 )) || fail "iverilog timed out, see $out/$gate.compile.log"
  (( status == 0 )) || fail "iverilog exited with $status, see $out/$gate.compile.log"
done

# Every run starts from all unknown, with the idle data inputs at zero or random. The shut gates
# matter only while enables are unknown, so their runs stop after the power-up reset.
for run in closed.zero closed.random cell.zero cell.random; do
  arguments=()
  if [[ $run == *.random ]]; then
    arguments+=(+random "+seed=$seed")
  fi
  if [[ $run == closed.* ]]; then
    arguments+=(+power_up_only)
  fi
  start=$SECONDS
  status=0
  timeout 1200 vvp -n "$out/${run%%.*}.vvp" "${arguments[@]}" > "$out/$run.log" 2>&1 || status=$?
  verdict=$(grep '^four-state: ' "$out/$run.log" | tail -n 1 || true)
  (( status != 124 )) || fail "the $run run timed out, see $out/$run.log"
  if [[ $verdict == "four-state: FAIL "* ]]; then
    fail "${verdict#four-state: FAIL } ($run run, see $out/$run.log)"
  fi
  (( status == 0 )) || fail "the $run run exited with $status, see $out/$run.log"
  [[ $(tail -n 1 "$out/$run.log") == "four-state: PASS" ]] || fail "the $run run did not end with a pass, see $out/$run.log"
  echo "four-state: $run run passed in $((SECONDS - start)) s: $(grep '^four-state: ' "$out/$run.log" | tail -n 2 | sed -n '1s/^four-state: //p')"
done

echo "four-state: PASS"
