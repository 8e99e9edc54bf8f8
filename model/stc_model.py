"""Cycle-exact reference model of stc_top, seen at its pins and registers."""

from bisect import bisect_right
from dataclasses import dataclass, field

MODULES = 4
CLASSES = 16
SLOTS = 8
SLOTS_PER_CYCLE = 4
ESTIMATE_MAX = 0xFFFF
DENSITY_MAX = 0xFFFF
SUM_MASK = 0xFFFFFF
TRUNC_COUNT_MAX = 0xFFFF
VERSION = 3

ADDRESS_ID = 0x0000
ADDRESS_CTRL = 0x0004
ADDRESS_STATUS = 0x0008
ADDRESS_ORBIT = 0x000C
ADDRESS_STEP = 0x0010
ADDRESS_TRUNC_COUNT = 0x0014
ADDRESS_RANGE = 0x0040
ADDRESS_PARTITION = 0x0080
ADDRESS_SUM = 0x0100
ADDRESS_TABLE = 0x8000

REGISTER_WEIGHTS = 0
REGISTER_COLD = 1
REGISTER_WSEL = 2

RANGE_RESET = 0x00000FFF

# A frame starts FRAME_DELAY cycles after its crossing's beat 0. A BCR that
# moves the phase in cycle c blanks the pins in cycles c + BLANK_FIRST to
# c + BLANK_LAST, and the first frame after it starts in the next cycle.
FRAME_DELAY = 11
BLANK_FIRST = 5
BLANK_LAST = 18

# A BCR at the pins in cycle c acts in cycle c + 2, so a phase move sets
# PHASE_LOST at edge c + PHASE_LOST_EDGE.
PHASE_LOST_EDGE = 3


def code_energy(code):
    exponent = code >> 3
    mantissa = code & 7
    if exponent == 0:
        return 2 * mantissa
    if exponent == 1:
        return 16 + 2 * mantissa
    return (17 + 2 * mantissa) << (exponent - 1)


CODE_ENERGIES = tuple(code_energy(code) for code in range(128))


def energy_code(energy):
    return max(bisect_right(CODE_ENERGIES, energy) - 1, 0)


class Layout:
    """Sizes and numbering that follow from LANES."""

    def __init__(self, lanes=16):
        if lanes not in (16, 24):
            raise ValueError("LANES must be 16 or 24")
        self.lanes = lanes
        self.cells = 2 * lanes
        self.supercells = lanes // 2
        self.super_rows = lanes // 8
        self.group = lanes // 2
        self.memories = lanes // 4
        self.wsel_registers = lanes // 8

        # footprint codes in position order
        self.footprint = {}
        code = 0
        for supercell in range(self.supercells):
            row, column = divmod(supercell, 4)
            self.footprint[supercell, "single"] = code
            code += 1
            if column < 3:
                self.footprint[supercell, "east"] = code
                code += 1
            if row < self.super_rows - 1:
                self.footprint[supercell, "north"] = code
                code += 1

    def supercell_cells(self, supercell):
        row, column = divmod(supercell, 4)
        south_west = 16 * row + 2 * column
        return south_west, south_west + 1, south_west + 8, south_west + 9


@dataclass
class Partition:
    weights: int = 0
    cold: int = 0
    wsel: list = field(default_factory=list)

    def weight(self, number):
        return (self.weights >> (8 * number)) & 0xFF

    def weight_index(self, cell):
        return (self.wsel[cell // 16] >> (2 * (cell % 16))) & 3


@dataclass
class Crossing:
    start: int
    bunch: int
    transition: bool
    bunch_class: int = 0
    pointer: int = 0
    densities: tuple = (0, 0, 0, 0)
    objects: list = field(default_factory=list)
    trunc: bool = False


def module_objects(layout, partition, module, codes, density):
    """The LANES / 2 objects of one module for one crossing, in position order."""
    energies = []
    for cell, code in enumerate(codes):
        weight = partition.weight(partition.weight_index(cell))
        energy = CODE_ENERGIES[code] - (density * weight) // 64
        energies.append(max(energy, 0))

    # super-cell sums
    energy_sum = []
    x_moment = []
    y_moment = []
    for supercell in range(layout.supercells):
        south_west, south_east, north_west, north_east = layout.supercell_cells(supercell)
        energy_sum.append(energies[south_west] + energies[south_east]
                          + energies[north_west] + energies[north_east])
        x_moment.append(energies[south_east] + energies[north_east])
        y_moment.append(energies[north_west] + energies[north_east])

    # cold merge
    cold = [energy < partition.cold for energy in energy_sum]
    merged = [False] * layout.supercells
    footprints = [None] * layout.supercells
    for supercell in range(layout.supercells):
        if merged[supercell]:
            continue
        row, column = divmod(supercell, 4)
        east = supercell + 1
        north = supercell + 4
        if not cold[supercell]:
            kind = "single"
        elif column < 3 and cold[east] and not merged[east]:
            kind = "east"
            merged[east] = True
        elif row < layout.super_rows - 1 and cold[north] and not merged[north]:
            kind = "north"
            merged[north] = True
        else:
            kind = "single"
        merged[supercell] = kind != "single"
        footprints[supercell] = kind

    objects = []
    for supercell in range(layout.supercells):
        kind = footprints[supercell]
        if kind is None:
            objects.append(0)
            continue
        energy = energy_sum[supercell]
        x = x_moment[supercell]
        y = y_moment[supercell]
        if kind == "east":
            energy += energy_sum[supercell + 1]
            x += x_moment[supercell + 1] + 2 * energy_sum[supercell + 1]
            y += y_moment[supercell + 1]
        elif kind == "north":
            energy += energy_sum[supercell + 4]
            x += x_moment[supercell + 4]
            y += y_moment[supercell + 4] + 2 * energy_sum[supercell + 4]
        code = energy_code(energy)
        if code == 0:
            objects.append(0)
            continue
        x_centroid = (8 * x) // energy
        y_centroid = (8 * y) // energy
        assert x_centroid < 32 and y_centroid < 32
        footprint = layout.footprint[supercell, kind]
        objects.append((module << 22) | (footprint << 17) | (x_centroid << 12)
                       | (y_centroid << 7) | code)
    return objects


def compact(objects):
    nonempty = [item for item in objects if item & 0x7F]
    slots = nonempty[:SLOTS] + [0] * (SLOTS - min(len(nonempty), SLOTS))
    return slots, len(nonempty) > SLOTS


def next_trunc_count(count, frame, clear):
    """TRUNC_COUNT after one core_clk edge. A frame counted at the edge of a
    clearing write wins, so the count restarts at 1."""
    if clear:
        return 1 if frame else 0
    if frame:
        return min(count + 1, TRUNC_COUNT_MAX)
    return count


def next_phase_lost(lost, move, clear):
    """PHASE_LOST after one core_clk edge. A phase move at the edge of a
    clearing write wins, so the bit stays 1."""
    if move:
        return True
    if clear:
        return False
    return lost


def pack_slots(slots):
    value = 0
    for index, item in enumerate(slots):
        value |= item << (24 * index)
    return value


class StcModel:
    """State after the hardware clear, configured over AHB, then run on one stream."""

    def __init__(self, lanes=16, version=VERSION):
        if version not in (1, 2, 3):
            raise ValueError("the interface has versions 1 to 3")
        self.version = version
        self.layout = Layout(lanes)
        self.update_enable = 0
        self.orbit = 3564
        self.step = 1
        self.ranges = [RANGE_RESET] * CLASSES
        self.partitions = [Partition(wsel=[0] * self.layout.wsel_registers)
                           for _ in range(MODULES)]
        self.table = [[[0] * self.layout.cells for _ in range(MODULES)]
                      for _ in range(CLASSES)]
        self.sums = [[0] * CLASSES for _ in range(MODULES)]
        self.pointers = [0] * CLASSES
        self.phase_valid = False
        self.trunc_seen = False
        self.trunc_count = 0
        self.phase_lost = False
        self.crossings = []
        self.moves = []
        self.last_change = None

    # register map

    def _table_word(self, address):
        offset = address - ADDRESS_TABLE
        memory, word = divmod(offset // 4, 256)
        if offset % 4 or memory >= self.layout.memories:
            raise ValueError(f"address {address:#06x} is not in the register map")
        bunch_class = word >> 4
        pointer = (word >> 1) & 7
        beat = word & 1
        module, half = divmod(pointer, 2)
        lane = self.layout.group * half + 2 * memory
        cell = beat * self.layout.lanes + lane
        return bunch_class, module, cell

    def _partition_register(self, address):
        module, register = divmod((address - ADDRESS_PARTITION) // 4, 8)
        if register >= REGISTER_WSEL + self.layout.wsel_registers:
            raise ValueError(f"address {address:#06x} is not in the register map")
        return self.partitions[module], register

    def write(self, address, data):
        if address == ADDRESS_CTRL:
            self.update_enable = data & 1
        elif address == ADDRESS_STATUS:
            if data & 8:
                self.trunc_seen = False
            if data & 0x10 and self.version >= 3:
                self.phase_lost = False
        elif address == ADDRESS_ORBIT:
            self.orbit = data & 0xFFF
        elif address == ADDRESS_STEP:
            self.step = data & 0xFF
        elif address == ADDRESS_TRUNC_COUNT and self.version >= 2:
            self.trunc_count = 0
        elif ADDRESS_RANGE <= address < ADDRESS_PARTITION:
            self.ranges[(address - ADDRESS_RANGE) // 4] = data & 0x0FFF0FFF
        elif ADDRESS_PARTITION <= address < ADDRESS_SUM:
            partition, register = self._partition_register(address)
            if register == REGISTER_WEIGHTS:
                partition.weights = data
            elif register == REGISTER_COLD:
                partition.cold = data & 0x1FFFFF
            else:
                partition.wsel[register - REGISTER_WSEL] = data
        elif ADDRESS_SUM <= address < ADDRESS_SUM + 4 * MODULES * CLASSES:
            module, bunch_class = divmod((address - ADDRESS_SUM) // 4, CLASSES)
            self.sums[module][bunch_class] = data & SUM_MASK
        elif address >= ADDRESS_TABLE:
            bunch_class, module, cell = self._table_word(address)
            estimates = self.table[bunch_class][module]
            estimates[cell] = data & 0xFFFF
            estimates[cell + 1] = data >> 16
        elif address != ADDRESS_ID:
            raise ValueError(f"address {address:#06x} is not in the register map")

    def read(self, address):
        if address == ADDRESS_ID:
            return 0x53540000 | (self.version << 8) | self.layout.lanes
        if address == ADDRESS_CTRL:
            return self.update_enable
        if address == ADDRESS_STATUS:
            table_ready = self.update_enable == 0
            lost = self.phase_lost and self.version >= 3
            return (1 | (self.phase_valid << 1) | (table_ready << 2) | (self.trunc_seen << 3)
                    | (lost << 4))
        if address == ADDRESS_ORBIT:
            return self.orbit
        if address == ADDRESS_STEP:
            return self.step
        if address == ADDRESS_TRUNC_COUNT and self.version >= 2:
            return self.trunc_count
        if ADDRESS_RANGE <= address < ADDRESS_PARTITION:
            return self.ranges[(address - ADDRESS_RANGE) // 4]
        if ADDRESS_PARTITION <= address < ADDRESS_SUM:
            partition, register = self._partition_register(address)
            if register == REGISTER_WEIGHTS:
                return partition.weights
            if register == REGISTER_COLD:
                return partition.cold
            return partition.wsel[register - REGISTER_WSEL]
        if ADDRESS_SUM <= address < ADDRESS_SUM + 4 * MODULES * CLASSES:
            module, bunch_class = divmod((address - ADDRESS_SUM) // 4, CLASSES)
            return self.sums[module][bunch_class]
        if address >= ADDRESS_TABLE:
            bunch_class, module, cell = self._table_word(address)
            estimates = self.table[bunch_class][module]
            return estimates[cell] | (estimates[cell + 1] << 16)
        raise ValueError(f"address {address:#06x} is not in the register map")

    def core_reset(self):
        """A core reset followed by its hardware clear."""
        self.__init__(self.layout.lanes, self.version)

    def table_addresses(self):
        return [ADDRESS_TABLE + 0x400 * memory + 4 * word
                for memory in range(self.layout.memories) for word in range(256)]

    def sum_addresses(self):
        return [ADDRESS_SUM + 4 * (CLASSES * module + bunch_class)
                for module in range(MODULES) for bunch_class in range(CLASSES)]

    # bunch numbers and classes

    def next_bunch(self, bunch):
        following = (bunch + 1) & 0xFFF
        return 0 if following == self.orbit else following

    def bunch_class(self, bunch):
        for number, value in enumerate(self.ranges):
            first = value & 0xFFF
            last = (value >> 16) & 0xFFF
            if first <= bunch <= last:
                return number
        return 0

    def densities(self, bunch_class):
        divisor = 2 * self.layout.lanes
        return tuple(min(self.sums[module][bunch_class] // divisor, DENSITY_MAX)
                     for module in range(MODULES))

    # median update

    def _update(self, cycle, crossing, beat, cells):
        module, half = divmod(crossing.pointer, 2)
        estimates = self.table[crossing.bunch_class][module]
        codes = cells[module]
        delta = 0
        for lane in range(self.layout.group * half, self.layout.group * (half + 1)):
            cell = beat * self.layout.lanes + lane
            energy = CODE_ENERGIES[codes[lane]]
            old = estimates[cell]
            if energy > old:
                new = min(old + self.step, ESTIMATE_MAX)
            elif energy < old:
                new = max(old - self.step, 0)
            else:
                new = old
            if new != old:
                self.last_change = cycle
            estimates[cell] = new
            delta += new - old
        sums = self.sums[module]
        sums[crossing.bunch_class] = (sums[crossing.bunch_class] + delta) & SUM_MASK

    # one stream

    def _plan(self, commands, length):
        bcrs = [cycle for cycle, command in enumerate(commands) if command == 1]
        moves = []
        phase = None
        for cycle in bcrs:
            if phase is None or cycle % 2 != phase:
                moves.append(cycle)
                phase = cycle % 2

        # Old-phase crossings stop before the transition crossings start. Their
        # beats from c - 1 on are never issued and their frames are blanked.
        crossings = []
        for index, move in enumerate(moves):
            stop = moves[index + 1] + 3 if index + 1 < len(moves) else length
            for start in range(move + 4, stop, 2):
                crossings.append(Crossing(start, 0, start - move in (4, 6)))

        reloads = set(bcrs)
        bunch = 0
        for crossing in crossings:
            bunch = 0 if crossing.start - 8 in reloads else self.next_bunch(bunch)
            crossing.bunch = bunch
            crossing.bunch_class = self.bunch_class(bunch)
        return moves, crossings

    def run(self, stream, clears=(), phase_clears=()):
        """Run a stream of (fast_cmd, [mod0 .. mod3 lane codes]) and return the
        per-cycle outputs (slot_data, slot_first, slot_trunc). clears holds the
        core_clk edges at which writes to TRUNC_COUNT are taken, edge n being
        the one that starts cycle n, and phase_clears those of writes of 1 to
        STATUS.PHASE_LOST."""
        if self.phase_valid:
            raise RuntimeError("the model runs one stream after the clear")
        length = len(stream)
        commands = [command for command, _ in stream]
        moves, crossings = self._plan(commands, length)
        self.crossings = crossings
        self.moves = moves
        self.phase_valid = bool(moves)
        windows = [(move - 1, move + 7) for move in moves]

        owners = {}
        density_due = {}
        for crossing in crossings:
            owners[crossing.start] = (crossing, 0)
            owners[crossing.start + 1] = (crossing, 1)
            density_due.setdefault(max(crossing.start - 9, -1), []).append(crossing)
        for crossing in density_due.get(-1, ()):
            crossing.densities = self.densities(crossing.bunch_class)

        # updates in pin order
        for cycle in range(length):
            owner = owners.get(cycle)
            if owner is not None:
                crossing, beat = owner
                if beat == 0:
                    crossing.pointer = self.pointers[crossing.bunch_class]
                issued = (self.update_enable and not crossing.transition
                          and not any(low <= cycle <= high for low, high in windows))
                if issued:
                    self._update(cycle, crossing, beat, stream[cycle][1])
                    if beat == 1:
                        self.pointers[crossing.bunch_class] = (crossing.pointer + 1) % 8
            for crossing in density_due.get(cycle, ()):
                crossing.densities = self.densities(crossing.bunch_class)

        # objects and frames
        outputs = [(0, 0, 0)] * length
        for crossing in crossings:
            if crossing.transition or crossing.start + 1 >= length:
                continue
            objects = []
            for module in range(MODULES):
                codes = (list(stream[crossing.start][1][module])
                         + list(stream[crossing.start + 1][1][module]))
                objects += module_objects(self.layout, self.partitions[module], module,
                                          codes, crossing.densities[module])
            slots, trunc = compact(objects)
            crossing.objects = objects
            crossing.trunc = trunc
            for half in range(2):
                cycle = crossing.start + FRAME_DELAY + half
                if cycle < length:
                    data = pack_slots(slots[SLOTS_PER_CYCLE * half:SLOTS_PER_CYCLE * (half + 1)])
                    outputs[cycle] = (data, int(half == 0), int(trunc))

        # blanking after a phase move
        for move in moves:
            for cycle in range(move + BLANK_FIRST, min(move + BLANK_LAST + 1, length)):
                outputs[cycle] = (0, 0, 0)

        if any(trunc for _, _, trunc in outputs):
            self.trunc_seen = True

        # a frame is counted at the edge that ends its first cycle
        if self.version >= 2:
            clears = set(clears)
            last = max([length] + [edge for edge in clears])
            count = self.trunc_count
            for edge in range(1, last + 1):
                frame = edge <= length and outputs[edge - 1][1] == 1 and outputs[edge - 1][2] == 1
                count = next_trunc_count(count, frame, edge in clears)
            self.trunc_count = count

        # every phase move after the first sets PHASE_LOST
        if self.version >= 3:
            sets = {move + PHASE_LOST_EDGE for move in moves[1:]}
            phase_clears = set(phase_clears)
            last = max([length] + list(sets) + list(phase_clears))
            lost = self.phase_lost
            for edge in range(1, last + 1):
                lost = next_phase_lost(lost, edge in sets, edge in phase_clears)
            self.phase_lost = lost
        return outputs
