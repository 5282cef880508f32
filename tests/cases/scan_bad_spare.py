#!/usr/bin/env python3
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from netlist import INSTANCE, plain  # noqa: E402

PIN = r"\.%s\s*\((\\\S+\s|[^()]*?)\)"

source, out = sys.argv[1:]
chunks = Path(source).read_text().split(";")

# the clock net of the first chained flip-flop, and the first spare flip-flop
clock = spare = None
for position, chunk in enumerate(chunks):
    instance = INSTANCE.match(chunk.strip())
    if not instance or "SCD" not in chunk:
        continue
    name = plain(instance.group(2))
    if name.startswith("spare_") and spare is None:
        spare = position
    elif not name.startswith("spare_") and clock is None:
        clock = re.search(PIN % "CLK", chunk).group(1)
if clock is None or spare is None:
    sys.exit(f"{source}: no chained flip-flop or no spare flip-flop")

# that spare clocked by the register tree, so it is no longer a spare by its structure
chunks[spare], count = re.subn(PIN % "CLK", lambda _: f".CLK({clock})", chunks[spare])
if count != 1:
    sys.exit("the spare flip-flop has no clock pin")
Path(out).write_text(";".join(chunks))
print(f"{out}: {INSTANCE.match(chunks[spare].strip()).group(2)} clocked by {clock.strip()}")
