#!/usr/bin/env python3
"""Writes the testbench's cases, with expected lane outputs from the model."""

import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "model"))

import spot_model as model  # noqa: E402

CASES = pathlib.Path(__file__).resolve().parent / "cases"
HEADER = "// made by tests/gen_cases.py\n"
MASK64 = (1 << 64) - 1


def rows_used(line_start, sweeps):
    rows = set()
    for n in range(sweeps):
        for b in range(model.BEAMS):
            row, _ = model.mesh_row(line_start + 8 * n + b)
            rows.update((row, row + 1))
    return sorted(rows)


def write_mesh(path, mesh, rows):
    text = [HEADER]
    for row in rows:
        text.append(f"@{row * model.MESH_COLUMNS:03x}\n")
        for c in range(model.MESH_COLUMNS):
            text.append(f"{mesh[row * model.MESH_COLUMNS + c]:04x}\n")
    path.write_text("".join(text))


def write_words(path, words, digits):
    path.write_text(HEADER + "".join(f"{word:0{digits}x}\n" for word in words))


def make_case(name, mesh, line_start, stream, sweeps):
    """stream[k][b] is beam b's bitmap in stream sweep k; the stream repeats stream in order."""
    rows = rows_used(line_start, sweeps)
    engine = model.Engine(mesh, line_start)
    expected = []
    for n in range(sweeps):
        for lane in engine.run_sweep(stream[n % len(stream)]):
            expected.extend(lane)
    write_mesh(CASES / f"{name}_mesh.hex", mesh, rows)
    write_words(CASES / f"{name}_bitmap.hex", [beat for sweep in stream for line in sweep for beat in line], 16)
    write_words(CASES / f"{name}_expected.hex", expected, 5)
    write_words(CASES / f"{name}_setup.hex", [line_start, len(stream), sweeps], 4)
    print(f"{name}: LINE_START {line_start}, rows {rows}, {len(stream)} bitmap sweeps, {sweeps} expected sweeps")


# steepest mesh and bitmaps that toggle on every pixel, with lines that
# cross the mesh clamp and then wrap to line 0
def peak_case():
    mesh = [0] * model.MESH_NODES
    for row in (0, 1, 122, 123):
        for c in range(model.MESH_COLUMNS):
            # the two extreme nodes alternate along the row, 255.996 pixels apart, and the
            # row pairs repeat them, because a difference between rows r and r + 1
            # draws a line's interpolated columns towards each other
            mesh[row * model.MESH_COLUMNS + c] = 0x7FFF if c % 2 == 0 else 0x8000
    toggle = [[0x5555555555555555 if b % 2 == 0 else 0xAAAAAAAAAAAAAAAA] * model.BEATS
              for b in range(model.BEAMS)]
    stream = [toggle]
    make_case("peak", mesh, 32752, stream, 3)


# random mesh and three stream sweeps of random bitmaps, repeated in order
def mixed_case():
    generator = random.Random(23)
    mesh = [0] * model.MESH_NODES
    for row in range(model.MESH_ROWS):
        node = generator.randrange(-20000, 20000)
        for c in range(model.MESH_COLUMNS):
            node = max(-32768, min(32767, node + generator.randrange(-30000, 30000)))
            mesh[row * model.MESH_COLUMNS + c] = node & 0xFFFF
    stream = [[[generator.getrandbits(64) for _ in range(model.BEATS)] for _ in range(model.BEAMS)]
              for _ in range(3)]
    # beam 3's line in stream sweep 2 ends early at beat 96, and the half then
    # still holds the tail of stream sweep 0, so both carry the same tail
    stream[2][3][96:] = stream[0][3][96:]
    make_case("mixed", mesh, 31470, stream, 3)


def main():
    CASES.mkdir(exist_ok=True)
    peak_case()
    mixed_case()


if __name__ == "__main__":
    main()
