#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
LIBRARY_MODULE = re.compile(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", re.S)
LIBRARY_OUTPUT = re.compile(r"\b(?:output|inout)\b\s*(?:reg\s+|wire\s+)?(?:\[[^\]]*\])?\s*([^;]+);")
BUFFER = re.compile(r"_(buf_\d+|dlygate\w+)$")
INVERTER = re.compile(r"_inv_\d+$")
CHAIN_LIMIT = 200000


class TraceError(Exception):
    pass


def library_outputs(paths):
    outputs = {}
    for path in paths:
        with open(path) as handle:
            text = COMMENT.sub("", handle.read())
        for match in LIBRARY_MODULE.finditer(text):
            pins = set()
            for declaration in LIBRARY_OUTPUT.finditer(match.group(2)):
                pins.update(name.strip() for name in declaration.group(1).split(",") if name.strip())
            outputs.setdefault(match.group(1), pins)
    return outputs


def read_range(tokens, position):
    # [msb:lsb] or [bit] starting at tokens[position] == "["
    high = int(tokens[position + 1])
    if tokens[position + 2] == ":":
        low = int(tokens[position + 3])
        return (high, low), position + 5
    return (high, high), position + 3


def bits_of(name, bounds):
    high, low = bounds
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


class Netlist:
    def __init__(self, path, top, outputs):
        with open(path) as handle:
            text = COMMENT.sub("", handle.read())
        self.tokens = TOKEN.findall(text)
        self.outputs = outputs
        self.path = path
        self.top = top
        self.ports = {}
        self.widths = {}
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.aliases = {}
        self.parse()

    def parse(self):
        tokens = self.tokens
        position = 0
        found = False
        while position < len(tokens):
            if tokens[position] != "module":
                position += 1
                continue
            name = tokens[position + 1]
            end = tokens.index("endmodule", position)
            if name == self.top:
                self.parse_module(position + 2, end)
                found = True
            position = end + 1
        if not found:
            raise TraceError(f"module {self.top} not found")

    def net(self, position):
        # one expression, returned as a list of bit names
        tokens = self.tokens
        token = tokens[position]
        if token == "{":
            bits = []
            position += 1
            while tokens[position] != "}":
                part, position = self.net(position)
                bits.extend(part)
                if tokens[position] == ",":
                    position += 1
            return bits, position + 1
        if "'" in token:
            width, _, value = token.partition("'")
            count = int(width) if width else 1
            return [f"'{value.lstrip('sS')}"] * count, position + 1
        if tokens[position + 1] == "[":
            bounds, after = read_range(tokens, position + 1)
            return bits_of(token, bounds), after
        if token in self.widths and self.widths[token] is not None:
            return bits_of(token, self.widths[token]), position + 1
        return [token], position + 1

    def parse_module(self, position, end):
        tokens = self.tokens
        position = tokens.index(";", position) + 1
        while position < end:
            keyword = tokens[position]
            if keyword in ("input", "output", "inout", "wire"):
                position += 1
                bounds = None
                if tokens[position] == "[":
                    bounds, position = read_range(tokens, position)
                while tokens[position] != ";":
                    name = tokens[position]
                    if name != ",":
                        self.widths[name] = bounds
                        if keyword != "wire":
                            self.ports[name] = (keyword, bounds)
                    position += 1
                position += 1
            elif keyword == "assign":
                target, position = self.net(position + 1)
                source, position = self.net(position + 1)
                for left, right in zip(target, source):
                    self.claim(left, ("assign", left))
                    self.aliases[left] = right
                position += 1
            else:
                cell, instance = keyword, tokens[position + 1]
                if tokens[position + 2] != "(":
                    raise TraceError(f"unparsed statement at '{cell} {instance}'")
                if cell not in self.outputs:
                    raise TraceError(f"cell {cell} of {instance} has no model")
                position += 3
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    if tokens[position] != ".":
                        raise TraceError(f"{instance}: positional connection")
                    pin = tokens[position + 1]
                    if tokens[position + 3] == ")":
                        bits, position = [], position + 4
                    else:
                        bits, position = self.net(position + 3)
                        position += 1
                    pins[pin] = bits
                    if pin in self.outputs[cell]:
                        for bit in bits:
                            self.claim(bit, (instance, pin))
                position += 2
                self.cells[instance] = cell
                self.pins[instance] = pins

    def claim(self, bit, source):
        if bit.startswith("'"):
            return
        if bit in self.driver:
            self.driver[bit] = None
        else:
            self.driver[bit] = source

    def input_net(self, instance, pin):
        bits = self.pins[instance].get(pin)
        if not bits or len(bits) != 1:
            raise TraceError(f"{instance} ({self.cells[instance]}) has no single net on {pin}")
        return bits[0]

    def is_scan_flop(self, instance):
        pins = self.pins[instance]
        return "SCD" in pins and "SCE" in pins and "CLK" in pins

    def trace(self, chain):
        # Every net has one driver, so the chain is followed from scan_out back to scan_in.
        net = f"scan_out[{chain}]"
        elements = []
        seen = set()
        inverted = False
        buffers = 0
        while len(elements) < CHAIN_LIMIT:
            source = self.driver.get(net, False)
            if source is None:
                raise TraceError(f"net {net} has several drivers")
            if source is False:
                if net == f"scan_in[{chain}]":
                    elements.reverse()
                    return elements, inverted, buffers
                if net.startswith("'"):
                    raise TraceError(f"reaches the constant {net}")
                raise TraceError(f"net {net} has no driver")
            instance, pin = source
            if instance == "assign":
                net = self.aliases[net]
                continue
            cell = self.cells[instance]
            if instance in seen:
                raise TraceError(f"loops at {instance}")
            seen.add(instance)
            inverted ^= pin.endswith("_N")
            if self.is_scan_flop(instance) and pin in ("Q", "Q_N"):
                elements.append(("flop", instance))
                net = self.input_net(instance, "SCD")
            elif ("GATE" in self.pins[instance] or "GATE_N" in self.pins[instance]) and "D" in self.pins[instance]:
                elements.append(("latch", instance))
                net = self.input_net(instance, "D")
            elif not elements and instance.lstrip("\\").startswith("scan_out_gate") and re.search(r"_and2_\d+$", cell):
                # the gate by which scan_en holds scan_out at 0 in function
                net = self.input_net(instance, "A")
            elif INVERTER.search(cell):
                inverted = not inverted
                buffers += 1
                net = self.input_net(instance, "A")
            elif BUFFER.search(cell):
                buffers += 1
                net = self.input_net(instance, "A")
            else:
                raise TraceError(f"stops at {instance} ({cell}, pin {pin})")
        raise TraceError(f"longer than {CHAIN_LIMIT} elements")


def bench(netlist, lengths, inverted, cycles, period):
    chains = len(lengths)
    lines = [f"// generated by scripts/scan_shift_bench.py from {netlist.path}", "`timescale 1ns/1ps", "",
             "module scan_shift_tb;"]
    lines.append(f"  localparam int CHAINS = {chains};")
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append(f"  localparam realtime PERIOD = {period:.3f}ns;")
    lines.append("  localparam int LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};")
    lines.append("  localparam bit INVERTED [CHAINS] = '{" + ", ".join("1'b1" if flag else "1'b0" for flag in inverted) + "};")
    lines += ["", "  logic clock = 1'b0;", f"  logic [{chains - 1}:0] scan_data_in = '0;"]

    connections = []
    for name, (direction, bounds) in netlist.ports.items():
        width = 1 if bounds is None else abs(bounds[0] - bounds[1]) + 1
        if name in ("clk", "pclk"):
            value = "clock"
        elif name in ("rst_n", "presetn", "scan_en", "test_mode"):
            value = "1'b1"
        elif name == "scan_in":
            value = "scan_data_in"
        elif direction == "input":
            value = f"{width}'d0"
        else:
            declared = "" if bounds is None else f"[{bounds[0]}:{bounds[1]}] "
            lines.append(f"  wire {declared}{name};")
            value = name
        connections.append(f"    .{name}({value})")
    lines += ["", f"  {netlist.top} dut (", ",\n".join(connections), "  );", ""]

    lines += """  always #(PERIOD / 2) clock = ~clock;

  // one PRBS31 stream a chain, each from its own seed
  logic [30:0] state [CHAINS];
  bit sent [CHAINS][CYCLES];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];

  function automatic bit next_bit(int chain);
    bit feedback = state[chain][30] ^ state[chain][27];
    state[chain] = {state[chain][29:0], feedback};
    return feedback;
  endfunction

  initial begin
    int position;
    bit expected;
    logic observed;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 31'h5a5a_0001 + 31'h0123_4567 * chain;
      sent[chain][0] = next_bit(chain);
      scan_data_in[chain] = sent[chain][0];
    end

    // scan_out is read at the falling edge, half a period after the last shift
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        position = cycle - LENGTH[chain] + 1;
        if (position >= 0) begin
          expected = sent[chain][position] ^ INVERTED[chain];
          observed = scan_out[chain];
          compared[chain]++;
          if (observed !== expected) begin
            mismatches[chain]++;
            if ($isunknown(observed)) unknown[chain]++;
            if (mismatches[chain] <= 5)
              $display("mismatch: chain %0d cycle %0d bit %0d expected %b observed %b",
                       chain, cycle, position, expected, observed);
          end
        end
        if (cycle + 1 < CYCLES) begin
          sent[chain][cycle + 1] = next_bit(chain);
          scan_data_in[chain] = sent[chain][cycle + 1];
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("chain %0d: length %0d, %0d bits compared, %0d mismatches (%0d X or Z)",
               chain, LENGTH[chain], compared[chain], mismatches[chain], unknown[chain]);
    $display("shift done after %0d cycles", CYCLES);
    $finish;
  end
endmodule
""".splitlines()
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="garble_resolver")
    parser.add_argument("--library", action="append", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--period", type=float, default=40.0)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--lengths", required=True)
    arguments = parser.parse_args()

    try:
        netlist = Netlist(arguments.netlist, arguments.top, library_outputs(arguments.library))
    except (OSError, TraceError, ValueError, IndexError) as error:
        print(f"netlist not read: {error}")
        return 1

    failed = False
    lengths, inverted, on_chain = [], [], set()
    for chain in range(arguments.chains):
        try:
            elements, flipped, buffers = netlist.trace(chain)
        except TraceError as error:
            print(f"chain {chain} not traced: {error}")
            failed = True
            continue
        flops = [name for kind, name in elements if kind == "flop"]
        latches = [name for kind, name in elements if kind == "latch"]
        on_chain.update(flops)
        lengths.append(len(flops))
        inverted.append(flipped)
        print(f"chain {chain} traced: {len(flops)} flops, {buffers} buffers"
              f"{''.join(f', latch {name}' for name in latches)}{', inverting' if flipped else ''}")
        if not flops:
            print(f"chain {chain} holds no flop")
            failed = True

    scan_flops = [name for name in netlist.cells if netlist.is_scan_flop(name)]
    off_chain = [name for name in scan_flops if name not in on_chain]
    print(f"scan flops: {len(scan_flops)}, on the chains: {len(on_chain)}")
    for name in off_chain[:5]:
        print(f"off every chain: {name}")
    if off_chain:
        failed = True
    if failed:
        return 1

    # every chain is compared for at least two of its lengths
    cycles = 3 * max(lengths) + 16
    with open(arguments.bench, "w") as handle:
        handle.write(bench(netlist, lengths, inverted, cycles, arguments.period))
    with open(arguments.lengths, "w") as handle:
        handle.write("".join(f"{chain} {length}\n" for chain, length in enumerate(lengths)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
