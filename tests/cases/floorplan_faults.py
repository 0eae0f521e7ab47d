#!/usr/bin/env python3
"""Floorplan check on bad copies of a placed layout"""

import argparse
import fnmatch
import math
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import check_floorplan as floorplan  # noqa: E402

BUFFERS = re.compile(r"(BUF|HB)")


class Layout:
    """A placed DEF whose components and net connections can be edited and written back."""

    def __init__(self, path):
        text = open(path).read()
        components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
        nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
        self.head = text[:components.start()]
        self.middle = text[components.end():nets.start()]
        self.tail = text[nets.end():]
        self.components = {}
        for statement in components.group(1).split(";")[:-1]:
            name = statement.split()[1]
            self.components[name] = statement.strip()
        self.nets = {}
        self.where = {}
        for statement in nets.group(1).split(";")[:-1]:
            name = statement.split()[1]
            head, plus, rest = statement.partition("+")
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            self.nets[name] = [connections, (plus + rest).split()]
            for entry in connections:
                self.where[entry] = name

    def move(self, entry, net):
        """Take a pin off its net, if any, and put it on another, if one is given."""
        if entry in self.where:
            self.nets[self.where.pop(entry)][0].remove(entry)
        if net is not None:
            self.nets.setdefault(net, [[], ["+", "USE", "SIGNAL"]])[0].append(entry)
            self.where[entry] = net

    def swap(self, first, second):
        first_net, second_net = self.where.get(first), self.where.get(second)
        self.move(first, second_net)
        self.move(second, first_net)

    def shift(self, name, dx, dy):
        self.components[name] = re.sub(r"\( (-?\d+) (-?\d+) \)",
                                       lambda m: "( %d %d )" % (int(m.group(1)) + dx, int(m.group(2)) + dy),
                                       self.components[name], count=1)

    def remove(self, name):
        del self.components[name]
        for entry in [entry for entry in self.where if entry[0] == name]:
            self.move(entry, None)

    def write(self, path):
        lines = [self.head, "COMPONENTS %d ;\n" % len(self.components)]
        lines += ["    %s ;\n" % statement for statement in self.components.values()]
        lines += ["END COMPONENTS", self.middle, "NETS %d ;\n" % len(self.nets)]
        for name, (connections, rest) in self.nets.items():
            lines.append("    - %s%s%s ;\n" % (name, "".join(" ( %s %s )" % entry for entry in connections),
                                              " " + " ".join(rest) if rest else ""))
        lines += ["END NETS", self.tail]
        with open(path, "w") as handle:
            handle.write("".join(lines))


class Faults:
    """Builds each bad layout from the traced chains and spare groups of the clean one."""

    def __init__(self, level, def_file, settings, lefs):
        self.def_file = def_file
        self.design = floorplan.read_def(def_file)
        self.sizes, directions = floorplan.read_lef_cells(lefs)
        self.connections = floorplan.Connections(self.design, directions)
        self.chains = floorplan.read_scan_chains(settings["scan_chains"])
        self.sync = floorplan.tcl_list(settings["sync_first_stage" if level == "bank" else "synchronizer_first_stage"])
        self.spares = floorplan.read_spare_settings(settings)
        self.orders = {}
        for chain, _ in self.chains:
            start = self.connections.net_of_port.get("scan_in[%d]" % chain)
            self.orders[chain] = floorplan.trace_chain(self.connections, start, "scan_out[%d]" % chain)[0]
        self.groups = {}
        for name in self.design["components"]:
            found = re.match(r"spare_g(\d+)_(\w+)$", name)
            if found:
                self.groups.setdefault(found.group(1), {})[found.group(2)] = name
        clocks = {}
        for chain, clock in self.chains:
            clocks.setdefault(clock, []).append(chain)
        if len(clocks) < 2 or max(len(chains) for chains in clocks.values()) < 2 or not self.groups:
            raise SystemExit("faults: the clean layout needs two clocks, two chains of one clock and spare groups")
        self.pair = next(chains[:2] for chains in clocks.values() if len(chains) >= 2)
        self.other = next(chains[0] for clock, chains in clocks.items() if self.pair[0] not in chains)

    def end_entry(self, chain):
        """The pin on the last flop's QN net that leads to the chain's scan output."""
        connections = self.connections
        entry = ("PIN", "scan_out[%d]" % chain)
        net = connections.net_of_port[entry[1]]
        while net in connections.driver and BUFFERS.match(connections.masters[connections.driver[net][0]]):
            buffer = connections.driver[net][0]
            entry = (buffer, "A")
            net = connections.net_of[entry]
        return entry

    def splice(self, layout, first, second, first_cut, second_cut):
        """Join the head of one chain to the tail of the other at the cuts, keeping both closed."""
        layout.swap((self.orders[first][first_cut], "SI"), (self.orders[second][second_cut], "SI"))
        layout.swap(self.end_entry(first), self.end_entry(second))

    def long_chain(self, layout):
        first, second = self.pair
        self.splice(layout, first, second, len(self.orders[first]) - 1, 1)
        return "chain %d takes all but one flop of chain %d" % (first, second)

    def unbalanced(self, layout):
        first, second = self.pair
        shift = math.ceil(1.5 * floorplan.CHAIN_SPREAD * len(self.orders[second]))
        first_cut = len(self.orders[first]) // 2
        second_cut = len(self.orders[second]) // 2 - shift
        self.splice(layout, first, second, first_cut, second_cut)
        return "chains %d and %d now hold %d and %d flops" % (
            first, second, first_cut + len(self.orders[second]) - second_cut, second_cut + len(self.orders[first]) - first_cut)

    def wrong_clock(self, layout):
        first, other = self.pair[0], self.other
        mine, theirs = self.orders[first], self.orders[other]
        i, j = len(mine) // 2, len(theirs) // 2
        layout.swap((mine[i], "SI"), (theirs[j], "SI"))
        layout.swap((mine[i + 1], "SI"), (theirs[j + 1], "SI"))
        return "%s and %s trade places between chains %d and %d" % (mine[i], theirs[j], first, other)

    def synchronizer_end(self, layout):
        for chain, order in self.orders.items():
            for position, flop in enumerate(order[:-1]):
                if any(fnmatch.fnmatchcase(flop, pattern) for pattern in self.sync):
                    layout.move((order[position + 1], "SI"), layout.where[(flop, "SI")])
                    layout.move((flop, "SI"), layout.where[(order[-1], "QN")])
                    layout.move(self.end_entry(chain), layout.where[(flop, "QN")])
                    return "%s moves to the end of chain %d" % (flop, chain)
        raise SystemExit("faults: no synchronizer's first stage is on a chain")

    def off_chain(self, layout):
        order = self.orders[self.pair[0]]
        flop = order[len(order) // 2]
        layout.move((order[len(order) // 2 + 1], "SI"), layout.where[(flop, "SI")])
        layout.move((flop, "SI"), None)
        return "%s leaves chain %d" % (flop, self.pair[0])

    def missing_role(self, layout):
        group, members = sorted(self.groups.items())[len(self.groups) // 2]
        dbu = self.design["dbu"]
        boxes = {role: floorplan.box_of(self.design["components"][name], self.sizes, dbu) for role, name in members.items()}
        left, right = min(box[0] for box in boxes.values()), max(box[2] for box in boxes.values())
        inner = [role for role in self.spares["cells"] if boxes[role][0] > left and boxes[role][2] < right]
        role = (inner or list(self.spares["cells"]))[0]
        layout.remove(members[role])
        return "group %s loses its %s" % (group, role)

    def untied_input(self, layout):
        groups = [members for _, members in sorted(self.groups.items())]
        name = groups[0][next(iter(self.spares["cells"]))]
        layout.move((name, "A"), layout.where[(groups[1]["tie"], "L")])
        return "%s/A moves to the tie net of %s" % (name, groups[1]["tie"])

    def driving_output(self, layout):
        spare = [members for _, members in sorted(self.groups.items())][0][next(iter(self.spares["cells"]))]
        load = next(name for name, component in sorted(self.design["components"].items())
                    if component["master"].startswith("NAND2") and not name.startswith("spare_g"))
        layout.move((load, "A"), "spare_fault_net")
        layout.move((spare, "Y"), "spare_fault_net")
        return "%s/Y drives %s/A" % (spare, load)

    def flop_enable(self, layout):
        members = [members for _, members in sorted(self.groups.items())][0]
        flop = members[self.spares["flop"][0]]
        layout.move((flop, "SE"), layout.where[(members["tie"], "L")])
        return "%s/SE moves to its group's tie net" % flop

    def grid_hole(self, layout):
        dbu = self.design["dbu"]
        centres = {}
        for group, members in self.groups.items():
            boxes = [floorplan.box_of(self.design["components"][name], self.sizes, dbu) for name in members.values()]
            centres[group] = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) // 2,
                              (min(b[1] for b in boxes) + max(b[3] for b in boxes)) // 2)

        def nearest(group):
            return min((math.dist(centres[group], centres[other]), other) for other in centres if other != group)

        group = max(centres, key=lambda group: nearest(group)[0])
        distance, target = nearest(group)
        limit = self.spares["pitch"] * math.sqrt(2) / 2 + floorplan.SPARE_ALLOWANCE
        if distance / dbu <= limit:
            raise SystemExit("faults: no spare group stands farther than %.2f um from its neighbours" % limit)
        dx, dy = (centres[target][0] - centres[group][0], centres[target][1] - centres[group][1])
        for name in self.groups[group].values():
            layout.shift(name, dx, dy)
        return "group %s moves %.1f um onto group %s" % (group, distance / dbu, target)


# Each fault, the checks that it must fail, and the edit that makes it
CASES = [
    ("long_chain", {"chain length", "chain balance"}, Faults.long_chain),
    ("unbalanced", {"chain balance"}, Faults.unbalanced),
    ("wrong_clock", {"chain clocks"}, Faults.wrong_clock),
    ("synchronizer_end", {"chain ends"}, Faults.synchronizer_end),
    ("off_chain", {"chains"}, Faults.off_chain),
    ("missing_role", {"spare groups"}, Faults.missing_role),
    ("untied_input", {"spare ties"}, Faults.untied_input),
    ("driving_output", {"spare outputs"}, Faults.driving_output),
    ("flop_enable", {"spare flops"}, Faults.flop_enable),
    ("grid_hole", {"spare grid"}, Faults.grid_hole),
]

# Lines added to the settings that the check must refuse, with the message that it must give
SETTINGS_CASES = [
    ("old_chains", r"scan_chains \{0 clk 1 ring_clk\} must give each clock its own chain numbers",
     "set scan_chains {0 clk 1 ring_clk}"),
    ("no_pitch", r"sets no spare_pitch", "unset spare_pitch"),
]


def run_check(level, def_file, settings_file, args):
    if level == "bank":
        command = ["python3", os.path.join(ROOT, "scripts", "check_floorplan.py"), def_file, "--settings", settings_file]
        env = dict(os.environ, BANK_NETLIST=args.netlist)
        pattern = re.compile(r"^check_floorplan: (.+?)\s+(pass|FAIL)  ")
    else:
        command = ["python3", os.path.join(ROOT, "scripts", "check_floorplan_top.py"), "--def", def_file,
                   "--settings", settings_file, "--lef"] + args.lef
        env = dict(os.environ)
        pattern = re.compile(r"^  (ok|FAIL)\s+(.+?)(?::|$)")
    result = subprocess.run(command, capture_output=True, text=True, env=env)
    failed, passed = set(), set()
    for line in result.stdout.splitlines():
        found = pattern.match(line)
        if found:
            name, status = found.groups() if level == "bank" else found.groups()[::-1]
            (passed if status in ("pass", "ok") else failed).add(name)
    return result.returncode, passed - failed, failed, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["bank", "top"])
    parser.add_argument("--def", dest="def_file", required=True, help="clean placed DEF")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--netlist", help="synthesized netlist of the bank")
    parser.add_argument("--lef", nargs="+", default=[], help="LEF views of the top's macros")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.level == "bank" and not args.netlist:
        parser.error("the bank needs --netlist")
    os.makedirs(args.out, exist_ok=True)

    # Clean layout
    names = floorplan.SETTINGS if args.level == "bank" else [
        "scan_chains", "synchronizer_first_stage", "spare_cells", "spare_flop", "spare_tie", "spare_pitch", "cell_lefs"]
    environment = ("BANK_NETLIST", "BANK_SDC", "BANK_OUT") if args.level == "bank" else ("TOP_NETLIST", "TOP_SDC", "BANK_LEF")
    settings = floorplan.read_settings(args.settings, names, environment)
    lefs = floorplan.tcl_words(settings["cell_lefs"]) + ([settings["macro_lef"]] if args.level == "bank" else args.lef)
    print("faults: %s, clean run on %s" % (args.level, args.def_file))
    status, clean, failing, output = run_check(args.level, args.def_file, args.settings, args)
    with open(os.path.join(args.out, "clean.log"), "w") as log:
        log.write(output)
    print("faults: clean run exit %d, %d checks pass%s" % (status, len(clean),
          ", failing: " + ", ".join(sorted(failing)) if failing else ""))
    faults = Faults(args.level, args.def_file, settings, lefs)

    # Bad layouts
    shown = 0
    for name, expected, edit in CASES:
        layout = Layout(args.def_file)
        change = edit(faults, layout)
        bad_def = os.path.join(args.out, name + ".def")
        layout.write(bad_def)
        status, passing, failed, output = run_check(args.level, bad_def, args.settings, args)
        with open(os.path.join(args.out, name + ".log"), "w") as log:
            log.write(output)
        new = failed & clean
        if not expected <= clean:
            verdict = "FAIL, %s already fails on the clean layout" % ", ".join(sorted(expected - clean))
        elif status == 0 or new != expected:
            verdict = "FAIL, exit %d, newly failing: %s, wanted %s" % (
                status, ", ".join(sorted(new)) or "none", ", ".join(sorted(expected)))
        else:
            verdict = "failed as expected on %s" % ", ".join(sorted(expected))
            shown += 1
            os.remove(bad_def)
        print("faults: %s (%s): %s" % (name, change, verdict))

    # Bad settings
    text = open(args.settings).read()
    for name, message, line in SETTINGS_CASES:
        bad_settings = os.path.join(args.out, name + ".tcl")
        with open(bad_settings, "w") as handle:
            handle.write(text + "\n" + line + "\n")
        status, _, _, output = run_check(args.level, args.def_file, bad_settings, args)
        with open(os.path.join(args.out, name + ".log"), "w") as log:
            log.write(output)
        stopped = status != 0 and re.search(message, output)
        shown += bool(stopped)
        print("faults: %s: %s" % (name, "stopped as expected" if stopped else "FAIL, exit %d without '%s'" % (status, message)))

    total = len(CASES) + len(SETTINGS_CASES)
    print("faults: %s, %d of %d bad inputs failed as expected" % ("PASS" if shown == total else "FAIL", shown, total))
    return 0 if shown == total else 1


if __name__ == "__main__":
    sys.exit(main())
