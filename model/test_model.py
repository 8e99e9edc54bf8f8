"""Checks of the reference model against hand-worked examples."""

import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

from gen_cases import input_line  # noqa: E402
from stc_model import (  # noqa: E402
    CODE_ENERGIES, Layout, Partition, StcModel, energy_code, module_objects, next_phase_lost,
    next_trunc_count,
)

BOTH = pytest.mark.parametrize("lanes", (16, 24))


def object_word(module, footprint, x, y, code):
    return (module << 22) | (footprint << 17) | (x << 12) | (y << 7) | code


def partition(cold, lanes=16):
    return Partition(weights=0x40404040, cold=cold, wsel=[0] * (lanes // 8))


def idle(lanes=16):
    return [[0] * lanes for _ in range(4)]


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


def test_footprint_codes():
    small = Layout(16)
    expected = {
        0: (0, 1, 2), 1: (3, 4, 5), 2: (6, 7, 8), 3: (9, None, 10),
        4: (11, 12, None), 5: (13, 14, None), 6: (15, 16, None), 7: (17, None, None),
    }
    for supercell, codes in expected.items():
        for kind, code in zip(("single", "east", "north"), codes):
            assert small.footprint.get((supercell, kind)) == code
    assert len(small.footprint) == 18

    large = Layout(24)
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
            assert large.footprint.get((supercell, kind)) == code
    assert len(large.footprint) == 29


@BOTH
def test_merge_row_takes_each_supercell_once(lanes):
    # row 40, 50, 30, 20 with a threshold of 100 gives two pairs, 140 in all
    cells = [0] * (2 * lanes)
    cells[0], cells[9] = 0x0F, 0x05
    cells[2], cells[3] = 0x0F, 0x0A
    cells[12] = 0x0F
    cells[7] = 0x0A
    objects = module_objects(Layout(lanes), partition(100, lanes), 0, cells, 0)
    assert objects[0] == object_word(0, 1, 11, 0, 0x1A)
    assert objects[2] == object_word(0, 7, 9, 4, 0x14)
    assert objects[1] == 0 and objects[3] == 0
    assert all(item == 0 for item in objects[4:])


def test_merge_row_in_top_row():
    # the same row as super-cells 4 to 7, which have no north neighbour
    cells = [0] * 32
    cells[16], cells[25] = 0x0F, 0x05
    cells[18], cells[19] = 0x0F, 0x0A
    cells[28] = 0x0F
    cells[23] = 0x0A
    objects = module_objects(Layout(16), partition(100), 1, cells, 0)
    assert objects[4] == object_word(1, 12, 11, 0, 0x1A)
    assert objects[6] == object_word(1, 16, 9, 4, 0x14)
    assert objects[5] == 0 and objects[7] == 0
    assert all(item == 0 for item in objects[:4])


@BOTH
def test_north_pair_beside_hot_neighbours(lanes):
    # 3 and 7 cold, 2 and 6 hot
    cells = [0] * (2 * lanes)
    cells[4] = 0x2C
    cells[20] = 0x2C
    cells[7] = 0x0A
    cells[30] = 0x0F
    objects = module_objects(Layout(lanes), partition(100, lanes), 2, cells, 0)
    single_six = {16: 15, 24: 17}[lanes]
    assert objects[2] == object_word(2, 6, 0, 0, 0x2C)
    assert objects[6] == object_word(2, single_six, 0, 0, 0x2C)
    assert objects[3] == object_word(2, 10, 3, 14, 0x14)
    assert objects[7] == 0


def test_north_pairs_across_the_middle_row():
    # 0 goes north into the middle row beside a hot 1, and 6 goes north into
    # the top row beside a hot 7, each with 20 below and 30 in the NE cell above
    cells = [0] * 48
    cells[0], cells[25] = 0x0A, 0x0F
    cells[2] = 0x2C
    cells[20], cells[45] = 0x0A, 0x0F
    cells[18] = 0x2C
    cells[22] = 0x2C
    objects = module_objects(Layout(24), partition(100, 24), 0, cells, 0)
    assert objects == [object_word(0, 2, 4, 14, 0x14), object_word(0, 3, 0, 0, 0x2C), 0, 0,
                       0, object_word(0, 14, 0, 0, 0x2C), object_word(0, 19, 4, 14, 0x14),
                       object_word(0, 20, 0, 0, 0x2C), 0, 0, 0, 0]


def test_whole_cells_of_empty_edges():
    # an empty super-cell 4 and an east-only super-cell 5 give a pair at x = 24
    cells = [0] * 32
    cells[9] = 0x2C
    cells[19], cells[27] = 0x0A, 0x05
    objects = module_objects(Layout(16), partition(100), 0, cells, 0)
    assert objects[0] == object_word(0, 0, 8, 8, 0x2C)
    assert objects[4] == object_word(0, 12, 24, 2, 0x0F)
    assert objects[5] == 0

    # two half-LSB units in the pair's first super-cell take it below 24
    cells[16] = 0x01
    objects = module_objects(Layout(16), partition(100), 0, cells, 0)
    assert objects[4] == object_word(0, 12, 22, 2, 0x0F)

def test_weight_index_of_upper_cells():
    # WSEL1 bits 11:10 give cell 21 weight 2, which takes its 100 away
    layout = Layout(16)
    cells = [0] * 32
    cells[20] = 0x1C
    cells[21] = 0x1C
    weights = Partition(weights=0x00800000, cold=0, wsel=[0, 2 << 10])
    objects = module_objects(layout, weights, 0, cells, 50)
    assert objects[6] == object_word(0, 15, 0, 0, 0x1C)


@BOTH
def test_density_counts_beats_up_to_nine_cycles_before(lanes):
    # every beat of module 0 raises LANES / 2 estimates by 4, that is the density by 1
    model = StcModel(lanes)
    model.write(0x0010, 4)
    model.write(0x0004, 1)
    stream = []
    for cycle in range(24):
        cells = idle(lanes)
        if cycle >= 8:
            cells[0] = [0x20] * lanes
        stream.append((1 if cycle == 0 else 0, cells))
    model.run(stream)
    densities = {crossing.start: crossing.densities[0] for crossing in model.crossings}
    assert densities[16] == 0
    assert densities[18] == 2
    assert densities[20] == 4
    assert model.sums[0][0] == 4 * 2 * lanes


@BOTH
def test_density_clamps_a_loaded_sum(lanes):
    # sums written over AHB can exceed what the estimates add up to
    divisor = 2 * lanes
    model = StcModel(lanes)
    for module, total in enumerate((0xFFFFFF, divisor * 65536, divisor * 65536 - 1, divisor * 300 + 7)):
        model.write(0x0100 + 4 * 16 * module, total)
    assert model.densities(0) == (65535, 65535, 65535, 300)


def test_class_visits_every_cell_in_eight_crossings():
    model = StcModel(16)
    model.write(0x0004, 1)
    stream = []
    for cycle in range(24):
        cells = [[1] * 16 for _ in range(4)]
        stream.append((1 if cycle == 0 else 0, cells))
    seven = StcModel(16)
    seven.write(0x0004, 1)
    seven.run(stream[:22])
    untouched = [(module, cell) for module in range(4) for cell in range(32)
                 if seven.table[0][module][cell] == 0]
    assert untouched == [(3, cell) for cell in list(range(8, 16)) + list(range(24, 32))]

    model.run(stream)
    assert all(model.table[0][module] == [1] * 32 for module in range(4))
    assert model.sums == [[32] + [0] * 15 for _ in range(4)]
    assert model.pointers[0] == 0


@BOTH
def test_table_word_holds_two_lanes(lanes):
    # memory LANES / 4 - 1, class 5, module 1, lane half 1, beat 1
    model = StcModel(lanes)
    memory = lanes // 4 - 1
    address = 0x8000 + 0x400 * memory + 4 * ((5 << 4) | (3 << 1) | 1)
    model.write(address, 0x1234ABCD)
    cell = {16: 30, 24: 46}[lanes]
    written = [(bunch_class, module, index)
               for bunch_class in range(16) for module in range(4)
               for index, value in enumerate(model.table[bunch_class][module]) if value]
    assert written == [(5, 1, cell), (5, 1, cell + 1)]
    assert model.table[5][1][cell] == 0xABCD and model.table[5][1][cell + 1] == 0x1234
    assert model.read(address) == 0x1234ABCD
    with pytest.raises(ValueError):
        model.read(0x8000 + 0x400 * (lanes // 4))
    with pytest.raises(ValueError):
        model.read(0x0080 + 4 * (2 + lanes // 8))


@BOTH
def test_phase_move_blanks_and_restarts(lanes):
    model = StcModel(lanes)
    stream = []
    for cycle in range(80):
        cells = idle(lanes)
        cells[1][0] = 0x30
        stream.append((1 if cycle in (0, 41) else 0, cells))
    outputs = model.run(stream)
    firsts = [cycle for cycle, output in enumerate(outputs) if output[1]]
    assert firsts[0] == 19 and 45 in firsts and 47 not in firsts
    assert all(outputs[cycle] == (0, 0, 0) for cycle in range(46, 60))
    assert firsts[firsts.index(45) + 1] == 60
    assert outputs[60][0] & 0xFFFFFF == object_word(1, 0, 0, 0, 0x30)


def test_ninth_object_sets_trunc():
    # eight hot super-cells in module 0 and one more in module 1
    model = StcModel(16)
    stream = []
    for cycle in range(21):
        cells = idle()
        if cycle in (8, 9):
            cells[0] = [0x10] * 16
            cells[1][0] = 0x10 if cycle == 8 else 0
        stream.append((1 if cycle == 0 else 0, cells))
    outputs = model.run(stream)
    slots = [object_word(0, code, 4, 4, 0x20) for code in (0, 3, 6, 9, 11, 13, 15, 17)]
    first = sum(item << (24 * index) for index, item in enumerate(slots[:4]))
    second = sum(item << (24 * index) for index, item in enumerate(slots[4:]))
    assert outputs[19] == (first, 1, 1)
    assert outputs[20] == (second, 0, 1)


@BOTH
def test_last_cell_and_id(lanes):
    model = StcModel(lanes)
    stream = []
    for cycle in range(40):
        cells = idle(lanes)
        if cycle % 2 == 0:
            cells[3][lanes - 1] = 0x40
        stream.append((1 if cycle == 1 else 0, cells))
    outputs = model.run(stream)
    assert outputs[20][1] == 1
    # the last lane of beat 1 is the north-east cell of the last super-cell
    last_code = {16: 17, 24: 28}[lanes]
    assert outputs[20][0] == object_word(3, last_code, 8, 8, 0x40)
    assert model.read(0x0000) == {16: 0x53540310, 24: 0x53540318}[lanes]


@BOTH
def test_input_line_follows_lanes(lanes):
    cells = idle(lanes)
    cells[0][0] = 0x01
    cells[1][0] = 0x02
    cells[3][lanes - 1] = 0x7F
    line = input_line(lanes, 1, cells)
    assert len(line) == {16: 113, 24: 169}[lanes]
    value = int(line, 16)
    assert value >> (28 * lanes) == 1
    assert value & 0x7F == 0x01
    assert (value >> (7 * lanes)) & 0x7F == 0x02
    assert (value >> (28 * lanes - 7)) & 0x7F == 0x7F


# TRUNC_COUNT (version 2)

def truncating_stream(crossings, lanes=16, length=None):
    """A BCR in cycle 0, then crossings of nine hot super-cells each from cycle 8."""
    length = length or 8 + 2 * crossings + 12
    stream = []
    for cycle in range(length):
        cells = idle(lanes)
        if 8 <= cycle < 8 + 2 * crossings:
            cells[0] = [0x10] * lanes
            cells[1][0] = 0x10
        stream.append((1 if cycle == 0 else 0, cells))
    return stream


def test_trunc_count_counts_each_frame_once():
    # three truncated frames, with slot_first in cycles 19, 21 and 23
    model = StcModel(16)
    outputs = model.run(truncating_stream(3))
    assert [cycle for cycle, output in enumerate(outputs) if output[1] and output[2]] == [19, 21, 23]
    assert model.read(0x0014) == 3
    assert model.read(0x0008) & 8


def test_trunc_count_ignores_frames_without_trunc():
    # eight objects fill the slots without truncation
    model = StcModel(16)
    stream = []
    for cycle in range(30):
        cells = idle()
        if cycle in (8, 9):
            cells[0] = [0x10] * 16
        stream.append((1 if cycle == 0 else 0, cells))
    outputs = model.run(stream)
    assert outputs[19][1] == 1 and outputs[19][2] == 0
    assert model.read(0x0014) == 0


def test_trunc_count_holds_at_65535():
    assert [next_trunc_count(count, True, False) for count in (0, 65533, 65534, 65535)] == \
        [1, 65534, 65535, 65535]
    assert next_trunc_count(65535, False, False) == 65535

    # a count two frames short of the limit takes four more frames
    model = StcModel(16)
    model.trunc_count = 65533
    model.run(truncating_stream(4))
    assert model.read(0x0014) == 0xFFFF


def test_trunc_count_write_clears_with_any_data():
    for data in (0, 1, 0xFFFF, 0xFFFFFFFF, 0x5A5A0000):
        model = StcModel(16)
        model.trunc_count = 1234
        model.write(0x0014, data)
        assert model.read(0x0014) == 0


def test_trunc_count_frame_wins_over_clear():
    assert next_trunc_count(40, True, True) == 1
    assert next_trunc_count(40, False, True) == 0
    assert next_trunc_count(65535, True, True) == 1

    # frames are counted at edges 20, 22 and 24
    counts = {}
    for edge in range(18, 27):
        model = StcModel(16)
        model.run(truncating_stream(3), clears=[edge])
        counts[edge] = model.read(0x0014)
    assert counts == {18: 3, 19: 3, 20: 3, 21: 2, 22: 2, 23: 1, 24: 1, 25: 0, 26: 0}


def test_trunc_count_clear_after_the_stream():
    model = StcModel(16)
    model.run(truncating_stream(3), clears=[60])
    assert model.read(0x0014) == 0


def test_trunc_count_of_a_frame_cut_by_a_phase_move():
    # a BCR that moves the phase in cycle 15 blanks cycles 20 to 33, so the
    # frame of cycle 19 shows only its first cycle and still counts
    model = StcModel(16)
    stream = truncating_stream(2, length=60)
    stream[15] = (1, stream[15][1])
    outputs = model.run(stream)
    assert outputs[19][1:] == (1, 1) and outputs[20] == (0, 0, 0)
    assert [cycle for cycle, output in enumerate(outputs) if output[1]][:2] == [19, 34]
    assert model.read(0x0014) == 1


def test_core_reset_clears_trunc_count():
    model = StcModel(16)
    model.run(truncating_stream(5))
    assert model.read(0x0014) == 5
    model.core_reset()
    assert model.read(0x0014) == 0
    assert model.read(0x0008) == 0x5
    model.run(truncating_stream(2))
    assert model.read(0x0014) == 2


@BOTH
def test_versions(lanes):
    assert StcModel(lanes).read(0x0000) == {16: 0x53540310, 24: 0x53540318}[lanes]
    assert StcModel(lanes, version=2).read(0x0000) == {16: 0x53540210, 24: 0x53540218}[lanes]
    old = StcModel(lanes, version=1)
    assert old.read(0x0000) == {16: 0x53540110, 24: 0x53540118}[lanes]
    with pytest.raises(ValueError):
        old.read(0x0014)
    with pytest.raises(ValueError):
        old.write(0x0014, 0)
    old.run(truncating_stream(2, lanes))
    assert old.trunc_count == 0 and old.trunc_seen


# PHASE_LOST (version 3)

def bcr_stream(bcrs, length=80, lanes=16):
    return [(1 if cycle in bcrs else 0, idle(lanes)) for cycle in range(length)]


@BOTH
def test_phase_lost_not_set_by_the_first_bcr(lanes):
    model = StcModel(lanes)
    model.run(bcr_stream({3}, lanes=lanes))
    assert model.read(0x0008) == 0x7


def test_phase_lost_not_set_by_in_phase_bcrs():
    # 10, 20 and 36 cycles after the first: all in phase
    model = StcModel(16)
    model.run(bcr_stream({4, 14, 24, 40}))
    assert model.moves == [4]
    assert model.read(0x0008) == 0x7


@BOTH
def test_phase_lost_set_by_a_phase_move(lanes):
    model = StcModel(lanes)
    model.run(bcr_stream({4, 13}, lanes=lanes))
    assert model.moves == [4, 13]
    assert model.read(0x0008) == 0x17


def test_phase_lost_write_one_clears_and_zero_keeps():
    model = StcModel(16)
    model.run(bcr_stream({4, 13}))
    for data in (0, 0x8, 0xFFFFFFEF):
        model.write(0x0008, data)
        assert model.read(0x0008) & 0x10
    model.write(0x0008, 0x10)
    assert model.read(0x0008) == 0x7


def test_phase_lost_move_wins_over_clear():
    assert next_phase_lost(False, True, True)
    assert next_phase_lost(True, True, True)
    assert not next_phase_lost(True, False, True)
    assert next_phase_lost(True, False, False)
    assert not next_phase_lost(False, False, False)

    # the BCR at the pins in cycle 13 sets the bit at edge 16
    lost = {}
    for edge in range(13, 20):
        model = StcModel(16)
        model.run(bcr_stream({4, 13}), phase_clears=[edge])
        lost[edge] = bool(model.read(0x0008) & 0x10)
    assert lost == {13: True, 14: True, 15: True, 16: True, 17: False, 18: False, 19: False}


def test_phase_lost_sets_again_after_a_clear():
    # moves in cycles 4, 13 and 22, cleared at edge 18 between the two sets
    model = StcModel(16)
    model.run(bcr_stream({4, 13, 22}), phase_clears=[18])
    assert model.read(0x0008) & 0x10
    model = StcModel(16)
    model.run(bcr_stream({4, 13, 22}), phase_clears=[18, 40])
    assert not model.read(0x0008) & 0x10


def test_core_reset_clears_phase_lost():
    model = StcModel(16)
    model.run(bcr_stream({4, 13}))
    assert model.read(0x0008) & 0x10
    model.core_reset()
    assert model.read(0x0008) == 0x5
    model.run(bcr_stream({7}))
    assert model.read(0x0008) == 0x7


def test_version_2_has_no_phase_lost():
    model = StcModel(16, version=2)
    model.run(bcr_stream({4, 13}))
    assert model.read(0x0008) == 0x7
    model.write(0x0008, 0x10)
    assert model.read(0x0008) == 0x7
