#!/usr/bin/env python3
import argparse
import subprocess
import random
import re
from collections import defaultdict

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1
RARE = 16
NEAR_PER_NET = 8
SMALL_CUT = 8


def read_lef_pins(paths):
    pins = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pins[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
                pins[macro][pin] = ["INPUT", "SIGNAL"]
            elif words[0] == "DIRECTION" and pin:
                pins[macro][pin][0] = words[1]
            elif words[0] == "USE" and pin:
                pins[macro][pin][1] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return pins


def read_functions(path):
    """Output functions of the combinational cells, as Python expressions on their pin names."""
    functions = {}
    cell = None
    pin = None
    for line in open(path):
        found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if found:
            cell = found.group(1)
            continue
        found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if found:
            pin = found.group(1)
            continue
        found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
        if found and cell and pin:
            text = found.group(1)
            if "IQ" in text:
                continue
            FORMULAS.setdefault(cell, {})[pin] = text
            text = text.replace("!", "~").replace("*", "&").replace("+", "|")
            text = re.sub(r"\b1\b", "MASK", text)
            functions.setdefault(cell, {})[pin] = compile(text, cell, "eval")
    return functions


FORMULAS = {}


def smt_formula(text, pins):
    """A Liberty function as an SMT-LIB term over the terms of its input pins."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^()&|]|[01]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def atom():
        token = take()
        if token == "!":
            return "(not %s)" % atom()
        if token == "(":
            inner = either()
            take()
            return inner
        if token == "1":
            return "true"
        if token == "0":
            return "false"
        return pins[token]

    def both():
        terms = [atom()]
        while peek() in ("*", "&") or (peek() not in (None, ")", "+", "|", "^")):
            if peek() in ("*", "&"):
                take()
            terms.append(atom())
        return terms[0] if len(terms) == 1 else "(and %s)" % " ".join(terms)

    def exclusive():
        terms = [both()]
        while peek() == "^":
            take()
            terms.append(both())
        result = terms[0]
        for term in terms[1:]:
            result = "(xor %s %s)" % (result, term)
        return result

    def either():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else "(or %s)" % " ".join(terms)

    return either()


def bits(expr):
    expr = expr.strip()
    if expr.startswith("{"):
        expr = expr[1:-1]
    names = []
    for part in expr.split(","):
        part = part.strip()
        if part:
            names.append(part[1:].strip() if part.startswith("\\") else part)
    return names


class Netlist:
    def __init__(self, path, lef):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.lef = lef
        self.inputs = []
        self.outputs = []
        self.cells = {}
        self.aliases = {}
        for statement in text.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split(None, 1)
            head = words[0]
            if head in ("input", "output"):
                rest = words[1].strip()
                width = None
                found = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest, re.S)
                if found:
                    width = (int(found.group(1)), int(found.group(2)))
                    rest = found.group(3)
                for name in [item.strip().lstrip("\\").strip() for item in rest.split(",")]:
                    if width:
                        high, low = width
                        names = ["%s[%d]" % (name, index) for index in range(min(high, low), max(high, low) + 1)]
                    else:
                        names = [name]
                    (self.inputs if head == "input" else self.outputs).extend(names)
            elif head == "assign":
                left, right = words[1].split("=")
                self.aliases[bits(left)[0]] = bits(right)[0]
            elif head in ("module", "endmodule", "wire"):
                continue
            elif head in lef:
                found = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
                if not found:
                    raise SystemExit("cannot read: %s" % statement[:200])
                master, name, body = found.groups()
                pins = {}
                for pin, expr in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
                    nets = bits(expr)
                    if expr.strip().startswith("{"):
                        for index, net in enumerate(reversed(nets)):
                            pins["%s[%d]" % (pin, index)] = net
                    elif nets:
                        pins[pin] = nets[0]
                self.cells[name.lstrip("\\")] = (master, pins)
            else:
                raise SystemExit("unknown statement in %s: %s" % (path, statement[:200]))
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                direction, use = lef[master].get(pin, ("INPUT", "SIGNAL"))
                if use in ("POWER", "GROUND"):
                    continue
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in self.inputs:
            self.driver[port] = ("", port)
        for alias, net in self.aliases.items():
            self.driver[alias] = ("=", net)
            self.loads[net].append(("=", alias))

    def inputs_of(self, name):
        master, pins = self.cells[name]
        return {pin: net for pin, net in pins.items()
                if self.lef[master].get(pin, ("INPUT", "SIGNAL"))[0] != "OUTPUT"
                and self.lef[master].get(pin, ("INPUT", "SIGNAL"))[1] not in ("POWER", "GROUND")}

    def output_of(self, name):
        master, pins = self.cells[name]
        outputs = [net for pin, net in pins.items() if self.lef[master].get(pin, ("", ""))[0] == "OUTPUT"]
        return outputs[0] if outputs else None


def kind(master):
    short = master.replace("sg13g2_", "")
    if master.startswith("RM_"):
        return "macro"
    if short.startswith(("df", "sdf", "dlh", "dll")):
        return "register"
    if short.startswith(("lgcp", "slgcp")):
        return "clock_gate"
    if short.startswith(("buf_", "dlygate")):
        return "buffer"
    if short.startswith("inv_"):
        return "inverter"
    if short.startswith("tie"):
        return "tie"
    if short.startswith(("fill", "decap", "antenna")):
        return "filler"
    return "gate"


def register_key(name):
    return name.split("$", 1)[0]


BLOCK = 256


def variable(key):
    """Random values of a port or register, in blocks of different bias, so that wide conditions come true too."""
    draw = random.Random(repr(key))
    value = 0
    for block in range(PATTERNS // BLOCK):
        depth = draw.choice((1, 1, 2, 2, 3, 4))
        word = draw.getrandbits(BLOCK)
        for _ in range(depth - 1):
            word = word & draw.getrandbits(BLOCK) if draw.random() < 0.5 else word | draw.getrandbits(BLOCK)
        value |= word << (block * BLOCK)
    return value


class Simulation:
    """Bit-parallel values of every net, from random values on ports, registers and macro outputs."""

    def __init__(self, netlist, functions, forced=None):
        self.netlist = netlist
        self.functions = functions
        self.forced = forced or {}
        self.values = {}
        self.order = []
        for net in list(netlist.driver) + list(netlist.loads):
            self.value(net)

    def source(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None:
            key = ("undriven", net)
        elif driver[0] == "":
            key = ("port", driver[1])
        else:
            sort = kind(self.netlist.cells[driver[0]][0])
            if sort == "register":
                key = ("register", register_key(driver[0]), driver[1])
            elif sort in ("macro", "clock_gate"):
                key = (sort, driver[0], driver[1])
            else:
                return None
        return self.forced.get(key, variable(key))

    def evaluate(self, cell, pin, inputs):
        master = self.netlist.cells[cell][0]
        scope = dict(inputs)
        scope["MASK"] = MASK
        return eval(self.functions[master][pin], {}, scope) & MASK

    def value(self, net):
        values = self.values
        if net in values:
            return values[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in values:
                stack.pop()
                continue
            driver = self.netlist.driver.get(top)
            if driver is not None and driver[0] == "=":
                if driver[1] in values:
                    values[top] = values[driver[1]]
                    self.order.append(top)
                    stack.pop()
                else:
                    stack.append(driver[1])
                continue
            start = self.source(top)
            if start is not None:
                values[top] = start
                self.order.append(top)
                stack.pop()
                continue
            cell, pin = driver
            inputs = self.netlist.inputs_of(cell)
            missing = [n for n in inputs.values() if n not in values]
            if missing:
                stack.extend(missing)
                continue
            values[top] = self.evaluate(cell, pin, {p: values[n] for p, n in inputs.items()})
            self.order.append(top)
            stack.pop()
        return values[net]


def sinks(netlist, skipped_ports):
    """Register, clock gate and macro inputs and output ports, keyed alike in every netlist."""
    found = {}
    for name, (master, pins) in netlist.cells.items():
        sort = kind(master)
        if sort not in ("register", "macro", "clock_gate"):
            continue
        for pin, net in netlist.inputs_of(name).items():
            if pin in ("SCD", "SCE") and sort == "register":
                continue
            found[(register_key(name) if sort == "register" else name, pin)] = (name, pin, net)
    for port in netlist.outputs:
        if not any(port.startswith(prefix) for prefix in skipped_ports):
            found[("", port)] = ("", port, port)
    return found


class Solver:
    """Exact equivalence of two nets by z3, with shared variables for ports, registers and macro outputs."""

    def __init__(self, log_path):
        self.process = subprocess.Popen(["z3", "-in", "-smt2"], stdin=subprocess.PIPE, stdout=subprocess.PIPE,
                                        text=True, bufsize=1)
        self.variables = {}
        self.names = {}
        self.defined = 0
        self.queries = 0
        self.log = open(log_path, "w")

    def send(self, text):
        self.process.stdin.write(text + "\n")

    def variable(self, key, forced):
        if key in forced:
            return "true" if forced[key] else "false"
        if key not in self.variables:
            name = "v%d" % len(self.variables)
            self.variables[key] = name
            self.send("(declare-const %s Bool)" % name)
        return self.variables[key]

    def term(self, netlist, tag, net, forced=None, overrides=None):
        """The term of a net, defining its fan-in cone under this tag on first use."""
        forced = forced or {}
        overrides = overrides or {}
        names = self.names.setdefault(tag, {})
        stack = [net]
        while stack:
            top = stack[-1]
            if top in names:
                stack.pop()
                continue
            if top in overrides:
                names[top] = overrides[top]
                stack.pop()
                continue
            driver = netlist.driver.get(top)
            expression = None
            if driver is None:
                expression = self.variable(("undriven", top), forced)
            elif driver[0] == "":
                expression = self.variable(("port", driver[1]), forced)
            elif driver[0] == "=":
                if driver[1] not in names:
                    stack.append(driver[1])
                    continue
                expression = names[driver[1]]
            else:
                cell, pin = driver
                master = netlist.cells[cell][0]
                sort = kind(master)
                if sort == "register":
                    expression = self.variable(("register", register_key(cell), pin), forced)
                elif sort in ("macro", "clock_gate"):
                    expression = self.variable((sort, cell, pin), forced)
                else:
                    inputs = netlist.inputs_of(cell)
                    missing = [n for n in inputs.values() if n not in names]
                    if missing:
                        stack.extend(missing)
                        continue
                    expression = smt_formula(FORMULAS[master][pin], {p: names[n] for p, n in inputs.items()})
            self.defined += 1
            name = "%s_%d" % (tag, self.defined)
            self.send("(define-fun %s () Bool %s)" % (name, expression))
            names[top] = name
            stack.pop()
        return names[net]

    def equal(self, first, second, inverted=False, sources=None):
        """Whether two terms are equal; where they are not, the values of the sources that tell them apart,
        of those that sources() lists, are kept as the witness."""
        self.queries += 1
        right = "(not %s)" % second if inverted else second
        self.send("(push)\n(assert (not (= %s %s)))\n(check-sat)" % (first, right))
        answer = self.process.stdout.readline().strip()
        while answer in ("success", ""):
            answer = self.process.stdout.readline().strip()
        if answer not in ("sat", "unsat"):
            raise SystemExit("z3 left %s = %s undecided: %s" % (first, right, answer))
        if answer == "sat" and sources:
            self.witness = self.values(sources())
        self.send("(pop)")
        self.log.write("%s %s %s\n" % (first, right, answer))
        return answer == "unsat"

    def values(self, keys):
        names = {self.variables[key]: key for key in keys if key in self.variables}
        if not names:
            return {}
        self.send("(get-value (%s))" % " ".join(names))
        text = ""
        while text.count("(") == 0 or text.count("(") > text.count(")"):
            line = self.process.stdout.readline()
            if not line:
                raise SystemExit("z3 ended while giving values")
            text += line
        found = re.findall(r"\((\w+)\s+(true|false)\)", text)
        if len(found) != len(names):
            raise SystemExit("z3 gave %d of %d values: %s" % (len(found), len(names), text[:200]))
        return {names[name]: value == "true" for name, value in found}


class Substituted(dict):
    """Terms for a proof of the base with some nets replaced: the given terms, then the base's own terms
    outside the fan-out of the replaced nets."""

    def __init__(self, terms, inside, outside):
        super().__init__(terms)
        self.inside = inside
        self.outside = outside

    def __contains__(self, net):
        return dict.__contains__(self, net) or net not in self.inside

    def __getitem__(self, net):
        if dict.__contains__(self, net):
            return dict.__getitem__(self, net)
        return self.outside(net)


def fan_in(netlist, nets):
    cone = set()
    frontier = list(nets)
    while frontier:
        net = frontier.pop()
        if net in cone:
            continue
        cone.add(net)
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "":
            continue
        if driver[0] == "=":
            frontier.append(driver[1])
            continue
        if kind(netlist.cells[driver[0]][0]) in ("gate", "inverter", "buffer", "tie"):
            frontier.extend(netlist.inputs_of(driver[0]).values())
    return cone


def fan_out(netlist, nets):
    cone = set()
    frontier = list(nets)
    while frontier:
        net = frontier.pop()
        if net in cone:
            continue
        cone.add(net)
        for cell, pin in netlist.loads.get(net, []):
            if cell == "=":
                frontier.append(pin)
            elif kind(netlist.cells[cell][0]) in ("gate", "inverter", "buffer"):
                frontier.append(netlist.output_of(cell))
    return cone


def made_here(netlist, net):
    """A net whose driver makes its value, rather than a buffer passing it on."""
    driver = netlist.driver.get(net)
    if driver is None or driver[0] == "=":
        return False
    if driver[0] == "":
        return True
    sort = kind(netlist.cells[driver[0]][0])
    if sort in ("buffer", "filler"):
        return False
    if sort == "inverter":
        inner = netlist.inputs_of(driver[0])["A"]
        inner_driver = netlist.driver.get(inner)
        if inner_driver and inner_driver[0] not in ("", "=") and kind(netlist.cells[inner_driver[0]][0]) == "inverter":
            return False
    return True


def source_key(netlist, net):
    """The key of a port, register, macro or clock gate output, alike in every netlist."""
    driver = netlist.driver.get(net)
    if driver is None:
        return ("undriven", net)
    cell, pin = driver
    if cell == "":
        return ("port", pin)
    if cell == "=":
        return None
    sort = kind(netlist.cells[cell][0])
    if sort == "register":
        return ("register", register_key(cell), pin)
    if sort in ("macro", "clock_gate"):
        return (sort, cell, pin)
    return None


def gate_key(netlist, net, labels):
    """Function and input labels of the gate that drives a net, with interchangeable inputs sorted."""
    cell, pin = netlist.driver[net]
    function = re.sub(r"_\d+$", "", netlist.cells[cell][0])
    symmetric = re.fullmatch(r"sg13g2_(n?and|n?or|xn?or)\d+b?", function)
    product = re.fullmatch(r"sg13g2_[ao]\d+o?i?", function)
    fixed = []
    groups = defaultdict(list)
    for input_pin, input_net in netlist.inputs_of(cell).items():
        if input_net not in labels:
            return None
        if symmetric and not input_pin.endswith("_N"):
            groups["*"].append(labels[input_net])
        elif product and re.fullmatch(r"[A-Z]\d", input_pin):
            groups[input_pin[0]].append(labels[input_net])
        else:
            fixed.append((input_pin, labels[input_net]))
    terms = sorted((len(group), tuple(sorted(group))) for group in groups.values())
    return (function, pin, tuple(sorted(fixed)), tuple(terms))


def passed_on(netlist, net):
    """The input and inversion of a net driven by an alias, buffer or inverter."""
    driver = netlist.driver.get(net)
    if driver is None or driver[0] == "":
        return None
    if driver[0] == "=":
        return driver[1], False
    sort = kind(netlist.cells[driver[0]][0])
    if sort in ("buffer", "inverter"):
        return netlist.inputs_of(driver[0])["A"], sort == "inverter"
    return None


def match_nets(base, new, base_sim, new_sim, solver):
    """Labels (base net, inverted) of the base nets and of the new nets that match one: by the same source, by
    the same gate on matched inputs, else by a proof of equal value. Returns both labels, the z3 terms of the
    matched new nets and the number of proofs tried."""
    table = {}
    base_labels = {}
    base_by_value = defaultdict(list)
    for net in base_sim.order:
        inner = passed_on(base, net)
        if inner is not None:
            label = base_labels[inner[0]]
            base_labels[net] = (label[0], label[1] != inner[1])
            continue
        key = source_key(base, net)
        if key is None:
            key = gate_key(base, net, base_labels)
        if key not in table:
            table[key] = (net, False)
            base_by_value[base_sim.values[net]].append(net)
        base_labels[net] = table[key]

    # the new side of a proof takes the base terms of matched nets, so that z3 sees the shared logic as shared
    labels = {}
    shared = {}
    tried = 0
    for net in new_sim.order:
        inner = passed_on(new, net)
        if inner is not None:
            if inner[0] in labels:
                label = labels[inner[0]]
                labels[net] = (label[0], label[1] != inner[1])
            continue
        found = None
        source = source_key(new, net)
        if source is not None:
            found = table.get(source)
        else:
            found = table.get(gate_key(new, net, labels))
            # a value that is nearly constant over the patterns is shared by many unrelated nets, which z3 is slow
            # to tell apart, so only the first of them is tried
            value = new_sim.values[net]
            ones = value.bit_count()
            trials = 4 if RARE < ones < PATTERNS - RARE else 1
            for inverted, wanted in ((False, value), (True, ~value & MASK)):
                for old in base_by_value.get(wanted, [])[:trials]:
                    if found:
                        break
                    tried += 1
                    if solver.equal(solver.term(base, "b", old), solver.term(new, "m", net, None, shared), inverted):
                        found = (old, inverted)
        if found:
            labels[net] = found
            solver.names.get("m", {}).pop(net, None)
            term = solver.term(base, "b", found[0])
            shared[net] = "(not %s)" % term if found[1] else term
    return base_labels, labels, shared, tried


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="synthesized netlist of the routed base")
    parser.add_argument("new", help="synthesized netlist of the changed RTL")
    parser.add_argument("routed", help="netlist of the routed base")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--inserted", nargs="*", default=[], help="ports that layout rewires, by prefix")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco_", help="start of the names of new cells and nets")
    arguments = parser.parse_args()
    prefix = arguments.prefix
    if not re.fullmatch(r"[A-Za-z]\w*", prefix):
        raise SystemExit("--prefix %s: a name start of letters, digits and underscores is needed" % prefix)
    lef = read_lef_pins(arguments.lef)
    functions = read_functions(arguments.liberty)
    base = Netlist(arguments.base, lef)
    new = Netlist(arguments.new, lef)
    routed = Netlist(arguments.routed, lef)
    base_sim = Simulation(base, functions)
    new_sim = Simulation(new, functions)
    routed_sim = Simulation(routed, functions)
    base_sinks = sinks(base, arguments.inserted)
    new_sinks = sinks(new, arguments.inserted)
    routed_sinks = sinks(routed, arguments.inserted)
    report = open(arguments.report, "w", buffering=1)
    solver = Solver(arguments.report + ".smt")

    # routed base against its netlist
    for key, (name, pin, net) in base_sinks.items():
        if key not in routed_sinks:
            raise SystemExit("%s/%s of the base is not in the routed netlist" % key)
        if "CLK" not in pin and routed_sim.value(routed_sinks[key][2]) != base_sim.value(net):
            raise SystemExit("%s/%s differs between the base and the routed netlist" % key)

    # new registers and their reach
    new_registers = sorted({new_sinks[key][0] for key in new_sinks if key not in base_sinks})
    new_keys = {register_key(name) for name in new_registers}
    outputs = {name: [pin for pin in new.cells[name][1] if lef[new.cells[name][0]][pin][0] == "OUTPUT"]
               for name in new_registers}
    reached = fan_out(new, [new.cells[name][1][pin] for name in new_registers for pin in outputs[name]])

    # new nets matched to the base, the others changed
    base_labels, labels, shared, match_proofs = match_nets(base, new, base_sim, new_sim, solver)
    changed_nets = [net for net in new_sim.order if net not in labels and passed_on(new, net) is None]
    changed_reach = fan_out(new, changed_nets)
    report.write("new nets matched to the base: %d, changed: %d, in %d proofs\n" % (
        sum(passed_on(new, net) is None for net in labels), len(changed_nets), match_proofs))

    # changed sinks: every sink in the reach of a changed net, or matched to another base net, is proved
    changed = []
    flagged = []
    for key in sorted(new_sinks):
        if key not in base_sinks:
            changed.append(key)
            continue
        if "CLK" in key[1]:
            continue
        new_net = new_sinks[key][2]
        base_net = base_sinks[key][2]
        if new_net not in changed_reach and labels.get(new_net) == base_labels[base_net]:
            continue
        flagged.append(key)
        if new_sim.value(new_net) != base_sim.value(base_net):
            changed.append(key)
        elif not solver.equal(solver.term(new, "m", new_net, None, shared), solver.term(base, "b", base_net)):
            changed.append(key)
    old_changed = [key for key in changed if key in base_sinks]
    report.write("sinks proved or simulated against the base: %d\n" % len(flagged))
    report.write("changed sinks: %d (%d of them of new registers)\n" % (len(changed), len(changed) - len(old_changed)))
    for key in changed:
        report.write("  %s/%s%s\n" % (key[0], key[1], "  (new)" if key not in base_sinks else ""))

    # new registers at rest
    register_outputs = [("register", register_key(name), pin) for name in new_registers for pin in outputs[name]]

    def acts_as_base(forced):
        tag = "q%d" % len(solver.names)
        return all(solver.equal(solver.term(new, tag, new_sinks[key][2], forced), solver.term(base, "b", base_sinks[key][2]))
                   for key in old_changed)

    neutral = None
    for level in (False, True):
        if acts_as_base({key: level for key in register_outputs}):
            neutral = {key: level for key in register_outputs}
            break
    if neutral is None:
        neutral = {key: False for key in register_outputs}
        for key in register_outputs:
            trial = dict(neutral)
            trial[key] = True
            if acts_as_base(trial):
                neutral = trial
                break
    quiet_sim = Simulation(new, functions, {key: MASK if level else 0 for key, level in neutral.items()})
    report.write("new registers held at %s\n" % ", ".join("%s/%s=%d" % (key[1], key[2], level)
                                                            for key, level in neutral.items()))

    # replacement candidates
    base_cone = fan_in(base, [base_sinks[key][2] for key in old_changed])
    base_by_value = defaultdict(list)
    for net in base_cone:
        if made_here(base, net) and base.driver[net][0] != "":
            base_by_value[base_sim.values[net]].append(net)
    new_cone = fan_in(new, [new_sinks[key][2] for key in old_changed]) & reached

    def cost(net, seen):
        if net in seen or net not in reached:
            return 0
        seen.add(net)
        driver = new.driver.get(net)
        if driver is None or driver[0] in ("", "=") or kind(new.cells[driver[0]][0]) not in ("gate", "inverter", "buffer"):
            return 0
        return (kind(new.cells[driver[0]][0]) != "buffer") + sum(cost(n, seen) for n in new.inputs_of(driver[0]).values())

    # a base net is a candidate only if it reaches the changed sinks that the new net reaches
    changed_by_net = defaultdict(set)
    for key in old_changed:
        changed_by_net[new_sinks[key][2]].add(key)
        changed_by_net[base_sinks[key][2]].add(key)
    base_reach = {}

    def reaches(netlist, net, cache):
        if net not in cache:
            cache[net] = {key for n in fan_out(netlist, [net]) for key in changed_by_net.get(n, ())}
        return cache[net]

    new_reach = {}
    candidates = []
    for net in new_cone:
        if not made_here(new, net):
            continue
        quiet = quiet_sim.value(net)
        wanted = reaches(new, net, new_reach)
        for polarity, value in ((False, quiet), (True, ~quiet & MASK)):
            olds = [(len(reaches(base, old, base_reach) & wanted), old) for old in base_by_value.get(value, [])]
            for shared, old in sorted(olds, reverse=True)[:4]:
                if shared:
                    candidates.append((cost(net, set()), -shared, polarity, old, net))
    candidates = [(size, polarity, old, net) for size, shared, polarity, old, net in sorted(candidates)]
    report.write("candidate replacements: %d\n" % len(candidates))

    base_sink_nets = defaultdict(list)
    for key, (name, pin, net) in base_sinks.items():
        base_sink_nets[net].append(key)
    wrong = set(old_changed)
    replacements = {}
    tried = 0

    def attempt(old, fresh, inverted, partial=False):
        """Keeps a replacement that mends changed sinks and breaks none, by proof, or with partial one that
        breaks none; returns the sinks mended."""
        nonlocal replacements, tried
        tried += 1
        trial = dict(replacements)
        trial[old] = (fresh, inverted)
        overrides = {}
        for net, (source, flip) in trial.items():
            term = solver.term(new, "n", source)
            overrides[net] = "(not %s)" % term if flip else term
        terms = Substituted(overrides, fan_out(base, list(trial)), lambda net: solver.term(base, "b", net))
        tag = "t%d" % tried
        touched = [key for net in fan_out(base, [old]) for key in base_sink_nets.get(net, [])]
        good = {key: solver.equal(solver.term(base, tag, base_sinks[key][2], None, terms),
                                  solver.term(new, "n", new_sinks[key][2])) for key in touched}
        mended = [key for key in touched if key in wrong and good[key]]
        if not (mended or partial) or not all(good[key] for key in touched if key not in wrong):
            return None
        replacements = trial
        wrong.difference_update(mended)
        return len(mended)

    for size, inverted, old, fresh in candidates:
        if not wrong:
            break
        if old in replacements:
            continue
        quiet_tag = "q%d" % len(solver.names)
        if not solver.equal(solver.term(base, "b", old), solver.term(new, quiet_tag, fresh, neutral), inverted):
            continue
        mended = attempt(old, fresh, inverted)
        if mended:
            report.write("  replace %s by %s%s (%d new gates at most): %d sinks mended\n" % (
                old, "the complement of " if inverted else "", fresh, size, mended))

    # near replacements, for a change that no new register explains: a witness of each sink still wrong
    # shows where the new netlist parts from the base, and a changed new net that differs from a base net
    # on the witnesses and on no random pattern is tried in its place, the fewest new gates first
    if wrong:
        wrong_keys = sorted(wrong)
        witnesses = []
        for key in wrong_keys:
            new_net = new_sinks[key][2]
            base_net = base_sinks[key][2]

            def sources():
                return {source_key(netlist, net) for netlist, top in ((new, new_net), (base, base_net))
                        for net in fan_in(netlist, [top])} - {None}

            if solver.equal(solver.term(new, "n", new_net), solver.term(base, "b", base_net), sources=sources):
                raise SystemExit("%s/%s was found changed and now proves equal" % key)
            witnesses.append(solver.witness)
        forced = {}
        for index, witness in enumerate(witnesses):
            for source, level in witness.items():
                value = forced.get(source, variable(source)) & ~(1 << index)
                forced[source] = value | (level << index)
        witness_mask = (1 << len(witnesses)) - 1
        base_witness = Simulation(base, functions, forced)
        new_witness = Simulation(new, functions, forced)

        def copy_cost(net, seen):
            if net in seen or net in labels:
                return 0
            seen.add(net)
            driver = new.driver.get(net)
            if driver is None or driver[0] in ("", "=") or kind(new.cells[driver[0]][0]) not in ("gate", "inverter", "buffer"):
                return 0
            return (kind(new.cells[driver[0]][0]) != "buffer") + sum(copy_cost(n, seen) for n in new.inputs_of(driver[0]).values())

        base_order = {net: index for index, net in enumerate(base_witness.order)}

        def resimulate(trial):
            values = {old: new_witness.value(fresh) ^ (MASK if flip else 0) for old, (fresh, flip) in trial.items()}
            for net in sorted(fan_out(base, list(trial)) - set(trial), key=base_order.get):
                cell, pin = base.driver[net]
                if cell == "=":
                    values[net] = values.get(pin, base_witness.value(pin))
                    continue
                inputs = {p: values.get(n, base_witness.value(n)) for p, n in base.inputs_of(cell).items()}
                values[net] = base_witness.evaluate(cell, pin, inputs)
            return values

        # a base net is near a changed new net if it reaches some of the same wrong sinks and parts from it
        # on the fewest witnesses
        wrong_by_net = defaultdict(set)
        for key in wrong_keys:
            wrong_by_net[new_sinks[key][2]].add(key)
            wrong_by_net[base_sinks[key][2]].add(key)
        reach_cache = {}

        def reaches(netlist, net):
            if (netlist is base, net) not in reach_cache:
                reach_cache[(netlist is base, net)] = {key for n in fan_out(netlist, [net]) for key in wrong_by_net.get(n, ())}
            return reach_cache[(netlist is base, net)]

        random_by_value = defaultdict(list)
        for net in fan_in(base, [base_sinks[key][2] for key in wrong_keys]):
            if made_here(base, net) and base.driver[net][0] != "":
                random_by_value[base_witness.value(net) >> len(witnesses)].append(net)
        fresh_nets = [net for net in fan_in(new, [new_sinks[key][2] for key in wrong_keys]) & changed_reach
                      if net not in labels and made_here(new, net) and new.driver[net][0] != ""]
        near = []
        for fresh in fresh_nets:
            value = new_witness.value(fresh)
            wanted_sinks = reaches(new, fresh)
            pairs = []
            for inverted in (False, True):
                wanted = (~value & MASK) if inverted else value
                for old in random_by_value.get(wanted >> len(witnesses), []):
                    parted = (base_witness.value(old) ^ wanted) & witness_mask
                    if parted:
                        pairs.append((parted.bit_count(), old, inverted))
            kept = 0
            for parted, old, inverted in sorted(pairs):
                if kept == NEAR_PER_NET:
                    break
                if reaches(base, old) & wanted_sinks:
                    near.append((old, fresh, inverted, parted))
                    kept += 1

        # The witnesses tell how many wrong sink values a replacement mends. A cut point such as one term of a
        # choice among several ways mends no sink alone, so a replacement that mends values and breaks none, on
        # the witnesses and random patterns and by proof, is kept even where no sink is proved mended yet.
        def errors(trial):
            values = resimulate(trial) if trial else {}
            found = {}
            for key in wrong_keys:
                net = base_sinks[key][2]
                found[key] = values.get(net, base_witness.value(net)) ^ new_witness.value(new_sinks[key][2])
            for net in values:
                for key in base_sink_nets.get(net, []):
                    if key in new_sinks and key not in found:
                        found[key] = values[net] ^ new_witness.value(new_sinks[key][2])
            return found

        def gain(trial, before):
            after = errors(trial)
            if any(after[key] & ~before.get(key, 0) for key in after):
                return None
            return sum(before.get(key, 0).bit_count() - after[key].bit_count() for key in after)

        start_errors = errors({})
        ranked = []
        for old, fresh, inverted, parted in near:
            mended = gain({old: (fresh, inverted)}, start_errors)
            if mended:
                size = copy_cost(fresh, set())
                ranked.append((size / mended, size, -mended, parted, old, fresh, inverted))
        ranked.sort()
        report.write("near replacements: %d, %d of them mending values of %d witnesses\n" % (
            len(near), len(ranked), len(witnesses)))

        # small cut points first, so that the terms of a choice are all in before a deep net mends its output
        exact_replacements = dict(replacements)
        exact_wrong = set(wrong)
        near_tried = 0
        passes = [entry for entry in ranked if entry[1] <= SMALL_CUT] + [entry for entry in ranked if entry[1] > SMALL_CUT]
        for ratio, size, expected, parted, old, fresh, inverted in passes:
            if not wrong:
                break
            if old in replacements or not reaches(base, old) & wrong:
                continue
            before = errors({net: replacements[net] for net in replacements})
            trial = dict(replacements)
            trial[old] = (fresh, inverted)
            if not gain(trial, before):
                continue
            near_tried += 1
            mended = attempt(old, fresh, inverted, partial=True)
            if mended is not None:
                report.write("  replace %s by %s%s (%d new gates at most, apart on %d witnesses): %d sinks mended\n" % (
                    old, "the complement of " if inverted else "", fresh, size, parted, mended))
        report.write("near replacements proved: %d\n" % near_tried)

        # the cut points are dropped where copying the cones of the changed sinks would take fewer new gates
        seen = set()
        near_size = sum(copy_cost(fresh, seen) for net, (fresh, flip) in replacements.items() if net not in exact_replacements)
        near_size += sum(copy_cost(new_sinks[key][2], seen) for key in wrong)
        seen = set()
        plain_size = sum(copy_cost(new_sinks[key][2], seen) for key in exact_wrong)
        report.write("new gates at most: %d with the near replacements, %d without\n" % (near_size, plain_size))
        if plain_size <= near_size:
            replacements = exact_replacements
            wrong = exact_wrong

    report.write("base nets replaced: %d after %d trials, old sinks left to rewire: %d\n" % (
        len(replacements), tried, len(wrong)))

    # routed copies of replaced nets
    routed_cone = fan_in(routed, [routed_sinks[key][2] for key in old_changed])
    routed_by_value = defaultdict(list)
    for net in routed_cone:
        if made_here(routed, net):
            routed_by_value[routed_sim.values[net]].append(net)
    replaced = []
    for old, (fresh, inverted) in replacements.items():
        value = base_sim.values[old]
        for flip, wanted in ((False, value), (True, ~value & MASK)):
            for net in routed_by_value.get(wanted, []):
                if routed.driver[net][0] == "":
                    continue
                if solver.equal(solver.term(routed, "r", net), solver.term(base, "b", old), flip):
                    replaced.append((net, fresh, inverted != flip))
    affected = fan_out(routed, [net for net, fresh, inverted in replaced])

    # sources for copied cells
    sources_by_value = defaultdict(list)
    for net in routed_sim.order:
        if net in affected or not made_here(routed, net):
            continue
        cell = routed.driver[net][0]
        if cell and (cell.startswith(("clkbuf", "clock", "scan_")) or kind(routed.cells[cell][0]) == "tie"):
            continue
        sources_by_value[routed_sim.values[net]].append(net)

    copies = {}
    copy_cells = []
    new_nets = []

    def realize(net, inverted=False):
        value = new_sim.value(net)
        if inverted:
            value = ~value & MASK
        term = solver.term(new, "n", net)
        proven = [candidate for candidate in sources_by_value.get(value, [])[:12]
                  if solver.equal(solver.term(routed, "r", candidate), term, inverted)]
        if proven:
            # the buffered copies of a proven net too, so that a new load can take the copy nearest to it
            copies_of = []
            frontier = list(proven)
            while frontier:
                top = frontier.pop()
                copies_of.append(top)
                for cell, pin in routed.loads.get(top, []):
                    if cell not in ("", "=") and kind(routed.cells[cell][0]) == "buffer" and not cell.startswith(("clkbuf", "clock")):
                        frontier.append(routed.output_of(cell))
            return ("old", copies_of)
        driver = new.driver.get(net)
        if inverted:
            key = ("inverter", net)
            if key not in copies:
                output = prefix + "net_%d" % len(copies)
                copies[key] = output
                new_nets.append(output)
                copy_cells.append((prefix + "cell_%d" % (len(copies) - 1), "sg13g2_inv_1",
                                   {"A": realize(net), "Y": ("new", output)}))
            return ("new", copies[key])
        if driver is None or driver[0] in ("", "="):
            raise SystemExit("no routed net carries %s" % net)
        cell, pin = driver
        sort = kind(new.cells[cell][0])
        if sort == "register" and register_key(cell) in new_keys:
            return ("new", prefix + "net_" + re.sub(r"\W", "_", register_key(cell)) + "_" + pin)
        if sort == "buffer":
            return realize(new.inputs_of(cell)["A"])
        if sort not in ("gate", "inverter", "tie"):
            raise SystemExit("%s comes from %s, which has no routed counterpart" % (net, cell))
        key = ("cell", cell)
        if key not in copies:
            output = prefix + "net_%d" % len(copies)
            copies[key] = output
            new_nets.append(output)
            connections = {pin: ("new", output)}
            copy_cells.append((prefix + "cell_%d" % (len(copies) - 1), new.cells[cell][0], connections))
            for input_pin, input_net in new.inputs_of(cell).items():
                connections[input_pin] = realize(input_net)
        return ("new", copies[key])

    rewires = {}
    for net, fresh, inverted in replaced:
        reference = realize(fresh, inverted)
        for cell, pin in routed.loads.get(net, []):
            if cell in ("", "="):
                raise SystemExit("%s reaches a port directly" % net)
            rewires[(cell, pin)] = reference
    for key in sorted(wrong):
        name, pin, net = routed_sinks[key]
        rewires[(name, pin)] = realize(new_sinks[key][2])

    register_cells = []
    for name in new_registers:
        master, pins = new.cells[name]
        connections = {}
        for pin, net in new.inputs_of(name).items():
            if pin != "CLK":
                connections[pin] = realize(net)
        for pin, net in pins.items():
            if lef[master][pin][0] == "OUTPUT" and new.loads.get(net):
                output = prefix + "net_" + re.sub(r"\W", "_", register_key(name)) + "_" + pin
                new_nets.append(output)
                connections[pin] = ("new", output)
        register_cells.append((name, master, connections))

    # proof of the patched sinks
    def reference_net(reference):
        return reference[1] if reference[0] == "new" else reference[1][0]

    patched = Netlist.__new__(Netlist)
    patched.lef = lef
    patched.inputs = routed.inputs
    patched.outputs = routed.outputs
    patched.aliases = routed.aliases
    patched.cells = dict(routed.cells)
    for (cell, pin), reference in rewires.items():
        master, pins = patched.cells[cell]
        pins = dict(pins)
        pins[pin] = reference_net(reference)
        patched.cells[cell] = (master, pins)
    for name, master, connections in copy_cells + register_cells:
        patched.cells[name] = (master, {pin: reference_net(reference) for pin, reference in connections.items()})
    patched.driver = dict(routed.driver)
    patched.loads = routed.loads
    for name, master, connections in copy_cells + register_cells:
        for pin, reference in connections.items():
            if lef[master][pin][0] == "OUTPUT":
                patched.driver[reference[1]] = (name, pin)
    # the fan-out of every replaced net and rewired gate, and every sink proved against the base above
    checked = 0
    rewired_outputs = [routed.output_of(cell) for cell, pin in rewires
                       if cell not in ("", "=") and kind(routed.cells[cell][0]) in ("gate", "inverter", "buffer")]
    touched = fan_out(routed, [net for net, fresh, inverted in replaced] + rewired_outputs)
    touched |= {routed_sinks[key][2] for key in wrong}
    proved_before = set(flagged) | set(changed)
    for key, (name, pin, net) in new_sinks.items():
        if "CLK" in pin:
            continue
        if key in routed_sinks:
            cell, routed_pin, routed_net = routed_sinks[key]
            if routed_net not in touched and (cell, routed_pin) not in rewires and key not in proved_before:
                continue
            target = patched.cells[cell][1][routed_pin] if cell else routed_net
        else:
            target = reference_net(dict((c[0], c[2]) for c in register_cells)[name][pin])
        checked += 1
        if not solver.equal(solver.term(patched, "f", target), solver.term(new, "n", net)):
            raise SystemExit("the patch leaves %s/%s unlike the new netlist" % key)

    def brace(text):
        return "{" + text + "}"

    def reference_text(reference):
        if reference[0] == "new":
            return "new " + brace(reference[1])
        return "old " + brace(" ".join(brace(net) for net in reference[1]))

    def cell_text(name, master, connections):
        return "  {%s %s {%s}}\n" % (brace(name), master, " ".join(
            "%s {%s}" % (pin, reference_text(reference)) for pin, reference in sorted(connections.items())))

    with open(arguments.patch, "w") as out:
        out.write("set patch_nets {\n%s}\n" % "".join("  %s\n" % brace(net) for net in new_nets))
        out.write("set patch_registers {\n%s}\n" % "".join(cell_text(*cell) for cell in register_cells))
        out.write("set patch_cells {\n%s}\n" % "".join(cell_text(*cell) for cell in copy_cells))
        out.write("set patch_rewires {\n%s}\n" % "".join(
            "  {%s %s {%s}}\n" % (brace(cell), pin, reference_text(reference))
            for (cell, pin), reference in sorted(rewires.items())))

    report.write("routed nets replaced: %d\n" % len(replaced))
    for net, fresh, inverted in replaced:
        report.write("  %s by %s%s\n" % (net, "the complement of " if inverted else "", fresh))
    report.write("new registers: %d\n" % len(register_cells))
    for name, master, connections in register_cells:
        report.write("  %s %s\n" % (name, master))
    report.write("copied cells: %d\n" % len(copy_cells))
    for name, master, connections in copy_cells:
        report.write("  %s %s\n" % (name, master))
    report.write("rewired pins: %d\n" % len(rewires))
    report.write("sinks proved equal to the new netlist: %d, in %d proofs\n" % (checked, solver.queries))


if __name__ == "__main__":
    main()
