"""Functional patch of the hysteresis revision, from the base and patched synthesis netlists, as Tcl for hysteresis.tcl"""
import argparse
import os
import re
import subprocess
import sys
import tempfile

OUTPUT_PINS = {"Y", "QN", "Q", "SN", "CON", "H", "L", "GCLK"}
COMPARE = "steer.loop.compare"
SIGNS = ("sign01", "sign02", "sign12")

# Read-back of the margin at S3 of a register read: the base reads 0 there, so each payload bit gains an OR term.
# Synthesis keeps the read source one-hot in two flops (table and statistics, named s2_source[0] and [2]), and a
# register read is the state with neither set.
READBACK = """
module hyst_readback (
  input  [2:0]  kind_n,
  input  [15:0] address_n,
  input  [1:0]  source_n,
  input  [7:0]  margin,
  input  [7:0]  payload,
  output [7:0]  payload_out
);
  wire select = ~kind_n[0] & kind_n[1] & kind_n[2] & (~address_n == 16'h0104) & source_n[0] & source_n[1];
  assign payload_out = payload | ({8{select}} & margin);
endmodule
"""


def bits_of(text, widths):
    """Bits of a port connection or assignment side, most significant first"""
    text = text.strip()
    if text.startswith("{"):
        found = []
        for part in split_concat(text[1:-1]):
            found += bits_of(part, widths)
        return found
    constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-FxX]+)", text)
    if constant:
        width, base, digits = int(constant.group(1)), constant.group(2), constant.group(3)
        value = int(digits, 2 if base == "b" else 16)
        return ["1'%d" % ((value >> index) & 1) for index in range(width - 1, -1, -1)]
    if text.startswith("\\"):
        name = text[1:].strip()
    else:
        name = text
    select = re.fullmatch(r"([A-Za-z_$][\w$]*)\[(\d+)\]", name)
    if select and not text.startswith("\\"):
        return [name]
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
    return [name]


def split_concat(text):
    parts = []
    depth = 0
    current = ""
    for char in text:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    if current.strip():
        parts.append(current)
    return parts


class Module:
    def __init__(self, name):
        self.name = name
        self.widths = {}
        self.cells = {}
        self.alias = {}
        self.ports = []
        self.outputs = set()

    def find(self, bit):
        while bit in self.alias and self.alias[bit] != bit:
            bit = self.alias[bit]
        return bit


def read_netlist(path):
    modules = {}
    module = None
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    statements = re.split(r";\s*\n", text)
    for statement in statements:
        statement = statement.strip()
        header = re.match(r"module\s+([^\s(]+)\s*\(([^)]*)\)", statement)
        if header:
            module = Module(header.group(1).lstrip("\\"))
            modules[module.name] = module
            statement = statement[header.end():].strip()
            if not statement:
                continue
        if module is None:
            continue
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
            module = None
            header = re.match(r"module\s+([^\s(]+)\s*\(([^)]*)\)", statement)
            if header:
                module = Module(header.group(1).lstrip("\\"))
                modules[module.name] = module
            continue
        declaration = re.match(r"(wire|input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\S+)$", statement)
        if declaration:
            if declaration.group(1) != "wire":
                module.ports.append(declaration.group(4).lstrip("\\").strip())
            if declaration.group(1) == "output":
                module.outputs.add(declaration.group(4).lstrip("\\").strip())
            if declaration.group(2) is not None:
                module.widths[declaration.group(4).lstrip("\\").strip()] = (int(declaration.group(2)),
                                                                            int(declaration.group(3)))
            continue
        assign = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
        if assign:
            left = bits_of(assign.group(1), module.widths)
            right = bits_of(assign.group(2), module.widths)
            for target, source in zip(left, right):
                module.alias[target] = source
            continue
        cell = re.match(r"(\\\S+|\S+)\s+(\\\S+ |\S+)\s*\((.*)\)$", statement, re.S)
        if cell:
            pins = {}
            for pin, connection in re.findall(r"\.(\w+)\((.*?)\)\s*(?:,|$)", cell.group(3), re.S):
                pins[pin] = bits_of(connection, module.widths)
            module.cells[cell.group(2).strip().lstrip("\\")] = (cell.group(1).lstrip("\\"), pins)
    for module in modules.values():
        module.driver = {}
        module.loads = {}
        for name, (master, pins) in module.cells.items():
            for pin, bits in pins.items():
                for position, bit in enumerate(bits):
                    bit = module.find(bit)
                    if master in modules:
                        key = (name, pin, len(bits) - 1 - position)
                        if pin in modules[master].outputs:
                            module.driver[bit] = key
                        else:
                            module.loads.setdefault(bit, []).append(key)
                    elif pin in OUTPUT_PINS:
                        module.driver[bit] = (name, pin, 0)
                    else:
                        module.loads.setdefault(bit, []).append((name, pin, 0))
    return modules


def is_flop(master):
    return master.startswith(("DFF", "SDF", "ASYNC", "DHL", "DLL"))


def odb_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


class Patch:
    def __init__(self, base, patched):
        self.base = base
        self.patched = patched
        self.base_top = base["tse"]
        self.top = patched["tse"]
        self.cells = []
        self.nets = {}
        self.copied = set()
        self.rewires = []
        self.removed = []
        self.flops = []

    def net(self, key):
        if key not in self.nets:
            self.nets[key] = "hyst_net_%d" % len(self.nets)
        return self.nets[key]

    def source(self, module, bit, scope):
        """Base net of a patched bit, as a Tcl reference, copying the cells of its cone"""
        bit = module.find(bit)
        if bit.startswith("1'"):
            return ["tie", bit[2]]
        if module.name == "tse_loop_compare":
            if re.fullmatch(r"(sum|carry)(01|02|12)\[\d+\]", bit) and bit not in module.driver:
                raise SystemExit("patch: kept net %s has no driver" % bit)
            if re.fullmatch(r"(sum|carry)(01|02|12)\[\d+\]", bit):
                return self.kept(bit)
            port = re.fullmatch(r"(margin|held)\[(\d+)\]", bit)
            if port and bit not in module.driver:
                pin_bits = self.top.cells[COMPARE][1][port.group(1)]
                return self.source(self.top, pin_bits[len(pin_bits) - 1 - int(port.group(2))], "")
        else:
            if bit in self.top.ports or re.sub(r"\[\d+\]$", "", bit) in self.top.ports:
                return ["port", bit]
        if bit not in module.driver:
            raise SystemExit("patch: %s in %s has no driver" % (bit, module.name))
        cell, pin, _ = module.driver[bit]
        master = module.cells[cell][0]
        full = scope + cell
        # Buffers and inverter pairs of the patched netlist are not copied, since the ECO's own repair sizes the nets
        if master.startswith("BUF"):
            return self.source(module, module.cells[cell][1]["A"][0], scope)
        if master.startswith("INV"):
            inner_module, inner_bit, inner_scope = self.through_port(module, module.find(module.cells[cell][1]["A"][0]),
                                                                     scope)
            while inner_bit in inner_module.driver and \
                    inner_module.cells[inner_module.driver[inner_bit][0]][0].startswith("BUF"):
                inner_bit = inner_module.find(inner_module.cells[inner_module.driver[inner_bit][0]][1]["A"][0])
            if inner_bit in inner_module.driver:
                inner_cell = inner_module.driver[inner_bit][0]
                if inner_module.cells[inner_cell][0].startswith("INV"):
                    return self.source(inner_module, inner_module.cells[inner_cell][1]["A"][0], inner_scope)
        if is_flop(master) and cell in self.base_top.cells:
            return ["pin", odb_name(full), pin]
        if master in self.patched:
            raise SystemExit("patch: %s reaches the kept module %s" % (bit, cell))
        if full not in self.copied:
            self.copied.add(full)
            self.copy(module, cell, scope)
        return ["net", self.net((full, pin))]

    def through_port(self, module, bit, scope):
        port = re.fullmatch(r"(margin|held)\[(\d+)\]", bit)
        if module.name == "tse_loop_compare" and port and bit not in module.driver:
            pin_bits = self.top.cells[COMPARE][1][port.group(1)]
            return self.top, self.top.find(pin_bits[len(pin_bits) - 1 - int(port.group(2))]), ""
        return module, bit, scope

    def kept(self, bit):
        # A kept net is found by its driver, since the database may name it after a buffer or a port below
        base = self.base["tse_loop_compare"]
        match = re.fullmatch(r"(sum|carry)(\d\d)\[(\d+)\]", bit)
        sign = "sign" + match.group(2)
        inner = self.base["tse_loop_sign"]
        loads = inner.loads.get(inner.find("%s[%s]" % (match.group(1), match.group(3))), [])
        if not loads:
            raise SystemExit("patch: %s has no load in the sign" % bit)
        cell, pin, _ = loads[0]
        return ["kept", odb_name(COMPARE + "/" + bit), odb_name(COMPARE + "/" + sign + "/" + cell), pin]

    def copy(self, module, cell, scope):
        master, pins = module.cells[cell]
        full = scope + cell
        connections = []
        entry = {"name": "hyst_%d" % len(self.cells), "origin": full, "master": master, "pins": connections}
        self.cells.append(entry)
        if is_flop(master):
            self.flops.append(entry)
        for pin, bits in sorted(pins.items()):
            if pin in OUTPUT_PINS:
                connections.append([pin, ["net", self.net((full, pin))]])
            elif pin == "CLK":
                connections.append([pin, ["clock"]])
            else:
                connections.append([pin, self.source(module, bits[0], scope)])

    def compare(self):
        base = self.base["tse_loop_compare"]
        patched = self.patched["tse_loop_compare"]
        scope = COMPARE + "/"
        for sign in SIGNS:
            for port in ("sum", "carry"):
                old = [base.find(bit) for bit in base.cells[sign][1][port]]
                new = [patched.find(bit) for bit in patched.cells[sign][1][port]]
                for old_bit, new_bit in zip(old, new):
                    if old_bit == new_bit:
                        continue
                    self.rewires.append(["sinks", self.kept(old_bit), scope + sign + "/",
                                         self.source(patched, new_bit, scope)])
            # The base inverts each sign into its lower flag, and the patched compare takes the sign as it is
            output = base.find(base.cells[sign][1]["negative"][0])
            for load, pin, _ in base.loads.get(output, []):
                if base.cells[load][0].startswith("INV"):
                    self.removed.append(odb_name(scope + load))

    def registers(self):
        for cell, (master, pins) in self.top.cells.items():
            if is_flop(master) and cell not in self.base_top.cells:
                if cell not in self.copied:
                    self.copied.add(cell)
                    self.copy(self.top, cell, "")

    def readback(self, liberty, dont_use):
        with tempfile.TemporaryDirectory() as work:
            source = os.path.join(work, "readback.v")
            netlist = os.path.join(work, "readback_synth.v")
            open(source, "w").write(READBACK)
            commands = ["read_liberty -lib %s" % name for name in liberty]
            commands += ["read_verilog %s" % source, "synth -top hyst_readback -flatten",
                         "abc %s %s" % (" ".join("-liberty " + name for name in liberty),
                                        " ".join("-dont_use " + cell for cell in dont_use)),
                         "opt_clean -purge", "write_verilog -noattr -noexpr -nohex -nodec %s" % netlist]
            subprocess.run(["yosys", "-q", "-p", "; ".join(commands)], check=True)
            module = read_netlist(netlist)["hyst_readback"]
        inputs = {}
        for index in range(3):
            inputs["kind_n[%d]" % index] = ["pin", odb_name("ingress.s2_kind[%d]_reg" % index), "QN"]
        for index in range(16):
            inputs["address_n[%d]" % index] = ["pin", odb_name("ingress.s2_address[%d]_reg" % index), "QN"]
        inputs["source_n[0]"] = ["pin", odb_name("ingress.s2_source[0]_reg"), "QN"]
        inputs["source_n[1]"] = ["pin", odb_name("ingress.s2_source[2]_reg"), "QN"]
        margin = self.top.cells[COMPARE][1]["margin"]
        for index in range(8):
            inputs["margin[%d]" % index] = self.source(self.top, margin[7 - index], "")
            inputs["payload[%d]" % index] = ["dpin", odb_name("ingress.s3_payload[%d]_reg" % index)]
        start = len(self.cells)
        local = {}
        for cell, (master, pins) in sorted(module.cells.items()):
            connections = []
            for pin, bits in sorted(pins.items()):
                bit = module.find(bits[0])
                if pin in OUTPUT_PINS:
                    connections.append([pin, ["net", self.net(("readback", cell, pin))]])
                elif bit in inputs:
                    connections.append([pin, inputs[bit]])
                elif bit.startswith("1'"):
                    connections.append([pin, ["tie", bit[2]]])
                else:
                    cell_name, output_pin, _ = module.driver[bit]
                    connections.append([pin, ["net", self.net(("readback", cell_name, output_pin))]])
            self.cells.append({"name": "hyst_%d" % len(self.cells), "origin": "readback/" + cell, "master": master,
                               "pins": connections})
        for index in range(8):
            bit = module.find("payload_out[%d]" % index)
            if bit in inputs:
                raise SystemExit("patch: read-back bit %d was optimized away" % index)
            cell, pin, _ = module.driver[bit]
            self.rewires.append(["dpin", odb_name("ingress.s3_payload[%d]_reg" % index),
                                 ["net", self.net(("readback", cell, pin))]])
        return len(self.cells) - start


def register_mux(patch):
    """One OAI22 a bit for the margin register's write and reset, on the flops' own output polarity"""
    producer = {}
    for cell in patch.cells:
        for pin, reference in cell["pins"]:
            if pin in OUTPUT_PINS:
                producer[reference[1]] = cell
    users = {}
    for cell in patch.cells:
        for pin, reference in cell["pins"]:
            if pin not in OUTPUT_PINS and reference[0] == "net":
                users.setdefault(reference[1], []).append(cell)
    for rewire in patch.rewires:
        if rewire[-1][0] == "net":
            users.setdefault(rewire[-1][1], []).append(None)

    def pins(cell):
        return dict((pin, reference) for pin, reference in cell["pins"])
    plans = []
    for flop in patch.flops:
        flop_pins = pins(flop)
        mux = producer.get(flop_pins["D"][1])
        if mux is None or not mux["master"].startswith("AOI21"):
            return 0
        mux_pins = pins(mux)
        if mux_pins["A1"] != flop_pins["QN"]:
            return 0
        data = producer.get(mux_pins["B"][1])
        if data is None or not data["master"].startswith("OAI21") or pins(data)["A2"] != mux_pins["A2"]:
            return 0
        data_pins = pins(data)
        inverter = producer.get(data_pins["A1"][1])
        if inverter is None or not inverter["master"].startswith("INV"):
            return 0
        plans.append((flop, mux, data, inverter, pins(inverter)["A"], mux_pins["A2"], data_pins["B"]))
    if not plans or len(set(repr(plan[5]) for plan in plans)) != 1 or len(set(repr(plan[6]) for plan in plans)) != 1:
        return 0
    # Write enable low and out of reset: enable and reset each join both products
    write_n, running = plans[0][5], plans[0][6]
    start = len(patch.cells)

    def add(master, connections):
        name = "hyst_%d" % (start + len(added))
        output = ["net", patch.net(("register_mux", name))]
        added.append({"name": name, "origin": "register_mux/" + name, "master": master,
                      "pins": connections + [["Y", output]]})
        return output
    added = []
    write = add("INVx1_ASAP7_75t_R", [["A", write_n]])
    load_n = add("NAND2x1_ASAP7_75t_R", [["A", write], ["B", running]])
    hold_n = add("NAND2x1_ASAP7_75t_R", [["A", write_n], ["B", running]])
    removed = set()
    for flop, mux, data, inverter, data_n, _, _ in plans:
        next_state = add("OAI22x1_ASAP7_75t_R", [["A1", data_n], ["A2", load_n], ["B1", pins(flop)["QN"]],
                                                ["B2", hold_n]])
        flop["pins"] = [[pin, next_state if pin == "D" else reference] for pin, reference in flop["pins"]]
        removed.update([id(mux), id(data)])
        if all(user in (data,) for user in users.get(pins(inverter)["Y"][1], [])):
            removed.add(id(inverter))
    before = len(patch.cells)
    patch.cells = [cell for cell in patch.cells if id(cell) not in removed] + added
    return before - len(patch.cells)


def tcl(value):
    if isinstance(value, list):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    return "{" + str(value) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--dont-use", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    base = read_netlist(arguments.base)
    patched = read_netlist(arguments.patched)
    patch = Patch(base, patched)
    patch.compare()
    compare_cells = len(patch.cells)
    patch.registers()
    register_cells = len(patch.cells) - compare_cells
    readback_cells = patch.readback(arguments.liberty, arguments.dont_use)
    saved = register_mux(patch)

    with open(arguments.out, "w") as channel:
        channel.write("# Generated by eco/hysteresis_patch.py from %s and %s\n" % (arguments.base, arguments.patched))
        channel.write("set hyst_cells {\n")
        for cell in patch.cells:
            channel.write("  %s\n" % tcl([cell["name"], cell["master"], cell["origin"], cell["pins"]]))
        channel.write("}\n")
        channel.write("set hyst_rewires {\n")
        for rewire in patch.rewires:
            channel.write("  %s\n" % tcl(rewire))
        channel.write("}\n")
        channel.write("set hyst_removed %s\n" % tcl(patch.removed))
        channel.write("set hyst_flops %s\n" % tcl([cell["name"] for cell in patch.flops]))
    print("patch: %d cells (compare and its operands %d, margin register %d, read-back %d), %d flops, %d rewires, "
          "%d inverters removed; the register's write mux %d cells smaller" % (
              len(patch.cells), compare_cells, register_cells, readback_cells, len(patch.flops), len(patch.rewires),
              len(patch.removed), saved))


if __name__ == "__main__":
    main()
