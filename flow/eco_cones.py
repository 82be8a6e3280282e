#!/usr/bin/env python3
"""Functional ECO patch from the patched top's synthesized netlist.

Simulates the frozen synthesized netlist, the patched one and the routed
netlist of the released top on the same random values of every register
output, macro output and input port. An endpoint (register, clock gate or
macro input, or output port) whose patched function differs from the frozen
one is changed. The changed cones are rebuilt from the patched netlist, and
each of their nets that some routed net already computes is taken from the
routed design instead. The result is a Tcl file for the ECO stage.

Random values can only show a difference, so a match is a candidate: the
ECO's netlist is proved equal to the patched RTL afterwards. Nets that are
nearly constant on the random values are never matched, since the values
can't tell such functions apart.
"""

import argparse
import gzip
import glob
import random
import re
import subprocess
import sys

LEAF_CELLS = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.([A-Za-z0-9_]+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;", re.M)
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
REGISTER_TYPE = re.compile(r"\$_[A-Z0-9]+_[A-Z0-9]*_?$")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def concatenation(text):
    """Bits of a {a, b, ...} connection, most significant first."""
    body = " ".join(text.strip()[1:-1].split()) + " "
    bits = []
    position = 0
    while position < len(body):
        if body[position] in ", ":
            position += 1
        elif body[position] == "\\":
            end = body.index(" ", position)
            bits.append(body[position + 1:end])
            position = end
        else:
            end = position
            while end < len(body) and body[end] not in ", ":
                end += 1
            bits.append(body[position:end])
            position = end
    if any(":" in bit or "'" in bit for bit in bits):
        sys.exit(f"unexpected connection {text[:60]}")
    return bits


# CELL FUNCTIONS
def liberty_functions(paths):
    """Output pins and their Boolean functions, by cell name without its Vt."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as liberty:
            cell = pin = None
            direction = None
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = VT_SUFFIX.sub("", match.group(1))
                    cells.setdefault(cell, {"outputs": {}, "inputs": set()})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(1)
                    direction = None
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match and cell and pin:
                    direction = match.group(1)
                    if direction == "input":
                        cells[cell]["inputs"].add(pin)
                    elif direction == "output":
                        cells[cell]["outputs"].setdefault(pin, None)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin and direction == "output":
                    cells[cell]["outputs"][pin] = match.group(1)
    return cells


def python_expression(function):
    """A Liberty function as a Python expression over masked integers."""
    text = function.replace("'", "")
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!*+^()&|]|\S", text)
    out = []
    previous = None
    for token in tokens:
        operand_end = previous is not None and (re.match(r"[A-Za-z_]", previous) or previous == ")")
        operand_start = re.match(r"[A-Za-z_]", token) or token in ("(", "!")
        if operand_end and operand_start:
            out.append("&")
        if token == "!":
            out.append("MASK ^ ")
        elif token in ("*", "&"):
            out.append("&")
        elif token in ("+", "|"):
            out.append("|")
        elif token == "^":
            out.append("^")
        elif token in ("(", ")"):
            out.append(token)
        else:
            out.append(f"v['{token}']")
        previous = token
    # Negation binds tightest, so each operand of ! is wrapped.
    expression = "".join(out)
    expression = re.sub(r"MASK \^ (v\['\w+'\])", r"(MASK ^ \1)", expression)
    return expression


def negations_wrapped(expression):
    """Wraps MASK ^ ( ... ) groups, which the simple rule above leaves bare."""
    result = []
    position = 0
    while position < len(expression):
        if expression.startswith("MASK ^ (", position):
            depth = 0
            end = position + len("MASK ^ ")
            for index in range(end, len(expression)):
                if expression[index] == "(":
                    depth += 1
                elif expression[index] == ")":
                    depth -= 1
                    if depth == 0:
                        end = index + 1
                        break
            inner = negations_wrapped(expression[position + len("MASK ^ ") + 1:end - 1])
            result.append(f"(MASK ^ ({inner}))")
            position = end
        else:
            result.append(expression[position])
            position += 1
    return "".join(result)


def smt_expression(function, operand):
    """A Liberty function as an SMT-LIB term; operand(pin) gives each input's term."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()&|']", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def disjunction():
        terms = [conjunction()]
        while peek() in ("+", "|"):
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else "(or " + " ".join(terms) + ")"

    def conjunction():
        terms = [exclusive()]
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else "(and " + " ".join(terms) + ")"

    def exclusive():
        terms = [negation()]
        while peek() == "^":
            take()
            terms.append(negation())
        result = terms[0]
        for term in terms[1:]:
            result = f"(xor {result} {term})"
        return result

    def negation():
        if peek() == "!":
            take()
            return f"(not {negation()})"
        token = take()
        if token == "(":
            result = disjunction()
            take()
        elif token in ("0", "1"):
            result = "true" if token == "1" else "false"
        else:
            result = operand(token)
        while peek() == "'":
            take()
            result = f"(not {result})"
        return result

    return disjunction()


def smt_symbol(text):
    return "|" + text.replace("|", "_").replace("\\", "_") + "|"


class Netlist:
    def __init__(self, path, functions, macro_outputs):
        self.cells = {}
        self.driver = {}
        self.inputs = []
        self.outputs = []
        self.functions = functions
        self.macro_outputs = macro_outputs
        with open(path) as verilog:
            text = verilog.read()
        for match in PORT.finditer(text):
            direction, _, msb, lsb, name = match.groups()
            bits = [name] if msb is None else [f"{name}[{i}]" for i in range(int(lsb), int(msb) + 1)]
            (self.inputs if direction == "input" else self.outputs).extend(bits)
        for match in INSTANCE.finditer(text):
            master, name, body = match.groups()
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {}
            for connection in CONNECTION.finditer(body):
                pin, net = connection.group(1), connection.group(2).strip()
                if net.startswith("{"):
                    for index, bit in enumerate(reversed(concatenation(net))):
                        pins[f"{pin}[{index}]"] = bit
                elif net:
                    pins[pin] = plain(net)
            self.cells[plain(name)] = (master, pins)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    if net in self.driver:
                        sys.exit(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)

    def take_register_names(self, other):
        """Renames a register that other lacks to other's register of the same
        RTL name, where each side has exactly one such register that the other
        lacks. Synthesis names a register by its RTL name and its inferred
        type, so a flop that loses its synchronous reset comes out under a new
        name."""
        def unmatched(netlist, against):
            names = {}
            for name, (master, _) in netlist.cells.items():
                if name not in against.cells and netlist.kind(master) == "register":
                    names.setdefault(REGISTER_TYPE.sub("", name), []).append(name)
            return names
        ours = unmatched(self, other)
        theirs = unmatched(other, self)
        renamed = []
        for key, names in sorted(ours.items()):
            if len(names) != 1 or len(theirs.get(key, [])) != 1:
                continue
            name, new = names[0], theirs[key][0]
            self.cells[new] = self.cells.pop(name)
            for net, (driver, pin) in self.driver.items():
                if driver == name:
                    self.driver[net] = (new, pin)
            renamed.append((name, new))
        return renamed

    def kind(self, master):
        if master in self.macro_outputs:
            return "macro"
        if LEAF_CELLS.match(master):
            return "register"
        base = VT_SUFFIX.sub("", master)
        if base not in self.functions:
            sys.exit(f"no Liberty function for {master}")
        if not self.functions[base]["outputs"]:
            return "physical"
        return "gate"

    def is_output(self, master, pin):
        if master in self.macro_outputs:
            return pin in self.macro_outputs[master]
        base = VT_SUFFIX.sub("", master)
        if base in self.functions:
            return pin in self.functions[base]["outputs"]
        return pin in ("QN", "Q", "GCLK")

    def leaf_term(self, net):
        """The SMT term of a net at a cone's edge, or None for a gate's output."""
        if net in self.inputs:
            return smt_symbol("port " + net)
        if net not in self.driver:
            return smt_symbol("undriven " + net)
        name, pin = self.driver[net]
        kind = self.kind(self.cells[name][0])
        if kind in ("macro", "register"):
            return smt_symbol(f"leaf {name} {pin}")
        return None

    def smt_definitions(self, nets, prefix, defined, lines, leaves):
        """Appends define-funs for the cones of nets, inputs first."""
        stack = list(nets)
        while stack:
            net = stack[-1]
            if (prefix, net) in defined:
                stack.pop()
                continue
            leaf = self.leaf_term(net)
            if leaf is not None:
                leaves.add(leaf)
                defined[(prefix, net)] = leaf
                stack.pop()
                continue
            name, pin = self.driver[net]
            master, pins = self.cells[name]
            inputs = {p: n for p, n in pins.items() if not self.is_output(master, p)}
            pending = [n for n in inputs.values() if (prefix, n) not in defined]
            if pending:
                stack.extend(pending)
                continue
            function = self.functions[VT_SUFFIX.sub("", master)]["outputs"][pin]
            term = smt_expression(function, lambda p: defined[(prefix, inputs[p])] if p in inputs else "false")
            symbol = smt_symbol(f"{prefix} {net}")
            lines.append(f"(define-fun {symbol} () Bool {term})")
            defined[(prefix, net)] = symbol
            stack.pop()

    def endpoints(self):
        points = {}
        for name, (master, pins) in self.cells.items():
            if self.kind(master) in ("macro", "register"):
                for pin, net in pins.items():
                    if not self.is_output(master, pin):
                        points[(name, pin)] = net
        for port in self.outputs:
            points[("port", port)] = port
        return points

    def simulate(self, leaves, mask):
        """Values of every net, from leaf values keyed by port or (instance, pin)."""
        values = {}
        compiled = {}
        order = []
        state = {}
        for net in self.driver:
            if state.get(net):
                continue
            stack = [net]
            while stack:
                top = stack[-1]
                if state.get(top) == 2:
                    stack.pop()
                    continue
                if top not in self.driver:
                    state[top] = 2
                    stack.pop()
                    continue
                name, pin = self.driver[top]
                master, pins = self.cells[name]
                if self.kind(master) != "gate":
                    state[top] = 2
                    stack.pop()
                    continue
                if state.get(top) == 1:
                    state[top] = 2
                    order.append(top)
                    stack.pop()
                    continue
                state[top] = 1
                for input_pin, input_net in pins.items():
                    if not self.is_output(master, input_pin) and state.get(input_net) != 2:
                        if state.get(input_net) == 1:
                            sys.exit(f"combinational loop at {input_net}")
                        stack.append(input_net)
        for net in self.inputs:
            values[net] = leaves(("port", net))
        for net, (name, pin) in self.driver.items():
            master = self.cells[name][0]
            if self.kind(master) in ("macro", "register"):
                values[net] = leaves((name, pin))
        for net in order:
            name, pin = self.driver[net]
            master, pins = self.cells[name]
            base = VT_SUFFIX.sub("", master)
            key = (base, pin)
            if key not in compiled:
                function = self.functions[base]["outputs"][pin]
                if function is None:
                    sys.exit(f"{master} pin {pin} has no function")
                if function in ("0", "1"):
                    compiled[key] = None
                else:
                    compiled[key] = compile(negations_wrapped(python_expression(function)), master, "eval")
            if compiled[key] is None:
                values[net] = mask if self.functions[base]["outputs"][pin] == "1" else 0
                continue
            inputs = {p: values.get(n, 0) for p, n in pins.items() if not self.is_output(master, p)}
            values[net] = eval(compiled[key], {"MASK": mask}, {"v": inputs})
        return values


def prove_equal(pairs, timeout_s, inverse=None):
    """Runs the SMT solver on pairs of (netlist, prefix, net); True where proved
    equal, or the inverse of each other where inverse says so."""
    lines = ["(set-logic QF_UF)", f"(set-option :timeout {timeout_s * 1000})"]
    body = []
    defined = {}
    leaves = set()
    terms = []
    for (left, left_prefix, left_net), (right, right_prefix, right_net) in pairs:
        left.smt_definitions([left_net], left_prefix, defined, body, leaves)
        right.smt_definitions([right_net], right_prefix, defined, body, leaves)
        terms.append((defined[(left_prefix, left_net)], defined[(right_prefix, right_net)]))
    lines += [f"(declare-const {leaf} Bool)" for leaf in sorted(leaves)]
    lines += body
    for index, (left_term, right_term) in enumerate(terms):
        if inverse and inverse[index]:
            right_term = f"(not {right_term})"
        lines += ["(push)", f"(assert (not (= {left_term} {right_term})))", "(check-sat)", "(pop)"]
    result = subprocess.run(["z3", "-in"], input="\n".join(lines) + "\n", capture_output=True, text=True)
    answers = [line.strip() for line in result.stdout.splitlines() if line.strip()]
    if len(answers) != len(terms) or any(a not in ("sat", "unsat", "unknown") for a in answers):
        sys.exit(f"the SMT solver gave {len(answers)} answers for {len(terms)} checks: {result.stderr[:300]}")
    return [answer == "unsat" for answer in answers]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="synthesized netlist of the frozen RTL")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--routed", required=True, help="routed netlist of the released top")
    parser.add_argument("--liberty", nargs="+", required=True, help="the cells' Liberty files")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files of the macros")
    parser.add_argument("--bits", type=int, default=131072, help="random values a net")
    parser.add_argument("--timeout", type=int, default=60, help="seconds for each proof")
    parser.add_argument("--out", required=True, help="Tcl file for the ECO stage")
    parser.add_argument("--renamed", help="file of routed registers and their names in the patched netlist")
    args = parser.parse_args()

    functions = liberty_functions([p for pattern in args.liberty for p in sorted(glob.glob(pattern))])
    macro_outputs = {}
    for path in args.lef:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                    macro_outputs[macro] = set()
                elif words[:1] == ["PIN"] and macro:
                    pin = words[1]
                elif words[:1] == ["DIRECTION"] and macro and pin and words[1].startswith("OUTPUT"):
                    macro_outputs[macro].add(pin)
    frozen = Netlist(args.frozen, functions, macro_outputs)
    patched = Netlist(args.patched, functions, macro_outputs)
    renamed = patched.take_register_names(frozen)
    for name, frozen_name in renamed:
        print(f"register {name} of the patched netlist is {frozen_name} of the frozen one")
    if args.renamed:
        with open(args.renamed, "w") as listing:
            listing.writelines(f"{frozen_name} {name}\n" for name, frozen_name in sorted(renamed))
    routed = Netlist(args.routed, functions, macro_outputs)

    # RANDOM LEAVES
    # Every netlist sees the same value for a register, macro or port of one
    # name. The values come in blocks of different densities, because with
    # even odds a wide OR, such as the output streamer's one-hot beat select,
    # is 1 in every value and can't be told from another. A density is made
    # by ANDing (below one half) or ORing (above) uniform random words.
    words = {0.5: (1, None), 0.25: (2, "and"), 0.0625: (4, "and"), 0.0078: (7, "and"),
             0.75: (2, "or"), 0.9375: (4, "or")}
    densities = (0.5, 0.5, 0.5, 0.25, 0.0625, 0.0078, 0.75, 0.9375)
    block = args.bits // len(densities)
    bits = block * len(densities)
    mask = (1 << bits) - 1
    leaf_values = {}

    def leaves(key):
        if key not in leaf_values:
            generator = random.Random(repr(key))
            value = 0
            for density in densities:
                count, operation = words[density]
                part = generator.getrandbits(block)
                for _ in range(count - 1):
                    other = generator.getrandbits(block)
                    part = part & other if operation == "and" else part | other
                value = (value << block) | part
            leaf_values[key] = value
        return leaf_values[key]

    frozen_values = frozen.simulate(leaves, mask)
    patched_values = patched.simulate(leaves, mask)
    routed_values = routed.simulate(leaves, mask)

    # CHANGED ENDPOINTS
    frozen_points = frozen.endpoints()
    patched_points = patched.endpoints()
    gone = [point for point in frozen_points if point not in patched_points]
    if gone:
        sys.exit(f"endpoints of the frozen netlist missing from the patched one: {gone[:5]}")
    # Endpoints that the random values tell apart are changed. The others
    # are proved equal by the SMT solver, and an undecided one counts as
    # changed.
    changed = []
    to_prove = []
    for point, net in sorted(patched_points.items()):
        if point not in frozen_points or patched_values.get(net) != frozen_values.get(frozen_points[point]):
            changed.append(point)
        elif patched.leaf_term(net) is None or patched.leaf_term(net) != frozen.leaf_term(frozen_points[point]):
            to_prove.append(point)
    proved = prove_equal([((frozen, "frozen", frozen_points[point]), (patched, "patched", patched_points[point]))
                          for point in to_prove], args.timeout)
    changed += [point for point, equal in zip(to_prove, proved) if not equal]
    changed.sort()
    print(f"endpoints proved unchanged {sum(proved)} of {len(to_prove)}, changed {len(changed)}")
    new_registers = sorted({name for name, pin in changed if name != "port" and name not in frozen.cells})

    # The ECO's cell goal is set from the size of these cones.
    cone = set()
    stack = [patched_points[point] for point in changed]
    while stack:
        net = stack.pop()
        if net in patched.driver and patched.driver[net][0] not in cone:
            name = patched.driver[net][0]
            master, pins = patched.cells[name]
            if patched.kind(master) == "gate":
                cone.add(name)
                stack.extend(n for p, n in pins.items() if not patched.is_output(master, p))
    print(f"gates in the changed cones of the patched netlist {len(cone)}, new registers {len(new_registers)}")

    # ROUTED NETS BY VALUE
    # A routed net is known by its values, unless they are nearly constant.
    low = bits // 50
    high = bits - low
    routed_by_value = {}
    for net in sorted(routed_values):
        value = routed_values[net]
        ones = bin(value).count("1")
        if low <= ones <= high:
            routed_by_value.setdefault(value, net)

    # NEW GATES
    # A net of a changed cone that a routed net computes, or its inverse, is
    # taken from the routed design once the solver has proved the two equal.
    refused = set()
    while True:
        references = {}
        gates = []
        stack = [patched_points[point] for point in changed]
        for name in new_registers:
            master, pins = patched.cells[name]
            stack += [net for pin, net in pins.items() if not patched.is_output(master, pin)]
        while stack:
            net = stack.pop()
            if net in references:
                continue
            if net in patched.inputs:
                references[net] = ("port", net)
                continue
            if net not in patched.driver:
                sys.exit(f"net {net} of the patched netlist has no driver")
            name, pin = patched.driver[net]
            master, pins = patched.cells[name]
            if patched.kind(master) in ("macro", "register"):
                references[net] = ("pin", name, pin)
                continue
            value = patched_values[net]
            if net not in refused and value in routed_by_value:
                references[net] = ("net", routed_by_value[value])
                continue
            if net not in refused and mask ^ value in routed_by_value:
                references[net] = ("inverted", routed_by_value[mask ^ value])
                continue
            references[net] = ("new", net)
            gates.append((name, master, pins))
            stack.extend(n for p, n in pins.items() if not patched.is_output(master, p))
        matches = sorted(net for net, reference in references.items() if reference[0] in ("net", "inverted"))
        pairs = [((patched, "patched", net), (routed, "routed", references[net][1])) for net in matches]
        inverse = [references[net][0] == "inverted" for net in matches]
        proved = prove_equal(pairs, args.timeout, inverse) if pairs else []
        failed = [net for net, equal in zip(matches, proved) if not equal]
        print(f"routed nets matched {len(matches)}, refused by the solver {len(failed)}")
        if not failed:
            break
        refused.update(failed)

    # TCL
    def reference(net):
        return "{" + " ".join(references[net]) + "}"

    with open(args.out, "w") as tcl:
        tcl.write(f"# Written by flow/eco_cones.py from {args.frozen},\n")
        tcl.write(f"# {args.patched} and {args.routed}.\n")
        tcl.write("# A net is {new NAME}, {net ROUTED_NET}, {inverted ROUTED_NET}, {pin INSTANCE PIN} or {port NAME}.\n")
        tcl.write("# A new register is {NAME MASTER SIBLING CONNECTIONS}: its sibling shares its\n")
        tcl.write("# clock net in the patched netlist and the most of its name, and is in the routed design.\n")
        tcl.write("set eco_new_registers {\n")
        for name in new_registers:
            master, pins = patched.cells[name]
            siblings = [other for other, (other_master, other_pins) in patched.cells.items()
                        if other in frozen.cells and patched.kind(other_master) == "register"
                        and other_pins.get("CLK") == pins["CLK"] and "D" in other_pins]
            if not siblings:
                sys.exit(f"new register {name} has no register on its clock net")

            # A register of the same bit is preferred, so that a bus spreads
            # over the leaves of the tree as its siblings do.
            bit = re.search(r"\[\d+\]", name)

            def shared(other):
                count = 0
                while count < min(len(name), len(other)) and name[count] == other[count]:
                    count += 1
                same_bit = bit is not None and bit.group(0) in other
                return (not same_bit, -count, other)
            sibling = min(siblings, key=shared)
            connections = " ".join(f"{pin} {reference(net)}" if net in references else f"{pin} {{new {net}}}"
                                   for pin, net in sorted(pins.items()))
            tcl.write(f"  {{{{{name}}} {master} {{{sibling}}} {{{connections}}}}}\n")
        tcl.write("}\n")
        tcl.write("set eco_gates {\n")
        for name, master, pins in sorted(gates):
            connections = " ".join(
                f"{pin} {{new {net}}}" if patched.is_output(master, pin) else f"{pin} {reference(net)}"
                for pin, net in sorted(pins.items()))
            tcl.write(f"  {{{{{name}}} {master} {{{connections}}}}}\n")
        tcl.write("}\n")
        tcl.write("set eco_endpoints {\n")
        for name, pin in changed:
            if name in new_registers:
                continue
            tcl.write(f"  {{{{{name}}} {pin} {reference(patched_points[(name, pin)])}}}\n")
        tcl.write("}\n")

    print(f"endpoints changed {len(changed) - sum(1 for p in changed if p[0] in new_registers)}, "
          f"new registers {len(new_registers)}, new gates {len(gates)}, "
          f"routed nets reused {sum(1 for r in references.values() if r[0] == 'net')}, "
          f"inverted {sum(1 for r in references.values() if r[0] == 'inverted')}")


if __name__ == "__main__":
    main()
