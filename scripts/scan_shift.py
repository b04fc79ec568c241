#!/usr/bin/env python3

import argparse
import json
import os
import re
import subprocess
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN", "rd_out"}
PASS_CELLS = re.compile(r"^(BUF|HB)")
INVERT_CELLS = re.compile(r"^INV")
LOCKUP_CELLS = re.compile(r"^DLL")
SCAN_CELLS = re.compile(r"^SDFH")
CHAINS = 16
EXTRA_CYCLES = 200


def fail(message):
    print(f"scan shift: FAIL {message}")
    sys.exit(1)


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def parse(path):
    text = open(path).read()
    body = text[text.index(");") + 2 :]
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            ports[clean(name)] = (direction, width)
    instances = []
    aliases = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if statement.startswith("assign "):
            left, right = statement[len("assign ") :].split("=", 1)
            aliases[clean(left)] = clean(right)
            continue
        match = re.match(r"^(\w+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match or match.group(1) in ("input", "output", "wire", "module"):
            continue
        cell, name, body_pins = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", body_pins):
            pins[pin] = clean(net)
        instances.append((cell, clean(name), pins))
    return ports, instances, aliases


def trace(ports, instances, aliases):
    loads = {}
    for cell, name, pins in instances:
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads.setdefault(net, []).append((cell, name, pin, pins))

    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    port_of = {}
    for left, right in aliases.items():
        port_of.setdefault(resolve(right), set()).add(left)

    chains = []
    used = set()
    for chain in range(CHAINS):
        start = resolve(f"scan_in[{chain}]")
        end = f"scan_out[{chain}]"
        order = []
        net = start
        parity = 0
        while True:
            frontier = [(net, 0)]
            visited = set()
            hits = []
            while frontier:
                current, inverted = frontier.pop()
                if current in visited:
                    continue
                visited.add(current)
                if current == end or end in port_of.get(current, ()):
                    hits.append(("port", None, inverted))
                for cell, name, pin, pins in loads.get(current, []):
                    if SCAN_CELLS.match(cell) and pin == "SI":
                        hits.append(("flop", (name, pins), inverted))
                    elif LOCKUP_CELLS.match(cell) and pin == "D":
                        output = pins.get("Q")
                        if output:
                            frontier.append((output, inverted))
                    elif PASS_CELLS.match(cell) or INVERT_CELLS.match(cell):
                        output = pins.get("Y")
                        if output:
                            frontier.append((output, inverted ^ (1 if INVERT_CELLS.match(cell) else 0)))
            if len(hits) != 1:
                where = order[-1] if order else f"scan_in[{chain}]"
                fail(f"chain {chain} reaches {len(hits)} scan inputs or ports after {where}")
            kind, flop, inverted = hits[0]
            parity ^= inverted
            if kind == "port":
                break
            name, pins = flop
            if name in used:
                fail(f"chain {chain} runs through {name} a second time")
            used.add(name)
            order.append(name)
            parity ^= 1
            net = pins.get("QN")
            if net is None:
                fail(f"{name} has no QN connection")
        if not order:
            fail(f"chain {chain} holds no flop")
        chains.append({"chain": chain, "length": len(order), "inverted": parity, "first": order[0], "last": order[-1]})

    scan_flops = [name for cell, name, pins in instances if SCAN_CELLS.match(cell)]
    missing = [name for name in scan_flops if name not in used]
    if missing:
        fail(f"{len(missing)} scan flops are in no chain, the first {missing[0]}")
    return chains


def bench(ports, chains, path):
    lengths = ", ".join(str(entry["length"]) for entry in chains)
    inverted = ", ".join(str(entry["inverted"]) for entry in chains)
    held = {"test_mode": "1'b1", "scan_en": "1'b1", "rst_n": "1'b1", "cfg_rst_n": "1'b1", "scan_clk": "scan_clk", "scan_in": "scan_in"}
    connections = []
    for name, (direction, width) in sorted(ports.items()):
        if name == "scan_out":
            connections.append(".scan_out(scan_out)")
        elif direction == "input":
            connections.append(f".{name}({held.get(name, chr(39) + '0')})")
    total = max(entry["length"] for entry in chains) + EXTRA_CYCLES
    lines = f"""module scan_shift_bench;
  localparam int LENGTH [16] = '{{{lengths}}};
  localparam bit INVERTED [16] = '{{{inverted}}};
  localparam int TOTAL = {total};

  logic scan_clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  bit sent [16][TOTAL];
  int errors = 0;
  int checked = 0;

  ucidmx dut ({", ".join(connections)});

  always #5ns scan_clk = ~scan_clk;

  initial begin
    for (int cycle = 0; cycle < TOTAL; cycle++) begin
      for (int chain = 0; chain < 16; chain++) begin
        sent[chain][cycle] = 1'($urandom);
        scan_in[chain] = sent[chain][cycle];
      end
      @(posedge scan_clk);
      #2ns;
      for (int chain = 0; chain < 16; chain++) begin
        if (cycle + 1 >= LENGTH[chain]) begin
          checked++;
          if (scan_out[chain] !== (sent[chain][cycle + 1 - LENGTH[chain]] ^ INVERTED[chain])) begin
            if (errors < 20) $display("chain %0d: edge %0d gives %b", chain, cycle + 1, scan_out[chain]);
            errors++;
          end
        end
      end
      @(negedge scan_clk);
    end
    if (errors == 0 && checked > 0) $display("SCAN SHIFT PASS %0d bits checked", checked);
    else $display("SCAN SHIFT FAIL %0d of %0d bits wrong", errors, checked);
    $finish;
  end
endmodule
"""
    open(path, "w").write(lines)


CLOCK_GATE = """module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enable_latched;
  always @(CLK or ENA or SE) if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


def models(netlist_cells, work):
    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    library = os.path.join(platform, "lib/NLDM")
    files = []
    for vt in ("LVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
            found = sorted(name for name in os.listdir(library) if name.startswith(f"asap7sc7p5t_{group}_{vt}_TT_nldm"))
            if not found:
                fail(f"no TT Liberty for {group} {vt}")
            files.append(os.path.join(library, found[0]))
    macros = sorted({cell for cell in netlist_cells if cell.startswith("fakeram")})
    script = "".join(f"read_liberty -ignore_miss_func {name}\n" for name in files)
    script += "".join(f"read_liberty -lib {os.path.join(library, name + '.lib')}\n" for name in macros)
    script += f"write_verilog -noattr {work}/cells.v\n"
    script += f"write_verilog -noattr -blackboxes {work}/macros.v\n"
    open(f"{work}/cells.ys", "w").write(script)
    result = subprocess.run(["yosys", "-q", "-s", f"{work}/cells.ys"], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"yosys could not read the cell models:\n{result.stderr[-2000:]}")
    # the Liberty leaves the clock gates without a function, so every size in
    # the netlist (cloned gates are ICGx4) gets the same latch model
    gate_names = {f"ICGx1_ASAP7_75t_{vt}" for vt in ("L", "SL")}
    gate_names |= {cell for cell in netlist_cells if re.match(r"ICGx\w+_ASAP7_75t_\w+$", cell)}
    gates = "".join(CLOCK_GATE.format(name=name) for name in sorted(gate_names))
    open(f"{work}/clock_gates.v", "w").write(gates)
    defined = set()
    for name in ("cells.v", "macros.v"):
        defined |= set(re.findall(r"^module (\S+)\(", open(f"{work}/{name}").read(), re.M))
    defined |= gate_names
    unknown = sorted(set(netlist_cells) - defined)
    if unknown:
        fail(f"no model for {', '.join(unknown[:10])}")
    return [f"{work}/cells.v", f"{work}/macros.v", f"{work}/clock_gates.v"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", default="4")
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    if not os.path.exists(arguments.netlist):
        fail(f"{arguments.netlist} does not exist")
    ports, instances, aliases = parse(arguments.netlist)
    if "scan_in" not in ports or "scan_out" not in ports:
        fail("the netlist has no scan ports")
    chains = trace(ports, instances, aliases)
    json.dump(chains, open(f"{arguments.work}/chains.json", "w"), indent=1)
    for entry in chains:
        print(f"chain {entry['chain']:2d}: {entry['length']} flops, {'inverting' if entry['inverted'] else 'not inverting'}")

    cell_models = models({cell for cell, name, pins in instances}, arguments.work)
    bench(ports, chains, f"{arguments.work}/scan_shift_bench.sv")
    build = [
        "verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "scan_shift_bench",
        "-j", arguments.jobs, "--build-jobs", arguments.jobs, "-O2", "--Mdir", f"{arguments.work}/obj",
        "-o", "scan_shift_bench", f"{arguments.work}/scan_shift_bench.sv", arguments.netlist, *cell_models,
    ]
    # The full netlist took 17 to 21 minutes to build at two jobs.
    try:
        result = subprocess.run(build, capture_output=True, text=True, env={**os.environ, "OPT_FAST": "-O1"}, timeout=7200)
    except subprocess.TimeoutExpired:
        fail("verilator did not build the bench within two hours")
    if result.returncode != 0:
        fail(f"verilator could not build the bench:\n{result.stderr[-3000:]}")
    try:
        result = subprocess.run([f"{arguments.work}/obj/scan_shift_bench"], capture_output=True, text=True, timeout=1800)
    except subprocess.TimeoutExpired:
        fail("the shift simulation did not end within 30 minutes")
    print(result.stdout[-3000:])
    if result.returncode != 0 or "SCAN SHIFT PASS" not in result.stdout:
        fail("the shifted patterns do not come out of every chain")
    print("scan shift: passed")


main()
