#!/bin/sh
# Mutant equivalence with eqcheck

# Usage: tools/mutant_equiv.sh CASE [WORK]
# Each case applies one sign-off mutant by hand to a copy of the RTL, synthesizes the
# mutated unit with gatesyn, writes the released unit as the reference, and proves the
# outputs equal from reset with registers free. Only exit 0 is a proof.

set -u
case_name=${1:?case: m14, m19, m93, m97-reader, m97-slice, m97-top, m102-entries, m102-slice, m102-top, m101s2-entries}
root=$(cd "$(dirname "$0")/.." && pwd)
work=$(realpath -m "${2:-$root/build/mutant_equiv}")/$case_name
budget=${EQCHECK_BUDGET_S:-1200}
threads=${EQCHECK_THREADS:-4}

lib_dir=/opt/orfs/flow/platforms/asap7/lib/NLDM
libs="$lib_dir/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
  $lib_dir/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
  $lib_dir/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib
  $lib_dir/fakeram7_256x32.lib $lib_dir/fakeram7_64x256.lib"
slice_files="pdcp_slice_first16.sv pdcp_slice_picker.sv pdcp_slice_pool.sv pdcp_slice_entries.sv
  pdcp_slice_wheel.sv pdcp_slice_ingress.sv pdcp_slice_reader.sv pdcp_slice_freewalk.sv pdcp_sram_256x128.sv
  pdcp_sram_256x64.sv pdcp_sram_256x32.sv pdcp_sram_64x256.sv pdcp_clock_gate.sv pdcp_slice.sv"
top_files="$slice_files pdcp_reset_sync.sv pdcp_reset_pipe.sv pdcp_hub_frame.sv pdcp_hub_regs.sv
  pdcp_axil_slave.sv pdcp_hub_free.sv pdcp_hub_leg.sv pdcp_hub_ingress.sv pdcp_bus_merge.sv
  pdcp_bus_station.sv pdcp_top.sv"
parameters=""
clock=clk_core
reset="rst=1"
constants="scan_en"

# Pick the unit, its files and the change
case $case_name in
  m14)
    top=pdcp_axil_slave; files="pdcp_axil_slave.sv pdcp_clock_gate.sv"
    clock=clk_axil; reset="rst_axil=1"
    edit_file=pdcp_axil_slave.sv
    edit='s/^          if \(axil_awready\) begin\n            state <= LOAD;\n            write_taken <= 1.b1;\n          end else if \(axil_arready\) begin\n            state <= LOAD;\n            write_taken <= 1.b0;\n          end/          if (axil_awready) begin\n            state <= LOAD;\n          end else if (axil_arready) begin\n            state <= LOAD;\n          end/m; s/^      case \(state\)\n        IDLE:/      if (axil_awready) begin\n        write_taken <= 1\x27b1;\n      end else if (axil_arready) begin\n        write_taken <= 1\x27b0;\n      end\n      case (state)\n        IDLE:/m' ;;
  m19)
    top=pdcp_sram_64x256; files="pdcp_sram_64x256.sv"; reset=""; constants=""; clock=clk
    edit_file=pdcp_sram_64x256.sv
    edit='s/\.clk\s*\(clk\)/.clk     (1\x27b1)/' ;;
  m93)
    top=pdcp_hub_leg; files="pdcp_hub_leg.sv pdcp_clock_gate.sv"
    parameters="NUM_SLICES=6 LINK_PHASE=2 STATIONS=1"
    edit_file=pdcp_hub_leg.sv
    edit='s/state <= \(head_beats == 10.d0\) \? DRAIN : RUN;/state <= (head_beats == 10\x27d0) ? 2\x27d3 : RUN;/' ;;
  m97-reader|m97-slice|m97-top)
    edit_file=pdcp_slice_reader.sv
    edit='s/^      chunk_first <= cmd_first;\n//m; s/^  always_ff \@\(posedge clk_core\) begin\n    if \(data_go\) begin\n      chunk_cur <= cur;/  always_ff \@(posedge clk_core) begin\n    chunk_first <= cmd_first;\n  end\n\n  always_ff \@(posedge clk_core) begin\n    if (data_go) begin\n      chunk_cur <= cur;/m' ;;
  m102-entries|m102-slice|m102-top)
    edit_file=pdcp_slice_entries.sv
    edit='s/^      if \(state\[e\] == LIVE\) begin\n        \/\/ Delivery/      if ((e == MUTANT_ENTRY) & (state[e] == RELEASING) & ((a_taken[e] | b_taken[e]) & ~pend_a_next[e] & ~pend_b_next[e])) begin\n        release_start[e] = 1\x27b1;\n      end\n\n      if (state[e] == LIVE) begin\n        \/\/ Delivery/m' ;;
  m101s2-entries)
    top=pdcp_slice_entries; files="pdcp_slice_entries.sv pdcp_slice_picker.sv pdcp_slice_first16.sv"; constants=""
    edit_file=pdcp_slice_entries.sv
    edit='s/^      if \(live_hit\[e\]\) begin\n        state_next\[e\] = LIVE;/      if ((e == MUTANT_ENTRY) & (state[e] != LIVE) & (expire_hit[e] | ((a_taken[e] | b_taken[e]) & ~pend_a_next[e] & ~pend_b_next[e]))) begin\n        state_next[e] = RELEASING;\n      end\n\n      if (live_hit[e]) begin\n        state_next[e] = LIVE;/m' ;;
  *)
    echo "mutant_equiv: unknown case $case_name"; exit 4 ;;
esac
case $case_name in
  m97-reader) top=pdcp_slice_reader; files="pdcp_slice_reader.sv"; constants="" ;;
  m102-entries) top=pdcp_slice_entries; files="pdcp_slice_entries.sv pdcp_slice_picker.sv pdcp_slice_first16.sv"; constants="" ;;
  m97-slice|m102-slice) top=pdcp_slice; files=$slice_files; reset="rst_core=1" ;;
  m97-top|m102-top)
    top=pdcp_top; files=$top_files; clock="clk_core clk_axil"; reset="rst_core_n=0 rst_axil_n=0"
    constants="scan_en scan_mode" ;;
esac
echo "mutant_equiv: $case_name, unit $top, in $work"
rm -rf "$work"
mkdir -p "$work/golden" "$work/mutant" "$work/in"

# Copy the unit twice and change one copy
for file in $files; do
  cp "$root/rtl/$file" "$work/golden/$file"
  cp "$root/rtl/$file" "$work/mutant/$file"
done
perl -0pi -e "$edit" "$work/mutant/$edit_file"
case $case_name in
  m101s2-*|m102-*) perl -0pi -e 's/(  localparam logic \[1:0\] FREE = 2.d0;)/  localparam int MUTANT_ENTRY = '"${MUTANT_ENTRY:-0}"';\n$1/' "$work/mutant/$edit_file" ;;
esac
if diff -q "$work/golden/$edit_file" "$work/mutant/$edit_file" > /dev/null; then
  echo "mutant_equiv: the change found nothing in $edit_file"; exit 4
fi
diff "$work/golden/$edit_file" "$work/mutant/$edit_file" > "$work/change.diff"
cat "$work/change.diff"

lib_args=$(for lib in $libs; do printf -- '--lib %s ' "$lib"; done)
parameter_args=$(for parameter in $parameters; do printf -- '-G %s ' "$parameter"; done)

# Write the reference and synthesize the mutant
echo "mutant_equiv: reference of the released $top"
(cd "$work/golden" && gatesyn ref --top "$top" $lib_args $parameter_args --threads "$threads" \
  --findings ../in/ref.findings -o ../in/ref.v $files) > "$work/ref.log" 2>&1 || { tail -5 "$work/ref.log"; exit 5; }
echo "mutant_equiv: synthesis of the mutated $top"
(cd "$work/mutant" && gatesyn --top "$top" $lib_args $parameter_args --threads "$threads" \
  --same-polarity -o ../in/net.v $files) > "$work/synth.log" 2>&1 || { tail -5 "$work/synth.log"; exit 5; }

# Write the job
golden_x=free
grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings" && golden_x=dont_care
quote_list() { printf '['; first=1; for word in "$@"; do [ $first = 1 ] || printf ', '; printf "'%s'" "$word"; first=0; done; printf ']'; }
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: $(quote_list $libs)"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: $(quote_list $clock)"
  [ "$(echo $clock | wc -w)" -gt 1 ] && echo "control_rule: off"
  if [ -n "$reset" ]; then
    echo "mode: reset"
    echo "registers: free"
    echo "reset: {$(echo $reset | sed 's/=/: /g; s/ \([a-z]\)/, \1/g')}"
    echo "reset_cycles: 8"
    echo "unset_registers: chosen_after_reset"
  else
    echo "mode: settled"
    echo "registers: free"
  fi
  [ -n "$constants" ] && echo "constants: {$(for name in $constants; do printf '%s: 0, ' "$name"; done | sed 's/, $//')}"
  echo "threads: $threads"
  echo "budget_wall_s: $budget"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$work/job.yaml"

# Prove it; only exit 0 passes
echo "mutant_equiv: eqcheck, at most $budget s"
start=$(date +%s)
(cd "$work" && eqcheck --config job.yaml > run.log 2>&1)
status=$?
grep -h "Verdict:" "$work/run.log" || tail -5 "$work/run.log"
echo "mutant_equiv: $case_name exit $status after $(( $(date +%s) - start )) s"
exit $status
