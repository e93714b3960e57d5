#!/usr/bin/env python3
# =============================================================================
# cone_patch.py : changed registers and the logic to copy
# =============================================================================

import argparse
import fnmatch
import random
import subprocess
import re
import sys
from collections import defaultdict

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1

# A register keeps its name through synthesis up to the suffix of its type.
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9]+_$")
GENERATED = re.compile(r"^_\d+_$")


# -----------------------------------------------------------------------------
# Liberty functions
# -----------------------------------------------------------------------------
def read_liberty(path):
    text = open(path).read()
    cells = {}
    starts = [match for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text)]
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[match.end():end]
        cell = {"inputs": [], "outputs": {}, "sequential": bool(re.search(r"\n\s*(ff|latch|statetable)\s*\(", body))}
        pins = list(re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", body))
        for pin_index, pin in enumerate(pins):
            pin_end = pins[pin_index + 1].start() if pin_index + 1 < len(pins) else len(body)
            pin_body = body[pin.end():pin_end]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
            if direction and direction.group(1) == "output":
                cell["outputs"][pin.group(1)] = function.group(1) if function else None
            elif direction and direction.group(1) == "input":
                cell["inputs"].append(pin.group(1))
        cells[match.group(1)] = cell
    return cells


def compile_function(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    code = compile(expression, function, "eval")
    return names, code


# -----------------------------------------------------------------------------
# Netlist dumps
# -----------------------------------------------------------------------------
class Netlist:
    def __init__(self, path):
        self.master = {}
        self.place = {}
        self.pins = defaultdict(dict)
        self.ports = {}
        self.driver = {}
        self.loads = defaultdict(list)
        inst = None
        for line in open(path):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "port":
                name, direction, net = fields[1:4]
                self.ports[name] = (direction, net)
                if net == "-":
                    continue
                if direction == "INPUT":
                    self.driver[net] = ("port", name)
                else:
                    self.loads[net].append(("port", name))
            elif fields[0] == "inst":
                inst = fields[1]
                self.master[inst] = fields[2]
                self.place[inst] = (int(fields[3]), int(fields[4]))
            elif fields[0] == "pin":
                pin, direction, net = fields[1:4]
                self.pins[inst][pin] = net
                if direction == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))


def register_key(inst):
    return "reg:" + REGISTER_SUFFIX.sub("", inst)


def is_register(cells, master):
    cell = cells.get(master)
    return cell is not None and cell["sequential"] and "D" in cell["inputs"]


# -----------------------------------------------------------------------------
# Random simulation
# -----------------------------------------------------------------------------
# Every start point (port, register output, macro output) gets the same random
# patterns in both netlists, so equal signatures mean equal functions with
# high probability. Some blocks of patterns hold each start point mostly low
# or mostly high, so that conditions built from many inputs come true, and
# some give every start point nearly the same word, so that comparisons of
# two registers come true. The equivalence check of sign-off proves the result.
BLOCKS = 16
BLOCK = PATTERNS // BLOCKS


def start_value(key):
    source = random.Random(key)
    value = 0
    for block in range(BLOCKS):
        words = [source.getrandbits(BLOCK) for _ in range(4)]
        rare = words[0] & words[1] & words[2] & words[3]
        shared = random.Random("shared %d" % block).getrandbits(BLOCK)
        if block < 4:
            part = words[0]
        elif block < 10:
            part = rare if source.randrange(2) else ~rare & ((1 << BLOCK) - 1)
        elif block < 12:
            part = shared
        else:
            part = shared ^ rare
        value |= part << (block * BLOCK)
    return value


class Simulator:
    def __init__(self, netlist, cells, alias):
        self.netlist = netlist
        self.cells = cells
        self.alias = alias
        self.functions = {}
        self.value = {}

    def resolve(self, key):
        seen = set()
        while key in self.alias and key not in seen:
            seen.add(key)
            key = self.alias[key]
        return key

    def start(self, key):
        return start_value(self.resolve(key))

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            self.functions[key] = compile_function(self.cells[master]["outputs"][pin])
        return self.functions[key]

    def start_key(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None:
            return "const:0"
        inst, pin = driver
        if inst == "port":
            return "port:" + pin
        master = self.netlist.master[inst]
        cell = self.cells.get(master)
        if cell is None or cell["sequential"]:
            if is_register(self.cells, master):
                return register_key(inst) + ("~" if pin == "Q_N" else "")
            return "out:%s/%s" % (inst, pin)
        function = cell["outputs"].get(pin)
        if function in ("0", "1"):
            return "const:" + function
        return None

    def signature(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            key = self.start_key(current)
            if key is not None:
                stack.pop()
                if key.startswith("const:"):
                    self.value[current] = MASK if key == "const:1" else 0
                elif key.endswith("~"):
                    self.value[current] = ~self.start(key[:-1]) & MASK
                else:
                    self.value[current] = self.start(key)
                continue
            inst, pin = self.netlist.driver[current]
            names, code = self.function(self.netlist.master[inst], pin)
            pending = [self.netlist.pins[inst][name] for name in names
                       if self.netlist.pins[inst].get(name) is not None
                       and self.netlist.pins[inst][name] not in self.value]
            if pending:
                stack.extend(pending)
                continue
            inputs = {name: self.value.get(self.netlist.pins[inst].get(name), 0) for name in names}
            self.value[current] = eval(code, {}, inputs) & MASK
            stack.pop()
        return self.value[net]


    # Data input of a register with its own output forced to 0 and to 1, so
    # that a register that holds its value can be matched to another one.
    def cofactors(self, inst):
        key = register_key(inst)
        result = []
        for forced in (0, MASK):
            memo = {}
            stack = [self.netlist.pins[inst]["D"]]
            while stack:
                current = stack[-1]
                if current in memo:
                    stack.pop()
                    continue
                start = self.start_key(current)
                if start is not None:
                    stack.pop()
                    if start.rstrip("~") == key:
                        memo[current] = forced if not start.endswith("~") else ~forced & MASK
                    else:
                        memo[current] = self.signature(current)
                    continue
                driver, pin = self.netlist.driver[current]
                names, code = self.function(self.netlist.master[driver], pin)
                pins = self.netlist.pins[driver]
                pending = [pins[name] for name in names if pins.get(name) is not None and pins[name] not in memo]
                if pending:
                    stack.extend(pending)
                    continue
                inputs = {name: memo.get(pins.get(name), 0) for name in names}
                memo[current] = eval(code, {}, inputs) & MASK
                stack.pop()
            result.append(memo[stack[0]] if stack else memo[self.netlist.pins[inst]["D"]])
        reset = self.netlist.pins[inst].get("RESET_B")
        result.append(self.signature(reset) if reset else MASK)
        result.append(self.netlist.master[inst].split("_")[1].lstrip("s"))
        return tuple(result)


# -----------------------------------------------------------------------------
# Proof of the matched nets
# -----------------------------------------------------------------------------
# Random patterns miss a difference behind a wide comparison, so every net
# of the base that the patch reuses is proved equal to its counterpart by z3.
def smt_expression(function, pins):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()]", function)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def factor():
        token = take()
        if token == "!":
            return "(not %s)" % factor()
        if token == "(":
            inner = disjunction()
            take()
            return inner
        if token in ("0", "1"):
            return "true" if token == "1" else "false"
        return pins[token]

    def conjunction():
        terms = [factor()]
        while peek() == "*":
            take()
            terms.append(factor())
        return terms[0] if len(terms) == 1 else "(and %s)" % " ".join(terms)

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else "(xor %s)" % " ".join(terms)

    def disjunction():
        terms = [exclusive()]
        while peek() == "+":
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else "(or %s)" % " ".join(terms)

    return disjunction()


class SmtWriter:
    def __init__(self):
        self.lines = []
        self.names = {}
        self.starts = {}

    def start(self, key):
        if key not in self.starts:
            self.starts[key] = "s%d" % len(self.starts)
            self.lines.append("(declare-const %s Bool)" % self.starts[key])
        return self.starts[key]

    def net(self, prefix, simulator, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if (prefix, current) in self.names:
                stack.pop()
                continue
            key = simulator.start_key(current)
            if key is not None:
                stack.pop()
                if key.startswith("const:"):
                    value = "true" if key == "const:1" else "false"
                else:
                    value = self.start(simulator.resolve(key.rstrip("~")))
                    value = "(not %s)" % value if key.endswith("~") else value
                self.names[(prefix, current)] = value
                continue
            inst, pin = simulator.netlist.driver[current]
            pins = simulator.netlist.pins[inst]
            function = simulator.cells[simulator.netlist.master[inst]]["outputs"][pin]
            names, _ = simulator.function(simulator.netlist.master[inst], pin)
            pending = [pins[name] for name in names if (prefix, pins.get(name)) not in self.names
                       and pins.get(name) is not None]
            if pending:
                stack.extend(pending)
                continue
            inputs = {name: self.names.get((prefix, pins.get(name)), "false") for name in names}
            name = "%s%d" % (prefix, len(self.names))
            self.lines.append("(define-fun %s () Bool %s)" % (name, smt_expression(function, inputs)))
            self.names[(prefix, current)] = name
            stack.pop()
        return self.names[(prefix, net)]


def prove(pairs, base_sim, new_sim):
    writer = SmtWriter()
    queries = []
    for new_net, base_net in pairs:
        left = writer.net("n", new_sim, new_net)
        right = writer.net("b", base_sim, base_net)
        queries.append("(push 1)(assert (not (= %s %s)))(check-sat)(pop 1)" % (left, right))
    text = "(set-option :timeout 20000)\n" + "\n".join(writer.lines + queries) + "\n"
    result = subprocess.run(["z3", "-in", "-smt2"], input=text, capture_output=True, text=True)
    answers = result.stdout.split()
    if len(answers) != len(pairs):
        sys.exit("cone_patch: z3 gave %d answers for %d nets: %s" % (len(answers), len(pairs), result.stdout[-500:]))
    return [answer == "unsat" for answer in answers]


# -----------------------------------------------------------------------------
# Register correspondence
# -----------------------------------------------------------------------------
# Synthesis merges registers of equal function and keeps one name of each
# group, which need not be the same name in both netlists. A register whose
# name is found on one side only is taken as the register of the other side
# whose data and reset functions equal its own, both with its own output
# forced low and high. Each match changes the start values, so matching
# repeats until nothing more is found.
# A register loaded under a rare enable shows 0 and 1 for its two cofactors,
# as every such register does, and is never matched on them.
# The patterns on which the register loads are those where both cofactors
# agree, and the loaded value must take both values often enough there.
def informative(signature):
    low, high = signature[0], signature[1]
    loads = ~(low ^ high) & MASK
    ones = bin(low & loads).count("1")
    zeros = bin(~low & loads).count("1")
    return min(ones, zeros) >= PATTERNS // 64


def correspond(base, new, cells):
    alias = {}
    base_registers = {register_key(inst): inst for inst, master in base.master.items() if is_register(cells, master)}
    new_registers = {register_key(inst): inst for inst, master in new.master.items() if is_register(cells, master)}

    # Registers that synthesis named after their output net alone are paired
    # by that net; the comparison of their data inputs confirms the pairing.
    base_outputs = {base.pins[inst].get("Q"): key for key, inst in base_registers.items() if key not in new_registers}
    for key, inst in new_registers.items():
        output = new.pins[inst].get("Q")
        if key not in base_registers and output and not GENERATED.match(output) and output in base_outputs:
            alias[key] = base_outputs[output]

    while True:
        base_sim = Simulator(base, cells, alias)
        new_sim = Simulator(new, cells, alias)
        new_only = [key for key in new_registers if key not in base_registers and key not in alias]
        base_only = [key for key in base_registers if key not in new_registers and key not in alias]
        found = 0
        if new_only:
            table = {}
            for key, inst in base_registers.items():
                table.setdefault(base_sim.cofactors(inst), key)
            for key in new_only:
                signature = new_sim.cofactors(new_registers[key])
                partner = table.get(signature)
                if partner is not None and informative(signature):
                    alias[key] = partner
                    found += 1
        if base_only:
            table = {}
            for key, inst in new_registers.items():
                if key not in alias:
                    table.setdefault(new_sim.cofactors(inst), key)
            for key in base_only:
                signature = base_sim.cofactors(base_registers[key])
                partner = table.get(signature)
                if partner is not None and informative(signature):
                    alias[key] = partner
                    found += 1
        if not found:
            break

    return alias, Simulator(base, cells, alias), Simulator(new, cells, alias)


# -----------------------------------------------------------------------------
# End points
# -----------------------------------------------------------------------------
# Register data and reset pins, clock gate enables, macro inputs and output
# ports. The scan pins of the base are left out: shift mode is not compared.
def end_points(netlist, cells):
    ends = {}
    for inst, master in netlist.master.items():
        cell = cells.get(master)
        pins = netlist.pins[inst]
        if is_register(cells, master):
            ends[register_key(inst) + "/D"] = (inst, "D", pins.get("D"))
            ends[register_key(inst) + "/RESET_B"] = (inst, "RESET_B", pins.get("RESET_B"))
        elif cell is None:
            for pin, net in pins.items():
                if net not in netlist.driver or netlist.driver[net] != (inst, pin):
                    ends["in:%s/%s" % (inst, pin)] = (inst, pin, net)
        elif cell["sequential"] and "GATE" in cell["inputs"]:
            ends["gate:%s" % inst] = (inst, "GATE", pins.get("GATE"))
    for name, (direction, net) in netlist.ports.items():
        if direction == "OUTPUT":
            ends["port:" + name] = ("port", name, net)
    return ends


# -----------------------------------------------------------------------------
# Patch
# -----------------------------------------------------------------------------
class Patch:
    def __init__(self, base, new, cells, base_sim, new_sim, rejected=frozenset()):
        self.rejected = rejected
        self.base = base
        self.new = new
        self.cells = cells
        self.base_sim = base_sim
        self.new_sim = new_sim
        self.lines = []
        self.memo = {}
        self.count = 0
        self.flops = {}
        self.by_signature = defaultdict(list)
        self.taint = {}
        self.base_registers = {register_key(inst): inst for inst, master in base.master.items()
                               if is_register(cells, master)}
        for net, driver in base.driver.items():
            inst, pin = driver
            if inst != "port" and base.master[inst].startswith(("sg13g2_dlygate", "sg13g2_antenna")):
                continue
            if inst != "port" and self.cells.get(base.master[inst], {}).get("sequential") \
                    and not is_register(cells, base.master[inst]):
                continue
            self.by_signature[base_sim.signature(net)].append(net)

    def fresh(self, kind):
        self.count += 1
        return "eco_%s_%d" % (kind, self.count)

    # Whether a net of the patched netlist depends on a register that the
    # base lacks. Such a net is never matched by its signature, because a
    # difference behind a rare enable does not show in random patterns.
    def tainted(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.taint:
                stack.pop()
                continue
            key = self.new_sim.start_key(current)
            if key is not None:
                register = key.rstrip("~")
                self.taint[current] = register.startswith("reg:") and register not in self.base_registers \
                    and register not in self.new_sim.alias
                stack.pop()
                continue
            inst, pin = self.new.driver[current]
            names, _ = self.new_sim.function(self.new.master[inst], pin)
            inputs = [self.new.pins[inst][name] for name in names if self.new.pins[inst].get(name)]
            pending = [input_net for input_net in inputs if input_net not in self.taint]
            if pending:
                stack.extend(pending)
                continue
            self.taint[current] = any(self.taint[input_net] for input_net in inputs)
            stack.pop()
        return self.taint[net]

    @staticmethod
    def usable(signature):
        ones = bin(signature).count("1")
        return PATTERNS // 64 <= ones <= PATTERNS - PATTERNS // 64

    # A net of the patched netlist, as a net that exists in the base or as a
    # net of the patch, copying its driver where the base has no equal.
    def need(self, net):
        if net in self.memo:
            return self.memo[net]
        key = self.new_sim.start_key(net)
        if key is not None and key.startswith("reg:") and key.rstrip("~") not in self.base_registers \
                and key.rstrip("~") not in self.new_sim.alias:
            inst = self.new.driver[net][0]
            result = ("new", self.new_flop(inst)) if not key.endswith("~") else None
            if result is None:
                sys.exit("cone_patch: inverted output of new register %s" % inst)
            self.memo[net] = result
            return result
        signature = self.new_sim.signature(net)
        if key is not None and key.startswith("const:"):
            value = key[6:]
            ties = [candidate for candidate in self.by_signature.get(MASK if value == "1" else 0, [])
                    if self.base.driver[candidate][0] != "port"
                    and self.base.master[self.base.driver[candidate][0]].startswith("sg13g2_tie")]
            if not ties:
                sys.exit("cone_patch: no tie net for constant %s" % value)
            self.memo[net] = ("base", ties)
            return self.memo[net]
        candidates = [candidate for candidate in self.by_signature.get(signature, [])
                      if (net, candidate) not in self.rejected]
        if self.usable(signature) and candidates and not self.tainted(net):
            self.memo[net] = ("base", candidates)
            return self.memo[net]
        if key is not None:
            sys.exit("cone_patch: start point %s of the patched netlist has no equal in the base" % key)
        inst, pin = self.new.driver[net]
        # Buffers of the patched netlist are not copied; fanout is repaired
        # on the database.
        if self.new.master[inst].startswith("sg13g2_buf_"):
            result = self.need(self.new.pins[inst]["A"])
            self.memo[net] = result
            return result
        result = ("new", self.copy(inst, pin))
        self.memo[net] = result
        return result

    def copy(self, inst, output_pin):
        master = self.new.master[inst]
        name = self.fresh("cell")
        output = self.fresh("net")
        self.memo[self.new.pins[inst][output_pin]] = ("new", output)
        self.lines.append(["cell", name, master])
        self.lines.append(["net", output])
        self.lines.append(["connect", name, output_pin, "new", output])
        for pin in self.cells[master]["inputs"]:
            net = self.new.pins[inst].get(pin)
            if net is None:
                continue
            kind, target = self.need(net)
            self.lines.append(["connect", name, pin, kind] + ([target] if kind == "new" else target))
        return output

    def new_flop(self, inst):
        if inst in self.flops:
            return self.flops[inst]
        pins = self.new.pins[inst]
        output = pins["Q"]
        if output in self.base.driver or output in self.base.loads:
            output = self.fresh("net")
        self.flops[inst] = output
        master = self.new.master[inst].replace("sg13g2_d", "sg13g2_sd", 1)
        clock = self.new.driver.get(pins["CLK"])
        if clock is None:
            sys.exit("cone_patch: register %s has no clock" % inst)
        clock_source = clock[1] if clock[0] == "port" else clock[0]
        self.lines.append(["flop", inst, master, clock[0] == "port" and "port" or "gate", clock_source])
        self.lines.append(["net", output])
        self.lines.append(["connect", inst, "Q", "new", output])
        for pin in ("D", "RESET_B"):
            kind, target = self.need(pins[pin])
            self.lines.append(["connect", inst, pin, kind] + ([target] if kind == "new" else target))
        return output

    # Nets of the patch keep to the Liberty fanout limit of 8: as few buffers
    # as are needed take up to 8 loads each, and the net keeps the rest.
    def split_fanout(self, limit=8):
        loads = defaultdict(list)
        for index, line in enumerate(self.lines):
            if line[0] in ("connect", "endpoint") and line[3] == "new" and not self.drives(line):
                loads[line[4]].append(index)
        for net, indices in loads.items():
            # A new register's output also takes the next scan data pin.
            allowed = limit - 1 if net in self.flops.values() else limit
            if len(indices) <= allowed:
                continue
            buffers = 1
            while len(indices) - (allowed - buffers) > buffers * limit:
                buffers += 1
            rest = indices[allowed - buffers:]
            for start in range(0, len(rest), limit):
                buffer = self.fresh("buffer")
                output = self.fresh("net")
                self.lines.append(["cell", buffer, "sg13g2_buf_2"])
                self.lines.append(["net", output])
                self.lines.append(["connect", buffer, "X", "new", output])
                self.lines.append(["connect", buffer, "A", "new", net])
                for index in rest[start:start + limit]:
                    self.lines[index][4] = output

    def drives(self, line):
        if line[0] != "connect":
            return False
        master = next((entry[2] for entry in self.lines if entry[0] in ("cell", "flop") and entry[1] == line[1]), None)
        return master is not None and line[2] in self.cells[master]["outputs"]

    def end_point(self, inst, pin, net):
        kind, target = self.need(net)
        self.lines.append(["endpoint", inst, pin, kind] + ([target] if kind == "new" else target))


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def build_patch(base, new, cells, base_sim, new_sim, base_ends, new_ends, inserted, rejected, named=()):
    patch = Patch(base, new, cells, base_sim, new_sim, rejected)
    changed = []
    for key, (inst, pin, net) in sorted(new_ends.items()):
        if inst == "port" and any(fnmatch.fnmatchcase(pin, pattern) for pattern in inserted):
            continue
        new_value = new_sim.signature(net) if net else 0
        if key in base_ends:
            base_inst, base_pin, base_net = base_ends[key]
            base_value = base_sim.signature(base_net) if base_net else 0
            forced = key.endswith("/D") and any(fnmatch.fnmatchcase(key[4:-2], pattern) for pattern in named)
            if base_value != new_value or forced or (net and patch.tainted(net)):
                changed.append((key, base_inst, base_pin, net))
        elif key.startswith("reg:") and key.split("/")[0] in new_sim.alias:
            partner = base_ends[new_sim.alias[key.split("/")[0]] + "/" + pin]
            if base_sim.signature(partner[2]) != new_value or patch.tainted(net):
                changed.append((key, partner[0], partner[1], net))
        elif key.startswith("reg:"):
            continue
        else:
            sys.exit("cone_patch: end point %s is new, and only registers may be added" % key)
    for key in sorted(set(base_ends) - set(new_ends)):
        if not key.startswith("reg:"):
            sys.exit("cone_patch: end point %s of the base is gone from the patched netlist" % key)

    for key, inst, pin, net in changed:
        if inst == "port" or not key.endswith("/D"):
            sys.exit("cone_patch: %s changed; only register data inputs are patched" % key)
        patch.end_point(inst, pin, net)
    return patch, changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("patched")
    parser.add_argument("liberty")
    parser.add_argument("patch")
    parser.add_argument("report")
    parser.add_argument("--inserted", nargs="*", default=[],
                        help="ports that the flow adds or rewires, such as scan outputs")
    parser.add_argument("--changed", nargs="*", default=[],
                        help="registers whose data input the patch changes only under a rare condition")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    base = Netlist(arguments.base)
    new = Netlist(arguments.patched)
    alias, base_sim, new_sim = correspond(base, new, cells)
    base_ends = end_points(base, cells)
    new_ends = end_points(new, cells)

    # A reused net that z3 refuses is copied instead, and the patch is built
    # again until every reused net is proved.
    rejected = set()
    proved = set()
    while True:
        patch, changed = build_patch(base, new, cells, base_sim, new_sim, base_ends, new_ends,
                                     arguments.inserted, frozenset(rejected), arguments.changed)
        pairs = sorted({(net, candidate) for net, (kind, target) in patch.memo.items()
                        if kind == "base" and new_sim.start_key(net) is None for candidate in target} - proved)
        failed = {pair for pair, equal in zip(pairs, prove(pairs, base_sim, new_sim)) if not equal}
        proved |= set(pairs) - failed
        print("cone_patch: %d reused nets proved, %d refused" % (len(pairs) - len(failed), len(failed)))
        if not failed:
            break
        rejected |= failed

    copied = sum(1 for line in patch.lines if line[0] == "cell")
    patch.split_fanout()
    with open(arguments.patch, "w") as output:
        for line in patch.lines:
            output.write("\t".join(line) + "\n")

    new_registers = sorted(patch.flops)
    removed = sorted(key for key in base_ends if key.startswith("reg:") and key.endswith("/D")
                     and key not in new_ends)
    with open(arguments.report, "w") as report:
        report.write("%-40s %6d\n" % ("changed register data inputs", len(changed)))
        report.write("%-40s %6d\n" % ("new registers", len(new_registers)))
        report.write("%-40s %6d\n" % ("copied gates", copied))
        report.write("%-40s %6d\n" % ("reused nets proved by z3", len(proved)))
        report.write("%-40s %6d\n" % ("reused nets refused by z3", len(rejected)))
        report.write("%-40s %6d\n" % ("base registers not in the patch", len(removed)))
        report.write("\nchanged\n")
        for key, inst, pin, net in changed:
            report.write("  %s\n" % inst)
        report.write("\nnew\n")
        for inst in new_registers:
            report.write("  %s\n" % inst)
        report.write("\nbase registers not in the patched netlist\n")
        for key in removed:
            report.write("  %s\n" % key[4:-2])
    print(open(arguments.report).read())


if __name__ == "__main__":
    main()
