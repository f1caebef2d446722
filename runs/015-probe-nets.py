#!/usr/bin/env python3
# Probe of runs/015: signal nets of a layout, wired on M1 to M5 only and
# without a port, that run 0.2 um or more beside a clock wire of the tree's
# non-default rule at one to three times that rule's spacing. Writes the
# names of those with the most such runs, one a line, for a reroute with and
# without the rule's blockages. Usage: 015-probe-nets.py DEF TECH_LEF COUNT OUT
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from check_clock_spacing import Index, is_clock, rule_table, side_by_side, wires  # noqa: E402
from meco_hold_nets import DefFile, Net, Technology  # noqa: E402

design_path, lef, count, out = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]
design = DefFile(design_path)
technology = Technology(lef, design.units)
technology.add_def_vias([tokens for _, _, tokens in design.statements("VIAS")])
rules = rule_table(design)
widths = {name: {layer: entry["WIDTH"] for layer, entry in table.items()} for name, table in rules.items()}
allowed = {"M1", "M2", "M3", "M4", "M5"}
index = Index()
candidates = []
for _, _, tokens in design.statements("NETS"):
    if "ROUTED" not in tokens:
        continue
    net = Net(tokens)
    if net.rule and is_clock(net):
        for layer, rect, _ in wires(net, technology, widths):
            index.add(layer, rect, rules[net.rule][layer]["SPACING"])
    elif not is_clock(net) and not any(c[0] == "PIN" for c in net.connections):
        candidates.append(net)
chosen = []
for net in candidates:
    shapes = wires(net, technology, widths)
    if not shapes or any(layer not in allowed for layer, _, _ in shapes):
        continue
    hits = 0
    for layer, rect, _ in shapes:
        for other, spacing in index.near(layer, rect, 100):
            found = side_by_side(rect, other)
            if found is not None and spacing <= found[0] <= 3 * spacing and found[1] >= 200:
                hits += 1
    if hits:
        chosen.append((-hits, net.name))
chosen.sort()
names = [name for _, name in chosen[:count]]
Path(out).write_text("\n".join(names) + "\n")
print(f"015-probe-nets: {len(chosen)} signal nets on M1-M5 run 0.2 um or more beside a ruled clock wire "
      f"at one to three times the rule's spacing; wrote {len(names)} to {out}")
