#!/usr/bin/env python3
import argparse
import glob
import os
import random
import re
import subprocess
import sys

os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

parser = argparse.ArgumentParser()
parser.add_argument("database", nargs="?", default="build/melkweg_wc/final.odb")
parser.add_argument("--chains", default="build/melkweg_wc/reports/scan_chains.txt")
parser.add_argument("--work", default="build/chain_flush")
parser.add_argument("--margin", type=int, default=64)
parser.add_argument("--design", default="melkweg_wc")
args = parser.parse_args()

chain_count = 16
fabric_chains = 3
kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog")
os.makedirs(args.work, exist_ok=True)


def fail(message):
    print(f"FAIL {message}")
    print("CHAIN FLUSH FAIL")
    sys.exit(1)


def run(command, log):
    with open(os.path.join(args.work, log), "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
    if status != 0:
        fail(f"{command[0]} exited with {status}, see {args.work}/{log}")


def verilog_name(name):
    return "\\" + name.replace("\\", "") + " "


# chain report: "chain N LENGTH {flop} {flop} ..."
for path in (args.database, args.chains):
    if not os.path.isfile(path):
        fail(f"no file {path}")
chains = {}
with open(args.chains) as report:
    for line in report:
        tokens = re.findall(r"\{[^}]*\}|\S+", line)
        if len(tokens) < 3 or tokens[0] != "chain":
            fail(f"unparsed line in {args.chains}: {line[:80]}")
        flops = [token.strip("{}") for token in tokens[3:]]
        if int(tokens[2]) != len(flops):
            fail(f"chain {tokens[1]} is listed with {tokens[2]} flops but names {len(flops)}")
        chains[int(tokens[1])] = flops
if sorted(chains) != list(range(chain_count)):
    fail(f"the report lists chains {sorted(chains)}, not 0 to {chain_count - 1}")
cycles = max(len(flops) for flops in chains.values()) + args.margin

# netlist of the database
netlist = os.path.join(args.work, "netlist.v")
script = os.path.join(args.work, "write_netlist.tcl")
with open(script, "w") as tcl:
    tcl.write(f"read_db {args.database}\nwrite_verilog {netlist}\n")
run(["openroad", "-exit", "-no_init", "-threads", "1", script], "write_netlist.log")
with open(netlist) as source:
    text = source.read()

# cell models from the slow liberty, the clock gate from its own model, macros from the kit
libraries = sorted(glob.glob("build/platform/lib/asap7sc7p5t_*_[RL]VT_SS_*.lib"))
if len(libraries) != 10:
    fail(f"expected 10 slow RVT and LVT libraries in build/platform/lib, found {len(libraries)}")
cells = os.path.join(args.work, "cells.v")
run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {' '.join(libraries)}; write_verilog -noattr {cells}"],
    "cells.log")
models = [cells, "tests/cases/icg_model.v"]
for macro in ("fakeram_256x128", "fakeram_256x64", "fakeram7_256x32"):
    with open(os.path.join(kit, macro + ".v")) as source:
        model = re.sub(r"\n\s*specify\b.*?\bendspecify", "\n", source.read(), flags=re.S)
    models.append(os.path.join(args.work, macro + ".v"))
    with open(models[-1], "w") as copy:
        copy.write(model)

# cells without pins (taps, fillers) get empty modules
defined = set()
for model in models:
    with open(model) as source:
        defined.update(re.findall(r"^\s*module\s+(\w+)", source.read(), flags=re.M))
masters = set(re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", text, flags=re.M)) - {"module"}
empty = set(re.findall(r"^\s*(\w+)\s+\S+\s*\(\s*\);", text, flags=re.M))
missing = masters - defined
if missing - empty:
    fail(f"no model for {' '.join(sorted(missing - empty))}")
models.append(os.path.join(args.work, "empty_cells.v"))
with open(models[-1], "w") as stubs:
    stubs.writelines(f"module {master}();\nendmodule\n" for master in sorted(missing))

# one random pattern for each chain, so that crossed chains cannot pass
generator = random.Random(7)
pattern = [[generator.randrange(2) for _ in range(cycles)] for _ in range(chain_count)]
with open(os.path.join(args.work, "pattern.txt"), "w") as table:
    for cycle in range(cycles):
        table.write("".join(str(pattern[chain][cycle]) for chain in reversed(range(chain_count))) + "\n")

# testbench: shift the fabric chains on fab_clk alone, then the others on core_clk alone
header = re.search(rf"^module {args.design}\b.*?;(.*?)^\s*(wire|[A-Za-z]\w*_ASAP7)", text, flags=re.S | re.M)
if header is None:
    fail(f"the netlist has no module {args.design}")
inputs = re.findall(r"^\s*input\s+(?:\[\d+:\d+\]\s+)?(\w+);", header.group(1), flags=re.M)
driven = {"core_clk", "fab_clk", "scan_en", "scan_in"}
for port in ("core_clk", "fab_clk", "scan_en", "scan_in"):
    if port not in inputs:
        fail(f"the netlist has no input {port}")
ties = "".join(f",\n    .{port}('0)" for port in inputs if port not in driven)

# every flop is read after each of the last shifts, so that two flops swapped in a chain differ
# in at least one read (a single read misses half of all swaps)
reads = 8
tasks = ""
shifts = ""
for clock, domain in (("fab_clk", range(fabric_chains)), ("core_clk", range(fabric_chains, chain_count))):
    tasks += f"  task read_{clock};\n    input integer edges;\n    begin\n"
    for chain in domain:
        for position, flop in enumerate(chains[chain], 1):
            tasks += f'      $display("flop {chain} {position} %0d %b", edges, dut.{verilog_name(flop)}.QN);\n'
    tasks += "    end\n  endtask\n\n"
    shifts += f"""    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      #5 $display("{clock} %0d %b", cycle, scan_out);
      {clock} = 1;
      #5 {clock} = 0;
      if (cycle >= {cycles - reads})
        read_{clock}(cycle + 1);
    end
    #5 $display("{clock} {cycles} %b", scan_out);

"""
testbench = f"""`timescale 1ns/1ps
module chain_flush_tb;
  reg core_clk = 0;
  reg fab_clk = 0;
  reg [{chain_count - 1}:0] scan_in = 0;
  wire [{chain_count - 1}:0] scan_out;
  reg [{chain_count - 1}:0] pattern [0:{cycles - 1}];
  integer cycle;

  {args.design} dut (
    .core_clk(core_clk),
    .fab_clk(fab_clk),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out){ties});

{tasks}  initial begin
    $readmemb("{args.work}/pattern.txt", pattern);

{shifts}    $display("shift done");
    $finish;
  end
endmodule
"""
bench = os.path.join(args.work, "chain_flush_tb.v")
with open(bench, "w") as source:
    source.write(testbench)
run(["iverilog", "-g2012", "-o", os.path.join(args.work, "chain_flush.vvp"), "-s", "chain_flush_tb",
     bench, netlist] + models, "build.log")
run(["timeout", "1200", "vvp", "-n", os.path.join(args.work, "chain_flush.vvp")], "run.log")

# results
observed = {"fab_clk": {}, "core_clk": {}}
state = {}
finished = False
with open(os.path.join(args.work, "run.log")) as log:
    for line in log:
        fields = line.split()
        if len(fields) == 3 and fields[0] in observed:
            observed[fields[0]][int(fields[1])] = fields[2][::-1]
        elif len(fields) == 5 and fields[0] == "flop":
            state[(int(fields[1]), int(fields[2]), int(fields[3]))] = fields[4]
        elif line.strip() == "shift done":
            finished = True
if not finished:
    fail(f"the simulation did not finish, see {args.work}/run.log")


def matches(chain, clock, delay):
    # each SDFH passes on its input inverted at QN, so a chain of odd length inverts
    return all(observed[clock][cycle][chain] == str(pattern[chain][cycle - delay] ^ (delay & 1))
               for cycle in range(delay, cycles + 1))


failures = 0
for chain, flops in sorted(chains.items()):
    clock = "fab_clk" if chain < fabric_chains else "core_clk"
    length = len(flops)
    if len(observed[clock]) != cycles + 1:
        fail(f"the simulation logged {len(observed[clock])} of {cycles + 1} cycles on {clock}")
    problems = []
    if not matches(chain, clock, length):
        seen = [delay for delay in range(1, cycles - args.margin // 2) if matches(chain, clock, delay)]
        problems.append(f"scan_out[{chain}] does not follow scan_in[{chain}] after {length} shifts"
                        f" (seen after {seen[0] if seen else 'no'} shifts)")
    wrong = [position for position, flop in enumerate(flops, 1)
             if any(state.get((chain, position, edges)) != str(pattern[chain][edges - position] ^ (position & 1))
                    for edges in range(cycles - reads + 1, cycles + 1))]
    if wrong:
        problems.append(f"{len(wrong)} flops hold the wrong bit, first at position {wrong[0]}"
                        f" ({flops[wrong[0] - 1]})")
    if problems:
        failures += 1
        print(f"FAIL chain {chain} on {clock}, {length} flops: " + "; ".join(problems))
    else:
        print(f"PASS chain {chain} on {clock}: {length} flops, scan_out follows after {length} shifts"
              f"{' inverted' if length & 1 else ''}, every flop holds its bit")

if failures:
    print(f"CHAIN FLUSH FAIL ({failures} of {chain_count} chains)")
    sys.exit(1)
print(f"CHAIN FLUSH PASS ({chain_count} chains, {sum(len(flops) for flops in chains.values())} flops)")
