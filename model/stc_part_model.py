"""Cycle model of stc_part at its ports, with the output bits that are unknown in each cycle."""

from dataclasses import dataclass

from stc_model import CODE_ENERGIES, Layout, energy_code

OBJECT_BITS = 24
CFG_ALL = 0xFFFFFFFF
REGISTER_WEIGHTS = 0
REGISTER_COLD = 1
REGISTER_WSEL = 2
COLD_MASK = (1 << 21) - 1
WEIGHT_COUNT = 4

# Flops on the longer of the partition's two scan chains (Design plan, "Scan")
LONGEST_CHAIN = 1698


@dataclass
class Cycle:
    """Inputs of one cycle. Cycle 0 is the first one driven."""
    cells: list
    beat: int = 0
    tap_sel: int = 0
    density: int = 0
    module_id: int = 0
    cfg_write: int = 0
    cfg_addr: int = 0
    cfg_wdata: int = 0
    core_rst_n: int = 1
    test_mode: int = 0
    scan_en: int = 0


@dataclass
class Outputs:
    """Outputs of one cycle, with a mask of the unknown bits of each."""
    obj_data: int = 0
    tap_cells: int = 0
    cfg_rdata: int = 0
    obj_unknown: int = 0
    tap_unknown: int = 0
    cfg_unknown: int = 0


def objects_from_energies(layout, energies, cold, module):
    """The LANES / 2 objects of one crossing, in position order, as pairs
    of (object word, shape) with shape single, east or north."""
    energy_sum = []
    x_moment = []
    y_moment = []
    for supercell in range(layout.supercells):
        south_west, south_east, north_west, north_east = layout.supercell_cells(supercell)
        energy_sum.append(energies[south_west] + energies[south_east]
                          + energies[north_west] + energies[north_east])
        x_moment.append(energies[south_east] + energies[north_east])
        y_moment.append(energies[north_west] + energies[north_east])

    # cold merge in index order, east first
    merged = [False] * layout.supercells
    shapes = [None] * layout.supercells
    for supercell in range(layout.supercells):
        if merged[supercell]:
            continue
        row, column = divmod(supercell, 4)
        east = supercell + 1
        north = supercell + 4
        shape = "single"
        if energy_sum[supercell] < cold:
            if column < 3 and energy_sum[east] < cold and not merged[east]:
                shape = "east"
                merged[east] = True
            elif row < layout.super_rows - 1 and energy_sum[north] < cold and not merged[north]:
                shape = "north"
                merged[north] = True
        merged[supercell] = shape != "single"
        shapes[supercell] = shape

    objects = []
    for supercell, shape in enumerate(shapes):
        if shape is None:
            objects.append((0, None))
            continue
        energy = energy_sum[supercell]
        x = x_moment[supercell]
        y = y_moment[supercell]
        if shape == "east":
            energy += energy_sum[supercell + 1]
            x += x_moment[supercell + 1] + 2 * energy_sum[supercell + 1]
            y += y_moment[supercell + 1]
        elif shape == "north":
            energy += energy_sum[supercell + 4]
            x += x_moment[supercell + 4]
            y += y_moment[supercell + 4] + 2 * energy_sum[supercell + 4]
        code = energy_code(energy)
        if code == 0:
            objects.append((0, None))
            continue
        footprint = layout.footprint[supercell, shape]
        word = ((module << 22) | (footprint << 17) | (((8 * x) // energy) << 12)
                | (((8 * y) // energy) << 7) | code)
        objects.append((word, shape))
    return objects


class PartModel:
    def __init__(self, lanes=16):
        self.layout = Layout(lanes)
        self.lanes = lanes
        self.registers = 2 + lanes // 8
        self.per_cycle = lanes // 4
        self.object_bits = OBJECT_BITS * self.per_cycle
        self.tap_bits = 7 * lanes // 2

    def register_mask(self, register):
        return COLD_MASK if register == REGISTER_COLD else CFG_ALL

    @staticmethod
    def counts_as_beat_one(cycles, cycle):
        following = cycles[cycle + 1].core_rst_n if cycle + 1 < len(cycles) else 1
        item = cycles[cycle]
        return item.beat == 1 and item.core_rst_n == 1 and following == 1

    def row(self, item, values, products):
        """Cell energies of one input cycle, from the WSEL registers and the
        products as they stand in the next cycle, or None while any of them
        that it uses is unknown."""
        if products is None:
            return None
        energies = []
        for lane, code in enumerate(item.cells):
            cell = item.beat * self.lanes + lane
            wsel = values[REGISTER_WSEL + cell // 16]
            if wsel is None:
                return None
            index = (wsel >> (2 * (cell % 16))) & 3
            energies.append(max(CODE_ENERGIES[code] - products[index], 0))
        return energies

    def run(self, cycles):
        """Outputs in each cycle. A register value of None is unknown."""
        length = len(cycles)

        def scanned(*numbers):
            return any(0 <= number < length and cycles[number].scan_en for number in numbers)

        # partition registers and products as they stand in each cycle
        registers = [[None] * self.registers]
        products = [None]
        zero_shift = 0
        for edge in range(1, length + 1):
            item = cycles[edge - 1]
            values = list(registers[-1])
            zero_shift = zero_shift + 1 if item.scan_en and item.cfg_wdata == 0 else 0
            if item.scan_en:
                # The RTL and the stitched chains agree only after a shift
                # of zeros that fills the longer chain.
                values = [0 if zero_shift >= LONGEST_CHAIN else None] * self.registers
            elif item.test_mode or not item.core_rst_n:
                for register in range(self.registers):
                    values[register] = item.cfg_wdata & self.register_mask(register) if item.core_rst_n else 0
            elif item.cfg_write and item.cfg_addr < self.registers:
                values[item.cfg_addr] = item.cfg_wdata & self.register_mask(item.cfg_addr)

            # Test mode holds the clock gates open, so the products load at
            # every edge, whatever the beat and reset of cycle e - 2.
            loaded = products[-1]
            source = cycles[edge - 2] if edge >= 2 else None
            if scanned(edge - 2, edge - 1):
                loaded = None
            elif item.test_mode or (source is not None and source.beat and source.core_rst_n):
                weights = registers[edge - 1][REGISTER_WEIGHTS]
                if source is None or weights is None:
                    loaded = None
                else:
                    loaded = tuple((source.density * ((weights >> (8 * k)) & 0xFF)) // 64
                                   for k in range(WEIGHT_COUNT))
            registers.append(values)
            products.append(loaded)

        rows = [None if scanned(cycle, cycle + 1) else self.row(cycles[cycle], registers[cycle + 1], products[cycle + 1])
                for cycle in range(length)]
        beat_one = [self.counts_as_beat_one(cycles, cycle) for cycle in range(length)]

        # held row as it stands in each cycle
        held = [None] * min(3, length + 1)
        for edge in range(3, length + 1):
            source = edge - 3
            if scanned(source, edge - 2, edge - 1):
                held.append(None)
            elif cycles[edge - 1].test_mode or not beat_one[source]:
                held.append(rows[source])
            else:
                held.append(held[-1])

        def crossing(cycle):
            if cycle < 0 or cycle + 2 > length:
                return None
            first = held[cycle + 2]
            second = rows[cycle]
            cold = registers[cycle + 2][REGISTER_COLD]
            if first is None or second is None or cold is None:
                return None
            return objects_from_energies(self.layout, first + second, cold, cycles[cycle].module_id)

        outputs = []
        for cycle in range(length):
            result = Outputs()

            # tap port
            if cycle >= 2 and not scanned(cycle - 2, cycle - 1):
                source = cycles[cycle - 2]
                base = source.tap_sel * self.lanes // 2
                for lane in range(self.lanes // 2):
                    result.tap_cells |= source.cells[base + lane] << (7 * lane)
            else:
                result.tap_unknown = (1 << self.tap_bits) - 1

            # configuration read
            if cycle >= 1 and not scanned(cycle - 1):
                address = cycles[cycle - 1].cfg_addr
                value = registers[cycle - 1][address] if address < self.registers else 0
            else:
                value = None
            if value is None:
                result.cfg_unknown = CFG_ALL
            else:
                result.cfg_rdata = value

            # objects
            objects = None
            if cycle >= 6 and not scanned(*range(cycle - 6, cycle)):
                source = cycle - 6
                if beat_one[source]:
                    objects = crossing(source)
                    if objects is not None:
                        objects = objects[:self.per_cycle]
                else:
                    objects = crossing(source - 1)
                    if objects is not None:
                        objects = objects[self.per_cycle:2 * self.per_cycle]
                        if source + 2 < length and not cycles[source + 2].core_rst_n:
                            objects = [self.lower_footprint(index, word, shape)
                                       for index, (word, shape) in enumerate(objects)]
            if objects is None:
                result.obj_unknown = (1 << self.object_bits) - 1
            else:
                for index, (word, _) in enumerate(objects):
                    result.obj_data |= word << (OBJECT_BITS * index)
            outputs.append(result)
        return outputs

    def lower_footprint(self, index, word, shape):
        """An upper object that a reset gives the footprint code of lower position index."""
        if word == 0:
            return word, shape
        code = self.layout.footprint[index, "single"] + {"single": 0, "east": 1, "north": 2}[shape]
        return (word & ~(0x1F << 17)) | (code << 17), shape
