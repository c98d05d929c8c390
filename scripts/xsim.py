#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# xsim.py: four-state reset simulation of a synthesized netlist
# ----------------------------------------------------------------------------
import argparse
import glob
import os
import re
import sys

import layout_reader

KIT_MODELS = "$FLOW_HOME/platforms/asap7/verilog/stdcell"
FLAVOURS = ("L", "SL")

# Clock periods in ps; scan_clk stays still in the functional mode
PERIODS = ((r"^core_clk$", 941), (r"^tx_clk$", 1280), (r"^(p\d+_)?rx_clk$", 1280), (r"^cfg_clk$", 10000))
RESET_PS = 40000
SETTLE_PS = 30000
RUN_PS = 300000


# ============================================================================
# Bench
# ============================================================================
def period_of(port):
    for pattern, period in PERIODS:
        if re.match(pattern, port):
            return period
    return None


def kit_models(build):
    """The kit's cell models, with copies for the LVT and SLVT names."""
    folder = layout_reader.expand(KIT_MODELS)
    sources = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_RVT_*.v")))
    if not sources:
        raise layout_reader.CheckError("no cell models in %s" % folder)
    files = list(sources)
    for flavour in FLAVOURS:
        for source in sources:
            target = os.path.join(build, os.path.basename(source).replace("_RVT_", "_%sVT_" % flavour))
            with open(source) as handle:
                text = handle.read()
            with open(target, "w") as handle:
                handle.write(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + flavour, text))
            files.append(target)
    return files


def write_bench(arguments):
    os.makedirs(arguments.build, exist_ok=True)
    netlist = layout_reader.read_netlist(arguments.netlist)
    module = netlist.module(arguments.top)

    # A name with a dot is a pin of an instance, such as a partition's
    watched = []
    for name in arguments.watch:
        base = re.sub(r"\[.*$", "", name)
        if "." in base:
            instance = base.split(".")[0]
            if instance not in {item["name"] for item in module["instances"]}:
                raise layout_reader.CheckError("%s has no instance %s" % (arguments.top, instance))
        elif module["ports"].get(base) != "output":
            raise layout_reader.CheckError("%s has no output %s" % (arguments.top, base))
        watched.append(name)

    declarations = []
    connections = []
    clocks = []
    resets = []
    for port, kind in module["ports"].items():
        width = module["widths"].get(port)
        vector = "[%d:%d] " % width if width else ""
        if kind == "output":
            declarations.append("  wire %s%s;" % (vector, port))
            connections.append("    .%s(%s)" % (port, port))
            continue
        period = period_of(port)
        if period:
            declarations.append("  logic %s = 1'b0;" % port)
            clocks.append("  always #%d %s = ~%s;" % (period // 2, port, port))
        elif port.endswith("rst_n"):
            declarations.append("  logic %s = 1'b0;" % port)
            resets.append(port)
        else:
            declarations.append("  logic %s%s = '0;" % (vector, port))
        connections.append("    .%s(%s)" % (port, port))

    checks = []
    for name in watched:
        signal = "dut." + name if "." in name else name
        checks.append("""      if ($isunknown(%(signal)s)) begin
        if (unknown_at[%(index)d] == 0) begin
          unknown_at[%(index)d] = $time;
          $display("unknown %(name)s at %%0t ps", $time);
        end
      end""" % {"name": name, "signal": signal, "index": len(checks)})

    text = """`timescale 1ps/1ps
module xsim_bench;
%(declarations)s
  longint unknown_at [%(count)d];

  %(top)s dut (
%(connections)s
  );

%(clocks)s

  initial begin
    for (int index = 0; index < %(count)d; index++) begin
      unknown_at[index] = 0;
    end
    #%(reset)d;
%(release)s
    #%(settle)d;
    repeat (%(samples)d) begin
      #100;
%(checks)s
    end
    $display("xsim: %(count)d outputs watched for %(run)d ps after reset");
    $finish;
  end
endmodule
""" % {"declarations": "\n".join(declarations), "count": len(watched), "top": arguments.top,
       "connections": ",\n".join(connections), "clocks": "\n".join(clocks), "reset": RESET_PS,
       "release": "\n".join("    %s = 1'b1;" % reset for reset in resets), "settle": SETTLE_PS,
       "samples": RUN_PS // 100, "run": RUN_PS, "checks": "\n".join(checks)}
    bench = os.path.join(arguments.build, "xsim_bench.sv")
    with open(bench, "w") as handle:
        handle.write(text)

    files = ["-nospecify", "--timescale", "1ps/1ps"] + ["-v %s" % path for path in kit_models(arguments.build)]
    files += [os.path.abspath(path) for path in arguments.models + arguments.netlist] + [os.path.abspath(bench)]
    with open(os.path.join(arguments.build, "files.f"), "w") as handle:
        handle.write("\n".join(files) + "\n")
    print("xsim: bench for %s watches %d outputs, resets %s" % (arguments.top, len(watched), " ".join(resets)))
    return 0


# ============================================================================
# Verdict
# ============================================================================
def judge(arguments):
    text = layout_reader.read_text(arguments.log, "simulation log")
    done = re.search(r"^xsim: (\d+) outputs watched for (\d+) ps after reset$", text, re.M)
    if not done:
        raise layout_reader.CheckError("the simulation did not finish, see %s" % arguments.log)
    unknown = re.findall(r"^unknown (\S+) at (\d+) ps$", text, re.M)
    print("%-24s %s" % ("output", "first unknown after reset"))
    for name, time in unknown:
        print("%-24s %s ps" % (name, time))
    if not unknown:
        print("%-24s %s" % ("all %s" % done.group(1), "none"))
    failures = ["%s is unknown at %s ps" % (name, time) for name, time in unknown]
    return layout_reader.finish(arguments.name, failures, "%d of %s outputs unknown" % (len(unknown), done.group(1)))


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of a synthesized netlist")
    commands = parser.add_subparsers(dest="command", required=True)
    bench = commands.add_parser("bench", help="write the bench and the file list")
    bench.add_argument("--netlist", nargs="+", required=True)
    bench.add_argument("--top", required=True)
    bench.add_argument("--watch", nargs="+", required=True, help="outputs, or bits of them, to watch")
    bench.add_argument("--models", nargs="*", default=[], help="simulation models of the macros")
    bench.add_argument("--build", required=True)
    verdict = commands.add_parser("judge", help="read the simulation log")
    verdict.add_argument("--log", required=True)
    for command in (bench, verdict):
        command.add_argument("--name", default="xsim")
    arguments = parser.parse_args()
    body = write_bench if arguments.command == "bench" else judge
    return layout_reader.run(arguments.name, lambda: body(arguments))


if __name__ == "__main__":
    sys.exit(main())
