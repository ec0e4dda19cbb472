"""Logic gates on a scan path while shifting.

A metal-only fix can put a gate between two flip-flops of a chain, such as a
MUX2 that selects the scan link while scan_en is high. While shifting, scan_en
and test_mode are high and the tie cells hold their levels. A gate of the kit
whose other inputs are then constant passes the traced input like a buffer or
an inverter, and the chain goes on through it.

A clock gate passes the clock of its registers while shifting only if its test
enable (SCE) comes from scan_en.
"""

import re

SHIFT_PORTS = {"scan_en": True, "test_mode": True}
TIES = {"sg13g2_tiehi": ("L_HI", True), "sg13g2_tielo": ("L_LO", False)}
BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"sg13g2_inv_")

# Output pin and function of each logic gate, by the cell's name without its drive
FUNCTIONS = {
    "sg13g2_mux2": ("X", lambda v: v["A1"] if v["S"] else v["A0"]),
    "sg13g2_nand2": ("Y", lambda v: not (v["A"] and v["B"])),
    "sg13g2_nor2": ("Y", lambda v: not (v["A"] or v["B"])),
    "sg13g2_and2": ("X", lambda v: v["A"] and v["B"]),
    "sg13g2_or2": ("X", lambda v: v["A"] or v["B"]),
    "sg13g2_xor2": ("X", lambda v: v["A"] != v["B"]),
    "sg13g2_a22oi": ("Y", lambda v: not ((v["A1"] and v["A2"]) or (v["B1"] and v["B2"]))),
    "sg13g2_o21ai": ("Y", lambda v: not ((v["A1"] or v["A2"]) and v["B1"])),
}


def function(master):
    return FUNCTIONS.get(re.sub(r"_\d+$", "", master))


class ShiftGates:
    """Constant nets while shifting, and the gates that pass a traced input.

    driver(net) gives (instance, pin), ("PIN", port) or ("CONST", value), or
    None; master(instance) the cell; pins(instance) its pins and nets.
    """

    def __init__(self, driver, master, pins):
        self.driver = driver
        self.master = master
        self.pins = pins
        self.values = {}
        self.enables = {}

    def constant(self, net):
        if net in self.values:
            return self.values[net]
        self.values[net] = None
        value = None
        source = self.driver(net)
        if source is None:
            pass
        elif source[0] == "PIN":
            value = SHIFT_PORTS.get(source[1])
        elif source[0] == "CONST":
            value = source[1]
        else:
            inst, pin = source
            master = self.master(inst)
            tie = TIES.get(master)
            pins = self.pins(inst)
            if tie:
                value = tie[1] if pin == tie[0] else None
            elif BUFFER.match(master) or INVERTER.match(master):
                value = self.constant(pins.get("A"))
                if value is not None and INVERTER.match(master):
                    value = not value
            elif function(master) and pin == function(master)[0]:
                inputs = {name: self.constant(other) for name, other in pins.items() if name != pin}
                if None not in inputs.values():
                    value = bool(function(master)[1](inputs))
        self.values[net] = value
        return value

    def stage(self, inst, through):
        """Inversion from input pin 'through' of a logic gate to its output while
        shifting (0 or 1), or None if the gate does not pass it. An input that
        is not constant may take either value: the gate passes the traced input
        only if it does so for all of them, as a MUX2 does with its select high.
        An input on the traced net itself, as in a NAND2 with joined inputs,
        follows it."""
        found = function(self.master(inst))
        if found is None:
            return None
        output, logic = found
        pins = self.pins(inst)
        if through == output or through not in pins or output not in pins:
            return None
        fixed = {}
        free = []
        joined = []
        for pin, net in pins.items():
            if pin in (output, through):
                continue
            if net == pins[through]:
                joined.append(pin)
                continue
            value = self.constant(net)
            if value is None:
                free.append(pin)
            else:
                fixed[pin] = value
        senses = set()
        for index in range(1 << len(free)):
            others = {**fixed, **{pin: bool(index >> bit & 1) for bit, pin in enumerate(free)}}
            low = bool(logic({**others, through: False, **{pin: False for pin in joined}}))
            high = bool(logic({**others, through: True, **{pin: True for pin in joined}}))
            senses.add(None if low == high else (0 if high else 1))
        if len(senses) != 1:
            return None
        return senses.pop()

    def test_enable(self, inst):
        """Source of a clock gate's test enable: "scan_en" when that port drives
        it through buffers and an even number of inverters, else a short
        description such as "tied low"."""
        if inst in self.enables:
            return self.enables[inst]
        net = self.pins(inst).get("SCE")
        found = "no test enable" if net is None else None
        inverted = False
        seen = set()
        while found is None:
            if net in seen:
                found = f"a loop at {net}"
                break
            seen.add(net)
            source = self.driver(net)
            if source is None:
                found = f"undriven net {net}"
            elif source[0] == "PIN":
                found = "scan_en" if source[1] == "scan_en" and not inverted else \
                    f"port {source[1]}{' inverted' if inverted else ''}"
            elif source[0] == "CONST":
                found = "tied high" if bool(source[1]) != inverted else "tied low"
            else:
                cell, pin = source
                master = self.master(cell)
                if master in TIES:
                    found = "tied high" if (pin == TIES[master][0] and TIES[master][1]) != inverted else "tied low"
                elif BUFFER.match(master) or INVERTER.match(master):
                    inverted ^= bool(INVERTER.match(master))
                    net = self.pins(cell).get("A")
                    if net is None:
                        found = f"unconnected input of {cell}"
                else:
                    found = f"{master} {cell}"
        self.enables[inst] = found
        return found
