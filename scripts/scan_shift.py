#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py: shift simulation through every scan chain
# ----------------------------------------------------------------------------
import argparse
import gzip
import os
import re
import subprocess
import sys

import layout_reader

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7")
INVERTER = re.compile(r"^INV\w*_ASAP7")
AND_GATE = re.compile(r"^AND2x\d+\w*_ASAP7")
KIT_LIBERTY = "$FLOW_HOME/platforms/asap7/lib/NLDM"
EXTRA_CYCLES = 64

# Yosys takes the cells' functions from Liberty, except the clock gates, whose
# state table it can't read. The gate below passes the clock while the latched
# enable (ENA or SE, taken while the clock is low) is high.
CLOCK_GATE_MODEL = """module %s (input CLK, input ENA, input SE, output GCLK);
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


# ============================================================================
# Chains from the netlist
# ============================================================================
class Chains:
    """Follows each chain from scan_in to scan_out through buffers, inverters and scan flops."""

    def __init__(self, netlist, macros, partition):
        self.netlist = netlist
        self.macros = macros
        self.partition = partition
        self.summaries = {}
        self.test_modes = {}

    def module_chains(self, name):
        if name in self.summaries:
            return self.summaries[name]
        module = self.netlist.module(name)
        drivers, loads, resolve = layout_reader.connectivity(module, self.macros)
        instances = {instance["name"]: instance for instance in module["instances"]}
        for instance in instances.values():
            instance["bits"] = {pin: [resolve(bit) for bit in layout_reader.split_bits(net, module["widths"])]
                                for pin, net in instance["pins"].items()}
        self.test_modes[id(instances)] = self.scan_mode_nets(instances, drivers, loads, module)
        chains = []
        for index, bit in enumerate(reversed(layout_reader.port_bits(module, "scan_in"))):
            chains.append(self.follow(instances, loads, resolve(bit), index))
        self.summaries[name] = chains
        return chains

    def scan_mode_nets(self, instances, drivers, loads, module):
        """Nets that carry scan_mode through buffers and inverters with an even
        number of inversions, which are 1 in shift mode. Repair can put a pair
        of inverters where a buffer stood."""
        if "scan_mode" not in module["ports"]:
            return set()
        seen = set()
        pending = [(bit, 0) for bit in layout_reader.port_bits(module, "scan_mode")]
        while pending:
            net, parity = pending.pop()
            if (net, parity) in seen:
                continue
            seen.add((net, parity))
            for name, pin in loads.get(net, []):
                if not name or pin != "A":
                    continue
                master = instances[name]["master"]
                if BUFFER.match(master):
                    pending.append((instances[name]["bits"]["Y"][0], parity))
                elif INVERTER.match(master):
                    pending.append((instances[name]["bits"]["Y"][0], 1 - parity))
        return {net for net, parity in seen if parity == 0}

    def follow(self, instances, loads, net, index):
        """Gives (length, inversions, end) of chain index."""
        length = 0
        inversions = 0
        for _ in range(len(instances) + 1):
            steps = self.next_steps(instances, loads, net, 0)
            if len(steps) != 1:
                ends = ", ".join(sorted(step[2] for step in steps)) or "nothing"
                return length, inversions, "net %s reaches %s" % (net, ends)
            kind, parity, where, target = steps[0]
            inversions += parity
            if kind == "port":
                wanted = "scan_out[%d]" % index
                return length, inversions, where if where == wanted else "%s, not %s" % (where, wanted)
            if kind == "flop":
                length += 1
                inversions += 1
                net = instances[target]["bits"]["QN"][0]
            else:
                sub_length, sub_inversions, end = self.module_chains(self.partition)[kind]
                if not end.startswith("scan_out"):
                    return length + sub_length, inversions, "%s chain %d: %s" % (target, kind, end)
                length += sub_length
                inversions += sub_inversions
                pin_bits = instances[target]["bits"]["scan_out"]
                net = pin_bits[len(pin_bits) - 1 - int(end[9:-1])]
        return length, inversions, "a loop"

    def next_steps(self, instances, loads, net, parity):
        steps = []
        for name, pin in loads.get(net, []):
            if name == "":
                # Functional outputs on a chain net are side loads
                if pin.startswith("scan_out["):
                    steps.append(("port", parity, pin, None))
                continue
            instance = instances[name]
            master = instance["master"]
            if SCAN_FLOP.match(master) and pin == "SI" and instance["bits"]["D"][0] != net:
                steps.append(("flop", parity, name, name))
            elif master == self.partition and pin.startswith("scan_in["):
                steps.append((int(pin[8:-1]), parity, "%s/%s" % (name, pin), name))
            elif BUFFER.match(master) or INVERTER.match(master):
                output = instance["bits"]["Y"][0]
                steps.extend(self.next_steps(instances, loads, output, parity + (1 if INVERTER.match(master) else 0)))
            elif AND_GATE.match(master) and pin in ("A", "B"):
                # The gates that hold the scan outputs low outside test pass
                # the chain when their other input is scan_mode
                other = instance["bits"]["B" if pin == "A" else "A"][0]
                if other in self.test_modes[id(instances)]:
                    steps.extend(self.next_steps(instances, loads, instance["bits"]["Y"][0], parity))
        return steps


# ============================================================================
# Models and bench
# ============================================================================
def cell_models(build, netlist):
    """Cell functions from the kit's Liberty, written by Yosys once."""
    models = os.path.join(build, "cells.v")
    if not os.path.isfile(models):
        folder = layout_reader.expand(KIT_LIBERTY)
        libraries = []
        for name in sorted(os.listdir(folder)):
            if re.match(r"asap7sc7p5t_\w+_(RVT|LVT|SLVT)_SS_nldm_\d+\.lib(\.gz)?$", name):
                plain = os.path.join(build, name.replace(".gz", ""))
                opener = gzip.open if name.endswith(".gz") else open
                with opener(os.path.join(folder, name), "rt") as source, open(plain, "w") as target:
                    target.write(source.read())
                libraries.append(plain)
        if not libraries:
            raise layout_reader.CheckError("no Liberty in %s" % folder)
        script = "; ".join("read_liberty -ignore_miss_func %s" % library for library in libraries)
        result = subprocess.run(["yosys", "-q", "-p", script + "; write_verilog -noattr " + models],
                                capture_output=True, text=True)
        for library in libraries:
            os.remove(library)
        if result.returncode != 0:
            raise layout_reader.CheckError("Yosys could not write the cell models: %s" % result.stderr[-300:])
    with open(models) as handle:
        known = set(re.findall(r"^module (\S+)\(", handle.read(), re.M))
    extra = []
    used = {instance["master"] for module in netlist.modules.values() for instance in module["instances"]}
    for master in sorted(used - known - set(netlist.modules)):
        if CLOCK_GATE.match(master):
            extra.append(CLOCK_GATE_MODEL % master)
        elif layout_reader.is_physical(master):
            extra.append("module %s;\nendmodule\n" % master)
    return models, "".join(extra)


def write_bench(path, module, chains, shift_clocks):
    count = len(chains)
    lengths = ", ".join("%d" % chain[0] for chain in chains)
    parities = "".join("%d" % (chain[1] % 2) for chain in reversed(chains))
    connections = []
    for port, kind in module["ports"].items():
        if kind != "input":
            continue
        if port in shift_clocks:
            value = "clock"
        elif port == "scan_in":
            value = "scan_in"
        elif port in ("scan_mode", "scan_en") or port.endswith("rst_n"):
            value = "'1"
        else:
            value = "'0"
        connections.append("    .%s(%s)" % (port, value))
    connections.append("    .scan_out(scan_out)")
    cycles = max(chain[0] for chain in chains) + EXTRA_CYCLES
    text = """module scan_shift_bench;
  localparam int CHAINS = %(count)d;
  localparam int CYCLES = %(cycles)d;
  localparam int LENGTH [CHAINS] = '{%(lengths)s};
  localparam bit [CHAINS-1:0] INVERTED = %(count)d'b%(parities)s;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [CYCLES];
  logic [31:0] state = 32'h1;
  int errors [CHAINS];

  %(top)s dut (
%(connections)s
  );

  always #5 clock = ~clock;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
        sent[cycle][chain] = state[0];
      end
      scan_in = sent[cycle];
      @(posedge clock);
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle + 1 >= LENGTH[chain] && LENGTH[chain] > 0
            && scan_out[chain] !== (sent[cycle + 1 - LENGTH[chain]][chain] ^ INVERTED[chain])) begin
          errors[chain]++;
        end
      end
      @(negedge clock);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %%0d shifted %%0d bits, %%0d errors", chain, CYCLES + 1 - LENGTH[chain], errors[chain]);
    end
    $finish;
  end
endmodule
""" % {"count": count, "cycles": cycles, "lengths": lengths, "parities": parities, "top": module["name"],
       "connections": ",\n".join(connections)}
    with open(path, "w") as handle:
        handle.write(text)


def simulate(arguments, models, extra, bench):
    extra_path = os.path.join(arguments.build, "hand_models.v")
    with open(extra_path, "w") as handle:
        handle.write(extra)
    folder = os.path.join(arguments.build, "verilator")
    command = ["verilator", "--binary", "--timing", "-j", "4", "--top-module", "scan_shift_bench",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "--Mdir", folder,
               "-o", "scan_shift_bench", bench, models, extra_path] + arguments.models + arguments.netlist
    with open(os.path.join(arguments.build, "verilator.log"), "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            raise layout_reader.CheckError("Verilator failed, see %s/verilator.log" % arguments.build)
    result = subprocess.run([os.path.join(folder, "scan_shift_bench")], capture_output=True, text=True)
    with open(os.path.join(arguments.build, "run.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    return result.stdout


def check(arguments):
    os.makedirs(arguments.build, exist_ok=True)
    macros = layout_reader.read_lef(layout_reader.KIT_LEF + arguments.lef)
    netlist = layout_reader.read_netlist(arguments.netlist)
    module = netlist.module(arguments.top)
    if "scan_in" not in module["ports"] or "scan_out" not in module["ports"]:
        raise layout_reader.CheckError("%s has no scan_in or scan_out port" % arguments.top)
    chains = Chains(netlist, macros, arguments.partition).module_chains(arguments.top)

    failures = []
    print("%-6s %7s %10s  %s" % ("chain", "flops", "inversions", "end"))
    for index, (length, inversions, end) in enumerate(chains):
        print("%-6d %7d %10d  %s" % (index, length, inversions, end))
        if end != "scan_out[%d]" % index:
            failures.append("chain %d does not reach scan_out[%d]: %s" % (index, index, end))
        if length == 0:
            failures.append("chain %d holds no scan flop" % index)

    # Nothing to shift through when no chain is stitched
    if all(length == 0 or end != "scan_out[%d]" % index for index, (length, _, end) in enumerate(chains)):
        print("simulation skipped, no chain reaches its scan_out")
        return layout_reader.finish(arguments.name, failures, "%d of %d chains broken" % (len(chains), len(chains)))

    models, extra = cell_models(arguments.build, netlist)
    bench = os.path.join(arguments.build, "scan_shift_bench.sv")
    write_bench(bench, module, chains, set(arguments.clocks))
    output = simulate(arguments, models, extra, bench)
    results = re.findall(r"^chain (\d+) shifted (\d+) bits, (\d+) errors$", output, re.M)
    if len(results) != len(chains):
        raise layout_reader.CheckError("the simulation reported %d of %d chains, see %s/run.log"
                                       % (len(results), len(chains), arguments.build))
    bad = {index for index, (length, _, end) in enumerate(chains) if length == 0 or end != "scan_out[%d]" % index}
    for chain, shifted, errors in results:
        print("chain %s: %s bits shifted, %s wrong at scan_out" % (chain, shifted, errors))
        if int(errors):
            bad.add(int(chain))
            failures.append("chain %s gave %s wrong bits at scan_out" % (chain, errors))
    return layout_reader.finish(arguments.name, failures, "%d of %d chains broken" % (len(bad), len(chains)))


def main():
    parser = argparse.ArgumentParser(description="Shifts a pattern through every scan chain of a netlist")
    parser.add_argument("--netlist", nargs="+", required=True, help="the level's netlist, and its partition's")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clocks", nargs="+", required=True, help="input ports that carry scan_clk in shift")
    parser.add_argument("--models", nargs="*", default=[], help="simulation models of the macros")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF of the partition")
    parser.add_argument("--partition", default="nr_port")
    parser.add_argument("--build", required=True)
    parser.add_argument("--name", default="scan-shift")
    arguments = parser.parse_args()
    return layout_reader.run(arguments.name, lambda: check(arguments))


if __name__ == "__main__":
    sys.exit(main())
