#!/usr/bin/env python3
"""Writes the lockstep variant of the top-level testbench: the bench as it stands, a second block
of the renamed compact copy on the same inputs, and a checker that compares both blocks every clk
and pclk cycle."""

import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--bench", required=True, help="top-level testbench of the four-lane copy")
parser.add_argument("--top", required=True, help="top RTL file of the four-lane copy, for its output ports")
parser.add_argument("--prefix", required=True, help="module prefix of the compact copy")
parser.add_argument("--lanes", type=int, default=4)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

bench = pathlib.Path(arguments.bench).read_text()
top = pathlib.Path(arguments.top).read_text()

# output ports of the top and their widths
outputs = re.findall(r"^\s*output\s+logic\s*(\[[^\]]+\])?\s*(\w+)\s*,?\s*$", top, re.M)
if not outputs:
    sys.exit(f"lockstep_bench: no output port found in {arguments.top}")
header = re.search(r"\bmodule\s+garble_resolver\b.*?\);", top, re.S)
port_names = re.findall(r"\b(?:input|output)\s+logic\s*(?:\[[^\]]+\])?\s*(\w+)", header.group(0)) if header else []
if len(port_names) != len(re.findall(r"\b(?:input|output|inout)\b", header.group(0) if header else "")):
    sys.exit("lockstep_bench: a port of the top is not a plain input or output logic")

# the checker reads the bench's reset flags and edge count and reports through its own fail path
for identifier in ("core_reset_seen", "apb_reset_seen", "clk_edges", "fail", "finish_bench"):
    if not re.search(rf"\b{identifier}\b", bench):
        sys.exit(f"lockstep_bench: {identifier} not found in the bench")

# the bench's own block
instance = re.search(r"^(\s*)garble_resolver\s+dut\s*\((.*?)\n\s*\);\n", bench, re.S | re.M)
if instance is None or len(re.findall(r"^\s*garble_resolver\s+\w+", bench, re.M)) != 1:
    sys.exit("lockstep_bench: the bench must hold exactly one instance, garble_resolver dut")
connections = dict(re.findall(r"\.(\w+)\s*\(\s*(\w+)\s*\)", instance.group(2)))
missing = sorted(set(port_names) - set(connections))
if missing:
    sys.exit(f"lockstep_bench: ports not connected by name in the bench: {' '.join(missing)}")

compact_lines = []
for width, name in outputs:
    compact_lines.append(f"  wire {width + ' ' if width else ''}compact_{name};")
compact_lines.append("")
compact_lines.append(f"  {arguments.prefix}garble_resolver compact (")
ports = []
output_names = {name for _, name in outputs}
for name in port_names:
    signal = f"compact_{name}" if name in output_names else connections[name]
    ports.append(f"    .{name}({signal})")
compact_lines.append(",\n".join(ports))
compact_lines.append("  );")
compact_block = "\n".join(compact_lines) + "\n"

# Under random initialization the reply FIFO words start from different values in the two copies,
# and reply_tdata shows the word at the read pointer whether or not it was written since power-up,
# so it is then compared only while reply_tvalid is high. In every other run both copies start
# alike, at zero in Verilator and unknown in the four-state simulator, and it is compared in every
# cycle.
qualified = {"reply_tdata": "!lockstep_random_init || reply_tvalid"}
if not set(qualified) <= output_names or "reply_tvalid" not in output_names:
    sys.exit("lockstep_bench: reply_tdata or reply_tvalid is not an output of the top")

# compared values: (label, four-lane expression, compact expression, condition on the four-lane side)
compared_clk = []
for _, name in outputs:
    compared_clk.append((name, name, f"compact_{name}", qualified.get(name)))
for lane in range(arguments.lanes):
    path = f"u_cluster.g_lane[{lane}].u_lane"
    for port, valid in (("best_valid", None), ("best_score", "best_valid"), ("best_slot", "best_valid"),
                        ("best_quadrant", "best_valid"), ("second_valid", None), ("second_score", "second_valid"),
                        ("second_slot", "second_valid")):
        condition = f"dut.{path}.{valid}" if valid else None
        compared_clk.append((f"lane {lane} {port}", f"dut.{path}.{port}", f"compact.{path}.{port}", condition))
memories = [(f"lane {lane} SRAM", f"u_cluster.g_lane[{lane}].u_lane.u_centroid_sram") for lane in range(arguments.lanes)]
memories += [(f"signature SRAM {index}", f"u_pulse_list.g_signature_sram[{index}].u_signature_sram") for index in range(6)]
memories += [("attribute SRAM", "u_attribute.u_attribute_sram")]
for label, path in memories:
    enable = f"dut.{path}.enable"
    writing = f"dut.{path}.enable && dut.{path}.write"
    compared_clk.append((f"{label} enable", enable, f"compact.{path}.enable", None))
    compared_clk.append((f"{label} write", f"dut.{path}.write", f"compact.{path}.write", None))
    compared_clk.append((f"{label} address", f"dut.{path}.address", f"compact.{path}.address", enable))
    compared_clk.append((f"{label} write data", f"dut.{path}.write_data", f"compact.{path}.write_data", writing))
    if label == "attribute SRAM":
        compared_clk.append((f"{label} write mask", f"dut.{path}.write_mask", f"compact.{path}.write_mask", writing))
compared_pclk = [(name, name, f"compact_{name}", qualified.get(name)) for _, name in outputs]


def comparisons(compared, domain):
    lines = []
    for label, four_lane, compact, condition in compared:
        indent = "      "
        if condition:
            lines.append(f"{indent}if ({condition}) begin")
            indent += "  "
        lines.append(f"{indent}lockstep_values++;")
        lines.append(f"{indent}if ({four_lane} !== {compact}) "
                     f"lockstep_mismatch(\"{domain}\", \"{label}\", 512'({four_lane}), 512'({compact}));")
        if condition:
            lines.append("      end")
    return "\n".join(lines)


lane_writes = "\n".join(
    f"      if (dut.u_cluster.g_lane[{lane}].u_lane.u_centroid_sram.enable && "
    f"dut.u_cluster.g_lane[{lane}].u_lane.u_centroid_sram.write) lockstep_lane_writes[{lane}]++;"
    for lane in range(arguments.lanes))
signature_writes = "\n".join(
    f"      if (dut.u_pulse_list.g_signature_sram[{index}].u_signature_sram.enable && "
    f"dut.u_pulse_list.g_signature_sram[{index}].u_signature_sram.write) lockstep_signature_writes++;"
    for index in range(6))
lane_results = "\n".join(
    f"      if (dut.u_cluster.g_lane[{lane}].u_lane.best_valid) lockstep_lane_results++;"
    for lane in range(arguments.lanes))

checker = f"""
  // lockstep against the compact copy

  // Both blocks are compared once both resets have been seen, since registers without a reset
  // start from different values in the two copies under random initialization.
  bit lockstep_armed;
  longint lockstep_clk_cycles = 0;
  longint lockstep_pclk_cycles = 0;
  longint lockstep_values = 0;
  longint lockstep_lane_writes[{arguments.lanes}];
  longint lockstep_signature_writes = 0;
  longint lockstep_attribute_writes = 0;
  longint lockstep_lane_results = 0;

  bit lockstep_random_init;

  assign lockstep_armed = core_reset_seen && apb_reset_seen && clk_edges >= 3;
  initial lockstep_random_init = $test$plusargs("verilator+rand+reset+2");

  task automatic lockstep_mismatch(input string domain, input string signal, input logic [511:0] four_lane,
                                   input logic [511:0] compact);
    $display("LOCKSTEP MISMATCH %s cycle %0d (%0t): %s four-lane 0x%0h compact 0x%0h", domain,
             domain == "clk" ? lockstep_clk_cycles : lockstep_pclk_cycles, $time, signal, four_lane, compact);
    fail($sformatf("lockstep: %s differs in %s cycle %0d", signal, domain,
                   domain == "clk" ? lockstep_clk_cycles : lockstep_pclk_cycles));
    finish_bench();
  endtask

  initial foreach (lockstep_lane_writes[lane]) lockstep_lane_writes[lane] = 0;

  always @(posedge clk) begin
    if (lockstep_armed) begin
      lockstep_clk_cycles++;
{comparisons(compared_clk, "clk")}
{lane_writes}
{signature_writes}
      if (dut.u_attribute.u_attribute_sram.enable && dut.u_attribute.u_attribute_sram.write) lockstep_attribute_writes++;
{lane_results}
    end
  end

  always @(posedge pclk) begin
    if (lockstep_armed) begin
      lockstep_pclk_cycles++;
{comparisons(compared_pclk, "pclk")}
    end
  end

  final begin
    string writes;
    writes = "";
    foreach (lockstep_lane_writes[lane]) writes = {{writes, $sformatf(" %0d", lockstep_lane_writes[lane])}};
    $display("LOCKSTEP clk cycles %0d, pclk cycles %0d, values compared %0d, lane SRAM writes%s, signature SRAM writes %0d, attribute SRAM writes %0d, lane results valid %0d",
             lockstep_clk_cycles, lockstep_pclk_cycles, lockstep_values, writes, lockstep_signature_writes,
             lockstep_attribute_writes, lockstep_lane_results);
  end

"""

# the checker goes in front of the bench's own final endmodule
end = bench.rstrip().rfind("endmodule")
if end < 0 or bench.count("endmodule") != 1:
    sys.exit("lockstep_bench: the bench must hold one module")
variant = bench[:instance.end()] + "\n" + compact_block + bench[instance.end():end] + checker + bench[end:]
variant = re.sub(r"^module\s+tb_garble_resolver\b", "module tb_compact_lockstep", variant, count=1, flags=re.M)
if "module tb_compact_lockstep" not in variant:
    sys.exit("lockstep_bench: module tb_garble_resolver not found")
out = pathlib.Path(arguments.out)
out.write_text(f"// generated by tests/compact_lockstep/lockstep_bench.py from {arguments.bench}\n" + variant)
print(f"lockstep_bench: {out}, {len(compared_clk)} values compared each clk cycle and {len(compared_pclk)} each pclk cycle")
