#!/usr/bin/env python3
"""Write the update image's configuration from a routed design.

The design is synthesized with the kept LUT image_lut in the factory
setting (all ones, driving factory_image high). The update configuration is
the routed one with that LUT's INIT word cleared, so it keeps the routed
placement, routing and timing.

    image_config.py ROUTED_JSON ROUTED_CONFIG UPDATE_CONFIG
"""
import json
import re
import sys

CELL = "image_lut"
ONES = "1" * 16
ZEROS = "0" * 16


class Failure(Exception):
    pass


def image_bel(routed):
    with open(routed) as handle:
        design = json.load(handle)
    found = []
    for module in design["modules"].values():
        for name, cell in module["cells"].items():
            if name == CELL or name.endswith("." + CELL):
                found.append((name, cell))
    if len(found) != 1:
        raise Failure(f"{routed}: expected one cell {CELL}, found {len(found)}")
    name, cell = found[0]
    if cell["type"] != "TRELLIS_COMB":
        raise Failure(f"{name} is a {cell['type']}, not a LUT")
    init = cell["parameters"].get("INITVAL", "")
    if init != ONES:
        raise Failure(f"{name} has INITVAL {init or 'none'}, not the factory image's all ones")
    bel = cell["attributes"].get("NEXTPNR_BEL", "")
    match = re.fullmatch(r"X(\d+)/Y(\d+)/(SLICE[A-D])\.(K[01])", bel)
    if not match:
        raise Failure(f"{name} has an unplaced or unknown BEL '{bel}'")
    column, row, slice_name, lut = match.groups()
    return f"R{row}C{column}", f"{slice_name}.{lut}.INIT"


def patch(config_text, tile, word):
    lines = config_text.split("\n")
    in_tile = False
    changed = []
    for index, line in enumerate(lines):
        if line.startswith(".tile "):
            in_tile = line.split()[1].split(":")[0] == tile
            continue
        if in_tile and line.startswith(f"word: {word} "):
            value = line.split()[2]
            if value != ONES:
                raise Failure(f"{tile} {word} is {value} in the routed configuration, not all ones")
            lines[index] = f"word: {word} {ZEROS}"
            changed.append(index)
    if len(changed) != 1:
        raise Failure(f"{tile} {word}: {len(changed)} lines found in the routed configuration, expected one")
    return "\n".join(lines)


def main(argv):
    if len(argv) != 4:
        raise Failure("usage: image_config.py ROUTED_JSON ROUTED_CONFIG UPDATE_CONFIG")
    routed, config, update = argv[1:]
    tile, word = image_bel(routed)
    with open(config) as handle:
        text = handle.read()
    patched = patch(text, tile, word)
    with open(update, "w") as handle:
        handle.write(patched)
    print(f"update configuration: {tile} {word} set to {ZEROS}, every other line as routed")


if __name__ == "__main__":
    try:
        main(sys.argv)
    except (Failure, OSError, ValueError, KeyError) as error:
        print(f"image_config: {error}", file=sys.stderr)
        sys.exit(1)
