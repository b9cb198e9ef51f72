"""Find the nets of a gate-level netlist that carry the signals a functional patch must cut into.

Every register output and input port takes random values (biased so that the bandwidth
comparisons are often decided in their low bits), the combinational cells are evaluated with
their Liberty functions, and each net's values are compared with the values that the RTL gives
the signal. A net that matches over every sample is a candidate; the patched netlist is then
proved equal to the patched RTL, which is the real check.

usage: patch_points.py NETLIST LIBERTY OUT.json
"""

import itertools
import json
import os
import random
import re
import sys

SAMPLES = 4096
REGION_CANDIDATES = int(os.environ.get("POINTS_REGION_CANDIDATES", "40"))
MASK = (1 << SAMPLES) - 1


# LIBERTY
def read_liberty(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        depth = 0
        start = match.end() - 1
        for index in range(start, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
        body = text[start:index]
        sequential = bool(re.search(r'\b(ff|latch|statetable)\s*\(', body)) or "clock_gating_integrated_cell" in body
        pins = {}
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            depth = 0
            for end in range(pin.end() - 1, len(body)):
                if body[end] == "{":
                    depth += 1
                elif body[end] == "}":
                    depth -= 1
                    if depth == 0:
                        break
            pin_body = body[pin.end():end]
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
            pins[pin.group(1)] = (direction.group(1) if direction else "", function.group(1) if function else None)
        cells[name] = (sequential, pins)
    return cells


class Expression:
    """Liberty function: ! and ' negate, & * and juxtaposition are and, ^ is xor, | + are or."""

    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[()!&*|+^']|[01]", text)
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError(f"cannot parse function {text!r}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        node = self.parse_xor()
        while self.peek() in ("|", "+"):
            self.take()
            node = ("or", node, self.parse_xor())
        return node

    def parse_xor(self):
        node = self.parse_and()
        while self.peek() == "^":
            self.take()
            node = ("xor", node, self.parse_and())
        return node

    def parse_and(self):
        node = self.parse_not()
        while self.peek() in ("&", "*") or (self.peek() not in (None, "|", "+", "^", ")")):
            if self.peek() in ("&", "*"):
                self.take()
            node = ("and", node, self.parse_not())
        return node

    def parse_not(self):
        if self.peek() == "!":
            self.take()
            return ("not", self.parse_not())
        node = self.parse_atom()
        while self.peek() == "'":
            self.take()
            node = ("not", node)
        return node

    def parse_atom(self):
        token = self.take()
        if token == "(":
            node = self.parse_or()
            if self.take() != ")":
                raise ValueError("unbalanced parentheses")
            return node
        if token in ("0", "1"):
            return ("const", MASK if token == "1" else 0)
        return ("pin", token)

    def evaluate(self, values, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "pin":
            return values[node[1]]
        if kind == "const":
            return node[1]
        if kind == "not":
            return MASK ^ self.evaluate(values, node[1])
        left = self.evaluate(values, node[1])
        right = self.evaluate(values, node[2])
        if kind == "and":
            return left & right
        if kind == "or":
            return left | right
        return left ^ right


# NETLIST
def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    module = text[text.index("module"):]
    ports = {}
    for direction, body in re.findall(r"\b(input|output)\s+([^;]*);", module):
        bounds = re.match(r"\s*\[(\d+):(\d+)\]", body)
        body = re.sub(r"\[\d+:\d+\]", "", body)
        for name in re.findall(r"\\\S+|[\w$]+", body):
            name = name.lstrip("\\")
            if bounds:
                high, low = sorted((int(bounds.group(1)), int(bounds.group(2))), reverse=True)
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = []
    pattern = re.compile(r"(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S)
    for master, name, connections in pattern.findall(module):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^)\s]*)\s*\)", connections):
            net = net.strip()
            if net.startswith("{"):
                for index, member in enumerate(re.findall(r"\\\S+|[^,{}\s]+", net)):
                    pins[f"{pin}[{index}]"] = member.lstrip("\\")
            elif net:
                pins[pin] = net.lstrip("\\")
        instances.append((master, name.lstrip("\\"), pins))
    return ports, instances


def bus_bits(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, 0)


def tcl_value(value):
    """A Tcl list or dict literal for the patch script, which has no JSON reader."""
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl_value(str(key))} {tcl_value(item)}" for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl_value(item) for item in value) + "}"
    if value is None:
        return "{}"
    text = str(value)
    if text and re.fullmatch(r"[\w.$\[\]/:+-]+", text) and "[" not in text:
        return text
    return "{" + text.replace("\\", "\\\\").replace("{", "\\{").replace("}", "\\}") + "}"


# BANDWIDTH RULE
# The specification's error, 16 F(k) - (F(0) + ... + F(7)) - 8 F(0) with
# F(j) = 4 E(j) + s (E(j-1) + E(j+1)), as 64 E(k) + 16 s (E(k-1) + E(k+1)) against R, and s
# the band (1 low, -1 high, 0 between, and 0 when the step size taken at block end was 0x800 or more).
def band(total, product, fine):
    if not fine:
        return 0
    product -= (1 << 28) if product >> 27 else 0
    return 1 if 512 * product > total else -1 if 512 * product + total < 0 else 0


def reference_of(total, words, band_sign):
    return 4 * total + 32 * words[0] + band_sign * (2 * total + 8 * (words[7] + words[1]))


def main():
    netlist, liberty, out = sys.argv[1:4]
    random.seed(20261224)
    cells = read_liberty(liberty)
    ports, instances = read_netlist(netlist)

    # REGISTER BITS
    # A flop's name carries its RTL register and bit, as synthesis keeps register names.
    register_nets = {}
    for master, name, pins in instances:
        cell = master.split("__")[-1] if "__" in master else master
        if re.match(r"s?e?df", cell) and "Q" in pins:
            base = re.sub(r"\$_\w+$", "", name).replace("\\", "")
            register, bit = bus_bits(base)
            register_nets.setdefault(register, {})[bit] = pins["Q"]

    def register_value(register, width):
        bits = register_nets.get(register, {})
        return [bits.get(bit) for bit in range(width)]

    # SAMPLES
    # Registers take random words; in half of the samples each channel's E is set close to T,
    # so that the comparison is decided in a random low bit.
    values = {}
    sample_words = {}

    def set_word(register, width, words):
        nets = register_value(register, width)
        for bit, net in enumerate(nets):
            if net is None:
                continue
            vector = 0
            for sample, word in enumerate(words):
                vector |= ((word >> bit) & 1) << sample
            values[net] = vector
        sample_words[register] = words

    # The snapshot's T and P put the samples near both band edges, and in half of the
    # samples each channel's E is set where its error changes sign.
    total = [random.getrandbits(33) for _ in range(SAMPLES)]
    set_word("u_correlator.snap_t", 33, total)
    fine = [1 if random.random() < 0.75 else 0 for _ in range(SAMPLES)]
    set_word("u_lms.fine_steps", 1, fine)
    correlations = [random.getrandbits(224) for _ in range(SAMPLES)]
    set_word("u_correlator.snap_c", 224, correlations)
    products = []
    for sample in range(SAMPLES):
        edge = (total[sample] >> 9) if random.random() < 0.5 else -(total[sample] >> 9)
        product = edge + random.choice([-1, 1]) * random.getrandbits(random.choice([2, 10, 27]))
        product = max(min(product, (1 << 27) - 1), -(1 << 27))
        products.append(product & ((1 << 28) - 1))
    set_word("u_correlator.snap_p", 28, products)
    energies = []
    for sample in range(SAMPLES):
        sign = band(total[sample], products[sample], fine[sample])
        words = [random.getrandbits(30) for _ in range(8)]
        for channel in range(1, 8):
            if random.random() < 0.5:
                continue
            # 64 E(k) = R - 16 s (E(k-1) + E(k+1)), with the neighbours as drawn so far
            before, after = words[channel - 1], words[(channel + 1) % 8]
            target = reference_of(total[sample], words, sign) - 16 * sign * (before + after)
            energy = min(max(target // 64, 0), (1 << 30) - 1)
            cut = random.randrange(0, 31)
            words[channel] = energy ^ (random.getrandbits(30) & ((1 << cut) - 1))
        energies.append(sum(word << (channel * 30) for channel, word in enumerate(words)))
    set_word("u_correlator.snap_e", 240, energies)

    def biased(count, width, choices=None, ones=0.5):
        words = []
        for _ in range(count):
            if choices is not None and random.random() < 0.75:
                words.append(random.choice(choices))
            elif width == 1:
                words.append(1 if random.random() < ones else 0)
            else:
                words.append(random.getrandbits(width))
        return words

    addresses = biased(SAMPLES, 11, [0x01, 0x01, 0x00, 0x02, 0x05] + [0x18 + k for k in range(8)] + [0x10 + k for k in range(8)])
    set_word("u_cfg_engine.request_address", 11, addresses)
    execute = biased(SAMPLES, 1, ones=0.6)
    set_word("u_cfg_engine.execute", 1, execute)
    unknown = biased(SAMPLES, 1, ones=0.15)
    set_word("u_cfg_engine.request_unknown", 1, unknown)
    bad = biased(SAMPLES, 1, ones=0.15)
    set_word("u_cfg_engine.request_bad", 1, bad)
    command = biased(SAMPLES, 3, [1, 2])
    set_word("u_cfg_engine.request_command", 3, command)
    table_wait = biased(SAMPLES, 1, ones=0.2)
    set_word("u_cfg_engine.table_wait", 1, table_wait)
    history_wait = biased(SAMPLES, 1, ones=0.2)
    set_word("u_cfg_engine.history_wait", 1, history_wait)
    loop_enable = biased(SAMPLES, 1, ones=0.7)
    set_word("u_cfg_engine.loop_enable", 1, loop_enable)
    update = biased(SAMPLES, 1, ones=0.6)
    set_word("u_lms.update", 1, update)
    e_min = [random.getrandbits(random.choice([4, 20, 32, 33])) & 0xFFFFFFFF for _ in range(SAMPLES)]
    set_word("u_cfg_engine.e_min", 32, e_min)

    for master, name, pins in instances:
        for pin, net in pins.items():
            if net not in values:
                pass
    driven = set()
    for master, name, pins in instances:
        sequential, cell_pins = cells.get(master, (True, {}))
        for pin, net in pins.items():
            direction = cell_pins.get(pin, ("output", None))[0] if master in cells else "output"
            if direction == "output":
                driven.add(net)
                if (sequential or master not in cells) and net not in values:
                    values[net] = random.getrandbits(SAMPLES)
    for name, direction in ports.items():
        if direction == "input":
            values.setdefault(name, random.getrandbits(SAMPLES))
    values["1'b0"] = 0
    values["1'b1"] = MASK

    # EVALUATION
    # Combinational cells in dependence order; a cell is evaluated once all its inputs are known.
    functions = {}
    pending = []
    readers = {}
    for master, name, pins in instances:
        if master not in cells or cells[master][0]:
            continue
        cell_pins = cells[master][1]
        outputs = [(pin, Expression(cell_pins[pin][1])) for pin in pins if cell_pins.get(pin, ("", None))[0] == "output"
                   and cell_pins[pin][1]]
        inputs = [pin for pin in pins if cell_pins.get(pin, ("", None))[0] == "input"]
        if not outputs:
            continue
        entry = [master, name, pins, outputs, inputs, 0]
        pending.append(entry)
        for pin in inputs:
            readers.setdefault(pins[pin], []).append(entry)
    ready = [entry for entry in pending if all(entry[2][pin] in values for pin in entry[4])]
    waiting = {id(entry): sum(1 for pin in entry[4] if entry[2][pin] not in values) for entry in pending}
    done = 0
    order = []
    while ready:
        entry = ready.pop()
        order.append(entry)
        master, name, pins, outputs, inputs, _ = entry
        local = {pin: values[pins[pin]] for pin in inputs}
        for pin, expression in outputs:
            net = pins[pin]
            if net in values:
                continue
            values[net] = expression.evaluate(local)
            for reader in readers.get(net, []):
                waiting[id(reader)] -= 1
                if waiting[id(reader)] == 0:
                    ready.append(reader)
        done += 1
    unevaluated = len(pending) - done
    if unevaluated:
        print(f"note: {unevaluated} combinational cells not evaluated (loops or undriven inputs)")

    # REFERENCES
    references = {}

    def vector_of(predicate):
        vector = 0
        for sample in range(SAMPLES):
            if predicate(sample):
                vector |= 1 << sample
        return vector

    def step(sample):
        return update[sample] and not ((total[sample] >> 1) < e_min[sample])

    def register_write(sample):
        return execute[sample] and not unknown[sample] and not bad[sample] and (command[sample] & 7) == 1

    def register_read(sample):
        return execute[sample] and not unknown[sample] and not bad[sample] and (command[sample] & 7) == 2

    def estimate_write(sample, select):
        return register_write(sample) and ((addresses[sample] >> 4) & 0xF) == 1 and (addresses[sample] & 0xF) == select

    def compare(sample, channel):
        words = [(energies[sample] >> (j * 30)) & ((1 << 30) - 1) for j in range(8)]
        sign = band(total[sample], products[sample], fine[sample])
        neighbours = words[channel - 1] + words[(channel + 1) % 8]
        energy = 64 * words[channel] + 16 * sign * neighbours
        reference = reference_of(total[sample], words, sign)
        return (energy > reference) - (energy < reference)

    references["step"] = vector_of(step)
    references["register_write"] = vector_of(register_write)
    read_select = vector_of(lambda s: register_read(s) and not table_wait[s] and not history_wait[s])
    references["read_select"] = read_select
    control = vector_of(lambda s: addresses[s] & 0xFF == 0x01)
    references["read_control"] = read_select & control
    for channel in range(1, 8):
        rise = vector_of(lambda s: compare(s, channel) > 0)
        fall = vector_of(lambda s: compare(s, channel) < 0)
        write = vector_of(lambda s: estimate_write(s, channel + 8))
        stepping = references["step"]
        references[f"step_rise[{channel}]"] = stepping & rise
        references[f"step_fall[{channel}]"] = stepping & fall
        references[f"select_up[{channel}]"] = stepping & rise & (MASK ^ write)
        references[f"select_down[{channel}]"] = stepping & fall & (MASK ^ write)
        references[f"bw_write[{channel}]"] = write
        references[f"step_change[{channel}]"] = stepping & (rise | fall)
        references[f"change_or_write[{channel}]"] = (stepping & (rise | fall)) | write
    for channel in range(1, 8):
        rise = 0
        fall = 0
        for sample in range(SAMPLES):
            sign = compare(sample, channel)
            if sign > 0:
                rise |= 1 << sample
            elif sign < 0:
                fall |= 1 << sample
        references[f"bw_rise[{channel}]"] = rise
        references[f"bw_fall[{channel}]"] = fall
    control = 0
    for sample in range(SAMPLES):
        if addresses[sample] & 0xFF == 0x01:
            control |= 1 << sample
    references["select_control"] = control
    # Parts of the decode, for a base in which synthesis folded the whole of it into the read
    # multiplexer.
    references["select_upper"] = vector_of(lambda s: (addresses[s] >> 4) & 0xF == 0)
    references["address_bit3"] = vector_of(lambda s: (addresses[s] >> 3) & 1 == 1)
    references["select_low"] = vector_of(lambda s: addresses[s] & 7 == 1)

    # register_value[1]: the read value's bit 1 before the response select
    def bit_of(register, bit):
        nets = register_nets.get(register, {})
        net = nets.get(bit)
        return values.get(net, None) if net else None

    read_bit = 0
    missing = []
    for sample in range(SAMPLES):
        address = addresses[sample] & 0xFF
        group = address >> 3
        index = address & 7
        value = 0
        source = None
        if group == 0:
            source = {0x02: ("u_cfg_engine.mu_skew", 1), 0x03: ("u_cfg_engine.mu_bw", 1),
                      0x04: ("u_cfg_engine.e_min", 1), 0x06: ("u_lms.block_count", 1)}.get(address)
            if address == 0x00:
                value = (0x54534301 >> 1) & 1
        elif group == 2:
            source = ("u_lms.skew_est", index * 16 + 1)
        elif group == 3:
            source = ("u_lms.bw_est", index * 16 + 1)
        elif group == 4:
            source = ("u_correlator.snap_c", index * 28 + 1)
        elif group == 5:
            source = ("u_correlator.snap_e", index * 30 + 1)
        elif group == 6 and index == 0:
            source = ("u_correlator.snap_t", 2)
        if source:
            vector = bit_of(*source)
            if vector is None:
                missing.append(source)
                continue
            value = (vector >> sample) & 1
        read_bit |= value << sample
    if missing:
        print(f"note: register bits not found for the read value: {sorted(set(missing))[:5]}")
    else:
        references["register_value[1]"] = read_bit

    reset_net = register_nets.get("u_rst_sync.stage2", {}).get(0)
    if reset_net is not None:
        references["rst_n"] = values[reset_net]

    # MATCHES
    by_value = {}
    for net, vector in values.items():
        by_value.setdefault(vector, []).append(net)
    drivers = {}
    sinks = {}
    for master, name, pins in instances:
        cell_pins = cells.get(master, (True, {}))[1]
        for pin, net in pins.items():
            if cell_pins.get(pin, ("output", None))[0] == "output":
                drivers[net] = f"{name}/{pin} {master}"
            else:
                sinks.setdefault(net, []).append(f"{name}/{pin} {master}")
    result = {}
    for signal, vector in references.items():
        matches = []
        for polarity, target in (("true", vector), ("inverted", MASK ^ vector)):
            for net in by_value.get(target, []):
                matches.append({"net": net, "polarity": polarity, "driver": drivers.get(net, "port"),
                                "sinks": sinks.get(net, [])})
        ones = bin(vector).count("1")
        result[signal] = {"ones": ones, "samples": SAMPLES, "matches": matches}
        print(f"{signal:20s} ones {ones:5d}/{SAMPLES}  {len(matches)} nets: " +
              ", ".join(f"{m['net']} ({m['polarity']}, {len(m['sinks'])} sinks)" for m in matches[:6]))

    # CUTS
    # For each channel, the smallest set of candidate nets that, held at a constant, leaves
    # the channel's bandwidth estimate loading its own value or a configuration write, and
    # changes no other register, macro or output. A net held at a constant stands for the
    # gate with the inverted bit that the patch puts in front of all its readers.
    def reevaluate(forced, entries=None):
        overlay = dict(forced)
        for master, name, pins, outputs, inputs, _ in (order if entries is None else entries):
            if not any(pins[pin] in overlay for pin in inputs):
                continue
            local = {pin: overlay.get(pins[pin], values[pins[pin]]) for pin in inputs}
            for pin, expression in outputs:
                net = pins[pin]
                if net in forced:
                    continue
                value = expression.evaluate(local)
                if value != values[net]:
                    overlay[net] = value
        return overlay

    observed = set()
    for master, name, pins in instances:
        sequential = cells.get(master, (True, {}))[0]
        cell_pins = cells.get(master, (True, {}))[1]
        if sequential or master not in cells:
            for pin, net in pins.items():
                if cell_pins.get(pin, ("input", None))[0] == "input" and master in cells or (master not in cells and not pin.startswith("dout")):
                    observed.add(net)
    observed |= {name for name, direction in ports.items() if direction == "output"}

    d_nets = {}
    for master, name, pins in instances:
        match = re.match(r"u_lms\.bw_est\[(\d+)\]", name)
        if match and "D" in pins:
            d_nets[int(match.group(1))] = pins["D"]
    mu = [bit_of("u_cfg_engine.mu_bw", bit) for bit in range(16)]
    data = [bit_of("u_cfg_engine.request_data", bit) for bit in range(16)]
    reset = MASK ^ values[reset_net]

    def word_at(vectors, sample):
        return sum(((vector >> sample) & 1) << bit for bit, vector in enumerate(vectors))

    driver_entry = {}
    for entry in order:
        for pin, expression in entry[3]:
            driver_entry[entry[2][pin]] = entry

    cuts = {}
    for channel in range(1, 8):
        bits = [d_nets[channel * 16 + bit] for bit in range(16)]
        current = [bit_of("u_lms.bw_est", channel * 16 + bit) for bit in range(16)]
        write = references[f"bw_write[{channel}]"]
        expected_step = [0] * 16
        expected_held = [0] * 16
        for sample in range(SAMPLES):
            value = word_at(current, sample)
            size = word_at(mu, sample)
            written = word_at(data, sample)
            if (reset >> sample) & 1:
                held = stepped = 0x8000
            elif (write >> sample) & 1:
                held = stepped = written
            else:
                held = value
                direction = compare(sample, channel) if step(sample) else 0
                stepped = min(value + size, 0xFFFF) if direction > 0 else max(value - size, 0) if direction < 0 else value
            for bit in range(16):
                expected_step[bit] |= ((stepped >> bit) & 1) << sample
                expected_held[bit] |= ((held >> bit) & 1) << sample
        if [values[net] for net in bits] != expected_step:
            raise SystemExit(f"error: the netlist's bandwidth estimate {channel} does not match the reference; "
                             "the samples or the register names are wrong")
        # Candidates: the nets that match a labelled condition, then the nets between the
        # channel's energy registers and its estimate that agree most often with its fall
        # condition (where that condition has no net of its own), each held at either value.
        # Nets with stronger drivers come first, since the patch hangs a gate on the net it cuts.
        def drive(match):
            found = re.search(r"_(\d+)$", match["driver"])
            return int(found.group(1)) if found else 0

        candidates = []
        for label in ("step_rise", "step_fall", "bw_rise", "bw_fall", "step_change", "select_up", "select_down"):
            matches = result.get(f"{label}[{channel}]", {"matches": []})["matches"]
            for match in sorted(matches, key=lambda match: -drive(match)):
                candidates.append((match["net"], label, match["polarity"]))
        cone = set()
        stack = list(bits)
        while stack:
            net = stack.pop()
            if net in cone or net not in driver_entry:
                continue
            cone.add(net)
            entry = driver_entry[net]
            stack.extend(entry[2][pin] for pin in entry[4])
        energy = set(net for bit, net in register_nets.get("u_correlator.snap_e", {}).items()
                     if channel * 30 <= bit < channel * 30 + 30)
        downstream = set(reevaluate({net: MASK ^ values[net] for net in energy}).keys())
        region = (cone & downstream) - set(bits) - set(net for net, label, polarity in candidates)
        falls = [references[f"step_fall[{channel}]"], references[f"bw_fall[{channel}]"]]

        def agreement(net):
            return max(SAMPLES - bin(values[net] ^ reference).count("1") for reference in falls + [MASK ^ f for f in falls])

        # Ties are broken by name: the region is a set, whose order changes from run to run.
        for net in sorted(region, key=lambda net: (-agreement(net), net))[:REGION_CANDIDATES]:
            candidates.append((net, "fall_path", "true"))
            candidates.append((net, "fall_path", "inverted"))
        local = [entry for entry in order if any(entry[2][pin] in cone for pin, expression in entry[3])]
        allowed = set(bits)
        found = None
        for size in (1, 2, 3):
            for combination in itertools.combinations(candidates, size):
                forced = {net: (0 if polarity == "true" else MASK) for net, label, polarity in combination}
                if len(forced) < size or (size == 3 and all(label == "fall_path" for net, label, polarity in combination)):
                    continue
                overlay = reevaluate(forced, local)
                if [overlay.get(net, values[net]) for net in bits] != expected_held:
                    continue
                overlay = reevaluate(forced)
                if any(net in overlay and net not in allowed for net in observed):
                    continue
                found = [{"net": net, "label": label, "polarity": polarity, "held_value": 0 if polarity == "true" else 1,
                          "sinks": sinks.get(net, []), "driver": drivers.get(net, "port")} for net, label, polarity in combination]
                break
            if found:
                break
        cuts[channel] = found
        print(f"cut {channel}: " + (", ".join(f"{c['net']} ({c['label']}, {c['polarity']})" for c in found) if found else "none found"))
    result["cuts"] = cuts
    result["nets"] = {"rst_n": reset_net}
    json.dump(result, open(out, "w"), indent=1)
    open(re.sub(r"\.json$", "", out) + ".tcl", "w").write(tcl_value(result) + "\n")
    if any(cut is None for cut in cuts.values()):
        raise SystemExit("error: no cut found for some channel")


if __name__ == "__main__":
    main()
