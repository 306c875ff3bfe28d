# Probe (trunk_trial_2): writes one net's block of a SPEF as a SPEF of its own, names in place of map ids
# python3 root_spef.py SPEF NET > OUT
import re
import sys

spef, wanted = sys.argv[1], sys.argv[2]
header, names, block = [], {}, []
section, inside = "header", False
with open(spef) as lines:
    for line in lines:
        if section == "header":
            if line.startswith("*NAME_MAP"):
                section = "map"
            else:
                header.append(line)
            continue
        if section == "map":
            match = re.match(r"(\*\d+) (\S+)", line)
            if match:
                names[match.group(1)] = match.group(2)
                continue
            if line.startswith("*PORTS") or line.startswith("*D_NET"):
                section = "body"
        if line.startswith("*D_NET"):
            inside = names.get(line.split()[1], line.split()[1]) == wanted
        if inside:
            block.append(re.sub(r"\*\d+", lambda match: names.get(match.group(0), match.group(0)), line))
            if line.startswith("*END"):
                break
if not block:
    sys.exit(f"root_spef: no net {wanted} in {spef}")
sys.stdout.writelines(header + ["\n"] + block)
