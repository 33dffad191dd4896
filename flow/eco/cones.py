#!/usr/bin/env python3
# Functional patch from a resynthesized netlist

import argparse
import fnmatch
import gzip
import os
import random
import re
import select
import subprocess
import time
import sys
from collections import defaultdict

WORDS = 4
WIDTH = 64 * WORDS
MASK = (1 << WIDTH) - 1


def progress(text):
    print(f"cones: {text}", flush=True)


# Read cell functions from Liberty
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in cells:
                continue
            body = block_at(text, match.end() - 1)
            cell = {"inputs": [], "outputs": {}, "kind": "comb", "buses": set()}
            if re.search(r"\bff\s*\(", body):
                cell["kind"] = "flop"
            elif "clock_gating_integrated_cell" in body:
                cell["kind"] = "gate"
            elif re.search(r"\blatch\s*\(", body):
                cell["kind"] = "latch"
            for bus in re.finditer(r"\bbus\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                bus_body = block_at(body, bus.end() - 1)
                if re.search(r"direction\s*:\s*\"?output", bus_body):
                    cell["buses"].add(bus.group(1))
                    cell["kind"] = "macro"
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                pin_body = block_at(body, pin.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    cell["inputs"].append(pin.group(1))
                elif direction.group(1) == "output":
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                    cell["outputs"][pin.group(1)] = function.group(1) if function else None
            cells[name] = cell
    return cells


def is_output(cell, pin):
    return pin in cell["outputs"] or pin.split("[")[0] in cell["buses"]


def block_at(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise ValueError("unbalanced Liberty group")


# Turn a Liberty function into Python on masked integers
def compile_function(function, pins):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "MASK", expression)
    for pin in sorted(pins, key=len, reverse=True):
        expression = re.sub(rf"\b{pin}\b", f"v['{pin}']", expression)
    return compile(f"({expression}) & MASK", function, "eval")


# Read a flat gate-level netlist
def read_netlist(path, top):
    with open(path) as handle:
        text = handle.read()
    start = re.search(rf"\bmodule\s+{re.escape(top)}\b", text)
    if not start:
        sys.exit(f"cones: no module {top} in {path}")
    end = text.index("endmodule", start.end())
    body = text[start.end():end]
    body = re.sub(r"//[^\n]*", "", body)
    statements = [s.strip() for s in body.split(";")]
    netlist = {"inputs": set(), "outputs": set(), "instances": {}, "assigns": []}
    for statement in statements:
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "wire", "inout"):
            declared = expand_declaration(statement)
            if head == "input":
                netlist["inputs"].update(declared)
            elif head == "output":
                netlist["outputs"].update(declared)
            continue
        if head == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            netlist["assigns"].append((normal(left), normal(right)))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            continue
        master, name, pins = match.groups()
        connections = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins):
            value = pin.group(2)
            if value.startswith("{"):
                parts = [normal(part) for part in value.strip("{} ").split(",")]
                for index, part in enumerate(parts):
                    connections[f"{pin.group(1)}[{len(parts) - 1 - index}]"] = part
            elif value:
                connections[pin.group(1)] = normal(value)
        netlist["instances"][unescape(name)] = (master, connections)
    return netlist


def expand_declaration(statement):
    names = []
    words = statement.split(None, 1)[1]
    bus = re.match(r"\[(\d+):(\d+)\]\s*(.*)", words, re.S)
    if bus:
        high, low = int(bus.group(1)), int(bus.group(2))
        for name in bus.group(3).split(","):
            name = unescape(name.strip())
            for bit in range(min(high, low), max(high, low) + 1):
                names.append(f"{name}[{bit}]")
    else:
        names = [unescape(name.strip()) for name in words.split(",")]
    return names


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def normal(net):
    net = net.strip()
    if net.startswith("\\"):
        return net[1:].strip()
    match = re.match(r"(\S+)\s*\[\s*(\d+)\s*\]$", net)
    if match:
        return f"{match.group(1)}[{match.group(2)}]"
    return net


# Give every leaf the same words in both netlists: random ones, then the
# solver's counterexamples, one bit each
class Patterns:
    def __init__(self):
        self.extra = []
        self.width = WIDTH

    def add(self, model):
        self.extra.append(model)

    def mask(self):
        return (1 << (WIDTH + len(self.extra))) - 1

    def value(self, key):
        word = random.Random(key).getrandbits(WIDTH)
        for index, model in enumerate(self.extra):
            bit = model[key] if key in model else random.Random(f"{key}/{index}").getrandbits(1)
            word |= int(bit) << (WIDTH + index)
        return word


def constant(net):
    if re.fullmatch(r"1'b0|1'h0|0", net):
        return 0
    if re.fullmatch(r"1'b1|1'h1|1", net):
        return MASK
    return None


class Evaluator:
    def __init__(self, netlist, cells, held, patterns, prefix):
        self.netlist = netlist
        self.cells = cells
        self.held = held
        self.patterns = patterns
        self.prefix = prefix
        self.functions = {}
        self.driver = {}
        self.values = {}
        for name, (master, connections) in netlist["instances"].items():
            cell = cells.get(master)
            if cell is None:
                continue
            for pin, net in connections.items():
                if is_output(cell, pin):
                    self.driver[net] = (name, pin)
        for left, right in netlist["assigns"]:
            self.driver[left] = ("=", right)

    def reset(self):
        self.values = {}

    def value(self, net):
        mask = self.patterns.mask()
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            fixed = constant(current)
            if current in self.held:
                fixed = MASK if self.held[current] else 0
            if fixed is not None:
                self.values[current] = mask if fixed else 0
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                key = ("p:" if current in self.netlist["inputs"] else f"u{self.prefix}:") + current
                self.values[current] = self.patterns.value(key)
                stack.pop()
                continue
            name, pin = source
            if name == "=":
                if pin in self.values or constant(pin) is not None:
                    self.values[current] = self.values[pin] if pin in self.values else (mask if constant(pin) else 0)
                    stack.pop()
                else:
                    stack.append(pin)
                continue
            master, connections = self.netlist["instances"][name]
            cell = self.cells[master]
            if cell["kind"] == "flop":
                state = self.patterns.value("s:" + name)
                self.values[current] = (~state & mask) if pin.startswith("QN") else state
                stack.pop()
                continue
            if cell["kind"] != "comb" or cell["outputs"][pin] is None:
                self.values[current] = self.patterns.value(f"m:{name}/{pin}")
                stack.pop()
                continue
            missing = [connections[p] for p in cell["inputs"] if p in connections and connections[p] not in self.values
                       and constant(connections[p]) is None]
            if missing:
                stack.extend(missing)
                continue
            key = (master, pin)
            if key not in self.functions:
                self.functions[key] = compile_function(cell["outputs"][pin], cell["inputs"])
            inputs = {}
            for p in cell["inputs"]:
                n = connections.get(p)
                inputs[p] = 0 if n is None else self.values[n] if constant(n) is None else (mask if constant(n) else 0)
            self.values[current] = eval(self.functions[key], {"MASK": mask}, {"v": inputs})
            stack.pop()
        return self.values[net]


# Points that define the function: flop data, clock gate enables, macro
# inputs and outputs
def points(netlist, cells):
    found = {}
    for name, (master, connections) in netlist["instances"].items():
        cell = cells.get(master)
        if cell is None or cell["kind"] == "macro" or (cell["kind"] == "comb" and None in cell["outputs"].values()):
            for pin, net in connections.items():
                if cell is None or not is_output(cell, pin):
                    found[f"{name}/{pin}"] = net
            continue
        if cell["kind"] == "flop":
            found[f"{name}/D"] = connections.get("D")
        elif cell["kind"] == "gate":
            found[f"{name}/ENA"] = connections.get("ENA")
    for port in netlist["outputs"]:
        found[f"port/{port}"] = port
    return found


def function_class(master):
    base = re.sub(r"_ASAP7_75t_\w+$", "", master)
    base = re.sub(r"x\d+(p\d+)?f?$|xp\d+$", "", base)
    if base.startswith(("HB", "BUF")):
        return "BUF"
    return base


# Turn a Liberty function into an SMT-LIB term
def smt_function(function, terms):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[()!*+&|01]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def sum_of():
        parts = [product()]
        while peek() in ("+", "|"):
            take()
            parts.append(product())
        return parts[0] if len(parts) == 1 else f"(or {' '.join(parts)})"

    def product():
        parts = [factor()]
        while peek() in ("*", "&"):
            take()
            parts.append(factor())
        return parts[0] if len(parts) == 1 else f"(and {' '.join(parts)})"

    def factor():
        token = take()
        if token == "!":
            return f"(not {factor()})"
        if token == "(":
            inner = sum_of()
            take()
            return inner
        if token == "0":
            return "false"
        if token == "1":
            return "true"
        return terms[token]

    return sum_of()


class Solver:
    """Both netlists as SMT-LIB definitions in one solver, over shared leaves"""

    def __init__(self, cells, held):
        self.cells = cells
        self.held = held
        self.calls = 0
        self.process = subprocess.Popen(["z3", "-in"], stdin=subprocess.PIPE, stdout=subprocess.PIPE, text=True)
        self.defined = set()
        self.leaves = set()
        self.send("(set-option :produce-models true)")
        self.undecided = 0
        self.seconds = 0.0

    def send(self, text):
        self.process.stdin.write(text + "\n")

    # Wait for every answer, so that the patch does not depend on the
    # machine's load, and stop on one that never comes
    def ask(self, text, limit=1800.0):
        self.send(text)
        self.process.stdin.flush()
        ready, _, _ = select.select([self.process.stdout], [], [], limit)
        if not ready:
            self.process.kill()
            sys.exit(f"cones: the solver gave no answer in {limit:.0f} s")
        return self.process.stdout.readline().strip()

    def leaf(self, name):
        term = "|" + name.replace("|", "/") + "|"
        if term not in self.leaves:
            self.leaves.add(term)
            self.send(f"(declare-const {term} Bool)")
        return term

    def term(self, evaluator, prefix, net):
        stack = [net]
        while stack:
            current = stack[-1]
            name = f"|{prefix}:{current}|"
            if name in self.defined:
                stack.pop()
                continue
            fixed = constant(current)
            if current in self.held:
                fixed = MASK if self.held[current] else 0
            if fixed is not None:
                self.send(f"(define-fun {name} () Bool {'true' if fixed else 'false'})")
                self.defined.add(name)
                stack.pop()
                continue
            source = evaluator.driver.get(current)
            if source is None:
                body = self.leaf(("p:" if current in evaluator.netlist["inputs"] else f"u{prefix}:") + current)
            elif source[0] == "=":
                if f"|{prefix}:{source[1]}|" not in self.defined and constant(source[1]) is None:
                    stack.append(source[1])
                    continue
                body = f"|{prefix}:{source[1]}|" if constant(source[1]) is None else ("true" if constant(source[1]) else "false")
            else:
                instance, pin = source
                master, connections = evaluator.netlist["instances"][instance]
                cell = self.cells[master]
                if cell["kind"] == "flop":
                    state = self.leaf("s:" + instance)
                    body = f"(not {state})" if pin.startswith("QN") else state
                elif cell["kind"] != "comb" or cell["outputs"][pin] is None:
                    body = self.leaf(f"m:{instance}/{pin}")
                else:
                    inputs = {p: connections.get(p) for p in cell["inputs"]}
                    missing = [n for n in inputs.values() if n is not None and constant(n) is None
                               and f"|{prefix}:{n}|" not in self.defined]
                    if missing:
                        stack.extend(missing)
                        continue
                    terms = {p: ("false" if n is None else ("true" if constant(n) else "false") if constant(n) is not None
                                 else f"|{prefix}:{n}|") for p, n in inputs.items()}
                    body = smt_function(cell["outputs"][pin], terms)
            self.send(f"(define-fun {name} () Bool {body})")
            self.defined.add(name)
            stack.pop()
        return f"|{prefix}:{net}|"

    # Define a patched net over the layout's nets already proved equal, so
    # that each proof is local, as in SAT sweeping
    def swept(self, evaluator, prefix, net, matched):
        stack = [net]
        while stack:
            current = stack[-1]
            name = f"|{prefix}:{current}|"
            if current in matched or name in self.defined:
                stack.pop()
                continue
            source = evaluator.driver.get(current)
            if constant(current) is not None or current in self.held or source is None or source[0] == "=" \
                    or self.cells[evaluator.netlist["instances"][source[0]][0]]["kind"] != "comb" \
                    or self.cells[evaluator.netlist["instances"][source[0]][0]]["outputs"][source[1]] is None:
                self.send(f"(define-fun {name} () Bool {self.term(evaluator, 'n', current)})")
                self.defined.add(name)
                stack.pop()
                continue
            master, connections = evaluator.netlist["instances"][source[0]]
            cell = self.cells[master]
            inputs = {p: connections.get(p) for p in cell["inputs"]}
            missing = [n for n in inputs.values() if n is not None and constant(n) is None and n not in matched
                       and f"|{prefix}:{n}|" not in self.defined]
            if missing:
                stack.extend(missing)
                continue
            terms = {}
            for p, n in inputs.items():
                if n is None or constant(n) is not None:
                    terms[p] = "true" if n is not None and constant(n) else "false"
                elif n in matched:
                    terms[p] = f"|o:{matched[n]}|"
                else:
                    terms[p] = f"|{prefix}:{n}|"
            self.send(f"(define-fun {name} () Bool {smt_function(cell['outputs'][source[1]], terms)})")
            self.defined.add(name)
            stack.pop()
        return f"|o:{matched[net]}|" if net in matched else f"|{prefix}:{net}|"

    # Prove two terms equal, or give the leaves of a counterexample
    def differ(self, first, second):
        self.calls += 1
        started = time.time()
        try:
            return self.decide(first, second)
        finally:
            self.seconds += time.time() - started

    def decide(self, first, second):
        self.send("(push 1)")
        self.send(f"(assert (not (= {first} {second})))")
        answer = self.ask("(check-sat)")
        model = None
        if answer == "sat":
            model = self.model()
        self.send("(pop 1)")
        if answer == "unknown":
            self.undecided += 1
            return {}
        if answer not in ("sat", "unsat"):
            sys.exit(f"cones: the solver answered {answer}")
        return model

    # Find leaves that make a term take a value
    def reach(self, first, value):
        self.calls += 1
        self.send("(push 1)")
        self.send(f"(assert (= {first} {'true' if value else 'false'}))")
        answer = self.ask("(check-sat)")
        model = self.model() if answer == "sat" else None
        self.send("(pop 1)")
        return model

    def model(self):
        self.send("(get-model)")
        self.process.stdin.flush()
        lines = []
        depth = 0
        while True:
            line = self.process.stdout.readline()
            if not line:
                sys.exit("cones: the solver stopped")
            lines.append(line)
            depth += line.count("(") - line.count(")")
            if depth <= 0 and lines:
                break
        text = "".join(lines)
        values = {}
        for match in re.finditer(r"\(define-fun \|([^|]*)\| \(\) Bool\s+(true|false)\)", text):
            values[match.group(1)] = match.group(2) == "true"
        return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--layout", required=True, help="netlist of the routed database")
    parser.add_argument("--patched", required=True, help="resynthesized netlist of the patched RTL")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="input held in functional mode, NAME=VALUE")
    parser.add_argument("--ignore", action="append", default=[], help="output port that the layout adds, a pattern")
    parser.add_argument("--fresh-solver", action="store_true",
                        help="ask a new solver for the words of the cones, after the point proofs")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    progress("reading Liberty")
    cells = read_liberty(args.lib)
    held = {name: int(value) for name, value in (item.split("=") for item in args.hold)}

    progress(f"reading {args.layout}")
    layout = read_netlist(args.layout, args.top)
    progress(f"reading {args.patched}")
    patched = read_netlist(args.patched, args.top)
    unknown = {master for netlist in (layout, patched) for master, _ in netlist["instances"].values() if master not in cells}
    if unknown:
        sys.exit(f"cones: no Liberty for {' '.join(sorted(unknown))}")

    patterns = Patterns()
    old = Evaluator(layout, cells, held, patterns, "o")
    new = Evaluator(patched, cells, held, patterns, "n")
    solver = Solver(cells, held)

    # Find the points whose logic changed: those that differ on the random
    # words, then each of the rest through the solver
    progress("comparing the points of both netlists")
    ignored = [re.compile(fnmatch.translate(pattern)) for pattern in args.ignore]
    new_points = {p: n for p, n in points(patched, cells).items()
                  if n is not None and not (p.startswith("port/") and any(i.match(p[5:]) for i in ignored))}
    layout_points = points(layout, cells)
    changed = []
    added = []
    proved = 0
    models = []
    for point, net in sorted(new_points.items()):
        if point not in layout_points or layout_points[point] is None:
            added.append(point)
            continue
        if new.value(net) != old.value(layout_points[point]):
            changed.append(point)
            continue
        model = solver.differ(solver.term(new, "n", net), solver.term(old, "o", layout_points[point]))
        if model is None:
            proved += 1
        else:
            changed.append(point)
            models.append(model)
    progress(f"{len(changed)} points changed, {len(added)} added, {proved} proved unchanged "
             f"in {solver.calls} solver calls")
    for point in changed:
        progress(f"changed {point}")
    for point in added:
        progress(f"added {point}")

    cone_cache = {}

    def cone_set(cone):
        key = id(cone)
        if key not in cone_cache:
            cone_cache.clear()
            cone_cache[key] = set(cone)
        return cone_cache[key]

    # Walk the new cones, and give the solver's words to every net in them
    # that the random words leave constant, so that matches can be found
    def walk(matched):
        cone = []
        stack = []
        seen = set()
        for point in changed + added:
            name, pin = point.rsplit("/", 1)
            if name == "port":
                sys.exit(f"cones: output port {pin} changed, which an ECO of the block can't serve")
            stack.append(patched["instances"][name][1][pin])
        while stack:
            net = stack.pop()
            if net in seen or constant(net) is not None:
                continue
            seen.add(net)
            if net in matched:
                continue
            cone.append(net)
            source = new.driver.get(net)
            if source is None or source[0] == "=":
                continue
            master, connections = patched["instances"][source[0]]
            if cells[master]["kind"] != "comb":
                continue
            stack.extend(n for p, n in connections.items() if p in cells[master]["inputs"])
        return cone

    # Words change width as counterexamples come in, so each batch is
    # added at once and every value computed again
    def add_words(batch):
        for model in batch:
            patterns.add(model)
        old.reset()
        new.reset()

    add_words(models)
    # A solver that has answered ten thousand proofs was seen to take over
    # half an hour on one word that a new solver finds at once
    progress("sharpening the words of the cones")
    if args.fresh_solver:
        calls = solver.calls
        solver = Solver(cells, held)
        solver.calls = calls
    models = []
    for net in walk({}):
        value = new.value(net)
        if value in (0, patterns.mask()):
            model = solver.reach(solver.term(new, "n", net), value == 0)
            if model is not None:
                models.append(model)
    add_words(models)
    progress(f"{len(patterns.extra)} words from the solver")

    # Index the layout's nets by their words
    def index():
        table = defaultdict(list)
        for net, source in old.driver.items():
            value = old.value(net)
            if value in (0, patterns.mask()):
                continue
            buffered = source[0] != "=" and function_class(layout["instances"][source[0]][0]) == "BUF"
            table[value].append((buffered, net))
        for entries in table.values():
            entries.sort()
        return table

    # Try first the layout's nets whose gate reads what this net's gate
    # reads, through buffers, since those proofs stay local. A candidate
    # that shares none is tried only where there is no other.
    def through_buffers(net):
        source = old.driver.get(net)
        while source is not None and source[0] != "=" and function_class(layout["instances"][source[0]][0]) == "BUF":
            master, connections = layout["instances"][source[0]]
            net = connections.get(cells[master]["inputs"][0])
            source = old.driver.get(net)
        return net

    def candidates(net, table):
        entries = [candidate for _, candidate in table.get(new.value(net), [])]
        if len(entries) <= 1:
            return entries
        source = new.driver.get(net)
        reads = set()
        if source is not None and source[0] != "=":
            master, connections = patched["instances"][source[0]]
            reads = {through_buffers(matched[n]) for p, n in connections.items()
                     if p in cells[master]["inputs"] and n in matched}
        scored = []
        for candidate in entries:
            driver = old.driver.get(candidate)
            shared = 0
            if driver is not None and driver[0] != "=":
                master, connections = layout["instances"][driver[0]]
                shared = len(reads & {through_buffers(n) for p, n in connections.items() if p in cells[master]["inputs"]})
            scored.append((-shared, candidate))
        scored.sort()
        best = [candidate for score, candidate in scored if score < 0][:2]
        return best or [scored[0][1]]

    # Copy each cone back to nets that the layout already has, each match
    # proved by the solver
    progress("matching the cones to the layout's nets")
    matched = {}
    for net in sorted(new.driver):
        if net in patched["inputs"] or net in layout["inputs"]:
            matched[net] = net
    for round_number in range(3):
        table = index()
        models = []
        cone = walk(matched)
        order = []
        placed = set()
        for top in cone:
            stack = [(top, False)]
            while stack:
                net, expanded = stack.pop()
                if net in placed:
                    continue
                if expanded:
                    placed.add(net)
                    order.append(net)
                    continue
                stack.append((net, True))
                source = new.driver.get(net)
                if source is None or source[0] == "=":
                    continue
                master, connections = patched["instances"][source[0]]
                if cells[master]["kind"] != "comb":
                    continue
                for p, n in connections.items():
                    if p in cells[master]["inputs"] and n in cone_set(cone) and n not in placed:
                        stack.append((n, False))
        progress(f"round {round_number + 1}: {len(order)} nets in the cones")
        for count, net in enumerate(order):
            if count and count % 20 == 0:
                progress(f"  {count} nets, {len(matched)} matched, {solver.undecided} undecided, "
                         f"{solver.calls} proofs in {solver.seconds:.0f} s")
            if net in matched:
                continue
            for candidate in candidates(net, table):
                model = solver.differ(solver.swept(new, f"s{round_number}", net, matched), solver.term(old, "o", candidate))
                if model is None:
                    matched[net] = candidate
                    break
                if model:
                    models.append(model)
        progress(f"round {round_number + 1}: {len(matched)} nets matched, {len(models)} candidates refuted, "
                 f"{solver.undecided} checks undecided so far")
        if not models:
            break
        add_words(models)

    copied = {}
    nets = dict(matched)
    flops = [point.rsplit("/", 1)[0] for point in added
             if cells[patched["instances"][point.rsplit("/", 1)[0]][0]]["kind"] == "flop"]
    for net in walk(matched):
        source = new.driver.get(net)
        if source is None or source[0] == "=":
            sys.exit(f"cones: net {net} has no driver to copy and no match in the layout")
        name, pin = source
        master, connections = patched["instances"][name]
        nets[net] = f"eco1_{net}"
        if cells[master]["kind"] == "flop":
            if name not in flops:
                sys.exit(f"cones: flop {name} feeds the patch but has no match in the layout")
            continue
        if cells[master]["kind"] != "comb":
            sys.exit(f"cones: {master} {name} feeds the patch but has no match in the layout")
        copied[name] = (master, connections)

    # Clock each new flop as the layout's flop of the same clock whose name
    # shares the longest prefix
    siblings = {}
    for name in flops:
        clock = patched["instances"][name][1]["CLK"]
        best = None
        for other, (master, connections) in patched["instances"].items():
            if other == name or other not in layout["instances"] or connections.get("CLK") != clock:
                continue
            shared = len(os.path.commonprefix([name, other]))
            if best is None or shared > best[0]:
                best = (shared, other)
        if best is None:
            sys.exit(f"cones: no flop of the layout shares the clock of {name}")
        siblings[name] = best[1]

    # Write the edit list for the router
    with open(args.out, "w") as handle:
        for name in flops:
            master, connections = patched["instances"][name]
            output = connections["QN"]
            handle.write(f"flop {name} {master} {nets.get(output, 'eco1_' + output)} "
                         f"{nets[connections['D']]} {siblings[name]}\n")
        for name, (master, connections) in sorted(copied.items()):
            pins = " ".join(f"{p}={nets.get(n, n)}" for p, n in sorted(connections.items()))
            handle.write(f"cell eco1_{name} {master} {pins}\n")
        for point in changed:
            name, pin = point.rsplit("/", 1)
            _, connections = patched["instances"][name]
            handle.write(f"reconnect {name} {pin} {nets[connections[pin]]}\n")
    progress(f"{len(copied)} gates and {len(flops)} flops to add, {solver.calls} solver calls, edits in {args.out}")
    print(f"FIGURE eco_points_changed {len(changed)}")
    print(f"FIGURE eco_points_added {len(added)}")
    print(f"FIGURE eco_cone_cells {len(copied)}")
    print(f"FIGURE eco_new_flops {len(flops)}")


if __name__ == "__main__":
    main()
