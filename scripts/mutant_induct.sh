#!/bin/sh
# Sequential equivalence of a sign-off mutant by induction over a state relation

# Usage: scripts/mutant_induct.sh CASE [WORK]
#
# Survivor 93 of the top's default mutant draw writes the unused state code 3
# in place of DRAIN (2) into leg B's burst state. Its registers do not pair
# one to one with the released unit's, so a search for a register relation
# finds none. This script states the relation instead: both copies get a
# helper signal, state_class, that reads code 3 as DRAIN. Yosys matches every
# other signal by name (state itself is left out), and equiv_induct proves
# that when every matched signal agrees in one cycle, each agrees in the next.
# Copies that start from the same state, as every mutant run of the sign-off
# command does, therefore agree at every port in every cycle.
#
# For the proof, both copies (alike) load the two request registers on their
# load enable at clk_core in place of the gated clock, which is the clock
# gate's function with scan_en low. Nothing else differs from rtl/.
#
# Cases:
#   m93        the survivor; the proof must hold (exit 0)
#   m93-wrong  the same site writing RUN (1): not equivalent, must fail
# Only exit 0 is a proof; any other exit is a failure.

set -u
case_name=${1:?case: m93 or m93-wrong}
root=$(cd "$(dirname "$0")/.." && pwd)
work=$(realpath -m "${2:-$root/build/mutant_induct}")/$case_name
yosys=${YOSYS_EXE:-yosys}

case $case_name in
  m93) code="2'd3" ;;
  m93-wrong) code="2'd1" ;;
  *) echo "mutant_induct: unknown case $case_name"; exit 4 ;;
esac
command -v "$yosys" > /dev/null || { echo "mutant_induct: FAIL, $yosys not found"; exit 3; }

rm -rf "$work"
mkdir -p "$work/gold" "$work/gate"
cp "$root/rtl/pdcp_hub_leg.sv" "$work/gold/pdcp_hub_leg.sv"
cp "$root/rtl/pdcp_hub_leg.sv" "$work/gate/pdcp_hub_leg.sv"

# The mutant's change, in the gate copy only
perl -0pi -e "s/state <= \\(head_beats == 10'd0\\) \\? DRAIN : RUN;/state <= (head_beats == 10'd0) ? $code : RUN;/" \
  "$work/gate/pdcp_hub_leg.sv"

# The same proof edits in both copies
for side in gold gate; do
  perl -0pi -e '
    s/always_ff \@\(posedge queue_0_clk\) begin\n    queue_0 <= queue_0_next;/always_ff \@(posedge clk_core) begin\n    if (queue_0_load) queue_0 <= queue_0_next;/;
    s/always_ff \@\(posedge queue_1_clk\) begin\n    queue_1 <= req_port;/always_ff \@(posedge clk_core) begin\n    if (queue_1_load) queue_1 <= req_port;/;
    s/\nendmodule/\n  (* keep *) logic [1:0] state_class;\n  assign state_class = (state == 2\x27d3) ? 2\x27d2 : state;\nendmodule/;
  ' "$work/$side/pdcp_hub_leg.sv"
done

# Each edit must have landed, or the proof would be of something else
edits=$(diff "$root/rtl/pdcp_hub_leg.sv" "$work/gate/pdcp_hub_leg.sv" | grep -c '^>')
[ "$edits" -eq 7 ] || { echo "mutant_induct: FAIL, expected 7 changed lines in the gate copy, found $edits"; exit 3; }
edits=$(diff "$root/rtl/pdcp_hub_leg.sv" "$work/gold/pdcp_hub_leg.sv" | grep -c '^>')
[ "$edits" -eq 6 ] || { echo "mutant_induct: FAIL, expected 6 changed lines in the gold copy, found $edits"; exit 3; }

cat > "$work/stub.sv" <<'STUB'
// Proof stub: the request registers load on their enable instead
module pdcp_clock_gate (input logic clk, input logic enable, input logic scan_en, output logic gated_clk);
  assign gated_clk = clk;
endmodule
STUB
echo state > "$work/blacklist.txt"

# Leg B's parameters, as pdcp_top sets them
params="-G NUM_SLICES=6 -G LINK_PHASE=2 -G STATIONS=1"
cat > "$work/prove.ys" <<YS
read_slang gold/pdcp_hub_leg.sv stub.sv --top pdcp_hub_leg $params
hierarchy -top pdcp_hub_leg
proc; flatten; opt_clean
rename pdcp_hub_leg gold
design -stash gold
read_slang gate/pdcp_hub_leg.sv stub.sv --top pdcp_hub_leg $params
hierarchy -top pdcp_hub_leg
proc; flatten; opt_clean
rename pdcp_hub_leg gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make -blacklist blacklist.txt gold gate equiv
hierarchy -top equiv
select -assert-any w:state_class_gold
select -assert-any w:out_valid_gold w:cmd_valid_gold w:notice_valid_gold
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
YS

echo "mutant_induct: $case_name in $work"
cd "$work" && "$yosys" -q -l prove.log prove.ys > /dev/null 2>&1
status=$?
grep -E "equiv cells in equiv|Equivalence successfully proven|unproven|ERROR" "$work/prove.log" | sed 's/^/  /'
if [ $status -eq 0 ] && grep -q "Equivalence successfully proven" "$work/prove.log"; then
  echo "mutant_induct: $case_name PROVED, every matched signal and port agrees from a common start state"
  exit 0
fi
echo "mutant_induct: $case_name NOT PROVED (yosys exit $status)"
exit 1
