#!/usr/bin/env python3
# Scan shift simulation of a netlist through every chain, against the chains traced in it
import argparse
import random
import re
import subprocess
import sys
import time
from pathlib import Path

from gate_sim import Failure, cell_models, instances, port_directions, run, top_ports

TOP = "tag_engine"
CHAINS = 16
MARGIN_CYCLES = 200


def place_settings():
    """Clock of each chain, the asynchronous inputs and the scan enable, from the placement settings."""
    script = "source flow/settings/place.tcl\n" \
             "dict for {clock chains} $scan_chains { foreach chain $chains { puts \"chain $chain $clock\" } }\n" \
             "puts \"asynchronous $asynchronous_inputs\"\nputs \"enable $scan_enable_port\"\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode:
        raise Failure(f"cannot read the scan settings from flow/settings/place.tcl: {result.stderr.strip()}")
    domain_of_chain = {}
    asynchronous_inputs = []
    scan_enable = None
    for line in result.stdout.splitlines():
        key, *values = line.split()
        if key == "chain":
            domain_of_chain[int(values[0])] = values[1]
        elif key == "asynchronous":
            asynchronous_inputs = values
        elif key == "enable":
            scan_enable = values[0]
    if not domain_of_chain or not scan_enable:
        raise Failure("flow/settings/place.tcl gives no scan chains or no scan enable")
    return domain_of_chain, asynchronous_inputs, scan_enable


class Netlist:
    def __init__(self, text, outputs):
        self.cells = {}
        self.driver = {}
        for cell, name, pins in instances(text):
            self.cells[name] = (cell, pins)
            if cell not in outputs:
                raise Failure(f"no model gives the pin directions of {cell}")
            for pin, net in pins.items():
                if pin in outputs[cell]:
                    self.driver[net] = (name, pin)
        # Scalar aliases from assign statements
        self.alias = dict((net_left.strip().lstrip("\\").strip(), net_right.strip().lstrip("\\").strip())
                          for net_left, net_right in re.findall(r"^\s*assign\s+(\\?\S+)\s*=\s*(\\?[^{};]+?)\s*;",
                                                                 text, re.M))
        self.clock_memo = {}

    def source(self, net):
        """The cell and pin that drive a net, through assign aliases, or None."""
        seen = set()
        while net not in self.driver and net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return self.driver.get(net), net

    def through(self, net):
        """Follow buffers and inverters back from a net: (net reached, inversions, driving cell)."""
        inversions = 0
        for _ in range(1000):
            found, net = self.source(net)
            if not found:
                return net, inversions, None
            name, _ = found
            cell, pins = self.cells[name]
            if re.match(r"(BUF|HB\d)", cell):
                net = pins["A"]
            elif re.match(r"(INV|CKINV)", cell):
                net = pins["A"]
                inversions += 1
            else:
                return net, inversions, name
        raise Failure(f"buffer loop at net {net}")

    def clock(self, flop):
        """The port whose clock reaches a flop, through buffers, inverters and clock gates."""
        net = self.cells[flop][1].get("CLK", "")
        path = []
        while net not in self.clock_memo:
            path.append(net)
            net, _, name = self.through(net)
            if name is None or not self.cells[name][0].startswith("ICG"):
                self.clock_memo[net] = net if name is None else f"cell {name}"
                break
            net = self.cells[name][1]["CLK"]
        for step in path:
            self.clock_memo[step] = self.clock_memo[net]
        return self.clock_memo[net]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    netlist_file = Path(arguments.netlist)
    if not netlist_file.is_file():
        raise Failure(f"missing netlist {netlist_file}")
    started = time.time()
    text = netlist_file.read_text()
    ports = top_ports(text, TOP)
    domain_of_chain, asynchronous_inputs, scan_enable = place_settings()
    if sorted(domain_of_chain) != list(range(CHAINS)):
        raise Failure(f"the settings give chains {sorted(domain_of_chain)}, not 0 to {CHAINS - 1}")
    models = cell_models(text, work / "models", four_state=False)
    netlist = Netlist(text, port_directions(models))
    failures = []

    def finding(ok, message):
        print(f"SCAN {'PASS' if ok else 'FAIL'} {message}")
        if not ok:
            failures.append(message)

    # Chains traced back from each scan_out through QN to SI
    flops = [name for name, (cell, _) in netlist.cells.items() if re.match(r"(SDF|DFF|ASYNC_DFF)", cell)]
    inputs = {name for direction, name, _ in ports if direction == "input"}
    on_chain = {}
    chains = {}
    for chain in range(CHAINS):
        net = f"scan_out[{chain}]"
        members = []
        inversions = 0
        broken = None
        while True:
            net, passed, name = netlist.through(net)
            inversions += passed
            if name is None:
                if re.sub(r"\[\d+\]$", "", net) not in inputs:
                    broken = f"undriven net {net}"
                break
            cell, pins = netlist.cells[name]
            found, _ = netlist.source(net)
            if not cell.startswith("SDFH") or found[1] != "QN":
                broken = f"{cell} {name}"
                break
            if name in on_chain:
                broken = f"{name}, already on chain {on_chain[name]}"
                break
            on_chain[name] = chain
            members.append(name)
            inversions += 1
            net = pins["SI"]
        members.reverse()
        head = f"scan_in[{chain}]"
        ok = broken is None and net == head and members
        finding(ok, f"chain {chain}: {len(members)} flops from {net} to scan_out[{chain}], "
                    f"{'odd' if inversions % 2 else 'even'} inversions" + (f", broken at {broken}" if broken else ""))
        clocks = sorted({netlist.clock(flop) for flop in members})
        finding(clocks == [domain_of_chain[chain]], f"chain {chain} clocked by {' '.join(clocks) or 'nothing'}, "
                                                    f"planned {domain_of_chain[chain]}")
        if members:
            last = members[-1]
            sampled, _, name = netlist.through(netlist.cells[last][1]["D"])
            first_stage = (name is None and sampled in asynchronous_inputs) or \
                          (name in flops and netlist.clock(name) != domain_of_chain[chain])
            finding(not first_stage, f"chain {chain} ends at {last}"
                                     + (", the first stage of a synchroniser" if first_stage else ""))
        chains[chain] = (members, inversions % 2, ok)

    # Balance within each clock domain, and every flop on a chain
    for clock in sorted(set(domain_of_chain.values())):
        lengths = [len(chains[chain][0]) for chain in chains if domain_of_chain[chain] == clock]
        in_domain = sum(1 for flop in flops if netlist.clock(flop) == clock)
        finding(max(lengths) - min(lengths) <= 1 and sum(lengths) == in_domain,
                f"{clock}: {in_domain} flops, chains of {min(lengths)} to {max(lengths)}")
    finding(len(on_chain) == len(flops), f"{len(on_chain)} of {len(flops)} flops on a chain")

    # Shift a random pattern into every chain with scan_en high and the other inputs quiet. The resets
    # are held inactive, so that no reset term opens a clock gate and SE alone must open them.
    longest = max(len(members) for members, _, _ in chains.values())
    cycles = longest + MARGIN_CYCLES
    generator = random.Random(1)
    patterns = [generator.getrandbits(CHAINS) for _ in range(cycles)]
    (work / "pattern.hex").write_text("".join(f"{value:04x}\n" for value in patterns))
    connections = []
    for direction, name, width in ports:
        if name in ("clk_mc", "hclk"):
            connections.append(f"    .{name}(clock)")
        elif name == "scan_in":
            connections.append("    .scan_in(scan_in)")
        elif name == "scan_out":
            connections.append("    .scan_out(scan_out)")
        elif direction == "input":
            value = 1 if name in (scan_enable, "rst_mc_n", "hresetn") else 0
            connections.append(f"    .{name}({width}'d{value})")
    connections = ",\n".join(connections)
    bench = work / "scan_shift_bench.v"
    bench.write_text(f"""`timescale 1ns/1ps
module scan_shift_bench;
  reg clock = 1'b0;
  reg [{CHAINS - 1}:0] scan_in = {CHAINS}'d0;
  wire [{CHAINS - 1}:0] scan_out;
  reg [{CHAINS - 1}:0] pattern [0:{cycles - 1}];
  integer cycle;
  integer file;

  {TOP} dut (
{connections}
  );

  // Both clocks shift together at 100 MHz, and scan_out is sampled just before each rising edge
  initial begin
    $readmemh("{work.resolve()}/pattern.hex", pattern);
    file = $fopen("{work.resolve()}/scan_out.hex", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      #4 $fwrite(file, "%h\\n", scan_out);
      #1 clock = 1'b1;
      #5 clock = 1'b0;
    end
    $fclose(file);
    $finish;
  end
endmodule
""")
    traced = time.time()
    # The model is compiled without C++ optimisation: that saves 40% of the compile, and the shift
    # still runs in under a second.
    build = work / "obj"
    run(["verilator", "--binary", "--timing", "-j", str(arguments.jobs), "--threads", "1", "-O1",
         "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "--top-module", "scan_shift_bench",
         "--Mdir", str(build), "-o", "scan_shift", str(bench), str(netlist_file), *models],
        work / "compile.log", 3600)
    compiled = time.time()
    (work / "scan_out.hex").unlink(missing_ok=True)
    run([str(build / "scan_shift")], work / "simulate.log", 1800)
    simulated = time.time()
    lines = (work / "scan_out.hex").read_text().split() if (work / "scan_out.hex").exists() else []
    if len(lines) != cycles or any(re.search("[^0-9a-f]", line) for line in lines):
        raise Failure(f"the simulation wrote {len(lines)} of {cycles} scan_out samples")
    samples = [int(line, 16) for line in lines]

    # Each scan_out must give back its scan_in pattern after the traced length, inverted if the parity is odd
    given = {}
    for chain in range(CHAINS):
        bits = "".join(str(value >> chain & 1) for value in patterns)
        given[chain] = (bits, bits.translate(str.maketrans("01", "10")))
    for chain, (members, parity, ok) in chains.items():
        seen = "".join(str(value >> chain & 1) for value in samples)
        length = len(members)
        if ok and seen[length:] == given[chain][parity][:cycles - length]:
            finding(True, f"shift chain {chain}: pattern back after {length} cycles")
            continue
        match = "no shift of any scan_in pattern"
        for lag in range(cycles - MARGIN_CYCLES // 2):
            for source in range(CHAINS):
                for invert in (0, 1):
                    if seen[lag:] == given[source][invert][:cycles - lag]:
                        match = f"scan_in[{source}] after {lag} cycles{', inverted' if invert else ''}"
        finding(False, f"shift chain {chain}: expected scan_in[{chain}] after {length} cycles"
                       f"{', inverted' if parity else ''}, scan_out gives {match}")

    print(f"scan shift of {netlist_file}: {len(flops)} flops, {cycles} cycles, trace {traced - started:.0f} s, "
          f"compile {compiled - traced:.0f} s, run {simulated - compiled:.0f} s")
    if failures:
        print(f"SCAN FAIL: {len(failures)} findings fail")
        return 1
    print(f"SCAN PASS: {CHAINS} chains shift their pattern back, longest {longest} flops")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"SCAN FAIL: {failure}")
        sys.exit(1)
    except Exception as error:
        print(f"SCAN FAIL: {type(error).__name__} {error}")
        raise
