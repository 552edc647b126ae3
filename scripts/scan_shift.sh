#!/usr/bin/env bash
# Scan shift simulation of one level's netlist in Icarus: every chain flushed and compared
set -euo pipefail

caller=$PWD
cd "$(dirname "$0")/.."

fail() {
  echo "scan shift: FAIL $*"
  exit 1
}

level=${1:-}
(( $# )) && shift
case $level in
  txf_slice)   define=LEVEL_SLICE;   modules=(txf_slice) ;;
  txf_combine) define=LEVEL_COMBINE; modules=(txf_combine) ;;
  txf_top)     define=LEVEL_TOP;     modules=(txf_top txf_slice txf_combine) ;;
  *) fail "usage: scripts/scan_shift.sh txf_slice|txf_combine|txf_top [NETLIST...]" ;;
esac

# Netlists, the final ones by default
netlists=()
for netlist in "$@"; do
  [[ $netlist == /* ]] || netlist=$caller/$netlist
  netlists+=("$netlist")
done
if (( ${#netlists[@]} == 0 )); then
  for module in "${modules[@]}"; do
    netlists+=("build/$module/results/asap7/$module/base/6_final.v")
  done
fi
for netlist in "${netlists[@]}"; do
  [[ -f $netlist ]] || fail "missing netlist $netlist"
done

out=${SCAN_SHIFT_DIR:-build/scan_shift}
[[ $out == /* || -z ${SCAN_SHIFT_DIR:-} ]] || out=$caller/$out
out=$out/$level
bench=tb/scan_shift_tb.sv
package=rtl/txf_pkg.sv
bank_model=sim/fakeram7_256x32.sv
liberty=${FLOW_HOME:-}/platforms/asap7/lib/NLDM

# Tools
for tool in yosys iverilog vvp timeout awk; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
[[ -n ${FLOW_HOME:-} ]] || fail "FLOW_HOME is not set, so the cell Liberty cannot be found"
for file in "$bench" "$package" "$bank_model"; do
  [[ -f $file ]] || fail "missing $file"
done
mkdir -p "$out"
rm -f "$out"/*

# Each module from exactly one netlist, with the chain list written beside it
declare -A source
for module in "${modules[@]}"; do
  for netlist in "${netlists[@]}"; do
    if grep -Eq "^module[[:space:]]+$module[[:space:](]" "$netlist"; then
      [[ -z ${source[$module]:-} ]] || fail "$module is defined in ${source[$module]} and in $netlist"
      source[$module]=$netlist
    fi
  done
  [[ -n ${source[$module]:-} ]] || fail "no netlist defines $module"
  [[ -f $(dirname "${source[$module]}")/scan_chains.txt ]] \
    || fail "missing $(dirname "${source[$module]}")/scan_chains.txt for $module"
done

# Chain lists: "chain N clock C length L inverts I" and its flops, or "chain N block INSTANCE scan_in[J]"
read_chains() {
  awk '
    /^chain [0-9]+ clock [^ ]+ length [0-9]+ inverts [01]$/ {
      if (chain != "") print "own", chain, length_, inverts, flops, clock
      chain = $2; clock = $4; length_ = $6; inverts = $8; flops = 0; next
    }
    /^chain [0-9]+ block [^ ]+ scan_in\[[0-9]+\]$/ {
      if (chain != "") print "own", chain, length_, inverts, flops, clock
      chain = ""
      local = $5; gsub(/[^0-9]/, "", local)
      print "block", $2, $4, local; next
    }
    /^[[:space:]]+[^[:space:]]+$/ && chain != "" { flops++; next }
    { print "bad", NR; exit }
    END { if (chain != "") print "own", chain, length_, inverts, flops, clock }
  ' "$1"
}

# Scan flops of one module, to hold the chain list to its netlist, or with
# a third argument its spare flops (spare_*) alone
count_scan_flops() {
  awk -v module="$2" -v spares="${3:-}" '
    $1 == "module" { name = $2; sub(/\(.*/, "", name); inside = (name == module) }
    inside && /^[[:space:]]*SDF[A-Za-z0-9_]+[[:space:]]/ && (spares == "" || $2 ~ /^spare_/) { count++ }
    /^endmodule/ { inside = 0 }
    END { print count + 0 }
  ' "$1"
}

# Spare flops sit on the chains like any other: the list must hold every
# one of the netlist's
check_spares() {
  local netlist=$1 module=$2 list=$3 in_netlist in_list
  in_netlist=$(count_scan_flops "$netlist" "$module" spares)
  in_list=$(grep -c '^[[:space:]]*spare_' "$list" || true)
  (( in_netlist == in_list )) || fail "$list lists $in_list spare flops, $netlist has $in_netlist in $module"
  echo "$module: $in_netlist spare flops on its chains"
}

# Partition chains, also needed by the top
declare -A partition_length
for module in txf_slice txf_combine; do
  [[ -n ${source[$module]:-} ]] || continue
  list=$(dirname "${source[$module]}")/scan_chains.txt
  flops=0
  while read -r kind chain length inverts members clock; do
    [[ $kind != bad ]] || fail "$list: line $chain is not a chain entry"
    [[ $kind == own ]] || fail "$list: chain $chain of $module runs to another block"
    (( chain < 4 )) || fail "$list: chain $chain of $module out of range"
    [[ $clock == clk ]] || fail "$list: chain $chain of $module is on $clock, not clk"
    [[ -z ${partition_length[$module.$chain]:-} ]] || fail "$list: chain $chain listed twice"
    (( members == length && length > 0 )) || fail "$list: chain $chain claims $length flops and lists $members"
    (( inverts == length % 2 )) || fail "$list: chain $chain of $length flops marked inverts $inverts"
    partition_length[$module.$chain]=$length
    (( flops += length ))
  done < <(read_chains "$list")
  for chain in 0 1 2 3; do
    [[ -n ${partition_length[$module.$chain]:-} ]] || fail "$list: chain $chain of $module is missing"
  done
  scan_flops=$(count_scan_flops "${source[$module]}" "$module")
  (( scan_flops == flops )) || fail "$list lists $flops flops, ${source[$module]} has $scan_flops scan flops in $module"
  check_spares "${source[$module]}" "$module" "$list"
done

# Chain table for the bench
table=$out/chains.txt
declare -A length_of clock_of note
if [[ $level == txf_top ]]; then
  expected_chains=25
  list=$(dirname "${source[txf_top]}")/scan_chains.txt
  flops=0
  while read -r kind chain a b c d; do
    [[ -z ${length_of[$chain]:-} ]] || fail "$list: chain $chain listed twice"
    case $kind in
      own)
        (( chain >= 20 && chain <= 24 )) || fail "$list: top chain $chain out of range"
        (( c == a && a > 0 )) || fail "$list: chain $chain claims $a flops and lists $c"
        (( b == a % 2 )) || fail "$list: chain $chain of $a flops marked inverts $b"
        [[ $d == clk || $d == clk_ring ]] || fail "$list: chain $chain is on $d, not clk or clk_ring"
        length_of[$chain]=$a
        clock_of[$chain]=$d
        (( flops += a ))
        ;;
      block)
        if (( chain < 16 )); then
          wanted="u_slice$((chain / 4)) $((chain % 4))"
          module=txf_slice
        else
          wanted="u_combine $((chain - 16))"
          module=txf_combine
        fi
        [[ "$a $b" == "$wanted" ]] || fail "$list: chain $chain runs to $a scan_in[$b], not $wanted"
        length_of[$chain]=${partition_length[$module.$b]}
        clock_of[$chain]=clk
        note[$chain]=" ($a chain $b)"
        ;;
      *) fail "$list: line $chain is not a chain entry" ;;
    esac
  done < <(read_chains "$list")
  scan_flops=$(count_scan_flops "${source[txf_top]}" txf_top)
  (( scan_flops == flops )) || fail "$list lists $flops flops, ${source[txf_top]} has $scan_flops scan flops in txf_top"
  check_spares "${source[txf_top]}" txf_top "$list"
else
  expected_chains=4
  for chain in 0 1 2 3; do
    length_of[$chain]=${partition_length[$level.$chain]}
    clock_of[$chain]=clk
  done
fi
(( ${#length_of[@]} == expected_chains )) || fail "$level has ${#length_of[@]} chains in its lists, not $expected_chains"
for (( chain = 0; chain < expected_chains; chain++ )); do
  [[ -n ${length_of[$chain]:-} ]] || fail "chain $chain of $level is in no list"
  echo "$chain ${length_of[$chain]} ${clock_of[$chain]}"
done > "$table"

# Cell models: the platform's Liberty functions, except the clock gates and the physical-only cells
# Yosys skips the ICG cells, whose Liberty gives no function, so they get a latch model here.
libraries=()
for group in AO INVBUF OA SEQ SIMPLE; do
  for threshold in RVT LVT SLVT; do
    found=("$liberty"/asap7sc7p5t_${group}_${threshold}_TT_nldm_*.lib*)
    [[ -f ${found[0]} ]] || fail "no $group $threshold Liberty in $liberty"
    libraries+=("${found[0]}")
  done
done
script=""
for library in "${libraries[@]}"; do
  script+="read_liberty -ignore_miss_func $library; "
done
script+="write_verilog -noattr $out/cells.v"
status=0
timeout 600 yosys -q -l "$out/cells.log" -p "$script" > /dev/null 2>&1 || status=$?
(( status == 0 )) || fail "yosys could not write the cell models (exit $status), see $out/cells.log"

masters=$(cat "${netlists[@]}" | awk '$1 ~ /^[A-Za-z][A-Za-z0-9_]*_ASAP7_75t_[A-Z]+$/ { print $1 }' | sort -u)
for master in $masters; do
  case $master in
    ICG*)
      cat <<EOF
module $master (input CLK, input ENA, input SE, output GCLK);
  reg enabled;
  always @(CLK or ENA or SE)
    if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
EOF
      ;;
    TAPCELL* | FILLER* | DECAP*)
      echo "module $master; endmodule"
      ;;
  esac
done > "$out/extra_cells.v"

# Compile
printf '%s\n' "$package" "$bench" "$out/cells.v" "$out/extra_cells.v" "$bank_model" "${netlists[@]}" > "$out/files.f"
start=$SECONDS
status=0
timeout 1800 iverilog -g2012 -D"$define" -s scan_shift_tb -o "$out/sim.vvp" -c "$out/files.f" > "$out/compile.log" 2>&1 || status=$?
(( status != 124 )) || fail "iverilog timed out, see $out/compile.log"
(( status == 0 )) || fail "iverilog exited with $status, see $out/compile.log"
compile_time=$((SECONDS - start))

# Shift
start=$SECONDS
status=0
timeout 3600 vvp -n "$out/sim.vvp" "+level=$level" "+chains=$table" > "$out/sim.log" 2>&1 || status=$?
(( status != 124 )) || fail "the simulation timed out, see $out/sim.log"
(( status == 0 )) || fail "vvp exited with $status, see $out/sim.log"
simulation_time=$((SECONDS - start))

# Verdict: one PASS line for every chain of the level, in order
message=$(grep -m 1 '^scan shift: FAIL ' "$out/sim.log" || true)
[[ -z $message ]] || fail "${message#scan shift: FAIL } (testbench, see $out/sim.log)"
passed=0
failed=0
for (( chain = 0; chain < expected_chains; chain++ )); do
  line=$(grep -E "^scan shift: $level chain $chain length [0-9]+ (PASS|FAIL)" "$out/sim.log" || true)
  [[ -n $line ]] || fail "no result for chain $chain, see $out/sim.log"
  (( $(wc -l <<< "$line") == 1 )) || fail "more than one result for chain $chain, see $out/sim.log"
  echo "$line${note[$chain]:-}"
  [[ $line == "scan shift: $level chain $chain length ${length_of[$chain]} PASS" ]] && (( ++passed )) || (( ++failed ))
done
grep -q "^scan shift: bench shifted $expected_chains chains for [0-9]* cycles, $failed failed$" "$out/sim.log" \
  || fail "the bench summary does not match, see $out/sim.log"
echo "scan shift: $level compiled in $compile_time s and shifted in $simulation_time s"
(( failed == 0 && passed == expected_chains )) || fail "$failed of $expected_chains chains of $level"
if [[ $level != txf_top ]]; then
  echo "scan shift: PASS"
  exit 0
fi

# Capture with the other domain's reset low
# The reference run loads, captures on one clock alone and unloads each domain's chains with both
# resets high. The reset run repeats it with rst_n low over the clk_ring chain's turn and rst_ring_n
# low over the clk chains' turn, and every unloaded bit must match, since in the test modes no reset
# pin reaches the other domain's registers.
for run in reference reset; do
  start=$SECONDS
  status=0
  timeout 3600 vvp -n "$out/sim.vvp" "+level=$level" "+chains=$table" "+capture=$run" "+unload=$out/unload_$run.txt" \
    > "$out/capture_$run.log" 2>&1 || status=$?
  (( status != 124 )) || fail "the $run capture run timed out, see $out/capture_$run.log"
  (( status == 0 )) || fail "vvp exited with $status in the $run capture run, see $out/capture_$run.log"
  message=$(grep -m 1 '^scan shift: FAIL ' "$out/capture_$run.log" || true)
  [[ -z $message ]] || fail "${message#scan shift: FAIL } (testbench, see $out/capture_$run.log)"
  grep -q "^scan shift: capture run $run wrote $((2 * expected_chains)) unloads$" "$out/capture_$run.log" \
    || fail "the $run capture run did not write every unload, see $out/capture_$run.log"
  echo "scan shift: $run capture run in $((SECONDS - start)) s"
done

# Unloads compared bit by bit, two patterns a chain
verdicts=$(awk -v level="$level" '
  FILENAME == ARGV[1] { size[$1] = $2; clock[$1] = $3; chains++; next }
  {
    run = FILENAME == ARGV[2] ? "reference" : "reset"
    if (NF != 7 || $1 != "unload" || !($4 in size) || $2 != clock[$4] || ($3 != "0" && $3 != "1") \
        || $5 != size[$4] || $6 !~ /^[0-9]+$/ || $7 !~ /^[01xz]+$/ || length($7) != $5 || ((run, $3, $4) in bits)) {
      print "bad " FILENAME " line " FNR
      bad = 1
      exit
    }
    bits[run, $3, $4] = $7
    if (run == "reference") changed[$2] += $6
  }
  END {
    if (bad) exit
    for (chain = 0; chain < chains; chain++) {
      other = clock[chain] == "clk_ring" ? "rst_n" : "rst_ring_n"
      differ = 0
      first = ""
      for (pattern = 0; pattern < 2; pattern++) {
        for (run = 0; run < 2; run++) {
          name = run ? "reset" : "reference"
          if (!((name, pattern, chain) in bits)) {
            print "bad no unload of chain " chain " pattern " pattern " in the " name " run"
            exit
          }
        }
        reference = bits["reference", pattern, chain]
        reset = bits["reset", pattern, chain]
        for (i = 1; i <= size[chain]; i++) {
          expected = substr(reference, i, 1)
          if (expected == "x" || expected == "z") unknown[clock[chain]]++
          if (substr(reset, i, 1) != expected) {
            differ++
            if (first == "") first = "bit " (i - 1) " of pattern " pattern
          }
        }
        compared[clock[chain]] += size[chain]
      }
      line = "scan shift: " level " chain " chain " length " size[chain] " capture on " clock[chain] " with " other " low"
      if (differ == 0) {
        print line " PASS"
      } else {
        print line " FAIL (" differ " of " 2 * size[chain] " bits differ from both resets high, first at " first ")"
      }
    }
    for (name in compared) {
      print "captured " name " " changed[name] " " compared[name] " " unknown[name] + 0
    }
  }
' "$table" "$out/unload_reference.txt" "$out/unload_reset.txt") || fail "could not compare the unloads in $out"
bad=$(grep -m 1 '^bad ' <<< "$verdicts" || true)
[[ -z $bad ]] || fail "unload ${bad#bad }"

capture_failed=0
capture_chains=0
while read -r line; do
  [[ $line == "scan shift: "* ]] || continue
  echo "$line"
  (( ++capture_chains ))
  [[ $line == *" PASS" ]] || (( ++capture_failed ))
done <<< "$verdicts"
(( capture_chains == expected_chains )) || fail "$capture_chains capture results for $expected_chains chains"

# The reference captures must change some bits, or the comparison proves nothing
for clock in clk_ring clk; do
  line=$(grep "^captured $clock " <<< "$verdicts" || true)
  [[ -n $line ]] || fail "no unload on $clock"
  read -r _ _ changed compared unknown <<< "$line"
  echo "scan shift: capture on $clock changed $changed of $compared bits with both resets high, $unknown unknown"
  (( changed > 0 )) || fail "the capture on $clock changed no bit, so the reset run proves nothing"
done
(( capture_failed == 0 )) || fail "$capture_failed of $expected_chains chains depend on the other domain's reset in capture"
echo "scan shift: PASS"
