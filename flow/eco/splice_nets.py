#!/usr/bin/env python3
"""Splice the routed entries of the listed nets into the patched DEF.

The scratch DEF must equal the patched DEF outside those entries, so that no
held wire, cell or via definition can have moved unseen. A listed net may
have wires and patches on Metal2..Metal5 and vias whose metal layers lie
within Metal1..Metal5, so Via1 down to a Metal1 pin but no Metal1 wire.
"""

import argparse
import os
import sys

WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


class SpliceError(Exception):
    pass


def read_lines(path):
    with open(path, "rb") as handle:
        return handle.read().decode("latin-1").splitlines(keepends=True)


def read_lef_stack(paths):
    routing = []
    via_layers = {}
    for path in paths:
        layer = None
        via = None
        for raw in read_lines(path):
            words = raw.split()
            if not words:
                continue
            keyword = words[0].upper()
            opens = len(words) >= 2 and ";" not in raw
            if keyword == "LAYER" and opens and layer is None and via is None:
                layer = words[1]
            elif keyword == "VIA" and opens and layer is None and via is None:
                via = words[1]
                via_layers[via] = []
            elif keyword == "TYPE" and layer is not None and len(words) >= 2:
                if words[1].rstrip(";").upper() == "ROUTING":
                    routing.append(layer)
            elif keyword == "LAYER" and via is not None and len(words) >= 2:
                via_layers[via].append(words[1].rstrip(";"))
            elif keyword == "END" and len(words) >= 2:
                if words[1] == layer:
                    layer = None
                elif words[1] == via:
                    via = None
    if not routing:
        raise SpliceError("no routing layer found in the LEF files")
    return routing, via_layers


def find_section(lines, keyword, path):
    start = end = None
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if start is None and words[0] == keyword and len(words) >= 2:
            start = index
        elif start is not None and words[:2] == ["END", keyword]:
            end = index
            break
    if start is None or end is None:
        raise SpliceError(f"{path}: no {keyword} section")
    return start, end


def net_entries(lines, path):
    start, end = find_section(lines, "NETS", path)
    entries = {}
    order = []
    index = start + 1
    while index < end:
        stripped = lines[index].strip()
        if not stripped:
            index += 1
            continue
        if not stripped.startswith("- "):
            raise SpliceError(f"{path}:{index + 1}: expected a net entry")
        name = stripped.split()[1]
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                raise SpliceError(f"{path}: net {name} has no end")
        if name in entries:
            raise SpliceError(f"{path}: net {name} appears twice")
        entries[name] = (first, index + 1)
        order.append(name)
        index += 1
    return entries


def block_vias(lines, path):
    try:
        start, end = find_section(lines, "VIAS", path)
    except SpliceError:
        return {}
    vias = {}
    text = " ".join(line.strip() for line in lines[start + 1:end])
    for statement in text.split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        layers = []
        if "LAYERS" in words:
            at = words.index("LAYERS")
            layers = words[at + 1:at + 4]
        for at, word in enumerate(words):
            if word in ("RECT", "POLYGON") and at + 2 < len(words):
                layers.append(words[at + 2])
        vias[words[1]] = layers
    return vias


def split_entry(text):
    """Tokens of an entry without its wiring, and the wiring statements."""
    tokens = text.replace(";", " ; ").split()
    plain = []
    statements = []
    in_wiring = False
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "+" and index + 1 < len(tokens):
            in_wiring = tokens[index + 1] in WIRING
            if in_wiring:
                index += 2
                statements.append([])
                continue
        if in_wiring:
            if token == "NEW":
                statements.append([])
            elif token != ";":
                statements[-1].append(token)
        elif token != ";":
            plain.append(token)
        index += 1
    return plain, statements


def wiring_shapes(statements):
    """(kind, layer or via) for each wire, patch and via of the statements."""
    shapes = []
    for words in statements:
        if not words:
            continue
        layer = words[0]
        points = 0
        index = 1
        while index < len(words):
            word = words[index]
            if word == "(":
                close = words.index(")", index)
                points += 1
                index = close + 1
                continue
            if word == "RECT":
                shapes.append(("patch", layer))
                index = words.index(")", index) + 1
                continue
            if word == "VIRTUAL":
                index = words.index(")", index) + 1
                continue
            if word in ("MASK", "STYLE", "TAPERRULE"):
                index += 2
                continue
            if word == "TAPER":
                index += 1
                continue
            shapes.append(("via", word))
            index += 1
        if points >= 2:
            shapes.append(("wire", layer))
    return shapes


def masked(lines, entries, names):
    spans = sorted(entries[name] for name in names)
    result = []
    position = 0
    for first, end in spans:
        result.extend((number, lines[number]) for number in range(position, first))
        result.append((first, None))
        position = end
    result.extend((number, lines[number]) for number in range(position, len(lines)))
    return result


def compare_outside(base, base_path, other, other_path):
    if len(base) != len(other):
        raise SpliceError(
            f"{other_path} has {len(other)} lines outside the listed nets, "
            f"{base_path} has {len(base)}")
    for (base_number, base_line), (other_number, other_line) in zip(base, other):
        if base_line != other_line:
            raise SpliceError(
                f"{other_path}:{other_number + 1} differs from "
                f"{base_path}:{base_number + 1} outside the listed nets:\n"
                f"  {base_line.rstrip()}\n  {other_line.rstrip()}")


def splice(arguments):
    routing, lef_vias = read_lef_stack(arguments.lef)
    level = {name: number for number, name in enumerate(routing, start=1)}
    for name in (arguments.bottom_layer, arguments.top_layer):
        if name not in level:
            raise SpliceError(f"layer {name} is not a routing layer of the LEF files")
    bottom = level[arguments.bottom_layer]
    top = level[arguments.top_layer]

    names = []
    with open(arguments.nets, encoding="latin-1") as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#") and line not in names:
                names.append(line)
    if not names:
        raise SpliceError(f"{arguments.nets} lists no net")

    patched = read_lines(arguments.def_in)
    scratch = read_lines(arguments.scratch)
    patched_entries = net_entries(patched, arguments.def_in)
    scratch_entries = net_entries(scratch, arguments.scratch)
    missing = [name for name in names if name not in patched_entries]
    if missing:
        raise SpliceError(f"{len(missing)} listed nets are not in {arguments.def_in}, "
                          f"first {missing[0]}")
    missing = [name for name in names if name not in scratch_entries]
    if missing:
        raise SpliceError(f"{len(missing)} listed nets are not in {arguments.scratch}, "
                          f"first {missing[0]}")

    compare_outside(masked(patched, patched_entries, names), arguments.def_in,
                    masked(scratch, scratch_entries, names), arguments.scratch)

    vias = dict(lef_vias)
    vias.update(block_vias(patched, arguments.def_in))
    counts = {"wire": 0, "patch": 0, "via": 0}
    for name in names:
        first, end = patched_entries[name]
        before, wiring = split_entry("".join(patched[first:end]))
        if wiring:
            raise SpliceError(f"listed net {name} has wiring in {arguments.def_in}")
        first, end = scratch_entries[name]
        after, wiring = split_entry("".join(scratch[first:end]))
        if before != after:
            raise SpliceError(f"listed net {name} has other pins or properties in "
                              f"{arguments.scratch} than in {arguments.def_in}")
        shapes = wiring_shapes(wiring)
        if not shapes:
            raise SpliceError(f"listed net {name} has no wiring in {arguments.scratch}")
        for kind, item in shapes:
            counts[kind] += 1
            if kind == "via":
                if item not in vias:
                    raise SpliceError(f"listed net {name} uses via {item}, "
                                      "defined in no LEF file and not in the patched DEF")
                metals = [level[layer] for layer in vias[item] if layer in level]
                if not metals or min(metals) < bottom - 1 or max(metals) > top:
                    raise SpliceError(f"listed net {name} has via {item} on "
                                      f"{' '.join(vias[item])}, outside "
                                      f"{routing[bottom - 2]}..{arguments.top_layer}")
            elif item not in level or not bottom <= level[item] <= top:
                raise SpliceError(f"listed net {name} has a {kind} on {item}, outside "
                                  f"{arguments.bottom_layer}..{arguments.top_layer}")

    spans = sorted((patched_entries[name], name) for name in names)
    result = []
    position = 0
    for (first, end), name in spans:
        result.extend(patched[position:first])
        scratch_first, scratch_end = scratch_entries[name]
        result.extend(scratch[scratch_first:scratch_end])
        position = end
    result.extend(patched[position:])

    temporary = arguments.out + ".partial"
    with open(temporary, "wb") as handle:
        handle.write("".join(result).encode("latin-1"))
    written = read_lines(temporary)
    written_entries = net_entries(written, temporary)
    compare_outside(masked(patched, patched_entries, names), arguments.def_in,
                    masked(written, written_entries, names), temporary)
    for name in names:
        first, end = written_entries[name]
        scratch_first, scratch_end = scratch_entries[name]
        if written[first:end] != scratch[scratch_first:scratch_end]:
            raise SpliceError(f"net {name} was not copied whole")
    os.replace(temporary, arguments.out)
    print(f"splice_nets: {len(names)} nets spliced with {counts['wire']} wires, "
          f"{counts['patch']} patches and {counts['via']} vias; all else is "
          f"{arguments.def_in} line for line")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", action="append", required=True,
                        help="LEF file with the layers and vias (repeat for several)")
    parser.add_argument("--bottom-layer", default="Metal2")
    parser.add_argument("--top-layer", default="Metal5")
    parser.add_argument("def_in", help="patched DEF, listed nets unwired")
    parser.add_argument("scratch", help="the router's scratch DEF")
    parser.add_argument("nets", help="names of the listed nets, one a line")
    parser.add_argument("out", help="spliced DEF to write")
    arguments = parser.parse_args()
    try:
        splice(arguments)
    except (SpliceError, OSError, ValueError) as error:
        print(f"splice_nets: FAIL: {error}", file=sys.stderr)
        if os.path.exists(arguments.out + ".partial"):
            os.remove(arguments.out + ".partial")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
