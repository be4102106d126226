#!/usr/bin/env python3
# ====================================================================
# check_mapping.py
# Exhaustive check of the history mapping
# ====================================================================

import sys

sys.dont_write_bytecode = True

import argparse
import os
import random
import time
import traceback
from multiprocessing import Pool
from pathlib import Path

from iseo_model import (HISTORY_ROWS, MAX_DILATION, MAX_TAPS, Engine, Layer, Network,
                        check_network, fill_memory, load_case, random_frames,
                        set_usage)
from mapping import FAULTS, HistoryBanks, HistoryMap, MappedEngine, MappingError

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
SHOWN_FAILURES = 5
CAPACITY_NETWORKS = 72
EXIT_FAILED = 1
EXIT_NOT_RUN = 2


class Section:
    def __init__(self, name):
        self.name = name
        self.passed = 0
        self.failures = []
        self.note = ""

    def record(self, label, errors):
        if errors:
            self.failures.append(f"{label}: {errors[0]}")
        else:
            self.passed += 1

    def report(self, seconds):
        for line in self.failures[:SHOWN_FAILURES]:
            print(f"  FAIL {line}")
        if len(self.failures) > SHOWN_FAILURES:
            print(f"  ... {len(self.failures) - SHOWN_FAILURES} more failures")
        note = f", {self.note}" if self.note else ""
        print(f"{self.name}: {self.passed} passed, {len(self.failures)} failed "
              f"({seconds:.1f} s{note})")


# --------------------------------------------------------------------
# Address and data check with tagged words
# --------------------------------------------------------------------

def region_errors(hmap):
    errors = []
    for bank_set in (0, 1):
        regions = sorted(hmap.region(index) for index in range(len(hmap.dilation))
                         if hmap.bank_set[index] == bank_set)
        for (first, end), (next_first, _) in zip(regions, regions[1:]):
            if next_first < end:
                errors.append(f"set {bank_set} regions [{first}, {end}) and "
                              f"from {next_first} overlap")
        if regions and regions[-1][1] > HISTORY_ROWS:
            errors.append(f"set {bank_set} region ends at row {regions[-1][1]}")
    return errors


def tag(index, step, group=0):
    return 1 + ((index << 12 | step) << 4 | group)


def tag_text(value):
    if value == 0:
        return "cleared word"
    value -= 1
    return f"layer {value >> 16} t {(value >> 4) & 0xFFF} group {value & 0xF}"


def run_tags(hmap, index, taps, steps):
    """Accesses of layer l and of the writes around it for time steps 0 to steps-1.
    Each word written carries its layer, time step and group, and 0 stands for the
    cleared history. Layer 0 takes the frame copy, any other layer the write-back
    of the layer before it; both go through write_address."""
    errors = region_errors(hmap)
    if errors:
        return errors
    banks = HistoryBanks(fill=0)
    groups = hmap.groups[index]
    dilation = hmap.dilation[index]
    following = index + 1 if index + 1 < len(hmap.dilation) else None

    regions = {layer: hmap.region(layer) for layer in (index, following) if layer is not None}

    def slot_words(layer, bank, row, t):
        first, end = regions[layer]
        size = hmap.groups[layer]
        if not first <= row <= end - size:
            raise MappingError(f"layer {layer} t {t}: row {row} outside [{first}, {end})")
        banks.check(bank, row)
        return banks.words[bank], slice(row, row + size)

    try:
        for t in range(steps):

            # Input of layer l
            words, rows = slot_words(index, *hmap.write_address(index, t), t)
            words[rows] = range(tag(index, t), tag(index, t) + groups)

            # Taps
            addresses = hmap.tap_addresses(index, t, taps)
            read_banks = {bank for bank, _ in addresses}
            if len(read_banks) != taps:
                raise MappingError(f"layer {index} t {t}: two taps on one bank")
            for tap, (bank, row) in enumerate(addresses):
                words, rows = slot_words(index, bank, row, t)
                source = t - tap * dilation
                if source >= 0:
                    expected = list(range(tag(index, source), tag(index, source) + groups))
                else:
                    expected = [0] * groups
                if words[rows] != expected:
                    found = next(w for w, e in zip(words[rows], expected) if w != e)
                    raise MappingError(f"layer {index} t {t} tap {tap}: read "
                                       f"{tag_text(found)}, expected data of t {source}")

            # Write-back into the next layer
            if following is not None:
                bank, row = hmap.write_address(following, t)
                if bank in read_banks:
                    raise MappingError(f"layer {index} t {t}: write on tap bank {bank}")
                words, rows = slot_words(following, bank, row, t)
                words[rows] = range(tag(following, t), tag(following, t) + hmap.groups[following])
    except MappingError as error:
        errors.append(str(error))
    return errors


# --------------------------------------------------------------------
# Exhaustive sweep
# --------------------------------------------------------------------

def fit_dilation(dilation, groups, room):
    return max(1, min(dilation, room // groups))


def sweep_layers(bank_set, dilation, groups, variant):
    """Layers (groups, dilation) around the layer under test, and its index.
    The next layer takes the complementary channel count and dilation. In the
    filler variant an earlier layer of the same set fills as much of the rest of
    the set as one layer can, so the region under test ends at or near the top."""
    next_groups, next_dilation = 9 - groups, MAX_DILATION + 1 - dilation
    if variant == "first":
        before = [] if bank_set == 0 else [(1, 1)]
    else:
        room = HISTORY_ROWS - dilation * groups
        filler_groups = max(range(1, min(8, room) + 1),
                            key=lambda g: g * min(MAX_DILATION, room // g))
        filler = (filler_groups, min(MAX_DILATION, room // filler_groups))
        before = [filler, (2, 3)] if bank_set == 0 else [(1, 2), filler, (1, 1)]
    layers = before + [(groups, dilation)]
    other_rows = sum(g * d for number, (g, d) in enumerate(layers) if number % 2 != bank_set)
    next_dilation = fit_dilation(next_dilation, next_groups, HISTORY_ROWS - other_rows)
    layers.append((next_groups, next_dilation))
    return layers, len(before)


def map_of(layers, fault):
    groups = [g for g, _ in layers]
    couts = [4 * g for g in groups[1:]] + [4]
    return HistoryMap(4 * groups[0], couts, [d for _, d in layers], fault)


def sweep_part(arguments):
    bank_set, taps, groups, fault = arguments
    results = []
    for dilation in range(1, MAX_DILATION + 1):
        variants = ["first"] if dilation * groups == HISTORY_ROWS else ["first", "filler"]
        for variant in variants:
            layers, under_test = sweep_layers(bank_set, dilation, groups, variant)
            hmap = map_of(layers, fault)
            errors = []
            if hmap.bank_set[under_test] != bank_set:
                errors.append("layer under test in the wrong set")
            # Run past the wrap at 4d until the last tap has read every slot with data
            steps = (taps + 3) * dilation + 1
            errors += run_tags(hmap, under_test, taps, steps)
            label = f"set {bank_set} K {taps} d {dilation} CIN {4 * groups} {variant}"
            results.append((label, errors))
    return results


def check_sweep(fault, jobs):
    section = Section("sweep")
    parts = [(bank_set, taps, groups, fault) for bank_set in (0, 1)
             for taps in range(1, MAX_TAPS + 1) for groups in range(1, 9)]
    with Pool(jobs) as pool:
        for results in pool.imap(sweep_part, parts):
            for label, errors in results:
                section.record(label, errors)
    return section


# --------------------------------------------------------------------
# Capacity rule against the mapping
# --------------------------------------------------------------------

def layers_for_rows(rng, rows):
    """(groups, dilation) pairs whose d*G add up to rows exactly."""
    result = []
    while rows > 0:
        groups = rng.randint(1, 8) if rows >= 64 else rng.randint(1, min(8, rows))
        dilation = min(MAX_DILATION, rows // groups)
        result.append((groups, dilation))
        rows -= groups * dilation
    return result


def split_layer(rng, layers):
    """Split one layer in two with the same rows in total, or return False."""
    splittable = [number for number, (g, d) in enumerate(layers) if d > 1 or g > 1]
    if not splittable:
        return False
    number = rng.choice(splittable)
    groups, dilation = layers.pop(number)
    if dilation > 1:
        cut = rng.randint(1, dilation - 1)
        layers[number:number] = [(groups, cut), (groups, dilation - cut)]
    else:
        cut = rng.randint(1, groups - 1)
        layers[number:number] = [(cut, 1), (groups - cut, 1)]
    return True


def capacity_network(rng, targets):
    """Layers (groups, dilation) whose two sets hold exactly the target rows, or
    None when the sets can't be given alternating layers."""
    for _ in range(20):
        even, odd = (layers_for_rows(rng, target) for target in targets)
        while len(even) < len(odd) and split_layer(rng, even):
            pass
        while len(odd) < len(even) - 1 and split_layer(rng, odd):
            pass
        if len(odd) <= len(even) <= len(odd) + 1 and len(even) + len(odd) <= 16:
            layers = [None] * (len(even) + len(odd))
            layers[0::2], layers[1::2] = even, odd
            return layers
    return None


def capacity_case(rng, edges):
    layers = None
    while layers is None:
        targets = [rng.choice(edges) if edges else rng.randint(1, 640) for _ in (0, 1)]
        layers = capacity_network(rng, targets)
    groups = [g for g, _ in layers]
    network = Network(4 * groups[0], [
        Layer(cout=4 * (groups[index + 1] if index + 1 < len(groups) else 1),
              taps=rng.randint(1, MAX_TAPS), dilation=dilation)
        for index, (_, dilation) in enumerate(layers)])
    return network


def mapping_in_range(network, fault):
    """True when no slot of any layer addresses a row or bank outside the memory."""
    hmap = HistoryMap.of_network(network, fault)
    banks = HistoryBanks()
    try:
        for index, layer in enumerate(network.layers):
            for t in range(4 * layer.dilation):
                addresses = hmap.tap_addresses(index, t, layer.taps)
                addresses.append(hmap.write_address(index, t))
                for bank, row in addresses:
                    banks.check(bank, row)
                    banks.check(bank, row + hmap.groups[index] - 1)
    except MappingError:
        return False
    return True


def check_capacity(fault):
    section = Section("capacity")
    rng = random.Random(5)
    edges = (1, 256, 511, 512, 513, 600)
    legal = full = 0
    for number in range(CAPACITY_NETWORKS):
        network = capacity_case(rng, edges if number % 3 else None)
        usage = set_usage(network)
        rule = not check_network(network)
        legal += rule
        full += HISTORY_ROWS in usage
        mapped = mapping_in_range(network, fault)
        errors = [] if rule == mapped else [
            f"rule says {'legal' if rule else 'overflow'}, mapping "
            f"{'fits' if mapped else 'leaves the memory'}"]
        section.record(f"network {number} with set rows {usage}", errors)
    section.note = (f"{legal} legal, {CAPACITY_NETWORKS - legal} overflowing, "
                    f"{full} with a set of exactly 512 rows")
    return section


# --------------------------------------------------------------------
# Networks: mapped history against the direct model
# --------------------------------------------------------------------

def compare_runs(network, memory, frames, fault):
    direct = Engine(network, memory)
    mapped = MappedEngine(network, memory, fault)
    for t, features in enumerate(frames):
        expected = direct.frame(features)
        try:
            result = mapped.frame(features)
        except MappingError as error:
            return [str(error)]
        if result != expected:
            return [f"frame {t}: result {result[:8]} differs from {expected[:8]}"]
    return []


def check_cases(fault, folder):
    section = Section("cases")
    paths = sorted(folder.glob("*.json"))
    if not paths:
        raise FileNotFoundError(f"no network descriptions in {folder}")
    for path in paths:
        case = load_case(path)
        network = case["network"]
        errors = check_network(network)
        expected = case.get("expect_errors", [])
        problems = []
        if len(errors) != len(expected) or not all(
                any(text in error for error in errors) for text in expected):
            problems.append(f"checks gave {errors}, expected {expected}")
        rule_fits = all(rows <= HISTORY_ROWS for rows in set_usage(network))
        if mapping_in_range(network, fault) != rule_fits:
            problems.append("capacity rule and mapping disagree")
        if not errors and not problems:
            problems = compare_runs(network, case["memory"], case["frames"], fault)
        section.record(path.name, problems)
    return section


def random_network(rng, max_dilation):
    while True:
        count = rng.randint(2, 6)
        network = Network(4 * rng.randint(1, 8), [
            Layer(cout=4 * rng.randint(1, 8), taps=rng.randint(1, MAX_TAPS),
                  dilation=rng.randint(1, max_dilation), shift=0,
                  relu=rng.randint(0, 1), weight_base=rng.randrange(512),
                  scale_base=rng.randrange(512))
            for _ in range(count)])
        for index, layer in enumerate(network.layers):
            layer.shift = 19 + (layer.taps * network.cin(index)).bit_length() // 2
        if not check_network(network):
            return network


def check_random(fault, count):
    section = Section("random networks")
    rng = random.Random(11)
    for number in range(count):
        network = random_network(rng, 16)
        memory = fill_memory(network, rng)
        longest = max(layer.dilation for layer in network.layers)
        frames = random_frames(network, rng, 7 * longest + 2)
        section.record(f"network {number}", compare_runs(network, memory, frames, fault))
    return section


# --------------------------------------------------------------------
# Main
# --------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="History mapping check")
    parser.add_argument("--fault", choices=sorted(FAULTS), help="run with a broken mapping")
    parser.add_argument("--cases", type=Path, default=CASES, help="network descriptions")
    parser.add_argument("--jobs", type=int, default=min(16, os.cpu_count() or 1))
    parser.add_argument("--random", type=int, default=6, help="random networks")
    options = parser.parse_args()

    if options.fault:
        print(f"fault {options.fault}: {FAULTS[options.fault]}")
    sections = []
    for run in (lambda: check_sweep(options.fault, options.jobs),
                lambda: check_capacity(options.fault),
                lambda: check_cases(options.fault, options.cases),
                lambda: check_random(options.fault, options.random)):
        start = time.monotonic()
        section = run()
        section.report(time.monotonic() - start)
        sections.append(section)

    passed = sum(section.passed for section in sections)
    failed = sum(len(section.failures) for section in sections)
    print(f"check_mapping: {passed} passed, {failed} failed")
    return EXIT_FAILED if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        print("check_mapping: could not run")
        sys.exit(EXIT_NOT_RUN)
