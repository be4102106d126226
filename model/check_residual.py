#!/usr/bin/env python3
# ====================================================================
# check_residual.py
# Exhaustive check of the residual add arithmetic
# ====================================================================

import sys

sys.dont_write_bytecode = True

import argparse
import random
import time
import traceback

import iseo_model
from iseo_model import (ConfigError, Engine, Layer, Network, WeightMemory, check_network,
                        output_value, requantize, residual_term, to_signed)

SHOWN_FAILURES = 5
EXIT_FAILED = 1
EXIT_NOT_RUN = 2

# Widths of the final datapath
PRODUCT_BITS = 40
RESIDUAL_PRODUCT_BITS = 16
RESIDUAL_BITS = 10
CLAMP_BITS = 11
SUM_BITS = 12

# y follows r only while r + e lies in -128..127. With e in -254..256 that
# needs r in -384..381, and the 11-bit clamp bounds of -1024 and 1023 lie
# well outside. Every r from -WINDOW to WINDOW is taken, which holds both
# clamp edges and the first values that an 11-bit wrap would corrupt.
WINDOW = 1280
RANDOM_R = 2000

FAULTS = {
    "no-rounding": "e without the rounding constant 32",
    "no-sign-extension": "bits 15:6 of the residual product taken unsigned",
    "clamp-9-bits": "r clamped to -256..255",
    "clamp-10-bits": "r clamped to -512..511",
    "wrap-11-bits": "r cut to its low 11 bits without the clamp",
    "relu-before-add": "ReLU applied to r before e is added",
    "truncating-model": "the model's e rounded toward zero instead of floor",
}


class Section:
    def __init__(self, name):
        self.name = name
        self.passed = 0
        self.failed = 0
        self.failures = []
        self.note = ""

    def record(self, label, error):
        if error:
            self.failed += 1
            if len(self.failures) < SHOWN_FAILURES:
                self.failures.append(f"{label}: {error}")
        else:
            self.passed += 1

    def report(self, seconds):
        for line in self.failures:
            print(f"  FAIL {line}")
        if self.failed > len(self.failures):
            print(f"  ... {self.failed - len(self.failures)} more failures")
        note = f", {self.note}" if self.note else ""
        print(f"{self.name}: {self.passed} passed, {self.failed} failed ({seconds:.1f} s{note})")


# --------------------------------------------------------------------
# Bit-level datapath
# --------------------------------------------------------------------

def bits(value, width):
    return value & ((1 << width) - 1)


class Datapath:
    """The residual add as the RTL forms it, on two's complement bit fields."""

    def __init__(self, fault=None):
        self.fault = fault

    def residual(self, x, res_scale, enabled=True):
        """E6 product of the masked byte and RES_SCALE, E7 rounding, 10-bit e."""
        byte = bits(x, 8) if enabled else 0
        product = bits(to_signed(byte, 8) * to_signed(bits(res_scale, 8), 8), RESIDUAL_PRODUCT_BITS)
        rounding = 0 if self.fault == "no-rounding" else 32
        field = bits(product + rounding, RESIDUAL_PRODUCT_BITS) >> 6
        if self.fault == "no-sign-extension":
            return field
        return to_signed(field, RESIDUAL_BITS)

    def clamp(self, r):
        """E8 register: r clamped to 11 bits from the 40-bit shifted product."""
        word = bits(r, PRODUCT_BITS)
        if self.fault == "wrap-11-bits":
            return to_signed(word, CLAMP_BITS)
        width = {"clamp-9-bits": 9, "clamp-10-bits": 10}.get(self.fault, CLAMP_BITS)
        sign = word >> (PRODUCT_BITS - 1)
        upper = (word >> (width - 1)) & ((1 << (PRODUCT_BITS - width)) - 1)
        if not sign and upper != 0:
            return (1 << (width - 1)) - 1
        if sign and upper != (1 << (PRODUCT_BITS - width)) - 1:
            return -(1 << (width - 1))
        return to_signed(word, width)

    def output(self, clamped, e, relu):
        """E9: 12-bit sum, saturation on bits 10:7, ReLU."""
        if self.fault == "relu-before-add" and relu:
            clamped = max(clamped, 0)
        total = bits(clamped + e, SUM_BITS)
        sign = total >> (SUM_BITS - 1)
        high = (total >> 7) & 0xF
        if not sign and high != 0:
            value = 127
        elif sign and high != 0xF:
            value = -128
        else:
            value = to_signed(total, 8)
        if relu and value < 0:
            value = 0
        return value

    def requantize(self, acc, scale, shift, relu, e):
        """E6 to E9 from the accumulator, with the 40-bit rounding shift."""
        rounding = (1 << (shift - 1)) if shift else 0
        product = to_signed(bits(acc * scale + rounding, PRODUCT_BITS), PRODUCT_BITS)
        return self.output(self.clamp(product >> shift), e, relu)


def model_residual(x, res_scale, fault):
    if fault == "truncating-model":
        value = x * res_scale + 32
        return -(-value // 64) if value < 0 else value // 64
    return residual_term(x, res_scale)


# --------------------------------------------------------------------
# Sections
# --------------------------------------------------------------------

def check_terms(datapath, fault):
    """Every x and every RES_SCALE: model e against the datapath's e."""
    section = Section("residual term")
    terms = {}
    for x in range(-128, 128):
        for res_scale in range(-128, 128):
            expected = model_residual(x, res_scale, fault)
            found = datapath.residual(x, res_scale)
            label = f"x {x} RES_SCALE {res_scale}"
            if found != expected:
                section.record(label, f"datapath e {found}, model e {expected}")
            elif not -254 <= expected <= 256:
                section.record(label, f"e {expected} outside -254..256")
            elif datapath.residual(x, res_scale, enabled=False) != 0:
                section.record(label, "e is not 0 with RESIDUAL clear")
            else:
                section.record(label, None)
            terms.setdefault(expected, (x, res_scale))
    low, high = min(terms), max(terms)
    if (low, high) != (-254, 256):
        section.record("range", f"e spans {low}..{high}, not exactly -254..256")
    section.note = f"{len(terms)} distinct e from {low} to {high}"
    return section, terms


def r_values():
    """The window, the clamp edges, every power of two of the 40-bit word
    with its neighbours, and random values."""
    values = set(range(-WINDOW, WINDOW + 1))
    for power in range(PRODUCT_BITS):
        for value in (1 << power, -(1 << power)):
            values.update((value - 1, value, value + 1))
    rng = random.Random(7)
    values.update(rng.randrange(-(1 << 39), 1 << 39) for _ in range(RANDOM_R))
    return sorted(v for v in values if -(1 << 39) <= v < (1 << 39))


def check_outputs(datapath, terms):
    """Every distinct e against every r of r_values, with and without ReLU.
    The output depends on x and RES_SCALE only through e, so this covers every
    x, RES_SCALE and r in the list."""
    section = Section("residual add")
    clamp_section = Section("11-bit clamp register")
    values = r_values()
    for r in values:
        clamped = datapath.clamp(r)
        expected_clamp = min(max(r, -1024), 1023)
        clamp_section.record(f"r {r}", None if clamped == expected_clamp
                             else f"register {clamped}, {expected_clamp} expected")
        for e, (x, res_scale) in terms.items():
            for relu in (0, 1):
                expected = output_value(r, e, relu)
                found = datapath.output(clamped, e, relu)
                section.record(f"r {r} e {e} (x {x} RES_SCALE {res_scale}) RELU {relu}",
                               None if found == expected else f"datapath y {found}, model y {expected}")
    section.note = f"{len(values)} values of r from {values[0]} to {values[-1]}"
    return [clamp_section, section]


def check_requantize(datapath, fault):
    """Model requantize against the datapath from the accumulator, edge cases
    of acc, scale and SHIFT, with a random e."""
    section = Section("requantizer with residual")
    rng = random.Random(3)
    accs = [-(1 << 23), -(1 << 23) + 1, -1, 0, 1, (1 << 23) - 1]
    scales = [-(1 << 15), -(1 << 15) + 1, -1, 0, 1, (1 << 15) - 1]
    cases = [(a, s, shift) for a in accs for s in scales for shift in (0, 1, 6, 17, 31)]
    cases += [(rng.randrange(-(1 << 23), 1 << 23), rng.randrange(-(1 << 15), 1 << 15),
               rng.randrange(32)) for _ in range(20000)]
    for acc, scale, shift in cases:
        x, res_scale = rng.randrange(-128, 128), rng.randrange(-128, 128)
        relu = rng.randrange(2)
        e = model_residual(x, res_scale, fault)
        expected = requantize(acc, scale, shift, relu, e)
        found = datapath.requantize(acc, scale, shift, relu, datapath.residual(x, res_scale))
        section.record(f"acc {acc} scale {scale} SHIFT {shift} x {x} RES_SCALE {res_scale}",
                       None if found == expected else f"datapath y {found}, model y {expected}")
    return section


def check_engine(datapath):
    """Engine with zero weights, so r = 0 and y is e saturated: every x of a
    frame against the datapath, tap 0 at time step t with K = 4 and d = 3.
    Also the enable check and the base and metal revisions, which have no
    residual add."""
    section = Section("engine")
    memory = WeightMemory()
    layer = Layer(cout=32, taps=4, dilation=3, residual=1)
    network = Network(32, [layer])
    rng = random.Random(9)
    for res_scale in range(-128, 128):
        layer.res_scale = res_scale
        engine = Engine(network, memory, "final")
        base = Engine(network, memory)
        metal = Engine(network, memory, "metal")
        values = list(range(-128, 128))
        rng.shuffle(values)
        for start in range(0, 256, 32):
            frame = values[start:start + 32]
            result = engine.frame(frame)
            expected = [datapath.output(0, datapath.residual(x, res_scale), 0) for x in frame]
            section.record(f"RES_SCALE {res_scale} frame {start // 32}",
                           None if result == expected else f"engine {result[:4]}, datapath {expected[:4]}")
            section.record(f"base revision RES_SCALE {res_scale}",
                           None if base.frame(frame) == [0] * 32 else "base revision adds e")
            section.record(f"metal revision RES_SCALE {res_scale}",
                           None if metal.frame(frame) == [0] * 32 else "metal revision adds e")

    checks = [(Network(16, [Layer(cout=8, taps=1, dilation=1, residual=1)]), "final", True),
              (Network(16, [Layer(cout=16, taps=1, dilation=1, residual=1)]), "final", False),
              (Network(16, [Layer(cout=16, taps=1, dilation=1),
                            Layer(cout=8, taps=2, dilation=2, residual=1)]), "final", True),
              (Network(16, [Layer(cout=8, taps=1, dilation=1, residual=1)]), "base", False),
              (Network(16, [Layer(cout=8, taps=1, dilation=1, residual=1)]), "metal", False)]
    for number, (net, revision, fails) in enumerate(checks):
        errors = check_network(net, revision)
        failed = any("RESIDUAL" in error for error in errors)
        raised = False
        try:
            Engine(net, WeightMemory(), revision)
        except ConfigError:
            raised = True
        section.record(f"enable check {number} ({revision})",
                       None if failed == fails == raised else f"check gave {errors}")
    return section


# --------------------------------------------------------------------
# Main
# --------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Residual add check")
    parser.add_argument("--fault", choices=sorted(FAULTS), help="run with a planted fault")
    options = parser.parse_args()

    if options.fault:
        print(f"fault {options.fault}: {FAULTS[options.fault]}")
    datapath = Datapath(None if options.fault == "truncating-model" else options.fault)

    sections = []
    start = time.monotonic()
    section, terms = check_terms(datapath, options.fault)
    section.report(time.monotonic() - start)
    sections.append(section)
    for run in (lambda: check_outputs(datapath, terms),
                lambda: [check_requantize(datapath, options.fault)],
                lambda: [check_engine(datapath)]):
        start = time.monotonic()
        results = run()
        for section in results:
            section.report(time.monotonic() - start)
        sections.extend(results)

    passed = sum(section.passed for section in sections)
    failed = sum(section.failed for section in sections)
    print(f"check_residual: {passed} passed, {failed} failed")
    return EXIT_FAILED if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        print("check_residual: could not run")
        sys.exit(EXIT_NOT_RUN)
