#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# vertical_expect.py : vertical pass stimulus and expected working store
# ---------------------------------------------------------------------------

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..'))

from model import dbf_model as model  # noqa: E402

CONTEXT_FIELDS = [
    ('format_422', 1), ('last_in_picture', 1), ('last_row', 1), ('first_row', 1),
    ('last_in_row', 1), ('first_in_row', 1), ('rows', 7), ('groups', 5),
    ('ctu_x', 7),
]


def pack_context(fields):
    value = 0
    for name, width in CONTEXT_FIELDS:
        value = (value << width) | (fields[name] & ((1 << width) - 1))
    return value


def case_streams(directory):
    case = model.read_case(directory)
    fmt = case['format']
    width = case['width']
    height = case['height']
    columns, rows = model.ctu_grid(width, height)

    beats = []
    records = []
    contexts = []
    expected = []
    pixel_index = 0
    parameter_index = 0
    for _ in range(case['pictures']):
        picture, used = model.parse_input_beats(case['pix_in'][pixel_index:], fmt, width, height)
        beats += case['pix_in'][pixel_index:pixel_index + used]
        pixel_index += used
        parameters, used = model.parse_parameter_beats(case['par_in'][parameter_index:], width, height)
        parameter_index += used

        vertical, _ = model.edge_records(parameters, case['tables'], fmt)
        filtered = model.deblock_vertical(picture, parameters, case['tables'])
        ctu = 0
        for cy in range(rows):
            for cx in range(columns):
                ctu_width, ctu_height = model.ctu_size(width, height, cx, cy)
                contexts.append(pack_context({
                    'format_422': fmt,
                    'last_in_picture': int(cx == columns - 1 and cy == rows - 1),
                    'last_row': int(cy == rows - 1),
                    'first_row': int(cy == 0),
                    'last_in_row': int(cx == columns - 1),
                    'first_in_row': int(cx == 0),
                    'rows': ctu_height,
                    'groups': ctu_width // 4,
                    'ctu_x': cx,
                }))
                records += [model.pack_edge_record(record) for record in vertical[ctu]]
                for row, group in model.ctu_beat_positions(width, height, cx, cy):
                    expected.append(model.pack_beat(filtered, row, group))
                ctu += 1
    return case, beats, records, contexts, expected


def main():
    parser = argparse.ArgumentParser(description='vertical pass unit bench data')
    parser.add_argument('case', help='case directory under tests/cases')
    parser.add_argument('out', help='output directory')
    arguments = parser.parse_args()

    case, beats, records, contexts, expected = case_streams(arguments.case)
    os.makedirs(arguments.out, exist_ok=True)
    model.write_hex(os.path.join(arguments.out, 'beats.hex'), beats, 30)
    model.write_hex(os.path.join(arguments.out, 'records.hex'), records, 19)
    model.write_hex(os.path.join(arguments.out, 'contexts.hex'), contexts, 8)
    model.write_hex(os.path.join(arguments.out, 'expected.hex'), expected, 30)
    model.write_hex(os.path.join(arguments.out, 'sizes.hex'),
                    [len(beats), len(records), len(contexts)], 8)
    print('%s: format %d, %dx%d, %d pictures, %d CTUs, %d beats, %d records'
          % (os.path.basename(os.path.normpath(arguments.case)), case['format'], case['width'],
             case['height'], case['pictures'], len(contexts), len(beats), len(records)))
    return 0


if __name__ == '__main__':
    sys.exit(main())
