"""Reading and editing flat gate-level netlists, and the simulation set-up that the netlist checks share"""
import os
import re
import shutil
import subprocess

PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][\w$]*)\s*;", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}

# cells that pass one input to one output, which a chain or a reset path may cross
REPEATER = re.compile(r"^(BUF|HB|INV)")


def is_flop(cell):
    return cell.startswith(("SDF", "DFF"))


def is_scan_flop(cell):
    return cell.startswith("SDF")


def net_name(text):
    return text.strip()


class Netlist:
    """One module of a netlist: ports, instances and the pins on each net."""

    def __init__(self, path, module=None):
        self.path = path
        text = open(path).read()
        starts = [match for match in re.finditer(r"^module\s+(\w+)", text, re.M)]
        if not starts:
            raise ValueError(f"no module in {path}")
        chosen = starts[0]
        if module is not None:
            named = [match for match in starts if match.group(1) == module]
            if not named:
                raise ValueError(f"no module {module} in {path}")
            chosen = named[0]
        self.module = chosen.group(1)
        self.start = chosen.start()
        self.end = text.index("endmodule", chosen.end())
        self.text = text

        body = text[self.start:self.end]
        self.ports = {}
        for direction, high, low, name in PORT.findall(body):
            width = abs(int(high) - int(low)) + 1 if high else 1
            self.ports[name] = (direction, width, int(high) if high else None, int(low) if low else None)

        self.cells = {}
        self.spans = {}
        self.drivers = {}
        self.loads = {}
        for match in INSTANCE.finditer(text, self.start, self.end):
            cell, name, body = match.groups()
            if cell in KEYWORDS:
                continue
            name = name.strip()
            pins = {pin: net_name(net) for pin, net in PIN.findall(body)}
            self.cells[name] = (cell, pins)
            self.spans[name] = match.span()
            for pin, net in pins.items():
                if output_pin(cell, pin):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def count(self, test):
        return sum(1 for cell, pins in self.cells.values() if test(cell))

    def port_bit(self, name, index=None):
        """The net of a port or of one bit of a port bus, as the netlist names it."""
        direction, width, high, low = self.ports[name]
        if high is None:
            return name
        return f"{name}[{index}]"

    def next_scan_flop(self, net):
        """The scan flop whose SI a net reaches, past repeaters, or None."""
        queue = [net]
        seen = set()
        while queue:
            net = queue.pop(0)
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads.get(net, []):
                cell, pins = self.cells[name]
                if is_scan_flop(cell) and pin == "SI":
                    return name
                if REPEATER.match(cell):
                    queue.append(output_net(cell, pins))
        return None

    def trace_chain(self, scan_in_net, limit=1000000):
        """Flops of a chain in shift order, from the net of its scan input."""
        flops = []
        net = scan_in_net
        while len(flops) < limit:
            flop = self.next_scan_flop(net)
            if flop is None or flop in flops:
                break
            flops.append(flop)
            net = self.cells[flop][1].get("QN")
        return flops

    def driving_flop(self, net):
        """The flop that drives a net, back past repeaters, or None."""
        for _ in range(64):
            if net not in self.drivers:
                return None
            name, pin = self.drivers[net]
            cell, pins = self.cells[name]
            if is_flop(cell):
                return name
            if not REPEATER.match(cell):
                return None
            net = pins.get("A")
        return None

    def edited(self, changes):
        """The netlist's text with pins moved to other nets: changes is [(instance, pin, net)]."""
        text = self.text
        for name, pin, net in sorted(changes, key=lambda change: self.spans[change[0]][0], reverse=True):
            start, end = self.spans[name]
            statement = text[start:end]
            pattern = re.compile(r"(\.%s\s*\()\s*(\\\S+\s|[^()\s]+)\s*(\))" % re.escape(pin))
            if not pattern.search(statement):
                raise ValueError(f"{name} has no pin {pin}")
            statement = pattern.sub(lambda match: match.group(1) + net_reference(net) + match.group(3), statement, count=1)
            text = text[:start] + statement + text[end:]
        return text


def output_pin(cell, pin):
    if pin in ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"):
        return True
    return False


def output_net(cell, pins):
    for pin in ("Y", "QN", "Q", "GCLK"):
        if pin in pins:
            return pins[pin]
    return None


def net_reference(net):
    if net.startswith("\\"):
        return net + " "
    return net


# Cell models: the kit's models serve every threshold, so copies with the
# module names of the L and SL cells are written beside the R ones.
def cell_models(folder):
    source = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
    os.makedirs(folder, exist_ok=True)
    written = []
    for name in sorted(os.listdir(source)):
        if not (name.startswith("asap7sc7p5t_") or name == "empty.v") or not name.endswith(".v"):
            continue
        text = open(os.path.join(source, name)).read()
        for flavour in ("R", "L", "SL"):
            renamed = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
            path = os.path.join(folder, f"{name[:-2]}_{flavour}.v")
            with open(path, "w") as out:
                out.write(renamed)
            written.append(path)
    if not written:
        raise FileNotFoundError(f"no cell models in {source}")
    return written


def simulate(simulator, top, files, folder, log_name):
    """Runs the simulator on a file list; returns its exit code and output."""
    folder = os.path.abspath(folder)
    file_list = os.path.join(folder, f"{log_name}.f")
    with open(file_list, "w") as out:
        out.write("\n".join(os.path.abspath(path) for path in files) + "\n")
    command = simulator.split()
    if os.path.exists(command[0]):
        command[0] = os.path.abspath(command[0])
    command += [top, file_list]
    result = subprocess.run(command, cwd=folder, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(folder, f"{log_name}.log"), "w") as out:
        out.write(result.stdout)
    return result.returncode, result.stdout


def fresh_folder(folder):
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
