#!/usr/bin/env python3
"""Scan shift bench for a stitched netlist."""

import argparse
import re
import sys


def read_chains(path):
    """Chain lengths, ports and polarity from a scan chain definition."""
    chains = []
    declared = None
    enable = None
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chains":
                declared = int(words[1])
            elif words[0] == "scan_enable":
                enable = (words[1], int(words[2]))
            elif words[0] == "chain":
                current = {"index": int(words[1]), "in": words[2], "out": words[3], "length": int(words[4]),
                           "flops": 0, "inverted": 0}
            elif words[0] in ("flop", "lockup", "partition") and current is not None:
                if words[0] == "flop":
                    current["flops"] += 1
                elif words[0] == "partition":
                    current["flops"] += int(words[1])
                if words[4] == "inverted":
                    current["inverted"] += 1
            elif words[0] == "end" and current is not None:
                chains.append(current)
                current = None
            elif words[0] != "design":
                raise ValueError(f"{path}:{number}: unexpected line: {line.strip()}")
    if declared is None or declared != len(chains):
        raise ValueError(f"{path}: {len(chains)} chains listed, {declared} declared")
    for chain in chains:
        if chain["flops"] != chain["length"]:
            raise ValueError(f"{path}: chain {chain['index']} lists {chain['flops']} flops, "
                             f"its header says {chain['length']}")
    return chains, enable


def read_ports(path, module):
    """Port names, directions and widths of a module in a Verilog netlist."""
    with open(path) as handle:
        text = handle.read()
    start = re.search(r"^\s*module\s+" + re.escape(module) + r"\b", text, re.M)
    if start is None:
        raise ValueError(f"{path}: no module {module}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = {}
    for match in re.finditer(r"^\s*(input|output)\s+(?:wire\s+|logic\s+)?(\[(\d+):(\d+)\])?\s*([\w$]+)\s*;", body, re.M):
        direction, _, high, low, name = match.groups()
        width = abs(int(high) - int(low)) + 1 if high is not None else 1
        ports[name] = (direction, width)
    if not ports:
        raise ValueError(f"{path}: no ports found in module {module}")
    return ports


def port_bit(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    if match is None:
        return name, None
    return match.group(1), int(match.group(2))


def write_bench(args, chains, enable, ports):
    clocks = args.clocks.split()
    held = {}
    for item in args.hold:
        name, value = item.split("=")
        held[name] = int(value, 0)
    if enable is not None:
        held.setdefault(enable[0], enable[1])
    for name in clocks + list(held):
        if name not in ports or ports[name][0] != "input":
            raise ValueError(f"{args.module} has no input {name}")

    chain_inputs = {port_bit(chain["in"])[0] for chain in chains}
    longest = max(chain["length"] for chain in chains)
    cycles = longest + args.pattern_bits
    lines = []
    lines.append("// Scan shift bench, written by scripts/checks/scan_shift.py. Do not edit.")
    lines.append("`timescale 1ns / 1ps")
    lines.append("")
    lines.append("module scan_shift_tb;")
    lines.append("")
    lines.append(f"  localparam real PERIOD = {args.period};")
    lines.append(f"  localparam int CHAINS = {len(chains)};")
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append("")

    # Ports of the design
    for name, (direction, width) in sorted(ports.items()):
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input" and name not in clocks and name not in chain_inputs:
            value = held.get(name, 0)
            lines.append(f"  logic {vector}{name} = {width}'d{value};")
        else:
            lines.append(f"  logic {vector}{name};")
    lines.append("")
    lines.append(f"  {args.module} dut (")
    lines.append(",\n".join(f"    .{name}({name})" for name in sorted(ports)))
    lines.append("  );")
    lines.append("")

    # Clocks from the tester, all in phase
    lines.append("  logic shift_clock = 1'b0;")
    lines.append("  always #(PERIOD / 2.0) shift_clock = !shift_clock;")
    for name in clocks:
        lines.append(f"  assign {name} = shift_clock;")
    lines.append("")

    # Chain table
    lines.append("  int length [CHAINS];")
    lines.append("  int inversions [CHAINS];")
    lines.append("  initial begin")
    for position, chain in enumerate(chains):
        lines.append(f"    length[{position}] = {chain['length']};")
        lines.append(f"    inversions[{position}] = {chain['inverted']};")
    lines.append("  end")
    lines.append("")

    # Scan inputs and outputs as arrays by chain
    lines.append("  logic [CHAINS-1:0] chain_in = '0;")
    lines.append("  logic [CHAINS-1:0] chain_out;")
    for position, chain in enumerate(chains):
        in_name, in_bit = port_bit(chain["in"])
        out_name, out_bit = port_bit(chain["out"])
        if in_name not in ports or out_name not in ports:
            raise ValueError(f"chain {chain['index']}: ports {chain['in']} or {chain['out']} not in {args.module}")
        in_ref = in_name if in_bit is None else f"{in_name}[{in_bit}]"
        out_ref = out_name if out_bit is None else f"{out_name}[{out_bit}]"
        lines.append(f"  assign {in_ref} = chain_in[{position}];")
        lines.append(f"  assign chain_out[{position}] = {out_ref};")
    lines.append("")

    lines.append("""  // Each chain gets its own pseudo-random pattern, so that crossed chains show
  logic [30:0] lfsr [CHAINS];
  logic sent [CHAINS][CYCLES + 2];
  int mismatches [CHAINS];
  int matched [CHAINS];
  int cycle = 0;

  initial begin
    int failures;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 31'h1234567 + 31'(chain) * 31'h9E3779;
      mismatches[chain] = 0;
      matched[chain] = 0;
    end
    $display("scan_shift: %0d chains, longest %0d flops, %0d shift cycles", CHAINS, CYCLES - %PATTERN%, CYCLES);

    // Drive each bit after the rising edge and sample the outputs just before it
    repeat (CYCLES) begin
      @(posedge shift_clock);
      cycle++;
      #(PERIOD / 4.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][29:0], lfsr[chain][30] ^ lfsr[chain][27]};
        chain_in[chain] = lfsr[chain][0];
        sent[chain][cycle] = lfsr[chain][0];
      end
      #(PERIOD / 2.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int from;
        logic expected;
        from = cycle - length[chain];
        if (from < 1)
          continue;
        expected = sent[chain][from] ^ inversions[chain][0];
        if (chain_out[chain] === expected)
          matched[chain]++;
        else begin
          mismatches[chain]++;
          if (mismatches[chain] <= 3)
            $display("scan_shift: chain %0d cycle %0d: scan_out %b, expected %b (bit %0d)",
                     chain, cycle, chain_out[chain], expected, from);
        end
      end
      if (cycle % 100 == 0)
        $display("scan_shift: %0d of %0d cycles", cycle, CYCLES);
    end

    // Judge each chain
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int expected_bits;
      expected_bits = CYCLES - length[chain];
      if (mismatches[chain] != 0 || matched[chain] != expected_bits) begin
        failures++;
        $display("scan_shift: chain %0d of %0d flops: %0d of %0d bits wrong", chain, length[chain],
                 mismatches[chain], expected_bits);
      end else
        $display("scan_shift: chain %0d of %0d flops: %0d bits through", chain, length[chain], matched[chain]);
    end
    if (failures == 0)
      $display("SCAN PASS: %0d chains", CHAINS);
    else
      $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule""".replace("%PATTERN%", str(args.pattern_bits)))
    with open(args.bench, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, help="scan chain definition")
    parser.add_argument("--netlist", required=True, help="stitched netlist")
    parser.add_argument("--module", required=True, help="top module of the netlist")
    parser.add_argument("--clocks", required=True, help="clock ports, all driven by the shift clock")
    parser.add_argument("--hold", nargs="*", default=[], help="inputs held at a value, as NAME=VALUE")
    parser.add_argument("--period", type=float, default=40.0, help="shift period in ns")
    parser.add_argument("--pattern-bits", type=int, default=200, help="bits flushed beyond the longest chain")
    parser.add_argument("--expect-chains", type=int, help="number of chains that the level must have")
    parser.add_argument("--bench", required=True, help="bench to write")
    args = parser.parse_args()

    try:
        chains, enable = read_chains(args.chains)
        print(f"scan_shift: {args.chains}: {len(chains)} chains of "
              f"{min(c['length'] for c in chains)} to {max(c['length'] for c in chains)} flops")
        if args.expect_chains is not None and len(chains) != args.expect_chains:
            raise ValueError(f"{len(chains)} chains, the level has {args.expect_chains}")
        ports = read_ports(args.netlist, args.module)
        write_bench(args, chains, enable, ports)
    except (OSError, ValueError) as error:
        print(f"scan_shift: {error}")
        print("SCAN FAIL: no bench")
        return 1
    print(f"scan_shift: bench {args.bench}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
