#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# horizontal_case.py : horizontal pass bench inputs from a case and the model
# ---------------------------------------------------------------------------

import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)

from model import dbf_model as model  # noqa: E402


def context_word(fmt, width, height, cx, cy):
    columns, rows = model.ctu_grid(width, height)
    ctu_width, ctu_height = model.ctu_size(width, height, cx, cy)
    fields = [
        (int(fmt == model.FORMAT_422), 1),
        (int(cx == columns - 1 and cy == rows - 1), 1),
        (int(cy == rows - 1), 1),
        (int(cy == 0), 1),
        (int(cx == columns - 1), 1),
        (int(cx == 0), 1),
        (ctu_height, 7),
        (ctu_width // 4, 5),
        (cx, 7),
    ]
    word = 0
    for value, width_bits in fields:
        word = (word << width_bits) | value
    return word


def dense_records(fmt, width, height, kind='dense'):
    """Edge records written for a load rather than taken from the case.

    dense: every luma edge on the 4x4 grid (lengths 1 and 1) and every
    chroma edge with the long filter, so that each item has work.
    blocks32: 32x32 blocks, luma and chroma edges every eight unit rows,
    luma with the longest filters.
    dual_tree: 32x32 luma blocks with 8x8 chroma blocks, so that every even
    item has chroma lines and unit row 8 reads and writes 14 rows.
    sparse: dense, with the chroma of every third even item and the luma of
    every third odd item cleared, so that the merge meets skips.
    mixed: dense, with the longest luma filters on every fourth unit row, so
    that items reading and writing in eight cycles meet short ones."""
    records = []
    for uy in range(height // 4):
        row = []
        for ux in range(width // 4):
            record = {name: 0 for name, _ in model.EDGE_RECORD_FIELDS}
            y = 4 * uy
            boundary = y % model.CTU_SIZE == 0
            if boundary and y > 0:
                record['ctb_boundary'] = 1
            luma = y > 0 and (kind in ('dense', 'sparse', 'mixed') or uy % 8 == 0)
            chroma = y > 0 and model.on_chroma_grid(fmt, 'h', ux, uy) and (kind != 'blocks32' or uy % 8 == 0)
            if kind == 'sparse' and uy % 2 == 1 and (ux + uy) % 3 == 0:
                luma = False
            if kind == 'sparse' and uy % 2 == 0 and (ux + uy) % 3 == 0:
                chroma = False
            if luma:
                long_filter = kind in ('blocks32', 'dual_tree') or (kind == 'mixed' and uy % 4 == 0)
                length_p, length_q = (3 if boundary else 7, 7) if long_filter else (1, 1)
                record.update(y_enable=1, y_len_p=length_p, y_len_q=length_q, y_beta=160 + 8 * (ux % 5), y_tc=24)
            if chroma:
                for prefix in ('cb', 'cr'):
                    record.update({prefix + '_enable': 1, prefix + '_long_p': 1, prefix + '_long_q': 1,
                                   prefix + '_beta': 120 + 4 * (uy % 7), prefix + '_tc': 20})
            row.append(record)
        records.append(row)
    return records


def window_stream(horizontal, width, height, parity):
    """Records of the even or odd unit rows of each CTU window, in the order
    of that stream."""
    columns, rows = model.ctu_grid(width, height)
    stream = []
    for cy in range(rows):
        for cx in range(columns):
            ctu_width, ctu_height = model.ctu_size(width, height, cx, cy)
            ux0 = model.CTU_SIZE * cx // 4
            uy0 = model.CTU_SIZE * cy // 4
            window = [ux0 - 2, ux0 - 1] if cx > 0 else []
            window += list(range(ux0, ux0 + (ctu_width // 4 if cx == columns - 1 else ctu_width // 4 - 2)))
            stream.append([horizontal[uy][ux] for uy in range(uy0 + parity, uy0 + ctu_height // 4, 2)
                           for ux in window])
    return stream


def window_beats(width, height, cx, cy):
    first_column, last_column, first_row, last_row = model.output_window(width, height, cx, cy)
    return (last_row - first_row + 1) * ((last_column + 1) // 4 - first_column // 4)


def crop(picture, width, height):
    """The top left of a picture, for written records on another geometry."""
    part = model.Picture(picture.format, width, height)
    chroma = model.chroma_width(picture.format, width)
    part.luma = [list(row[:width]) for row in picture.luma[:height]]
    part.cb = [list(row[:chroma]) for row in picture.cb[:height]]
    part.cr = [list(row[:chroma]) for row in picture.cr[:height]]
    return part


def build(case_directory, out_directory, kind, repeat, size):
    case = model.read_case(case_directory)
    fmt = case['format']
    source_width = case['width']
    source_height = case['height']
    width, height = size if size else (source_width, source_height)
    tables = case['tables']
    columns, rows = model.ctu_grid(width, height)

    contexts = []
    expected_beats = []
    records = [[], []]
    store = []
    beats = []
    full = []
    pixel_index = 0
    parameter_index = 0
    for _ in range(case['pictures']):
        picture, used = model.parse_input_beats(case['pix_in'][pixel_index:], fmt, source_width, source_height)
        pixel_index += used
        parameters, used = model.parse_parameter_beats(case['par_in'][parameter_index:], source_width, source_height)
        parameter_index += used

        vertical = model.deblock_vertical(picture, parameters, tables)
        if size:
            vertical = crop(vertical, width, height)
        if kind:
            edges = dense_records(fmt, width, height, kind)
            filtered = vertical.copy()
            model.horizontal_pass(filtered, edges)
            expected_beats += model.output_beats(filtered)
        else:
            _, edges = model.edge_maps(parameters, tables, fmt)
        horizontal = [window_stream(edges, width, height, parity) for parity in (0, 1)]

        for cy in range(rows):
            for cx in range(columns):
                ctu_width, ctu_height = model.ctu_size(width, height, cx, cy)
                contexts.append(context_word(fmt, width, height, cx, cy))
                for parity in (0, 1):
                    records[parity] += [model.pack_edge_record(r) for r in horizontal[parity][cy * columns + cx]]
                for band in range(ctu_height // 4):
                    for group in range(ctu_width // 4):
                        for row in range(4):
                            store.append(model.pack_beat(vertical, model.CTU_SIZE * cy + 4 * band + row,
                                                         model.CTU_SIZE * cx // 4 + group))
                count = window_beats(width, height, cx, cy)
                beats.append(count)
                full.append(int(count == 1024))

    if kind:
        expected = expected_beats
    else:
        expected = case['pix_out']
        reference, _ = model.run(fmt, width, height, tables, case['pix_in'], case['par_in'], case['pictures'])
        if reference != expected:
            print('horizontal_case: the model does not reproduce %s/pix_out.hex' % case_directory)
            return 1

    # Back-to-back pictures: every stream and the expected output repeat
    pictures = case['pictures'] * repeat
    contexts *= repeat
    records = [stream * repeat for stream in records]
    store *= repeat
    expected = expected * repeat
    beats *= repeat
    full *= repeat

    os.makedirs(out_directory, exist_ok=True)
    model.write_hex(os.path.join(out_directory, 'context.hex'), contexts, 8)
    model.write_hex(os.path.join(out_directory, 'record_even.hex'), records[0], 19)
    model.write_hex(os.path.join(out_directory, 'record_odd.hex'), records[1], 19)
    model.write_hex(os.path.join(out_directory, 'store.hex'), store, 30)
    model.write_hex(os.path.join(out_directory, 'expected.hex'), expected, 30)
    model.write_hex(os.path.join(out_directory, 'window.hex'), [(f << 16) | b for b, f in zip(beats, full)], 5)
    model.write_hex(os.path.join(out_directory, 'config.hex'),
                    [len(contexts), len(records[0]), len(store), len(expected), pictures, len(records[1])], 8)
    print('horizontal_case: %s%s, %dx%d, %s, %d pictures, %d CTUs, %d records, %d output beats'
          % (os.path.basename(os.path.normpath(case_directory)), ' with %s edges' % kind if kind else '', width, height,
             '4:2:2' if fmt == model.FORMAT_422 else '4:4:4', pictures, len(contexts), len(records[0]) + len(records[1]),
             len(expected)))
    return 0


def main():
    parser = argparse.ArgumentParser(description='Write horizontal pass bench inputs for one case.')
    parser.add_argument('case', help='case directory, for example tests/cases/workload_444')
    parser.add_argument('out', help='directory for the bench input files')
    parser.add_argument('--records', choices=('dense', 'blocks32', 'dual_tree', 'sparse', 'mixed'),
                        help='replace the edge records with written ones and expect the model result')
    parser.add_argument('--repeat', type=int, default=1, help='run the case this many times back to back')
    parser.add_argument('--size', type=int, nargs=2, metavar=('WIDTH', 'HEIGHT'),
                        help='with --records, take the top left of the picture at this size')
    arguments = parser.parse_args()
    if arguments.size and not arguments.records:
        parser.error('--size needs --records')
    return build(arguments.case, arguments.out, arguments.records, arguments.repeat, arguments.size)


if __name__ == '__main__':
    sys.exit(main())
