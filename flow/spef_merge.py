#!/usr/bin/env python3
"""Parasitics for an ECO: the extracted SPEF, with the placement estimate of every net it lacks.

OpenSTA's read_spef drops the parasitics of every net, so nets that an ECO adds, or renames after
changing their pins (flow/clock_eco.tcl), would have no wire at all after the extraction is read
again. This writes the extracted file unchanged and appends, from the estimate that
estimate_parasitics -spef_file wrote, each net that the extraction does not name, converted to the
extraction's units.

    spef_merge.py EXTRACTED ESTIMATE OUTPUT
"""

import re
import sys

UNIT_SCALE = {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9, "OHM": 1.0, "KOHM": 1e3}


def units(path):
    found = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\*(C_UNIT|R_UNIT)\s+(\S+)\s+(\S+)", line)
            if match:
                found[match.group(1)] = float(match.group(2)) * UNIT_SCALE[match.group(3).upper()]
            if line.startswith("*D_NET"):
                break
    if set(found) != {"C_UNIT", "R_UNIT"}:
        raise SystemExit(f"spef_merge: no C_UNIT and R_UNIT in the header of {path}")
    return found


def plain(name):
    """A name without its escapes: the extraction writes u_lookup\\.op\\[3\\], the estimate u_lookup.op\\[3\\]"""
    return name.replace("\\", "")


def extracted_nets(path):
    """Names of the nets that the extracted file holds, its name map resolved."""
    name_map = {}
    nets = set()
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                name = line.split()[1]
                nets.add(plain(name_map.get(name, name)))
            elif line.startswith("*") and not nets:
                parts = line.split()
                if len(parts) == 2 and parts[0][1:].isdigit():
                    name_map[parts[0]] = parts[1]
    return nets


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    extracted, estimate, output = sys.argv[1:]
    target = units(extracted)
    source = units(estimate)
    cap_scale = source["C_UNIT"] / target["C_UNIT"]
    res_scale = source["R_UNIT"] / target["R_UNIT"]
    known = extracted_nets(extracted)
    if not known:
        raise SystemExit(f"spef_merge: no nets in {extracted}")

    added = 0
    with open(output, "w") as out:
        with open(extracted) as handle:
            for line in handle:
                out.write(line)
        out.write("\n")
        with open(estimate) as handle:
            keep = False
            section = None
            for line in handle:
                if line.startswith("*D_NET"):
                    parts = line.split()
                    keep = plain(parts[1]) not in known
                    if keep:
                        added += 1
                        out.write(f"*D_NET {parts[1]} {float(parts[2]) * cap_scale:g}\n")
                    continue
                if not keep:
                    continue
                word = line.strip()
                if word in ("*CONN", "*CAP", "*RES"):
                    section = word
                    out.write(line)
                elif word == "*END":
                    out.write(line + "\n" if not line.endswith("\n") else line)
                    out.write("\n")
                    keep = False
                elif section in ("*CAP", "*RES") and word:
                    parts = word.split()
                    scale = cap_scale if section == "*CAP" else res_scale
                    parts[-1] = f"{float(parts[-1]) * scale:g}"
                    out.write(" ".join(parts) + "\n")
                else:
                    out.write(line)
    print(f"spef_merge: {len(known)} extracted nets, {added} estimated nets added")


if __name__ == "__main__":
    main()
