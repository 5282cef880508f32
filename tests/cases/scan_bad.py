#!/usr/bin/env python3
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from netlist import INSTANCE, Netlist, cell_outputs, plain  # noqa: E402
from scan_shift import trace  # noqa: E402


def rewire(text, changes):
    chunks = text.split(";")
    for position, chunk in enumerate(chunks):
        instance = INSTANCE.match(chunk.strip())
        if instance and plain(instance.group(2)) in changes:
            for pin, net in changes[plain(instance.group(2))].items():
                chunk, count = re.subn(r"\.%s\s*\((\\\S+\s|[^()]*?)\)" % pin, lambda _: f".{pin}({net})", chunk)
                if count != 1:
                    sys.exit(f"{instance.group(2)} has no pin {pin}")
            chunks[position] = chunk
    return ";".join(chunks)


def connection(netlist_text, name, pin):
    for chunk in netlist_text.split(";"):
        instance = INSTANCE.match(chunk.strip())
        if instance and plain(instance.group(2)) == name:
            return re.search(r"\.%s\s*\((\\\S+\s|[^()]*?)\)" % pin, chunk).group(1)
    sys.exit(f"no instance {name}")


source, out, *cells = sys.argv[1:]
text = Path(source).read_text()
chains, _ = trace(Netlist(source, cell_outputs(cells)))
Path(out).mkdir(parents=True, exist_ok=True)

# chains 0 and 1 trade their middle links, so each runs into the other's scan_out
first = chains[0]["members"][len(chains[0]["members"]) // 2]
second = chains[1]["members"][len(chains[1]["members"]) // 2]
Path(out, "crossed_chains.v").write_text(rewire(text, {
    first: {"SCD": connection(text, second, "SCD")},
    second: {"SCD": connection(text, first, "SCD")},
}))
print(f"crossed_chains.v: {first} and {second} trade scan inputs")

# one flip-flop of chain 2 loses its scan enable, so its links are intact and only the shift shows the fault
cut = chains[2]["members"][len(chains[2]["members"]) // 3]
Path(out, "enable_cut.v").write_text(rewire(text, {cut: {"SCE": "1'b0"}}))
print(f"enable_cut.v: {cut} has its scan enable tied low")
