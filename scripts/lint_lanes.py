#!/usr/bin/env python3
"""Lint of both levels and a model run at LANES = 16, and at 24 as well."""

import os
import random
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.dont_write_bytecode = True
sys.path.insert(0, str(ROOT / "model"))

from stc_model import (  # noqa: E402
    ADDRESS_CTRL, ADDRESS_ID, ADDRESS_ORBIT, ADDRESS_PARTITION, ADDRESS_STEP, CLASSES,
    DENSITY_MAX, MODULES, SUM_MASK, StcModel,
)

# The design builds at 24 lanes and also at 16, which is linted first, so that a warning
# that only 24 gives stands out.
LANES = (16, 24)
THREADS = 4
LEVELS = {
    "stc_part": ["common", "part"],
    "stc_top": ["common", "part", "top"],
}

failures = []


def report(rule, ok, text):
    print(f"{'PASS' if ok else 'FAIL'} {rule}: {text}")
    if not ok:
        failures.append(rule)


# RTL

def kit_models():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise RuntimeError("PDK_ROOT is not set")
    kit = Path(pdk) / "sky130A" / "libs.ref"
    models = [kit / "sky130_fd_sc_hd" / "verilog" / "sky130_fd_sc_hd__blackbox.v",
              kit / "sky130_sram_macros" / "verilog" / "sky130_sram_1kbyte_1rw1r_32x256_8.v"]
    for model in models:
        if not model.is_file():
            raise RuntimeError(f"cannot read {model}")
    return pdk, models


def sources(folders):
    package = ROOT / "rtl" / "common" / "stc_pkg.sv"
    files = [package.relative_to(ROOT)]
    for folder in folders:
        files += [path.relative_to(ROOT) for path in sorted((ROOT / "rtl" / folder).glob("*.sv")) if path != package]
    return files


def lint(level, lanes, pdk, models, work):
    # Only the project's own files are linted, so the kit's models are waived.
    waiver = Path(work) / "kit.vlt"
    waiver.write_text(f'`verilator_config\nlint_off -file "{pdk}/*"\n')
    command = ["verilator", "--lint-only", "-Wall", "-Wno-fatal", "--top-module", level,
               f"+define+STC_LANES={lanes}", "--Mdir", str(Path(work) / f"{level}_{lanes}"),
               "--threads", str(THREADS), str(waiver)]
    command += [str(path) for path in models + sources(LEVELS[level])]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    messages = [line for line in result.stderr.splitlines() if re.match(r"%(Error|Warning)", line)]
    errors = [line for line in messages if line.startswith("%Error")]
    warnings = [line for line in messages if line.startswith("%Warning")]
    return result.returncode, errors, warnings


def check_rtl():
    pdk, models = kit_models()
    with tempfile.TemporaryDirectory(prefix="lint_lanes.") as work:
        for level in LEVELS:
            seen = set()
            for lanes in LANES:
                status, errors, warnings = lint(level, lanes, pdk, models, work)
                # A warning that only one value gives points at a LANES formula.
                kinds = {re.sub(r":\d+:\d+:", ":", line) for line in warnings}
                new = kinds - seen if seen else set()
                seen |= kinds
                for line in errors + warnings:
                    if lanes == LANES[0] or re.sub(r":\d+:\d+:", ":", line) in new or line in errors:
                        print(f"  {line}")
                report(f"{level} at {lanes}", status == 0 and not errors,
                       f"verilator exit {status}, {len(errors)} errors, {len(warnings)} warnings"
                       + (f" ({len(new)} not seen at {LANES[0]})" if lanes != LANES[0] else ""))


# Model

def check_model(lanes):
    rng = random.Random(lanes)
    model = StcModel(lanes)
    layout = model.layout
    sizes = (2 * lanes, lanes // 2, lanes // 2, lanes // 4)
    report(f"model sizes at {lanes}", (layout.cells, layout.supercells, layout.group, layout.memories) == sizes
           and model.read(ADDRESS_ID) == 0x53540300 | lanes,
           f"{layout.cells} cells, {layout.supercells} super-cells, groups of {layout.group} on"
           f" {layout.memories} memories, ID {model.read(ADDRESS_ID):#010x}")

    # Every estimate sits in exactly one table word half: a distinct value written to each
    # half must turn up exactly once in the table.
    loaded = StcModel(lanes)
    addresses = loaded.table_addresses()
    for index, address in enumerate(addresses):
        loaded.write(address, ((2 * index + 2) << 16) | (2 * index + 1))
    values = sorted(estimate for per_class in loaded.table for per_module in per_class for estimate in per_module)
    expected = list(range(1, 2 * len(addresses) + 1))
    report(f"table layout at {lanes}", values == expected,
           f"{len(addresses)} words on {layout.memories} memories hold {len(set(values) - {0})} of"
           f" {CLASSES * MODULES * layout.cells} estimates")

    # A random stream, all crossings in class 0, updates on
    model.write(ADDRESS_ORBIT, 40)
    model.write(ADDRESS_STEP, 3)
    for module in range(MODULES):
        base = ADDRESS_PARTITION + 0x20 * module
        model.write(base, rng.getrandbits(32))
        model.write(base + 4, rng.randrange(0, 400))
        for register in range(layout.wsel_registers):
            model.write(base + 8 + 4 * register, rng.getrandbits(32))
    model.write(ADDRESS_CTRL, 1)
    stream = []
    for cycle in range(400):
        cells = [[rng.randrange(1, 64) for _ in range(lanes)] for _ in range(MODULES)]
        stream.append((1 if cycle == 1 else 0, cells))
    outputs = model.run(stream)

    frames = sum(first for _, first, _ in outputs)
    shapes = {len(crossing.objects) for crossing in model.crossings if crossing.objects}
    footprints = {(item >> 17) & 0x1F for crossing in model.crossings for item in crossing.objects if item}
    last_code = max(layout.footprint.values())
    report(f"model run at {lanes}", frames > 100 and shapes == {MODULES * layout.supercells}
           and footprints and max(footprints) <= last_code,
           f"{len(stream)} cycles, {frames} frames, {shapes or 'no'} objects per crossing,"
           f" footprint codes up to {max(footprints) if footprints else 'none'} ({last_code} at most)")

    untouched = sum(1 for module in range(MODULES) for estimate in model.table[0][module] if estimate == 0)
    report(f"update coverage at {lanes}", untouched == 0,
           f"{MODULES * layout.cells - untouched} of {MODULES * layout.cells} class 0 estimates updated")

    drift = [module for module in range(MODULES)
             if model.sums[module][0] != sum(model.table[0][module]) & SUM_MASK]
    densities = model.densities(0)
    expected_densities = tuple(min(model.sums[module][0] // (2 * lanes), DENSITY_MAX) for module in range(MODULES))
    report(f"sums and density at {lanes}", not drift and densities == expected_densities,
           f"running sums {[model.sums[module][0] for module in range(MODULES)]} equal the estimates"
           f"{'' if not drift else ' except module ' + str(drift)}, density {densities}"
           f" against S / {2 * lanes} = {expected_densities}")


def main():
    steps = [(check_rtl, ())] + [(check_model, (lanes,)) for lanes in LANES]
    for step, arguments in steps:
        try:
            step(*arguments)
        except Exception as error:
            report(f"{step.__name__}{arguments}", False, f"{type(error).__name__}: {error}")
    print(f"lint_lanes: {len(failures)} failed" + (f" ({', '.join(failures)})" if failures else ""))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
