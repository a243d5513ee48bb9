#!/usr/bin/env python3
"""Reference model of the spot engine's pixel function, exact to the bit."""

import argparse
import sys

BEAMS = 8
LINE_PIXELS = 8192
GROUPS = 2048
BEATS = 128
MESH_ROWS = 124
MESH_COLUMNS = 33
MESH_NODES = MESH_ROWS * MESH_COLUMNS
LAST_ROW = 122


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat4(value):
    return max(-8, min(7, value))


def mesh_row(line):
    line &= 0x7FFF
    if line >> 8 <= LAST_ROW:
        return line >> 8, line & 255
    return LAST_ROW, 255


def column_values(mesh, line):
    row, fy = mesh_row(line)
    values = []
    for c in range(MESH_COLUMNS):
        upper = signed(mesh[row * MESH_COLUMNS + c], 16)
        lower = signed(mesh[(row + 1) * MESH_COLUMNS + c], 16)
        difference = signed(lower - upper, 17)
        product = signed(fy * difference, 26)
        values.append(signed(upper + (product >> 8), 17))
    return values


def position(columns, x):
    c = x >> 8
    slope = columns[c + 1] - columns[c]
    offset = columns[c] * 256 + (x - 256 * c) * slope
    return 256 * x + (offset >> 8)


class Rule:
    """Split of a residue between the right-hand and the lower neighbour."""

    def __init__(self, name="exact"):
        self.name = name

    def right(self, e):
        return e >> 1

    def down(self, e):
        if self.name == "biased":
            return e >> 1
        return e - (e >> 1)


def dither_pixel(f, e_up, e_left, rule):
    v = f + rule.down(e_up) + rule.right(e_left)
    code = max(0, min(15, (v + 8) >> 4))
    return code, sat4(v - 16 * code)


def line_bit(bitmap, s):
    if 0 <= s < LINE_PIXELS:
        return (bitmap[s >> 6] >> (s & 63)) & 1
    return 0


def print_line(mesh, line, bitmap, residues_up, rule=None):
    """One beam's line: 2,048 lane groups and the 8,192 residues."""
    rule = rule or Rule()
    columns = column_values(mesh, line)
    residues = [0] * LINE_PIXELS
    groups = []
    e_left = 0
    group = 0
    for x in range(LINE_PIXELS):
        p = position(columns, x)
        code, e_left = dither_pixel(p & 255, residues_up[x], e_left, rule)
        residues[x] = e_left
        group |= ((line_bit(bitmap, p >> 8) << 4) | code) << (5 * (x & 3))
        if x & 3 == 3:
            groups.append(group)
            group = 0
    return groups, residues


class Engine:
    """Sweep state: the sweep index and beam 7's residues."""

    def __init__(self, mesh, line_start, rule=None):
        self.mesh = mesh
        self.line_start = line_start
        self.rule = rule or Rule()
        self.restart()

    def restart(self):
        self.sweep = 0
        self.stored = [0] * LINE_PIXELS

    def run_sweep(self, bitmaps):
        lanes = []
        residues_up = self.stored
        for b, bitmap in enumerate(bitmaps):
            line = (self.line_start + 8 * self.sweep + b) & 0x7FFF
            groups, residues_up = print_line(self.mesh, line, bitmap, residues_up, self.rule)
            lanes.append(groups)
        self.stored = residues_up
        self.sweep += 1
        return lanes


def pixel(groups, x):
    symbol = (groups[x >> 2] >> (5 * (x & 3))) & 31
    return symbol >> 4, symbol & 15


# self-test

def flat_mesh(value):
    return [value & 0xFFFF] * MESH_NODES


checks_run = 0


def check(name, seen, expected, failures):
    global checks_run
    checks_run += 1
    if seen != expected:
        failures.append(f"{name}: expected {expected}, seen {seen}")


def self_test(rule):
    failures = []

    # rows, clamping and wrap
    check("row of line 0", mesh_row(0), (0, 0), failures)
    check("row of line 300", mesh_row(300), (1, 44), failures)
    check("row of line 31487", mesh_row(31487), (122, 255), failures)
    check("row of line 31488", mesh_row(31488), (122, 255), failures)
    check("row of line 32767", mesh_row(32767), (122, 255), failures)
    check("row of line 32768", mesh_row(32768), (0, 0), failures)

    # column values round towards minus infinity
    mesh = flat_mesh(0)
    mesh[0] = 100
    mesh[MESH_COLUMNS] = -100 & 0xFFFF
    check("C at fy 128", column_values(mesh, 128)[0], 0, failures)
    check("C at fy 1", column_values(mesh, 1)[0], 99, failures)
    check("C at fy 255", column_values(mesh, 255)[0], -100, failures)
    mesh[0] = 0x7FFF
    mesh[MESH_COLUMNS] = 0x8000
    check("C full swing", column_values(mesh, 255)[0], -32513, failures)

    # exact accumulation and position
    columns = [0] * MESH_COLUMNS
    columns[1] = 256
    check("P at x 128, slope 1/256", position(columns, 128), 256 * 128 + 128, failures)
    check("P at x 256", position(columns, 256), 256 * 256 + 256, failures)
    columns = [-1] * MESH_COLUMNS
    check("P at x 0, offset -1/256", position(columns, 0), -1, failures)
    columns = [-300] * MESH_COLUMNS
    columns[1] = -301
    check("P at x 255, slope -1/65536", position(columns, 255), 64979, failures)

    # bit select out of range reads 0
    ones = [(1 << 64) - 1] * BEATS
    check("bit at s -1", line_bit(ones, -1), 0, failures)
    check("bit at s 8192", line_bit(ones, 8192), 0, failures)
    check("bit at s 8191", line_bit(ones, 8191), 1, failures)

    # residue split
    for e, right, down in ((-8, -4, -4), (7, 3, 4), (-7, -4, -3), (-1, -1, 0), (1, 0, 1), (3, 1, 2)):
        check(f"eh({e})", rule.right(e), right, failures)
        check(f"ev({e})", rule.down(e), down, failures)

    # rounding and saturation
    check("v -8", dither_pixel(0, -8, -8, rule), (0, -8), failures)
    check("v 7", dither_pixel(7, 0, 0, rule), (0, 7), failures)
    check("v 8", dither_pixel(8, 0, 0, rule), (1, -8), failures)
    check("v 24", dither_pixel(24, 0, 0, rule), (2, -8), failures)
    check("v 262", dither_pixel(255, 7, 7, rule), (15, 7), failures)
    check("v 247", dither_pixel(247, 0, 0, rule), (15, 7), failures)

    # a constant 1/256 reaches code 1 through diffusion on the fifth line
    mesh = flat_mesh(1)
    residues = [0] * LINE_PIXELS
    first_code_one = None
    for line in range(8):
        groups, residues = print_line(mesh, line, [0] * BEATS, residues, rule)
        if first_code_one is None and any(pixel(groups, x)[1] == 1 for x in range(64)):
            first_code_one = line
    check("first line with code 1 at fraction 1/256", first_code_one, 4, failures)
    groups, _ = print_line(mesh, 0, [0] * BEATS, [0] * LINE_PIXELS, rule)
    check("line 0 at fraction 1/256", groups[:2], [0, 0], failures)

    # residues across beams and from beam 7 to beam 0 of the next sweep
    mesh = flat_mesh(0)
    for c in range(MESH_COLUMNS):
        mesh[c] = (40 * c + 7) & 0xFFFF
        mesh[MESH_COLUMNS + c] = (-23 * c + 91) & 0xFFFF
    bitmaps = [[(0x9E3779B97F4A7C15 * (b + 1) * (i + 3)) & ((1 << 64) - 1) for i in range(BEATS)]
               for b in range(BEAMS)]
    engine = Engine(mesh, 5, rule)
    first = engine.run_sweep(bitmaps)
    second = engine.run_sweep(bitmaps)
    residues = [0] * LINE_PIXELS
    for b in range(BEAMS):
        groups, residues = print_line(mesh, 5 + b, bitmaps[b], residues, rule)
        check(f"sweep 0 beam {b}", groups == first[b], True, failures)
    for b in range(BEAMS):
        groups, residues = print_line(mesh, 13 + b, bitmaps[b], residues, rule)
        check(f"sweep 1 beam {b}", groups == second[b], True, failures)
    engine.restart()
    check("zero residues after restart", engine.run_sweep(bitmaps) == first, True, failures)

    # a hand-worked start of line: f 128 from a slope of 1/256 per pixel
    mesh = flat_mesh(0)
    mesh[1] = 256
    mesh[MESH_COLUMNS + 1] = 256
    groups, residues = print_line(mesh, 0, [0b1110] + [0] * (BEATS - 1), [0] * LINE_PIXELS, rule)
    symbols = [pixel(groups, x) for x in range(4)]
    check("first group, f 0 1 2 3", symbols, [(0, 0), (1, 0), (1, 0), (1, 0)], failures)
    check("first residues", residues[:4], [0, 1, 2, 4], failures)

    for failure in failures:
        print("FAIL", failure)
    print(f"rule {rule.name}")
    print(f"self-test: {checks_run - len(failures)} passed, {len(failures)} failed")
    return not failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--self-test", action="store_true")
    # biased passes e >>> 1 to both neighbours, which the self-test must reject
    parser.add_argument("--rule", choices=("exact", "biased"), default="exact")
    arguments = parser.parse_args()
    if arguments.self_test:
        sys.exit(0 if self_test(Rule(arguments.rule)) else 1)
    parser.print_help()


if __name__ == "__main__":
    main()
