"""Checks of the partition's cycle model against worked examples."""

import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

from stc_model import CODE_ENERGIES, Layout, Partition, module_objects  # noqa: E402
from stc_part_model import LONGEST_CHAIN, Cycle, PartModel, objects_from_energies  # noqa: E402

LANES = 16
ALL_OBJECTS = (1 << 96) - 1


def object_word(module, footprint, x, y, code):
    return (module << 22) | (footprint << 17) | (x << 12) | (y << 7) | code


def objects_of(output):
    return [(output.obj_data >> (24 * index)) & 0xFFFFFF for index in range(4)]


def row(codes=None):
    return list(codes) if codes is not None else [0] * LANES


def configured(weights=0, cold=0, wsel=(0, 0)):
    """Reset in cycle 0 and the four registers written in cycles 1 to 4."""
    cycles = [Cycle(cells=row(), core_rst_n=0)]
    for register, data in enumerate((weights, cold) + tuple(wsel)):
        cycles.append(Cycle(cells=row(), beat=len(cycles) % 2, cfg_write=1, cfg_addr=register,
                            cfg_wdata=data))
    return cycles


def test_regular_crossing_matches_the_objects():
    # beat 0 in even cycles: the crossing of cycles T and T + 1 comes out in
    # cycles T + 7 and T + 8, with the density of cycle T - 1
    rng = random.Random(3)
    weights, cold, wsel = 0x60A08040, 150, [rng.getrandbits(32), rng.getrandbits(32)]
    cycles = configured(weights, cold, wsel)
    while len(cycles) < 60:
        cycles.append(Cycle(cells=[rng.randint(0, 60) for _ in range(LANES)], beat=len(cycles) % 2,
                            density=rng.randint(0, 40)))
    outputs = PartModel(LANES).run(cycles)
    partition = Partition(weights=weights, cold=cold, wsel=wsel)
    for start in range(10, 50, 2):
        codes = cycles[start].cells + cycles[start + 1].cells
        expected = module_objects(Layout(LANES), partition, 0, codes, cycles[start - 1].density)
        assert outputs[start + 7].obj_unknown == 0 and outputs[start + 8].obj_unknown == 0
        assert objects_of(outputs[start + 7]) + objects_of(outputs[start + 8]) == expected


def test_merge_row_takes_each_supercell_once():
    # a row of 40, 50, 30, 20 with COLD at 100 gives two pairs, 140 in all
    energies = [0] * 32
    energies[0], energies[9] = 30, 10
    energies[2], energies[3] = 30, 20
    energies[12] = 30
    energies[7] = 20
    objects = [word for word, _ in objects_from_energies(Layout(LANES), energies, 100, 2)]
    assert objects[0] == object_word(2, 1, 11, 0, 0x1A)
    assert objects[2] == object_word(2, 7, 9, 4, 0x14)
    assert objects[1] == 0 and objects[3] == 0


def test_saturated_pair_and_centroid_edges():
    layout = Layout(LANES)
    # four cells at code 127 in one super-cell saturate to 127 with centroid 4
    energies = [0] * 32
    for cell in layout.supercell_cells(0):
        energies[cell] = CODE_ENERGIES[127]
    objects = objects_from_energies(layout, energies, 0, 0)
    assert objects[0] == (object_word(0, 0, 4, 4, 127), "single")
    # a north pair with all its energy in the north row of its upper half,
    # beside a hot super-cell 2 that keeps 3 from pairing east
    energies = [0] * 32
    north_west, north_east = layout.supercell_cells(7)[2:]
    energies[north_west] = energies[north_east] = 136
    energies[layout.supercell_cells(2)[0]] = 2000
    objects = objects_from_energies(layout, energies, 1000, 1)
    assert objects[3] == (object_word(1, 10, 4, 24, 0x28), "north")
    assert objects[7] == (0, None)


def test_beat_one_repeated():
    # beats 0, 1, 1, 0 in cycles T to T + 3 with T = 20
    cycles = configured(weights=0x40404040)
    while len(cycles) < 20:
        cycles.append(Cycle(cells=row(), beat=len(cycles) % 2))
    first, second, third = row([0x20] * LANES), row([0x28] * LANES), row([0x30] * LANES)
    cycles[19].density = 64
    cycles += [Cycle(cells=first, beat=0), Cycle(cells=second, beat=1, density=128),
               Cycle(cells=third, beat=1), Cycle(cells=row(), beat=0)]
    while len(cycles) < 40:
        cycles.append(Cycle(cells=row(), beat=(len(cycles) + 1) % 2))
    outputs = PartModel(LANES).run(cycles)

    # rows T and T + 1 lose 64 from each cell, row T + 2 loses 128
    low = [max(CODE_ENERGIES[code] - 64, 0) for code in first + second]
    high = [max(CODE_ENERGIES[code] - 64, 0) for code in first] + \
           [max(CODE_ENERGIES[code] - 128, 0) for code in third]
    layout = Layout(LANES)
    early = [word for word, _ in objects_from_energies(layout, low, 0, 0)]
    late = [word for word, _ in objects_from_energies(layout, high, 0, 0)]
    assert objects_of(outputs[27]) == early[:4]
    assert objects_of(outputs[28]) + objects_of(outputs[29]) == late
    assert early[4:] != late[4:]


def test_beat_zero_repeated():
    # beats 1, 0, 0, 1 in cycles T - 1 to T + 2 with T = 21, WSEL0 giving
    # weight 1 and WSEL1 weight 0 to every cell
    cycles = configured(weights=0x00004000, wsel=(0x55555555, 0))
    while len(cycles) < 20:
        cycles.append(Cycle(cells=row(), beat=len(cycles) % 2))
    single = row([0x18] * LANES)
    cycles += [Cycle(cells=row(), beat=1, density=64), Cycle(cells=single, beat=0),
               Cycle(cells=row([0x20] * LANES), beat=0), Cycle(cells=row([0x28] * LANES), beat=1)]
    while len(cycles) < 40:
        cycles.append(Cycle(cells=row(), beat=len(cycles) % 2))
    outputs = PartModel(LANES).run(cycles)

    # cycle T + 7 shows the upper half of a crossing whose cells 16 to 31
    # are row T, where the weight indices of cells 0 to 15 take 64 away
    assert objects_of(outputs[28]) == [object_word(0, code, 4, 4, 0x08) for code in (11, 13, 15, 17)]
    energies = [CODE_ENERGIES[0x20] - 64] * LANES + [CODE_ENERGIES[0x28]] * LANES
    expected = [word for word, _ in objects_from_energies(Layout(LANES), energies, 0, 0)]
    assert objects_of(outputs[29]) + objects_of(outputs[30]) == expected


def test_power_up_example():
    # reset in cycles 0 to 3 and beat 0 in every even cycle: obj_data is
    # known from cycle 13
    cycles = [Cycle(cells=row([0x10] * LANES), beat=cycle % 2, core_rst_n=int(cycle > 3), density=5)
              for cycle in range(30)]
    outputs = PartModel(LANES).run(cycles)
    known = [cycle for cycle, output in enumerate(outputs) if output.obj_unknown == 0]
    assert known[0] == 13 and known == list(range(13, 30))
    assert outputs[12].obj_unknown == ALL_OBJECTS
    assert [output.tap_unknown == 0 for output in outputs[:3]] == [False, False, True]


def test_tap_cells_two_cycles_later():
    cycles = [Cycle(cells=list(range(cycle, cycle + LANES)), tap_sel=cycle % 2, core_rst_n=0)
              for cycle in range(6)]
    outputs = PartModel(LANES).run(cycles)
    for cycle in range(2, 6):
        half = (cycle - 2) % 2
        lanes = cycles[cycle - 2].cells[8 * half:8 * half + 8]
        assert outputs[cycle].tap_cells == sum(code << (7 * index) for index, code in enumerate(lanes))


def test_configuration_read():
    cycles = [Cycle(cells=row(), cfg_addr=1),
              Cycle(cells=row(), cfg_addr=9),
              Cycle(cells=row(), cfg_write=1, cfg_addr=1, cfg_wdata=0xFFFFFFFF),
              Cycle(cells=row(), cfg_write=1, cfg_addr=1, cfg_wdata=0x12345678),
              Cycle(cells=row(), cfg_addr=1, core_rst_n=0, cfg_write=1, cfg_wdata=0xFF),
              Cycle(cells=row(), cfg_addr=0),
              Cycle(cells=row(), cfg_addr=1)]
    outputs = PartModel(LANES).run(cycles)
    rdata = [None if output.cfg_unknown else output.cfg_rdata for output in outputs]
    # unknown until loaded, outside the map 0 from cycle 1, a write not seen
    # in the next cycle, COLD cut to 21 bits, and a write in reset lost
    assert rdata == [None, None, 0, None, 0x1FFFFF, 0x145678, 0]


def test_reset_gives_upper_objects_lower_codes():
    # crossing of cycles 20 and 21 with a hot upper row, reset in cycle 24:
    # cycle 28 shows the upper half with the codes of positions 0 to 3
    cycles = configured(cold=500)
    while len(cycles) < 20:
        cycles.append(Cycle(cells=row(), beat=len(cycles) % 2))
    upper = row([0x30, 0, 0x30, 0] + [0x08, 0, 0x08, 0] + [0] * 8)
    cycles += [Cycle(cells=row(), beat=0), Cycle(cells=upper, beat=1), Cycle(cells=row(), beat=0),
               Cycle(cells=row(), beat=1), Cycle(cells=row(), beat=0, core_rst_n=0)]
    while len(cycles) < 32:
        cycles.append(Cycle(cells=row(), beat=len(cycles) % 2))
    outputs = PartModel(LANES).run(cycles)
    assert objects_of(outputs[27]) == [0] * 4
    assert objects_of(outputs[28]) == [object_word(0, 0, 0, 0, 0x30), object_word(0, 3, 0, 0, 0x30),
                                       object_word(0, 7, 8, 0, 0x0F), 0]


def test_test_mode_loads_every_edge():
    # every register takes cfg_wdata of the cycle before, cut to its width
    cycles = configured()
    for data in (0xFFFFFFFF, 0x00ABCDEF, 0x0000FFFF):
        cycles.append(Cycle(cells=row(), test_mode=1, cfg_wdata=data, cfg_addr=1))
    cycles.append(Cycle(cells=row(), test_mode=1, cfg_wdata=0, cfg_addr=2))
    outputs = PartModel(LANES).run(cycles)
    # cycle 5 carries 0xFFFFFFFF, read of COLD in cycle 6 shows it in cycle 7
    assert outputs[7].cfg_rdata == 0x1FFFFF
    assert outputs[8].cfg_rdata == 0x0BCDEF

    # the crossing formed in cycle t has rows t - 1 and t, whatever the beats
    cycles = configured()
    while len(cycles) < 12:
        cycles.append(Cycle(cells=row(), beat=len(cycles) % 2))
    codes = [row([0x10 + cycle] * LANES) for cycle in range(14)]
    for cycle in range(14):
        cycles.append(Cycle(cells=codes[cycle], beat=1, test_mode=1, cfg_wdata=0))
    outputs = PartModel(LANES).run(cycles)
    for cycle in range(13, 18):
        energies = [CODE_ENERGIES[code] for code in codes[cycle - 13] + codes[cycle - 12]]
        expected = [word for word, _ in objects_from_energies(Layout(LANES), energies, 0, 0)]
        assert objects_of(outputs[cycle + 6]) == expected[:4]


def shifted(length, data=0, test_mode=0):
    """COLD written, then a shift of the given length and a read of COLD."""
    cycles = configured(weights=0x40404040, cold=500, wsel=(0x55555555, 0x55555555))
    cycles += [Cycle(cells=row([0x20] * LANES), beat=len(cycles) % 2, scan_en=1, cfg_wdata=data,
                     test_mode=test_mode) for _ in range(length)]
    while len(cycles) < length + 40:
        cycles.append(Cycle(cells=row([0x20] * LANES), beat=len(cycles) % 2, density=64, cfg_addr=1))
    return cycles, PartModel(LANES).run(cycles)


def test_shift_of_zeros_clears_every_register():
    # cycle 5 + LONGEST_CHAIN is the first with scan_en at 0, and reads COLD
    first = 5 + LONGEST_CHAIN
    cycles, outputs = shifted(LONGEST_CHAIN)
    assert [outputs[cycle].cfg_unknown for cycle in range(first, first + 3)] == [0xFFFFFFFF, 0, 0]
    assert outputs[first + 1].cfg_rdata == 0
    assert outputs[first + 2].tap_unknown == 0 and outputs[first + 1].tap_unknown != 0

    # The first crossing after it has beat 0 in cycle first + 1, and the
    # products loaded from the beat 1 of cycle first. With COLD and WEIGHTS
    # at 0 its objects carry the whole energy.
    known = [cycle for cycle in range(first - 1, len(cycles)) if outputs[cycle].obj_unknown == 0]
    assert known[0] == first + 8 and known == list(range(first + 8, len(cycles)))
    energies = [CODE_ENERGIES[0x20]] * (2 * LANES)
    expected = [word for word, _ in objects_from_energies(Layout(LANES), energies, 0, 0)]
    assert objects_of(outputs[first + 8]) + objects_of(outputs[first + 9]) == expected


@pytest.mark.parametrize("length, data, test_mode", [(LONGEST_CHAIN - 1, 0, 0), (LONGEST_CHAIN + 5, 1, 0),
                                                     (LONGEST_CHAIN + 5, 0x100000, 1), (3, 0, 1)])
def test_other_shifts_leave_the_registers_unknown(length, data, test_mode):
    # too short, or data that the RTL would load and the chains would not
    cycles, outputs = shifted(length, data, test_mode)
    first = 5 + length
    assert all(outputs[cycle].cfg_unknown == 0xFFFFFFFF for cycle in range(first, len(cycles)))
    assert all(outputs[cycle].obj_unknown for cycle in range(first, len(cycles)))


@pytest.mark.parametrize("seed", range(20))
def test_objects_agree_with_the_top_model(seed):
    rng = random.Random(seed)
    layout = Layout(LANES)
    partition = Partition(weights=rng.getrandbits(32), cold=rng.choice((0, 100, 2000, 1 << 20)),
                          wsel=[rng.getrandbits(32), rng.getrandbits(32)])
    codes = [rng.randint(0, 127) if rng.random() < 0.5 else 0 for _ in range(32)]
    density = rng.randint(0, 0xFFFF) if seed % 2 else rng.randint(0, 100)
    energies = [max(CODE_ENERGIES[code] - density * partition.weight(partition.weight_index(cell)) // 64, 0)
                for cell, code in enumerate(codes)]
    ours = [word for word, _ in objects_from_energies(layout, energies, partition.cold, 3)]
    assert ours == module_objects(layout, partition, 3, codes, density)
