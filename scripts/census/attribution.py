"""Unit of every synthesised cell, and the driver, loads and net group of each repair cell."""

import collections

import layout

BUFFERING = {"rebuffer", "hold", "load", "port buffer", "antenna buffer"}


def synthesised_units(synth):
    """Unit of each cell of the synthesised netlist, and how it was found.

    Registers and clock gates carry their unit in the name. The netlist is flat otherwise, so a
    gate takes the unit that most registers of its fan-out cone belong to, else that of its
    fan-in cone, else top glue.
    """
    units = {name: layout.unit_of(name) for name in synth.cells}

    def cone(start, forward):
        seen, stack, found = {start}, [start], collections.Counter()
        while stack:
            inst = stack.pop()
            for net in (synth.driven[inst] if forward else synth.loaded[inst]):
                _, _, drivers, loads = synth.nets[net]
                for pin in (loads if forward else drivers):
                    other = pin.rpartition("/")[0]
                    if other in seen or other == "PORT":
                        continue
                    seen.add(other)
                    if units.get(other) in ("partition", "sram"):
                        continue
                    if units.get(other):
                        found[units[other]] += 1
                    elif other in synth.cells:
                        stack.append(other)
        return found

    method = {}
    for name in synth.cells:
        if units[name]:
            method[name] = "name"
            continue
        found, how = cone(name, True), "fan-out"
        if not found:
            found, how = cone(name, False), "fan-in"
        units[name] = found.most_common(1)[0][0] if found else "top glue"
        method[name] = how if found else "none"
    return units, method


class Routed:
    """Kinds of the cells of one stage, with the trees of repair buffers behind each driver."""

    def __init__(self, synth, stage):
        self.synth = synth
        self.db = stage
        self.synth_unit, self.method = synthesised_units(synth)
        names = set(synth.cells)
        self.kind = {name: layout.kind_of(name, master, names)
                     for name, (master, *_) in stage.cells.items() if master not in layout.BLOCKS}
        self.remap_unit = self._remap_units()
        self.reset_roots = self._reset_roots()

    def is_buffer(self, name):
        return self.kind.get(name) in BUFFERING and layout.BUFFER_MASTER.match(self.db.cells[name][0])

    def pin_class(self, pin):
        """Unit or group of the end of a chain: a cell, a partition or SRAM pin, or a port."""
        inst = pin.rpartition("/")[0]
        if inst == "PORT":
            return layout.port_group(pin[5:])
        if inst not in self.kind:
            return layout.block_pin_group(pin)
        kind = self.kind[inst]
        if kind == "synthesised":
            return self.synth_unit[inst]
        if kind == "restructured":
            return self.remap_unit.get(inst, "unknown")
        return kind

    def root(self, inst):
        """Driver pin at the head of the repair buffers that lead to this cell."""
        while True:
            nets = self.db.loaded[inst]
            if not nets or not self.db.nets[nets[0]][2]:
                return None
            driver = self.db.nets[nets[0]][2][0]
            if not self.is_buffer(driver.rpartition("/")[0]):
                return driver
            inst = driver.rpartition("/")[0]

    def tree(self, pin):
        """Nets, repair buffers and end loads below a driver pin."""
        inst = pin.rpartition("/")[0]
        if inst == "PORT":
            nets = [net for net, value in self.db.nets.items() if pin in value[2]]
        else:
            nets = [net for net in self.db.driven[inst] if pin in self.db.nets[net][2]]
        buffers, ends, seen = [], [], set()
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            for load in self.db.nets[net][3]:
                other = load.rpartition("/")[0]
                if self.is_buffer(other):
                    buffers.append(other)
                    nets.extend(self.db.driven[other])
                else:
                    ends.append(load)
        return seen, buffers, ends

    def _remap_units(self):
        """Unit of each restructured gate.

        A gate whose output net kept its synthesised name takes the unit of that net's
        synthesised driver. The others take the most common unit of their neighbours, which is
        repeated until nothing changes.
        """
        units = {}
        remaps = [name for name, kind in self.kind.items() if kind == "restructured"]
        for name in remaps:
            for net in self.db.driven[name]:
                if net in self.synth.nets and self.synth.nets[net][2]:
                    driver = self.synth.nets[net][2][0].rpartition("/")[0]
                    if driver in self.synth_unit:
                        units[name] = self.synth_unit[driver]
        for _ in range(10):
            changed = False
            for name in remaps:
                if name in units:
                    continue
                votes = collections.Counter()
                neighbours = [pin for net in self.db.driven[name] for pin in self.db.nets[net][3]]
                neighbours += [pin for net in self.db.loaded[name] for pin in self.db.nets[net][2]]
                for pin in neighbours:
                    other = pin.rpartition("/")[0]
                    if self.kind.get(other) == "synthesised":
                        votes[self.synth_unit[other]] += 1
                    elif other in units:
                        votes[units[other]] += 1
                if votes:
                    units[name] = votes.most_common(1)[0][0]
                    changed = True
            if not changed:
                break
        return units

    def _reset_roots(self):
        """Driver pins at the head of the buffers that reach the partitions' core_rst_n."""
        roots = set()
        for net, (_, _, drivers, loads) in self.db.nets.items():
            if not drivers or not any(layout.block_pin_group(pin) == "partition.core_rst_n"
                                      for pin in loads if "g_part" in pin):
                continue
            inst = drivers[0].rpartition("/")[0]
            roots.add(self.root(inst) if self.is_buffer(inst) else drivers[0])
        return roots


def group_of(root_class, load_classes, root, reset_roots):
    """Net group of a repair cell from its tree's driver and the classes of its end loads."""
    loads = set(load_classes)
    if root and root.startswith(("u_ahb_core.acc_wdata", "u_ahb_core.acc_addr")):
        return "AHB write data and address fan-out"
    if root and root.startswith("u_regs.step"):
        return "step to update slices"
    if root_class == "partition.obj_data":
        return "obj_data to compaction"
    if root_class == "partition.tap_cells":
        return "tap_cells to update"
    if root_class == "partition.cfg_rdata":
        return "cfg_rdata read-back"
    if root_class.startswith("sram.dout"):
        return "SRAM dout1 read data"
    if root_class == "port.module_inputs":
        return "module inputs"
    if root_class in ("port.scan_en", "port.test_mode"):
        return "scan_en and test_mode"
    if root_class in ("port.core_rst_n", "u_reset_sync") or "partition.core_rst_n" in loads \
            or (root is not None and root in reset_roots):
        return "core reset"
    if root_class == "port.ahb" or "port.ahb" in loads:
        return "AHB ports"
    if any(load.startswith(("sram.din", "sram.wmask")) for load in loads):
        return "SRAM write data and mask"
    if any(load.startswith("sram.") for load in loads):
        return "SRAM address and selects"
    if any(load.startswith("partition.cfg") for load in loads):
        return "configuration to partitions"
    if "partition.density" in loads:
        return "density to partitions"
    if any(load in ("partition.beat", "partition.tap_sel") for load in loads):
        return "beat and tap_sel to partitions"
    if "port.north" in loads:
        return "output slots to north pins"
    main = collections.Counter(load_classes).most_common(1)[0][0] if load_classes else "none"
    if main == root_class:
        return f"{root_class} internal"
    return f"{root_class} to {main}"
