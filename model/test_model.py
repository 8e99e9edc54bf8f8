"""Checks of the reference model against hand-worked examples."""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from stc_model import (  # noqa: E402
    CODE_ENERGIES, Layout, Partition, StcModel, energy_code, module_objects,
)


def object_word(module, footprint, x, y, code):
    return (module << 22) | (footprint << 17) | (x << 12) | (y << 7) | code


def partition(cold, lanes=24):
    return Partition(weights=0x40404040, cold=cold, wsel=[0] * (lanes // 8))


def test_code_energy():
    expected = {0: 0, 1: 2, 7: 14, 8: 16, 15: 30, 16: 34, 23: 62, 24: 68,
                0x1C: 100, 0x78: 278528, 127: 507904}
    for code, energy in expected.items():
        assert CODE_ENERGIES[code] == energy


def test_energy_code():
    expected = {0: 0, 1: 0, 2: 1, 3: 1, 15: 7, 16: 8, 33: 15, 34: 16, 90: 0x1A,
                507903: 126, 507904: 127, 557056: 127, 1 << 22: 127}
    for energy, code in expected.items():
        assert energy_code(energy) == code
    for code in range(128):
        assert energy_code(CODE_ENERGIES[code]) == code


def test_merge_row_takes_each_supercell_once():
    # row 40, 50, 30, 20 with a threshold of 100 gives two pairs, 140 in all
    cells = [0] * 48
    cells[0], cells[9] = 0x0F, 0x05
    cells[2], cells[3] = 0x0F, 0x0A
    cells[12] = 0x0F
    cells[7] = 0x0A
    objects = module_objects(Layout(24), partition(100), 0, cells, 0)
    assert objects[0] == object_word(0, 1, 11, 0, 0x1A)
    assert objects[2] == object_word(0, 7, 9, 4, 0x14)
    assert objects[1] == 0 and objects[3] == 0
    assert all(item == 0 for item in objects[4:])


def test_north_pair_beside_hot_neighbours():
    # 3 and 7 cold, 2 and 6 hot
    cells = [0] * 48
    cells[4] = 0x2C
    cells[20] = 0x2C
    cells[7] = 0x0A
    cells[30] = 0x0F
    objects = module_objects(Layout(24), partition(100), 2, cells, 0)
    assert objects[2] == object_word(2, 6, 0, 0, 0x2C)
    assert objects[6] == object_word(2, 17, 0, 0, 0x2C)
    assert objects[3] == object_word(2, 10, 3, 14, 0x14)
    assert objects[7] == 0


def test_footprint_codes():
    layout = Layout(24)
    expected = {}
    for supercell in range(12):
        if supercell < 3:
            expected[supercell] = (3 * supercell, 3 * supercell + 1, 3 * supercell + 2)
        elif 4 <= supercell < 7:
            expected[supercell] = (3 * supercell - 1, 3 * supercell, 3 * supercell + 1)
        elif 8 <= supercell < 11:
            expected[supercell] = (22 + 2 * (supercell - 8), 23 + 2 * (supercell - 8), None)
    expected[3] = (9, None, 10)
    expected[7] = (20, None, 21)
    expected[11] = (28, None, None)
    for supercell, codes in expected.items():
        for kind, code in zip(("single", "east", "north"), codes):
            assert layout.footprint.get((supercell, kind)) == code

    small = Layout(16)
    assert [small.footprint.get((4, kind)) for kind in ("single", "east", "north")] == [11, 12, None]
    assert small.footprint[7, "single"] == 17 and len(small.footprint) == 18


def idle(lanes=24):
    return [[0] * lanes for _ in range(4)]


def test_density_counts_beats_up_to_nine_cycles_before():
    # every beat of module 0 raises 12 estimates by 4, that is the density by 1
    model = StcModel(24)
    model.write(0x0010, 4)
    model.write(0x0004, 1)
    stream = []
    for cycle in range(24):
        cells = idle()
        if cycle >= 8:
            cells[0] = [0x20] * 24
        stream.append((1 if cycle == 0 else 0, cells))
    model.run(stream)
    densities = {crossing.start: crossing.densities[0] for crossing in model.crossings}
    assert densities[16] == 0
    assert densities[18] == 2
    assert densities[20] == 4
    assert model.sums[0][0] == 4 * 48


def test_phase_move_blanks_and_restarts():
    model = StcModel(24)
    stream = []
    for cycle in range(80):
        cells = idle()
        cells[1][0] = 0x30
        stream.append((1 if cycle in (0, 41) else 0, cells))
    outputs = model.run(stream)
    firsts = [cycle for cycle, output in enumerate(outputs) if output[1]]
    assert firsts[0] == 18 and 44 in firsts and 46 not in firsts
    assert all(outputs[cycle] == (0, 0, 0) for cycle in range(45, 59))
    assert firsts[firsts.index(44) + 1] == 59
    assert outputs[59][0] & 0xFFFFFF == object_word(1, 0, 0, 0, 0x30)


def test_sixteen_lanes():
    model = StcModel(16)
    stream = []
    for cycle in range(40):
        cells = idle(16)
        if cycle % 2 == 0:
            cells[3][15] = 0x40
        stream.append((1 if cycle == 1 else 0, cells))
    outputs = model.run(stream)
    assert outputs[19][1] == 1
    # lane 15 of beat 1 is cell 31, the north-east cell of super-cell 7
    assert outputs[19][0] == object_word(3, 17, 8, 8, 0x40)
    assert model.read(0x0000) == 0x53540110
