#!/usr/bin/env python3
"""Writes the partition's alternating-position vectors in tests/directed from the cycle model."""

import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.dont_write_bytecode = True
sys.path.insert(0, str(ROOT / "model"))

from gen_part_cases import CELLS, LANES, WSEL_REGISTERS, Run, line_text, mask_text, supercell_cells  # noqa: E402
from stc_model import CODE_ENERGIES, Layout  # noqa: E402
from stc_part_model import PartModel, objects_from_energies  # noqa: E402

NAME = "part_alternate"
COMMAND = "python3 scripts/gen_part_alternate.py"
OUT = ROOT / "tests" / "directed"
SEED = 23

SUPERCELLS = LANES // 2
SUPER_ROWS = LANES // 8
HALF = LANES // 4
POSITIONS = range(SUPERCELLS)

# Weight 0 is 1.0 and weight 1 is 0. The south-west and north-east cells of
# every super-cell take weight 0, the other two weight 1, so a density of 1
# takes one half-LSB unit off those two cells only. That is how a super-cell
# reaches an energy of 1, which is code 0 with nonzero moments.
WEIGHTS = 0x00000040
SUBTRACTED = (0, 3)


def wsel_words():
    words = [0] * WSEL_REGISTERS
    for supercell in POSITIONS:
        for corner, cell in enumerate(supercell_cells(supercell)):
            index = 0 if corner in SUBTRACTED else 1
            words[cell // 16] |= index << (2 * (cell % 16))
    return words


# COLD of the blocks: no merge, and a threshold between the cold and hot quads
NO_MERGE = 0
COLD = 100


class Alternation:
    """Crossings with their densities, written block by block."""

    def __init__(self):
        self.run = Run(NAME, SEED, module_id=2)
        self.rng = self.run.rng
        self.run.power_up()
        self.played = []

    def block(self, cold, crossings):
        self.run.configure(WEIGHTS, cold, wsel_words())
        self.run.idle(7)
        self.played.append(None)
        for codes, density in crossings:
            self.run.crossing(codes, density)
            self.played.append((codes, density, cold))

    def finish(self):
        self.run.drain()
        return self.run

    # quads of four cell codes (SW, SE, NW, NE)
    def hot(self):
        """Energy of 1,088 and more, with a random centroid."""
        quad = [self.rng.choice((0, self.rng.randint(0x10, 0x48))) for _ in range(4)]
        quad[self.rng.randrange(4)] = self.rng.randint(0x38, 0x60)
        return tuple(quad)

    def cold(self):
        """Energy above 0 and below COLD."""
        while True:
            quad = tuple(self.rng.choice((0, 0, self.rng.randint(1, 0x0C))) for _ in range(4))
            if 0 < sum(CODE_ENERGIES[code] for code in quad) < COLD:
                return quad

    def tiny(self):
        """A single code 1 in a weighted corner: energy 2, or 1 at density 1."""
        quad = [0, 0, 0, 0]
        quad[self.rng.choice(SUBTRACTED)] = 1
        return tuple(quad)


def grid(quads):
    codes = [0] * CELLS
    for supercell, quad in quads.items():
        for cell, code in zip(supercell_cells(supercell), quad):
            codes[cell] = code
    return codes


def neighbours():
    """East and north pairs as (first, second) super-cells."""
    pairs = []
    for supercell in POSITIONS:
        row, column = divmod(supercell, 4)
        if column < 3:
            pairs.append((supercell, supercell + 1))
        if row < SUPER_ROWS - 1:
            pairs.append((supercell, supercell + 4))
    return pairs


def singles(pattern):
    """Each position alone, then every position but one, each next to an
    empty crossing, so every position goes from full to empty and back."""
    crossings = []
    for position in POSITIONS:
        others = [index for index in POSITIONS if index != position]
        crossings += [
            grid({position: pattern.hot()}),
            grid({}),
            grid({index: pattern.hot() for index in others}),
            grid({position: pattern.hot()}),
            grid({index: pattern.hot() for index in others}),
            grid({}),
        ]
    return [(codes, 0) for codes in crossings]


def checkerboards(pattern):
    """Full and empty positions side by side, and each half full while the
    other is empty, so that an output lane carries a full object next to an
    empty one in consecutive cycles."""
    masks = [
        [index % 2 == 0 for index in POSITIONS],
        [index % 2 == 1 for index in POSITIONS],
        [index < HALF for index in POSITIONS],
        [index >= HALF for index in POSITIONS],
        [(index // 4 + index) % 2 == 0 for index in POSITIONS],
        [(index // 4 + index) % 2 == 1 for index in POSITIONS],
    ]
    crossings = []
    for _ in range(4):
        for full in masks:
            crossings.append(grid({index: pattern.hot() for index in POSITIONS if full[index]}))
    # one lane at a time: position i full with i + HALF empty, then the reverse
    for lane in range(HALF):
        crossings.append(grid({lane: pattern.hot()}))
        crossings.append(grid({lane + HALF: pattern.hot()}))
        crossings.append(grid({lane: pattern.hot(), lane + HALF: pattern.hot()}))
        crossings.append(grid({}))
    return [(codes, 0) for codes in crossings]


def tiny_energies(pattern):
    """Energies of 1 (code 0) and 2 (code 1) beside empty super-cells, with
    no merge. A super-cell of energy 1 has nonzero moments and no object."""
    crossings = []
    for step in range(24):
        quads = {}
        for position in POSITIONS:
            if (position + step) % 3 == 0:
                quads[position] = pattern.tiny()
            elif (position + step) % 3 == 1 and step % 4 == 0:
                quads[position] = pattern.hot()
        crossings.append((grid(quads), step % 2))
    return crossings


def merged_pairs(pattern):
    """Every east and north pair formed between hot super-cells, then its
    second super-cell alone, then an empty crossing, in which empty
    super-cells pair up with zero energy, and the pair again in between."""
    crossings = []
    for first, second in neighbours():
        def pair():
            hot = {index: pattern.hot() for index in POSITIONS if index not in (first, second)}
            return grid({**hot, first: pattern.cold(), second: pattern.cold()})

        crossings += [
            pair(),
            grid({second: pattern.hot()}),
            grid({}),
            pair(),
            grid({}),
            pair(),
            grid({first: pattern.hot()}),
            pair(),
            grid({first: pattern.hot(), second: pattern.hot()}),
        ]
    return [(codes, 0) for codes in crossings]


def shifting_pairs(pattern):
    """A row of cold super-cells whose pairs shift by one between crossings,
    so a position starts a pair in one crossing and is merged into the pair
    before it in the next."""
    crossings = []
    for row in range(SUPER_ROWS):
        base = 4 * row
        hot = {index: pattern.hot() for index in POSITIONS if index // 4 != row}
        for start in (0, 1, 0, 1, 2, 1):
            quads = dict(hot)
            for column in range(4):
                quads[base + column] = pattern.cold() if column >= start else pattern.hot()
            crossings.append((grid(quads), 0))
    return crossings


def tiny_pairs(pattern):
    """At density 1, between hot super-cells: two super-cells of energy 1
    make a pair of energy 2 (code 1), and one of energy 1 beside an empty one
    makes an empty pair. At density 0 the same cells give energy 2."""
    crossings = []
    for first, second in neighbours():
        def hot():
            return {index: pattern.hot() for index in POSITIONS if index not in (first, second)}

        crossings += [
            (grid({**hot(), first: pattern.tiny(), second: pattern.tiny()}), 1),
            (grid({**hot(), first: pattern.tiny()}), 1),
            (grid({**hot(), second: pattern.tiny()}), 0),
            (grid({**hot(), first: pattern.tiny(), second: pattern.tiny()}), 1),
            (grid({**hot(), first: pattern.tiny(), second: pattern.tiny()}), 0),
            (grid({}), 1),
        ]
    return crossings


def random_mix(pattern, count):
    """Each super-cell empty, tiny, cold or hot at random."""
    crossings = []
    for _ in range(count):
        makers = (lambda: None, lambda: None, pattern.tiny, pattern.cold, pattern.hot)
        quads = {}
        for position in POSITIONS:
            quad = pattern.rng.choice(makers)()
            if quad is not None:
                quads[position] = quad
        crossings.append((grid(quads), pattern.rng.randint(0, 1)))
    return crossings


def build():
    pattern = Alternation()
    pattern.block(NO_MERGE, singles(pattern) + checkerboards(pattern) + tiny_energies(pattern))
    pattern.block(COLD, merged_pairs(pattern) + shifting_pairs(pattern) + tiny_pairs(pattern)
                  + checkerboards(pattern))
    for cold in (NO_MERGE, 2, COLD, 400):
        pattern.block(cold, random_mix(pattern, 100))
    return pattern


def header():
    return f"// Generated by {COMMAND} at LANES {LANES}; do not edit"


def write(run, out):
    outputs = PartModel(LANES).run(run.cycles)
    masks = {}
    lines = [header()]
    for cycle, result in zip(run.cycles, outputs):
        number = masks.setdefault(mask_text(result), len(masks))
        lines.append(line_text(cycle, result, number))
    (out / f"{NAME}.hex").write_text("\n".join(lines) + "\n")
    (out / f"{NAME}_mask.hex").write_text("\n".join([header()] + list(masks)) + "\n")


def crossing_objects(layout, codes, density, cold):
    """Object words and shapes of one crossing of the planned blocks."""
    energies = [CODE_ENERGIES[code] for code in codes]
    for supercell in POSITIONS:
        for corner in SUBTRACTED:
            cell = supercell_cells(supercell)[corner]
            energies[cell] = max(energies[cell] - density, 0)
    return objects_from_energies(layout, energies, cold, 0)


def reach(pattern):
    """What the planned crossings reach, from the model's objects: each
    footprint full in one crossing and empty at its position in the next, and
    each output lane full in one cycle and empty in the next, both within a
    crossing and from one crossing to the next."""
    layout = Layout(LANES)
    across = {}
    within = set()
    between = set()
    tiny = 0
    previous = None
    for item in pattern.played:
        if item is None:
            previous = None
            continue
        objects = crossing_objects(layout, *item)
        for lane in range(HALF):
            if objects[lane][0] and not objects[lane + HALF][0]:
                within.add(lane)
            if previous is not None and previous[lane + HALF][0] and not objects[lane][0]:
                between.add(lane)
        if previous is not None:
            for position, ((word, shape), (now, _)) in enumerate(zip(previous, objects)):
                if word and not now:
                    across[position, shape] = across.get((position, shape), 0) + 1
        tiny += sum(1 for word, _ in objects if word & 0x7F == 1)
        previous = objects

    wanted = [(position, "single") for position in POSITIONS]
    wanted += [(first, "east" if second == first + 1 else "north") for first, second in neighbours()]
    missing = [key for key in wanted if not across.get(key)]
    if missing or len(within) < HALF or len(between) < HALF or not tiny:
        raise SystemExit(f"{NAME}: the crossings miss footprints {missing}, lanes {sorted(within)} "
                         f"and {sorted(between)}, with {tiny} objects of code 1")
    return (f"each of {len(wanted)} footprints full and then empty at least "
            f"{min(across[key] for key in wanted)} times, every lane full and then empty within and "
            f"between crossings, {tiny} objects of code 1")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=OUT)
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)
    pattern = build()
    text = reach(pattern)
    run = pattern.finish()
    write(run, arguments.out)
    print(f"{NAME}: {len(run.cycles)} cycles, {text}")


if __name__ == "__main__":
    main()
