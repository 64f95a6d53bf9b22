#!/usr/bin/env python3
"""Splice the wiring of the changed nets into the patched DEF and check it.

The wiring and any via definitions that it uses are copied from the DEF of
the routing session. The check compares the NETS sections of the patched and
the spliced DEF: every net that is not listed must come out unchanged, and
every listed net must keep its connections and gain wiring. The exit status
is 1 if the check fails.
"""

import argparse
import re
import sys

WIRING = re.compile(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b")


def sections(lines):
    """Map VIAS, NETS and the rest to line ranges [first, last]."""
    found = {}
    for number, line in enumerate(lines):
        words = line.split()
        if len(words) == 3 and words[0] in ("VIAS", "NETS") and words[2] == ";":
            found[words[0]] = [number, None]
        elif len(words) == 2 and words[0] == "END" and words[1] in found:
            found[words[1]][1] = number
    return found


def entries(lines, first, last):
    """Return the entries ("- name ... ;") of a section by name, as text."""
    result = {}
    name = None
    for line in lines[first + 1:last]:
        if name is None:
            name = line.split()[1]
            text = []
        text.append(line)
        if line.rstrip().endswith(";"):
            result[name] = "".join(text)
            name = None
    return result


def split_net(text):
    """Split a net's entry into its connections and its wiring."""
    match = WIRING.search(text)
    if match is None:
        return text.rstrip().rstrip(";").rstrip(), ""
    head = text[:match.start()].rstrip()
    return head, text[match.start():].rstrip().rstrip(";").rstrip()


def unescape(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--patched", required=True, help="patched DEF, changed nets without wiring")
    parser.add_argument("--routed", required=True, help="DEF written by route_change.py")
    parser.add_argument("--nets", required=True, help="file with the names of the changed nets")
    parser.add_argument("--output", required=True, help="spliced DEF")
    args = parser.parse_args()

    with open(args.nets) as names:
        listed = {unescape(name) for name in names.read().split()}
    with open(args.patched) as patched_file:
        patched = patched_file.readlines()
    with open(args.routed) as routed_file:
        routed = routed_file.readlines()
    patched_sections = sections(patched)
    routed_sections = sections(routed)

    patched_nets = entries(patched, *patched_sections["NETS"])
    routed_nets = entries(routed, *routed_sections["NETS"])
    patched_vias = entries(patched, *patched_sections["VIAS"]) if "VIAS" in patched_sections else {}
    routed_vias = entries(routed, *routed_sections["VIAS"]) if "VIAS" in routed_sections else {}

    by_plain_name = {unescape(name): name for name in patched_nets}
    missing = sorted(listed - set(by_plain_name))
    if missing:
        sys.exit(f"listed nets not in the patched DEF: {' '.join(missing[:10])}")

    # Wiring of the listed nets
    spliced_nets = dict(patched_nets)
    used_vias = set()
    for plain in sorted(listed):
        name = by_plain_name[plain]
        head, wiring = split_net(patched_nets[name])
        if wiring:
            sys.exit(f"{name} still has wiring in the patched DEF")
        if name not in routed_nets:
            print(f"unrouted: {name} is not in the NETS section of the routed DEF")
            continue
        routed_head, routed_wiring = split_net(routed_nets[name])
        if routed_head.split() != head.split():
            sys.exit(f"{name} has other connections in the routed DEF")
        if routed_wiring:
            spliced_nets[name] = routed_nets[name]
            used_vias.update(word for word in routed_wiring.split() if word in routed_vias)

    # Via definitions that the patched DEF lacks
    new_vias = {}
    for via in sorted(used_vias):
        if via not in patched_vias:
            new_vias[via] = routed_vias[via]
        elif patched_vias[via].split() != routed_vias[via].split():
            sys.exit(f"via {via} is defined differently in the two DEFs")

    output = []
    nets_first, nets_last = patched_sections["NETS"]
    vias_range = patched_sections.get("VIAS")
    number = 0
    while number < len(patched):
        line = patched[number]
        if vias_range and number == vias_range[0]:
            output.append(f"VIAS {len(patched_vias) + len(new_vias)} ;\n")
            output.extend(patched[vias_range[0] + 1:vias_range[1]])
            output.extend(new_vias.values())
            output.append(patched[vias_range[1]])
            number = vias_range[1] + 1
        elif number == nets_first:
            if new_vias and not vias_range:
                output.append(f"VIAS {len(new_vias)} ;\n")
                output.extend(new_vias.values())
                output.append("END VIAS\n")
            output.append(line)
            output.extend(spliced_nets[name] for name in patched_nets)
            output.append(patched[nets_last])
            number = nets_last + 1
        else:
            output.append(line)
            number += 1
    with open(args.output, "w") as spliced_file:
        spliced_file.writelines(output)

    # Check against the patched DEF
    spliced = output
    spliced_sections = sections(spliced)
    check_nets = entries(spliced, *spliced_sections["NETS"])
    changed_other = []
    reconnected = []
    unrouted = []
    for name, text in patched_nets.items():
        after = check_nets.get(name)
        if unescape(name) in listed:
            head, wiring = split_net(after or "")
            if after is None or head.split() != split_net(text)[0].split():
                reconnected.append(name)
            if not wiring:
                unrouted.append(name)
        elif after != text:
            changed_other.append(name)
    extra = sorted(set(check_nets) - set(patched_nets))
    rest_before = patched[:patched_sections["NETS"][0]]
    rest_after = spliced[:spliced_sections["NETS"][0]]
    if vias_range:
        rest_before = rest_before[:vias_range[0]] + rest_before[vias_range[1] + 1:]
        spliced_vias = spliced_sections["VIAS"]
        rest_after = rest_after[:spliced_vias[0]] + rest_after[spliced_vias[1] + 1:]
    rest_same = (rest_before == rest_after and
                 patched[nets_last + 1:] == spliced[spliced_sections["NETS"][1] + 1:])

    print(f"listed nets: {len(listed)}, routed and spliced: {len(listed) - len(unrouted)}")
    print(f"via definitions added: {len(new_vias)} {' '.join(new_vias)}")
    print(f"nets in the patched DEF: {len(patched_nets)}, in the spliced DEF: {len(check_nets)}")
    print(f"other nets whose entry changed: {len(changed_other)} {' '.join(changed_other[:10])}")
    print(f"listed nets whose connections changed: {len(reconnected)} {' '.join(reconnected[:10])}")
    print(f"listed nets left unrouted: {len(unrouted)} {' '.join(unrouted[:10])}")
    print(f"nets added: {len(extra)}")
    print(f"sections other than VIAS and NETS unchanged: {'yes' if rest_same else 'NO'}")
    if changed_other or reconnected or unrouted or extra or not rest_same:
        sys.exit(1)


if __name__ == "__main__":
    main()
