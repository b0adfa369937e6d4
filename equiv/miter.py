# yosys -q -y equiv/miter.py -- OUTPUT REFERENCE_FOLDER REVISION_FOLDER FILE...
# each side reads the partition's files (names without folder) from its own folder
import os
import sys

from pyosys import libyosys as ys

output, reference_folder, revision_folder = sys.argv[1:4]
names = sys.argv[4:]
equiv = os.path.dirname(os.path.abspath(sys.argv[0]))

MACROS = {"RM_IHPSG13_1P_256x16_c2_bm_bist": 16, "RM_IHPSG13_1P_256x64_c2_bm_bist": 64}
ACCESS = 138
COMPARED = {"sh_data", "sh_run", "sh_err"}
UNCOMPARED = {"scan_out"}


def identifier(text):
    return ys.IdString(text if text.startswith("$") else "\\" + text)


class Nets:
    """bits joined by the module's plain connections"""

    def __init__(self, module):
        self.parent = {}
        for left, right in module.connections_:
            for a, b in zip(left.bits(), right.bits()):
                self.join(self.key(a), self.key(b))

    @staticmethod
    def key(bit):
        if bit.wire is None:
            return ("const", str(bit.data))
        return (bit.wire.name.str(), bit.offset)

    def find(self, key):
        while self.parent.get(key, key) != key:
            key = self.parent[key]
        return key

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[a] = b

    def net(self, signal):
        return self.find(self.key(signal.bits()[0]))


def ports_of(side, module):
    """the partition's own ports, whose outputs the miter must all see"""
    ports = {}
    for name in module.ports:
        wire = module.wire(name)
        ports[name.str().lstrip("\\")] = ("output" if wire.port_output else "input", wire.width)
    outputs = {name for name, (direction, width) in ports.items() if direction == "output"}
    if outputs != COMPARED | UNCOMPARED:
        raise SystemExit(f"{side}: outputs {sorted(outputs)}, the miter compares {sorted(COMPARED)}")
    return ports


def connect_macros(side, module):
    """access and read data of every SRAM, in order of path"""
    nets = Nets(module)
    clock = nets.net(ys.SigSpec(module.wire(identifier("clk"))))
    macros = sorted((cell.name.str().lstrip("\\"), cell.type.str().lstrip("\\"), cell)
                    for cell in module.cells_.values() if cell.type.str().lstrip("\\") in MACROS)
    if not macros:
        raise SystemExit(f"{side}: no SRAM macro")
    for path, kind, cell in macros:
        if nets.net(cell.getPort(identifier("A_CLK"))) != clock:
            raise SystemExit(f"{side}: {path} is not clocked by clk")
        if not cell.getPort(identifier("A_BIST_EN")).is_fully_zero():
            raise SystemExit(f"{side}: {path} has A_BIST_EN not tied low")

    access = module.addWire(identifier("access"), ACCESS * len(macros))
    access.port_output = True
    data = module.addWire(identifier("read_data"), 64 * len(macros))
    data.port_input = True
    for index, (path, kind, cell) in enumerate(macros):
        cell.setPort(identifier("access"), ys.SigSpec(access).extract(ACCESS * index, ACCESS))
        cell.setPort(identifier("read_data"), ys.SigSpec(data).extract(64 * index, MACROS[kind]))
    module.fixup_ports()
    return [(path, kind) for path, kind, cell in macros]


def check_clocks(side, module):
    """after the clock gates became enables, every register runs on clk"""
    nets = Nets(module)
    clock = nets.net(ys.SigSpec(module.wire(identifier("clk"))))
    count = 0
    for cell in module.cells_.values():
        kind = cell.type.str()
        if kind not in ("$dff", "$dffe"):
            if cell.is_builtin_ff() or kind.startswith("$mem"):
                raise SystemExit(f"{side}: {kind} {cell.name.str()} is not handled")
            continue
        if nets.net(cell.getPort(identifier("CLK"))) != clock:
            raise SystemExit(f"{side}: {cell.name.str()} is not clocked by clk")
        if cell.getParam(identifier("CLK_POLARITY")).as_int() != 1:
            raise SystemExit(f"{side}: {cell.name.str()} takes the falling edge")
        count += cell.getParam(identifier("WIDTH")).as_int()
    return count


def build_side(side, folder):
    design = ys.Design()

    def run(command):
        ys.run_pass(command, design)

    run(f"read_verilog -sv {equiv}/models.v")
    run(f"read_verilog -sv -I {folder} " + " ".join(os.path.join(folder, name) for name in names))
    run("hierarchy -check -top epe_channel")
    run("proc")
    run("setattr -mod -set keep_hierarchy 1 " + " ".join(MACROS))
    run("flatten")
    ports = ports_of(side, design.top_module())
    macros = connect_macros(side, design.top_module())
    run("setattr -mod -unset keep_hierarchy " + " ".join(MACROS))
    run("flatten")

    # an x of either side may take any value in every cycle
    run("setundef -undriven -anyseq")
    run("setundef -anyseq")

    run("opt_expr")
    run("opt_clean")
    run("formalff -declockgate")
    run("opt_clean")
    run("hierarchy -top epe_channel")
    bits = check_clocks(side, design.top_module())

    # two reset cycles from an unknown state, after which what is still unknown starts free
    run("sim -clock clk -resetn rst_n -rstlen 2 -n 2 -w epe_channel")
    run(f"rename epe_channel epe_{side}")
    run(f"write_rtlil {output}.{side}")
    print(f"{side}: {bits} register bits on clk")
    return ports, macros


reference_ports, reference_macros = build_side("reference", reference_folder)
revision_ports, revision_macros = build_side("revision", revision_folder)
if reference_ports != revision_ports:
    raise SystemExit(f"ports differ: reference {reference_ports}, revision {revision_ports}")
if reference_macros != revision_macros:
    raise SystemExit(f"SRAM macros differ: reference {reference_macros}, revision {revision_macros}")
print("SRAM macros: " + ", ".join(f"{path} ({kind})" for path, kind in reference_macros))

design = ys.Design()
for side in ("reference", "revision"):
    ys.run_pass(f"read_rtlil {output}.{side}", design)
ys.run_pass(f"read_verilog -sv -formal {equiv}/miter.sv", design)
ys.run_pass(f"chparam -set MACROS {len(reference_macros)} channel_miter", design)
ys.run_pass("hierarchy -check -top channel_miter", design)
ys.run_pass("proc", design)
ys.run_pass("flatten", design)
ys.run_pass("opt_clean", design)
ys.run_pass("check -assert", design)
ys.run_pass(f"write_rtlil {output}", design)
