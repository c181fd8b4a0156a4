#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_lef_tracks.py : reserved M7 tracks free in a LEF abstract
# ---------------------------------------------------------------------------

import argparse
import re
import sys


def tcl_settings(path, names):
    values = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)", line)
        if match and match.group(1) in names:
            values[match.group(1)] = float(match.group(2))
    missing = [name for name in names if name not in values]
    if missing:
        raise SystemExit(f"check_lef_tracks: FAIL, {path} does not set {', '.join(missing)}")
    return values


# Comments and quoted property strings are dropped
def tokens(path):
    text = re.sub(r"#[^\n]*", "", open(path).read())
    text = re.sub(r'"[^"]*"', '""', text)
    return text.replace(";", " ; ").split()


# Layer rules of the technology LEF
def layer_rules(path, layer):
    rules = {}
    words = tokens(path)
    for index, word in enumerate(words[:-1]):
        if word == "LAYER" and words[index + 1] == layer and words[index + 2] != ";":
            position = index + 2
            while position < len(words) and not (words[position] == "END" and words[position + 1] == layer):
                key = words[position]
                if key in ("WIDTH", "SPACING", "DIRECTION") and words[position + 2] == ";":
                    rules.setdefault(key, words[position + 1])
                position += 1
    if not {"WIDTH", "SPACING", "DIRECTION"} <= rules.keys():
        raise SystemExit(f"check_lef_tracks: FAIL, no width, spacing and direction of {layer} in {path}")
    return float(rules["WIDTH"]), float(rules["SPACING"]), rules["DIRECTION"]


# Via definitions and the macro's shapes on one layer, each as a box
NUMBER = re.compile(r"^-?[\d.]+(e-?\d+)?$")
KEYWORDS = {"END", "LAYER", "PIN", "OBS", "MACRO", "VIA", "PORT", "RECT", "POLYGON", "SIZE"}


def layer_shapes(paths, layer):
    vias = {}
    shapes = []
    size = None
    macros = 0
    for path in paths:
        words = tokens(path)
        via = None
        macro = None
        current = None
        index = 0
        while index < len(words):
            word = words[index]
            following = words[index + 1] if index + 1 < len(words) else ""
            if word == "END":
                if following and following not in KEYWORDS:
                    if following == via:
                        via = None
                    elif following == macro:
                        macro = None
                    index += 1
                current = None
            elif word == "VIA" and macro is None and via is None and not NUMBER.match(following):
                via = following
                vias[via] = []
                current = None
            elif word == "VIA" and macro is not None and NUMBER.match(following):
                shapes.append(("via", float(following), float(words[index + 2]), words[index + 3]))
            elif word == "MACRO":
                macro = following
                macros += 1
            elif word == "SIZE" and macro is not None:
                size = (float(following), float(words[index + 3]))
            elif word == "LAYER":
                current = following
            elif word in ("RECT", "POLYGON") and current == layer:
                numbers = []
                position = index + 1
                while words[position] != ";":
                    if NUMBER.match(words[position]) and words[position - 1] != "MASK":
                        numbers.append(float(words[position]))
                    position += 1
                xs = numbers[0::2]
                ys = numbers[1::2]
                box = (min(xs), min(ys), max(xs), max(ys))
                if via is not None:
                    vias[via].append(box)
                elif macro is not None:
                    shapes.append(box)
            index += 1
    boxes = []
    for shape in shapes:
        if shape[0] == "via":
            _, x, y, name = shape
            for left, bottom, right, top in vias.get(name, []):
                boxes.append((left + x, bottom + y, right + x, top + y))
        else:
            boxes.append(shape)
    return macros, size, boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--tech", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--layer", default="M7")
    arguments = parser.parse_args()

    settings = tcl_settings(arguments.settings, ["m7_pitch", "m7_offset", "m7_reserved_phase"])
    pitch = settings["m7_pitch"]
    offset = settings["m7_offset"]
    phase = int(settings["m7_reserved_phase"])
    width, spacing, direction = layer_rules(arguments.tech, arguments.layer)

    macros, size, boxes = layer_shapes([arguments.tech, arguments.lef], arguments.layer)
    if macros != 1 or size is None:
        print(f"check_lef_tracks: FAIL, {arguments.lef} holds {macros} macros, expected one with a SIZE")
        return 1

    # A reserved track is free when a minimum-width wire on it keeps the
    # minimum spacing to every shape. Vertical tracks count along x.
    across = 0 if direction == "VERTICAL" else 1
    extent = size[across]
    keep = width / 2 + spacing
    step = 3 * pitch
    first = offset + phase * pitch
    reserved = int((extent - first) // step) + 1 if extent >= first else 0
    margin = 1e-6

    blocked = {}
    for box in boxes:
        low, high = box[across], box[across + 2]
        track = max(0, int((low - keep - first) // step))
        while True:
            centre = first + track * step
            if centre - keep >= high - margin or track >= reserved:
                break
            if centre + keep > low + margin:
                blocked.setdefault(track, box)
            track += 1

    summary = (f"{reserved} reserved {arguments.layer} tracks across {extent:g} um against "
               f"{len(boxes)} {arguments.layer} shapes, kept {keep:g} um clear of each centre")
    if blocked:
        print(f"check_lef_tracks: FAIL, {len(blocked)} blocked of {summary}")
        for track in sorted(blocked)[:10]:
            centre = first + track * step
            print("  track at {:.3f} um by shape {:.3f} {:.3f} {:.3f} {:.3f}".format(centre, *blocked[track]))
        return 1
    print(f"check_lef_tracks: PASS, none blocked of {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
