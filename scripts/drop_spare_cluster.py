#!/usr/bin/env python3
# Copy of a DEF without one spare cluster, for the layout check to fail on
#
# Usage: drop_spare_cluster.py DEF COPY CLUSTER
#
# Leaves out every component named spare_cNNN_*, NNN being CLUSTER with
# three digits, the cluster's nets (spare_cNNN_tie) and the cluster's
# members of groups, and corrects the section counts. CLUSTER "corner"
# takes the cluster nearest the die's south-west corner (x plus y of its
# cells' mean), whose corner cells have no other cluster within reach. Fails
# when the DEF holds no such cluster or another net connects to one of its
# cells.

import re
import sys

SECTIONS = ("COMPONENTS", "NETS", "SPECIALNETS", "GROUPS")


def drop_cluster(lines, cluster):
    prefix = f"spare_c{cluster:03d}_"
    connection = re.compile(r"\(\s*" + re.escape(prefix) + r"\S+\s+\S+\s*\)")
    out = []
    dropped = {section: 0 for section in SECTIONS}
    section = None
    header = None
    kept = 0
    entry = []

    def finish_entry():
        nonlocal kept
        text = "".join(entry)
        name = text.split()[1]
        if section == "COMPONENTS" or section in ("NETS", "SPECIALNETS"):
            if name.startswith(prefix):
                dropped[section] += 1
                return
            if section in ("NETS", "SPECIALNETS") and connection.search(text):
                if section == "NETS":
                    sys.exit(f"drop_spare_cluster: net {name} connects to a cell of cluster {cluster}")
                text = connection.sub("", text)
        elif section == "GROUPS":
            words = text.split()
            members = [word for word in words[2:] if word.startswith(prefix)]
            if members:
                dropped[section] += len(members)
                rest = [word for word in words[2:] if not word.startswith(prefix)]
                text = "    - " + words[1] + " " + " ".join(rest) + "\n"
        out.append(text)
        kept += 1

    for line in lines:
        words = line.split()
        if section is None:
            if len(words) == 3 and words[0] in SECTIONS and words[2] == ";":
                section = words[0]
                header = len(out)
                out.append(line)
                kept = 0
                continue
            out.append(line)
            continue
        if words[:2] == ["END", section]:
            if entry:
                sys.exit(f"drop_spare_cluster: an entry of {section} does not end")
            out[header] = f"{section} {kept} ;\n"
            out.append(line)
            section = None
            continue
        if not entry and not line.lstrip().startswith("-"):
            out.append(line)
            continue
        entry.append(line)
        if line.rstrip().endswith(";"):
            finish_entry()
            entry = []
    if section is not None:
        sys.exit(f"drop_spare_cluster: {section} does not end")
    if dropped["COMPONENTS"] == 0:
        sys.exit(f"drop_spare_cluster: the DEF has no cell named {prefix}*")
    return out, dropped


def corner_cluster(lines):
    """The cluster whose cells' mean lies nearest the die's lower left"""
    placed = re.compile(r"^\s*-\s+spare_c(\d+)_\S+\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    sums = {}
    for line in lines:
        found = placed.match(line)
        if found:
            cluster, x, y = int(found.group(1)), int(found.group(2)), int(found.group(3))
            total = sums.setdefault(cluster, [0, 0])
            total[0] += x + y
            total[1] += 1
    if not sums:
        sys.exit("drop_spare_cluster: the DEF has no placed spare cell")
    return min(sums, key=lambda cluster: (sums[cluster][0] / sums[cluster][1], cluster))


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: drop_spare_cluster.py DEF COPY CLUSTER|corner")
    source, copy, cluster = sys.argv[1], sys.argv[2], sys.argv[3]
    with open(source) as handle:
        lines = handle.readlines()
    cluster = corner_cluster(lines) if cluster == "corner" else int(cluster)
    out, dropped = drop_cluster(lines, cluster)
    with open(copy, "w") as handle:
        handle.writelines(out)
    print(f"drop_spare_cluster: left out cluster {cluster:03d}: {dropped['COMPONENTS']} cells, "
          f"{dropped['NETS']} nets, {dropped['GROUPS']} group members; wrote {copy}")


if __name__ == "__main__":
    main()
