#!/usr/bin/env python3
"""Copy the RTL with mutant survivors built in, each switched on by +bad_case=N"""

import pathlib
import shutil
import sys

SELECT = "bench_bad_case::number"
SLICE = "bench_slice"

# Each change: file, text to find, text to put in its place
CHANGES = [
    # 1: leg B's term of entry 143's delivered flag stuck at 1
    ("pdcp_slice_entries.sv",
     "(b_taken[e] & b_ack_delivered);",
     f"(b_taken[e] & b_ack_delivered) | ({SELECT} == 1 && e == 143);"),
    # 2: entry 178 starts its release without waiting for leg B
    ("pdcp_slice_entries.sv",
     "((a_taken[e] | b_taken[e]) & ~pend_a_next[e] & ~pend_b_next[e])",
     f"((a_taken[e] | b_taken[e]) & ~pend_a_next[e] & (~pend_b_next[e] | ({SELECT} == 2 && e == 178)))"),
    # 3: the tail link is pending out of reset
    ("pdcp_slice_ingress.sv",
     "      tail_valid <= 1'b0;",
     f"      tail_valid <= ({SELECT} == 3);"),
    # 4: leg B's notice for entry 199 clears entry 135 instead
    ("pdcp_slice_entries.sv",
     "b_notice_valid & (b_notice_pick == 8'(e));",
     f"b_notice_valid & (b_notice_pick == (8'(e) ^ (({SELECT} == 4 && e == 199) ? 8'd64 : 8'd0)));"),
    # 5: leg A's report on entry 121 is taken when leg A is not pending
    ("pdcp_slice_entries.sv",
     "a_hit[e] & state[e][1] & pend_a[e];",
     f"a_hit[e] & state[e][1] & (pend_a[e] | ({SELECT} == 5 && e == 121));"),
    # 6: timed[139] of slice 4 never written, so it keeps its start value (all ones in these runs)
    ("pdcp_slice_entries.sv",
     "        timed[e] <= alloc_timed;",
     f"        if (!({SELECT} == 6 && {SLICE} == 4 && e == 139)) timed[e] <= alloc_timed;"),
    # 7: merge_bit[106] of slice 0 inverted
    ("pdcp_slice_wheel.sv",
     "merge_bit[e] = alloc_merge & (merge_entry == 8'(e)) & (merge_row == scan_tick[5:0]);",
     f"merge_bit[e] = (alloc_merge & (merge_entry == 8'(e)) & (merge_row == scan_tick[5:0])) ^ ({SELECT} == 7 && {SLICE} == 0 && e == 106);"),
    # 8: entry 6 of slice 0 passed over by the free walk while any entry is walked
    ("pdcp_slice_freewalk.sv",
     "walking[e] = busy & (walk_entry == 8'(e));",
     f"walking[e] = busy & ((walk_entry == 8'(e)) | ({SELECT} == 8 && {SLICE} == 0 && e == 6));"),
    # 9: chunk 86 of slice 0 marked linked by every link write
    ("pdcp_slice_pool.sv",
     "link_hit[c] = link_valid & (link_chunk == 8'(c));",
     f"link_hit[c] = link_valid & ((link_chunk == 8'(c)) | ({SELECT} == 9 && {SLICE} == 0 && c == 86));"),
    # 10: the clk_axil copy of the core reset never asserts while scan_mode is high
    ("pdcp_reset_sync.sv",
     "assign rst_out = scan_mode ? !rst_in_n : !stage_n[1];",
     f"assign rst_out = scan_mode ? (!rst_in_n && !({SELECT} == 10 && bench_axil_copy)) : !stage_n[1];"),
    # 11: a_out_end of slice 5 set in reset
    ("pdcp_slice.sv",
     "      a_out_end <= 1'b0;",
     f"      a_out_end <= ({SELECT} == 11 && {SLICE} == 5);"),
]

# Modules that a change limits to one slice, and the line that their slice number goes above
SLICE_ANCHORS = [
    ("pdcp_slice_entries.sv", "  localparam logic [1:0] FREE = 2'd0;"),
    ("pdcp_slice_wheel.sv", "  logic         scan_pending;"),
    ("pdcp_slice_freewalk.sv", "  logic [255:0] walking;"),
    ("pdcp_slice_pool.sv", "  logic [255:0] free_map;"),
    ("pdcp_slice.sv", "  // Input flops"),
]

# The reset synchronizer whose instance a change names, and the line that the flag goes above
SYNC_ANCHOR = ("pdcp_reset_sync.sv", "  logic [1:0] stage_n;")

SYNC_DECLARATION = """  // Whether this is the clk_axil copy of the core reset, for the bad cases
  bit bench_axil_copy;
  initial bench_axil_copy = bench_bad_case::in_path($sformatf("%m"), "u_core_reset_sync_axil");

"""

SLICE_DECLARATION = """  // Slice of this instance, for the bad cases
  int bench_slice;
  initial bench_slice = bench_bad_case::slice_of($sformatf("%m"));

"""

PACKAGE = """// Bad case selection
package bench_bad_case;
  function automatic int read_number();
    int value;
    if (!$value$plusargs("bad_case=%d", value))
      value = 0;
    return value;
  endfunction
  int number = read_number();

  // Take the slice from an instance path such as pdcp_tb.dut.g_slice[3].u_slice
  function automatic int slice_of(string path);
    for (int i = 0; i + 8 < path.len(); i++)
      if (path.substr(i, i + 7) == "g_slice[")
        return path.substr(i + 8, i + 8).atoi();
    return -1;
  endfunction

  function automatic bit in_path(string path, string name);
    for (int i = 0; i + name.len() <= path.len(); i++)
      if (path.substr(i, i + name.len() - 1) == name)
        return 1;
    return 0;
  endfunction
endpackage
"""


def main():
    root = pathlib.Path(sys.argv[1]).resolve()
    out = pathlib.Path(sys.argv[2]).resolve()
    print(f"bench_mutants: copying the RTL to {out}", flush=True)
    if out.exists():
        shutil.rmtree(out)
    shutil.copytree(root / "rtl", out)
    (out / "bench_bad_case.sv").write_text(PACKAGE)

    # Give each module that a change limits to one slice its slice number
    for file, anchor in SLICE_ANCHORS:
        path = out / file
        text = path.read_text()
        if text.count(anchor) != 1:
            print(f"bench_mutants: '{anchor}' found {text.count(anchor)} times in {file}")
            return 1
        path.write_text(text.replace(anchor, SLICE_DECLARATION + anchor))
    path = out / SYNC_ANCHOR[0]
    path.write_text(path.read_text().replace(SYNC_ANCHOR[1], SYNC_DECLARATION + SYNC_ANCHOR[1], 1))

    # Apply each change once, and fail on one that finds nothing
    for file, old, new in CHANGES:
        path = out / file
        text = path.read_text()
        if text.count(old) != 1:
            print(f"bench_mutants: '{old}' found {text.count(old)} times in {file}")
            return 1
        path.write_text(text.replace(old, new))
    print(f"bench_mutants: {len(CHANGES)} changes applied", flush=True)

    # Point the file lists at the copy, the package first
    for name in ["pdcp_slice.f", "pdcp_slice_models.f", "pdcp_top.f", "pdcp_top_models.f"]:
        path = out / name
        lines = [line.replace("rtl/", f"{out}/", 1) if line.startswith(("rtl/", "-f rtl/")) else line
                 for line in path.read_text().splitlines()]
        lines = [line.replace("-f rtl/", f"-f {out}/") for line in lines]
        if name == "pdcp_top_models.f":
            lines.insert(0, str(out / "bench_bad_case.sv"))
        path.write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
