# ============================================================================
# def_connectivity.py -- DEF connectivity and the paths an ECO changes
# ============================================================================

import os
import re
import sys

PIN_PAIR = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def fail(message):
    program = os.path.splitext(os.path.basename(sys.argv[0]))[0]
    raise SystemExit(f"{program}: {message}")


def read_def(path):
    """Each instance's master, and the pins of every net as (instance, pin)
    pairs, with ("PIN", name) for a port. Escapes are removed from the names."""
    if not os.path.exists(path):
        fail(f"no DEF at {path}")
    cells = {}
    nets = {}
    section = None
    pins = None
    with open(path) as lines:
        for line in lines:
            text = line.strip()
            if text.startswith(("COMPONENTS ", "NETS ")):
                section = text.split()[0]
            elif text.startswith("END "):
                section = None
                pins = None
            elif section == "COMPONENTS" and text.startswith("- "):
                fields = text.split()
                cells[fields[1].replace("\\", "")] = fields[2]
            elif section == "NETS":
                # A net's pins come before its first attribute or wire
                if text.startswith("- "):
                    name, _, text = text[2:].partition(" ")
                    pins = nets.setdefault(name.replace("\\", ""), set())
                elif not text.startswith("("):
                    pins = None
                if pins is not None:
                    head = text.split("+", 1)[0]
                    pins.update((cell.replace("\\", ""), pin) for cell, pin in PIN_PAIR.findall(head))
                    if "+" in text or ";" in text:
                        pins = None
    if not cells or not nets:
        fail(f"{path} lacks its COMPONENTS or NETS")
    return cells, nets


def changed_nets(start, final):
    """Nets of the final layout that the start lacks or that reach other pins.
    None at all means that the two DEFs are one layout, not an ECO."""
    nets = {name for name, pins in final[1].items() if start[1].get(name) != pins}
    if not nets:
        fail("the start and final DEF connect every net alike, so they show no ECO")
    return nets


# Arcs of sign-off's timing facts (cell_arc lines): timing checks end a
# path at their second pin, and the others carry it on
CHECKS = {"setup", "hold", "recovery", "removal", "non-sequential setup", "non-sequential hold"}
THROUGH = {"combinational", "Reg Clk to Q", "Reg Set/Clr", "Latch D to Q", "Latch En to Q"}


def read_arcs(path):
    """Per master, the check pins of each clock pin and the output pins that
    each input pin drives."""
    arcs = {}
    with open(path) as lines:
        for line in lines:
            if not line.startswith("cell_arc\t"):
                continue
            _, master, kind, source, target = line.rstrip("\n").split("\t")[:5]
            entry = arcs.setdefault(master, {"checks": {}, "through": {}})
            if kind in CHECKS:
                entry["checks"].setdefault(source, set()).add(target)
            elif kind in THROUGH:
                entry["through"].setdefault(source, set()).add(target)
    if not arcs:
        fail(f"{path} lists no cell arc")
    return arcs


def cell_of(pin):
    """Instance of a pin, or None for a port."""
    return pin.rsplit("/", 1)[0] if "/" in pin else None


class Reach:
    """Where the nets that an ECO added or reconnected (the seeds) can take
    a timing path. A path passes through a seed when its end lies ahead of
    the seed and its start behind it, and a register whose clock a seed
    reaches launches and captures every path of its own."""

    def __init__(self, final, seeds, arcs):
        self.cells, self.nets = final
        self.arcs = arcs
        self.pin_nets = {pin: name for name, pins in self.nets.items() for pin in pins}
        self.inputs = {}
        for master, entry in arcs.items():
            for source, targets in entry["through"].items():
                for target in targets:
                    self.inputs.setdefault(master, {}).setdefault(target, set()).add(source)
        self.clocked = set()
        self.ahead = {}
        self.behind = {}
        for number, seed in enumerate(sorted(seeds)):
            for end in self.forward(seed):
                self.ahead.setdefault(end, set()).add(number)
            for start in self.backward(seed):
                self.behind.setdefault(start, set()).add(number)

    def forward(self, seed):
        """Ends that a seed's data reaches; a clock pin reached adds its
        instance to the clocked ones, which carry the clock on."""
        ends = set()
        seen = {seed}
        queue = [seed]
        while queue:
            net = queue.pop()
            for cell, pin in self.nets[net]:
                if cell == "PIN":
                    ends.add(pin)
                    continue
                master = self.arcs.get(self.cells.get(cell))
                if master is None:
                    continue
                if any(pin in checks for checks in master["checks"].values()):
                    ends.add(f"{cell}/{pin}")
                if pin in master["checks"]:
                    self.clocked.add(cell)
                for target in master["through"].get(pin, ()):
                    following = self.pin_nets.get((cell, target))
                    if following is not None and following not in seen:
                        seen.add(following)
                        queue.append(following)
        return ends

    def backward(self, seed):
        """Start cells (registers and macros) and input ports behind a seed."""
        starts = set()
        seen = {seed}
        queue = [seed]
        while queue:
            net = queue.pop()
            for cell, pin in self.nets[net]:
                if cell == "PIN":
                    starts.add(pin)
                    continue
                master = self.cells.get(cell)
                sources = self.inputs.get(master, {}).get(pin)
                if not sources:
                    continue
                if any(source in self.arcs[master]["checks"] for source in sources):
                    starts.add(cell)
                    continue
                for source in sources:
                    previous = self.pin_nets.get((cell, source))
                    if previous is not None and previous not in seen:
                        seen.add(previous)
                        queue.append(previous)
        return starts

    def changes(self, end, start):
        """Whether the ECO changed the path from start to end."""
        start_cell = cell_of(start) or start
        if cell_of(end) in self.clocked or start_cell in self.clocked:
            return True
        return bool(self.ahead.get(end, set()) & self.behind.get(start_cell, set()))
