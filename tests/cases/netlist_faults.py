#!/usr/bin/env python3
# Faults put into a copy of a netlist, for the scan shift and reset simulations to catch
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from gate_sim import instances  # noqa: E402

# Each fault names the failure lines that the check must print for it
EXPECT = {
    "swap-si": ["SCAN FAIL chain 3:", "SCAN FAIL chain 4:", "SCAN FAIL shift chain 3:", "SCAN FAIL shift chain 4:"],
    "stuck-se": ["SCAN FAIL shift chain 5:"],
    "gate-closed": ["RESET-X FAIL axi_arvalid:", "RESET-X FAIL axi_awvalid:"],
    "valid-unreset": ["RESET-X FAIL rsp_valid:"],
}


class Netlist:
    def __init__(self, text):
        self.text = text
        self.cells = {name: (cell, pins) for cell, name, pins in instances(text)}
        self.loads = {}
        self.driver = {}
        for name, (cell, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in ("Y", "QN", "Q", "GCLK"):
                    self.driver[net] = name
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def connect(self, name, pin, net):
        """Rewrite one pin of one instance in the netlist text."""
        block = re.compile(rf"^(\s*\w+\s+\\?{re.escape(name)}\s*\()(.*?)(\);)", re.M | re.S)
        found = block.search(self.text)
        if not found:
            sys.exit(f"no instance {name}")
        body, count = re.subn(rf"\.{pin}\s*\([^()]*\)", f".{pin}({net})", found[2])
        if count != 1:
            sys.exit(f"{name} has {count} pins {pin}")
        self.text = self.text[:found.start(2)] + body + self.text[found.end(2):]
        print(f"fault: {name}.{pin} now on {net}")

    def chain_flop(self, chain, position):
        """The flop at a position of a chain, following SI loads from scan_in through buffers."""
        net = f"scan_in[{chain}]"
        flop = None
        for _ in range(position):
            while True:
                loads = self.loads.get(net, [])
                scan = [name for name, pin in loads if pin == "SI"]
                buffers = [name for name, pin in loads if re.match(r"(BUF|HB\d)", self.cells[name][0])]
                if scan:
                    flop = scan[0]
                    net = self.cells[flop][1]["QN"]
                    break
                if not buffers:
                    sys.exit(f"chain {chain} ends before position {position}")
                net = self.cells[buffers[0]][1]["Y"]
        return flop

    def named(self, pattern):
        matches = [name for name in self.cells if re.search(pattern, name)]
        if len(matches) != 1:
            sys.exit(f"{len(matches)} instances match {pattern}")
        return matches[0]

    def reaches(self, net, targets, depth):
        """Whether one of the target nets is within depth cells of logic behind a net, stopping at state."""
        if net in targets:
            return True
        if depth == 0 or net not in self.driver:
            return False
        cell, pins = self.cells[self.driver[net]]
        if re.match(r"(DFF|SDF|ASYNC_DFF|ICG|DHL|DLL)", cell):
            return False
        return any(self.reaches(source, targets, depth - 1) for pin, source in pins.items()
                   if pin not in ("Y", "QN", "Q", "GCLK"))

    def input_on(self, name, nets):
        """The input pin of an instance that is on one of the nets."""
        cell, pins = self.cells[name]
        found = [pin for pin, net in pins.items() if net in nets]
        if len(found) != 1:
            sys.exit(f"{cell} {name} has {len(found)} inputs on {' '.join(nets)}")
        return found[0]


def escaped(net):
    return net if re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", net) else f"\\{net} "


def expect(fault, log):
    """Exit non-zero unless the check's log has every failure line that the fault must cause."""
    lines = Path(log).read_text(errors="replace").splitlines()
    missed = [prefix for prefix in EXPECT[fault] if not any(line.startswith(prefix) for line in lines)]
    if missed:
        sys.exit(f"the check missed the fault {fault}: no line {' | '.join(missed)}")
    print(f"the check caught the fault {fault}")


def main():
    if sys.argv[1] == "--expect":
        expect(*sys.argv[2:4])
        return
    fault, source, target = sys.argv[1:4]
    netlist = Netlist(Path(source).read_text())
    inactive_reset = {"rst": "1'b0", "u_reset_sync.reset_n_sync": "1'b1"}

    # The 100th flops of chains 3 and 4 trade their SI nets
    if fault == "swap-si":
        first = netlist.chain_flop(3, 100)
        second = netlist.chain_flop(4, 100)
        first_net = netlist.cells[first][1]["SI"]
        second_net = netlist.cells[second][1]["SI"]
        netlist.connect(first, "SI", escaped(second_net))
        netlist.connect(second, "SI", escaped(first_net))

    # The 500th flop of chain 5 has SE low, so it captures D while the chain shifts
    elif fault == "stuck-se":
        netlist.connect(netlist.chain_flop(5, 500), "SE", "1'b0")

    # The AXI root gate opens on its wake alone, as in the plan before review: the OR input that
    # carries reset and sweep is tied low. Synthesis may put the reset a few gates behind that input
    # (an inverter, the AND with the sweep state, and the inverter of rst), so the search goes 4 deep.
    elif fault == "gate-closed":
        gate = netlist.named(r"u_gate_axi\.")
        enable = netlist.driver[netlist.cells[gate][1]["ENA"]]
        cell, pins = netlist.cells[enable]
        if not cell.startswith("OR"):
            sys.exit(f"the AXI gate enable comes from {cell}, not an OR")
        terms = [pin for pin, net in pins.items() if pin != "Y" and netlist.reaches(net, inactive_reset, 4)]
        if len(terms) != 1:
            sys.exit(f"{len(terms)} inputs of {enable} carry the reset")
        netlist.connect(enable, terms[0], "1'b0")

    # The response valid flop keeps its value through reset: its D term with the reset is tied inactive.
    # Synthesis takes either rst or its inverse from the synchroniser, so the tie follows the polarity.
    elif fault == "valid-unreset":
        flop = netlist.named(r"u_response\.out_valid_q")
        logic = netlist.driver[netlist.cells[flop][1]["D"]]
        pin = netlist.input_on(logic, set(inactive_reset))
        netlist.connect(logic, pin, inactive_reset[netlist.cells[logic][1][pin]])

    else:
        sys.exit(f"unknown fault {fault}; known: {' '.join(EXPECT)}")
    Path(target).write_text(netlist.text)


if __name__ == "__main__":
    main()
