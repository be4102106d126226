#!/usr/bin/env python3
# ====================================================================
# check_results_sent.py
# Check of the RESULTS_SENT event and the feature bits
# ====================================================================

import sys

sys.dont_write_bytecode = True

import argparse
import random
import time
import traceback

from iseo_model import (FEATURE_BASE, FEATURE_RESIDUAL, FEATURE_RESULTS_SENT, FIFO_DEPTH,
                        IDENTITY, IRQ_ERROR, IRQ_FRAME_DONE, IRQ_RESULTS_SENT, REVISIONS,
                        ConfigError, Engine, InterruptRegisters, Layer, Network, ResultPath,
                        WeightMemory, check_network, features)

SHOWN_FAILURES = 5
EXIT_FAILED = 1
EXIT_NOT_RUN = 2

RANDOM_RUNS = 400
RUN_CYCLES = 3000

# Revisions with the event, checked alike
EVENT_REVISIONS = ("final", "metal")

# Cycles between two beats of a frame with CIN = 4, the shortest
BEAT_SPACING = 4

FAULTS = {
    "no-push-term": "event also in a cycle that pushes a beat",
    "pending-every-push": "pending flag set by every push, not only a frame's last",
    "no-pending": "event at every drain, without the pending flag",
    "fifo-empty-only": "event when the last beat leaves the FIFO, still in the output register",
    "late-event": "event through a second register, one cycle late",
    "clear-wins": "an IRQ_STATUS clear wins over a new event in the same cycle",
    "id-final-feature": "metal ID with the residual bit",
    "final-without-event": "final revision without the event",
    "final-irq-without-bit-2": "final IRQ_STATUS and IRQ_ENABLE without bit 2",
    "final-old-id": "final ID 0x15E0_7C02, without bits 0 and 2",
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
# Planted faults
# --------------------------------------------------------------------

class FaultyResultPath(ResultPath):
    """The model's result path with one planted fault."""

    def __init__(self, revision, fault):
        self.fault = fault
        super().__init__(revision)
        if fault == "final-without-event" and revision == "final":
            self.sends_event = False

    def reset(self):
        super().reset()
        self.early = False

    def step(self, push=False, last=False, res_ready=False):
        transfer = self.res_valid and res_ready
        if self.fault == "no-push-term":
            drained = transfer and self.fifo == 0
        elif self.fault == "fifo-empty-only":
            drained = self.fifo == 1 and not push and (not self.res_valid or res_ready)
        else:
            drained = transfer and not push and self.fifo == 0
        armed = self.pending or self.fault == "no-pending"
        event = self.sends_event and drained and armed
        if self.fault == "late-event":
            self.event, self.early = self.early, event
        else:
            self.event = event
        if push and (last or self.fault == "pending-every-push"):
            self.pending = True
        elif drained:
            self.pending = False
        if not self.res_valid or res_ready:
            self.res_valid = self.fifo > 0
            if self.fifo:
                self.fifo -= 1
        if push:
            if self.fifo == FIFO_DEPTH:
                raise OverflowError("push into a full result FIFO")
            self.fifo += 1
        return transfer


class FaultyInterruptRegisters(InterruptRegisters):
    def step(self, events=0, clear=None, enable=None):
        status = (self.status | events) & ~(clear or 0)
        if enable is not None:
            self.enable = enable & self.bits
        self.status = status & self.bits
        self.irq = bool(self.status & self.enable)


def make_path(revision, fault):
    return FaultyResultPath(revision, fault) if fault in FAULTS else ResultPath(revision)


def make_registers(revision, fault):
    if fault == "clear-wins":
        return FaultyInterruptRegisters(revision)
    registers = InterruptRegisters(revision)
    if fault == "final-irq-without-bit-2" and revision == "final":
        registers.bits &= ~IRQ_RESULTS_SENT
    return registers


def identity(revision, fault):
    if fault == "id-final-feature" and revision == "metal":
        return IDENTITY[revision] | FEATURE_RESIDUAL
    if fault == "final-old-id" and revision == "final":
        return 0x15E07C02
    return IDENTITY[revision]


# --------------------------------------------------------------------
# Traffic
# --------------------------------------------------------------------

class Traffic:
    """Result frames as the engine pushes them. frames holds (beats, cycles
    after the last push). A frame starts only when the FIFO has room for all
    its beats, as the engine reserves it, and its beats come spacing cycles
    apart. ready(cycle) gives res_ready."""

    def __init__(self, frames, ready, spacing=BEAT_SPACING):
        self.frames = list(frames)
        self.ready = ready
        self.spacing = spacing
        self.left = 0
        self.gap = 0
        self.wait = 0

    def inputs(self, path, cycle):
        push = last = False
        if self.wait:
            self.wait -= 1
        elif self.left == 0 and self.frames and FIFO_DEPTH - path.fifo >= self.frames[0][0]:
            self.left, self.gap = self.frames.pop(0)
        if self.left and self.wait == 0:
            push = True
            self.left -= 1
            last = self.left == 0
            self.wait = (self.gap if last else self.spacing) - 1
        return push, last, self.ready(cycle)


def run(path, traffic, cycles, start=0):
    """Steps the path and returns a trace of (cycle, push, last, ready, transfer,
    event after the edge, beats inside after the edge)."""
    trace = []
    for cycle in range(start, start + cycles):
        push, last, ready = traffic.inputs(path, cycle)
        transfer = path.step(push, last, ready)
        trace.append((cycle, push, last, ready, transfer, path.event, path.inside))
    return trace


def rule_errors(trace):
    """The event rule stated from the ports: after a transfer no beat is left
    inside, and a frame's last beat has been pushed since the last event. The
    event register is 1 in the cycle after that transfer."""
    pushed = sent = 0
    armed = False
    for cycle, push, last, ready, transfer, event, inside in trace:
        pushed += push
        sent += transfer
        if inside != pushed - sent:
            return [f"cycle {cycle}: {inside} beats inside, {pushed - sent} by count"]
        if inside > FIFO_DEPTH + 1:
            return [f"cycle {cycle}: {inside} beats inside"]
        expected = transfer and pushed == sent and armed
        if event != expected:
            return [f"cycle {cycle}: event {int(event)}, {int(expected)} expected"]
        if expected:
            armed = False
        if push and last:
            armed = True
    return []


def events_at(trace):
    return [entry[0] for entry in trace if entry[5]]


def last_pushes(trace):
    return [entry[0] for entry in trace if entry[2]]


# --------------------------------------------------------------------
# Sections
# --------------------------------------------------------------------

def random_run(number, revision, fault):
    """One run of random frames and receiver. The traffic follows from the
    run number alone, so every revision sees the same."""
    rng = random.Random(number)
    mode = number % 4
    stall = rng.randrange(20, 200)
    if mode == 0:
        ready = lambda cycle: True
    elif mode == 1:
        chance = rng.random()
        ready = lambda cycle, chance=chance: rng.random() < chance
    elif mode == 2:
        ready = lambda cycle, stall=stall: (cycle // stall) % 2 == 1
    else:
        ready = lambda cycle: rng.random() < 0.05
    frames = [(rng.randint(1, 8), rng.randint(1, 30)) for _ in range(rng.randint(1, 40))]
    traffic = Traffic(frames, ready, spacing=rng.randint(1, 8))
    path = make_path(revision, fault)
    trace = run(path, traffic, RUN_CYCLES)

    # Drain at the end, so that every frame is sent
    traffic.ready = lambda cycle: True
    trace += run(path, traffic, RUN_CYCLES, RUN_CYCLES)
    errors = rule_errors(trace)
    if not errors and (traffic.frames or traffic.left or path.inside):
        errors = ["frames left after the drain"]
    ends, events = last_pushes(trace), events_at(trace)
    if not errors and ends and (not events or events[-1] < ends[-1]):
        errors = ["no event after the last frame"]
    return trace, errors[0] if errors else None


def check_rule(fault):
    """Random frames and receivers against the rule stated from the ports,
    and the final revision's events against the metal revision's."""
    section = Section("event rule")
    most = 0
    for number in range(RANDOM_RUNS):
        events = {}
        for revision in EVENT_REVISIONS:
            trace, error = random_run(number, revision, fault)
            section.record(f"{revision} run {number} receiver mode {number % 4}", error)
            events[revision] = events_at(trace)
            most = max([most] + [entry[6] for entry in trace])
        section.record(f"final run {number} against metal",
                       None if events["final"] == events["metal"]
                       else f"events at {events['final'][:4]}, metal at {events['metal'][:4]}")
    if most != FIFO_DEPTH + 1:
        section.record("occupancy", f"at most {most} beats inside, {FIFO_DEPTH + 1} expected")
    section.note = (f"{RANDOM_RUNS} runs of {RUN_CYCLES} cycles in each of "
                    f"{' and '.join(EVENT_REVISIONS)}, up to {most} beats inside")
    return section


def check_receivers(fault):
    """The documented cases of fast and stalled receivers."""
    section = Section("receiver cases")
    for revision in EVENT_REVISIONS:
        receiver_cases(section, revision, fault)

    # The base revision never raises it
    path = make_path("base", fault)
    trace = run(path, Traffic([(2, 12)] * 5, lambda cycle: True), 200)
    section.record("base revision", None if not events_at(trace) else "event raised")
    return section


def receiver_cases(section, revision, fault):
    # Fast receiver: one event after every frame, two edges after its last
    # push, and before the next frame starts
    for beats in range(1, 9):
        path = make_path(revision, fault)
        trace = run(path, Traffic([(beats, 12)] * 10, lambda cycle: True), 600)
        events = events_at(trace)
        ends = last_pushes(trace)
        errors = rule_errors(trace)
        if not errors and events != [end + 2 for end in ends]:
            errors = [f"events at {events[:4]}, last pushes at {ends[:4]}"]
        section.record(f"{revision} fast receiver, frames of {beats} beats",
                       errors[0] if errors else None)

    # Stalled receiver: 17 one-beat frames fill the block, then share one event
    path = make_path(revision, fault)
    trace = run(path, Traffic([(1, 1)] * 17, lambda cycle: cycle >= 200), 260)
    events = events_at(trace)
    most = max(entry[6] for entry in trace)
    error = None
    if most != FIFO_DEPTH + 1:
        error = f"{most} beats inside at most"
    elif len(events) != 1 or events[0] != 200 + FIFO_DEPTH + 1 - 1:
        error = f"events at {events}"
    section.record(f"{revision} stalled receiver, 17 frames share one event", error)

    # Receiver released while the next frame is pushed: the event comes after
    # that frame's first beat and before its last push, and it has its own
    frames = [(2, 1), (4, 1)]
    path = make_path(revision, fault)
    trace = run(path, Traffic(frames, lambda cycle: cycle >= 8, spacing=8), 120)
    events = events_at(trace)
    ends = last_pushes(trace)
    error = rule_errors(trace)[:1]
    if not error and not (len(events) == 2 and ends[0] < events[0] < ends[1] < events[1]):
        error = [f"events at {events}, last pushes at {ends}"]
    section.record(f"{revision} event inside the next frame", error[0] if error else None)

    # Last beat accepted in the cycle of a new push: no event then, one
    # after the new beat
    path = make_path(revision, fault)
    steps = [(True, True, False), (False, False, False), (True, True, True),
             (False, False, True), (False, False, True), (False, False, True)]
    seen = []
    for push, last, ready in steps:
        path.step(push, last, ready)
        seen.append(int(path.event))
    section.record(f"{revision} last accept with a new push", None if seen == [0, 0, 0, 0, 1, 0]
                   else f"event register {seen}, [0, 0, 0, 0, 1, 0] expected")

    # Core reset with a frame inside: no event from it afterwards
    path = make_path(revision, fault)
    run(path, Traffic([(3, 1)], lambda cycle: False), 20)
    path.reset()
    trace = run(path, Traffic([], lambda cycle: True), 20)
    section.record(f"{revision} core reset clears the pending flag",
                   None if not events_at(trace) and path.inside == 0 else "event after a core reset")


def check_interrupts(fault):
    """IRQ_STATUS bit 2 and its enable beside the other bits."""
    section = Section("interrupt registers")
    for revision in EVENT_REVISIONS:
        interrupt_cases(section, revision, fault)

    # The other bits are unchanged, and the base has no bit 2
    implemented = {"base": IRQ_FRAME_DONE | IRQ_ERROR,
                   "final": IRQ_FRAME_DONE | IRQ_ERROR | IRQ_RESULTS_SENT,
                   "metal": IRQ_FRAME_DONE | IRQ_ERROR | IRQ_RESULTS_SENT}
    for revision in REVISIONS:
        registers = make_registers(revision, fault)
        registers.step(IRQ_FRAME_DONE | IRQ_ERROR | IRQ_RESULTS_SENT, enable=0x7)
        expected = implemented[revision]
        section.record(f"{revision} revision IRQ bits",
                       None if (registers.status, registers.enable) == (expected, expected)
                       else f"status {registers.status:#x}, enable {registers.enable:#x}")
    return section


def interrupt_cases(section, revision, fault):
    def cycle(registers, path, **writes):
        registers.step(IRQ_RESULTS_SENT if path.event else 0, **writes)

    # Event, irq and the RW1C clear
    registers, path = make_registers(revision, fault), make_path(revision, fault)
    registers.step(enable=IRQ_RESULTS_SENT)
    states = []
    for push, last, ready in [(True, True, False), (False, False, True), (False, False, True),
                              (False, False, False), (False, False, False)]:
        cycle(registers, path)
        path.step(push, last, ready)
        states.append((registers.status, int(registers.irq)))
    registers.step(clear=IRQ_RESULTS_SENT)
    states.append((registers.status, int(registers.irq)))
    expected = [(0, 0), (0, 0), (0, 0), (4, 1), (4, 1), (0, 0)]
    section.record(f"{revision} event sets bit 2 and irq a cycle after the event register",
                   None if states == expected else f"{states}, {expected} expected")

    # A clear and a new event in one cycle
    registers = make_registers(revision, fault)
    registers.step(IRQ_RESULTS_SENT)
    registers.step(IRQ_RESULTS_SENT, clear=IRQ_RESULTS_SENT)
    section.record(f"{revision} clear and event in one cycle",
                   None if registers.status == IRQ_RESULTS_SENT else "the clear won")

    # Enable written 0: the bit still sets, irq stays 0 until it is enabled
    registers = make_registers(revision, fault)
    registers.step(IRQ_RESULTS_SENT, enable=0)
    low = registers.irq
    registers.step(enable=IRQ_RESULTS_SENT)
    section.record(f"{revision} enable 0, then 1",
                   None if (registers.status, low, registers.irq) == (IRQ_RESULTS_SENT, False, True)
                   else "irq does not follow IRQ_ENABLE")

    # Core reset clears the bit and its enable
    registers.reset()
    section.record(f"{revision} core reset",
                   None if (registers.status, registers.enable, registers.irq) == (0, 0, False)
                   else "bits left after a core reset")


def check_identity(fault):
    """ID per revision, its feature bits and the functions they name."""
    section = Section("identity")
    expected = {"base": (0x15E07C01, FEATURE_BASE),
                "final": (0x15E07C07, FEATURE_BASE | FEATURE_RESIDUAL | FEATURE_RESULTS_SENT),
                "metal": (0x15E07C05, FEATURE_BASE | FEATURE_RESULTS_SENT)}
    for revision in REVISIONS:
        value = identity(revision, fault)
        error = None
        if (value, value & 0xFF) != expected[revision] or features(revision) != value & 0xFF:
            error = f"ID {value:#010x}"
        section.record(f"{revision} ID", error)

    # The residual add follows bit 1: a residual layer adds e in the final
    # revision alone, and only the final revision checks RESIDUAL at enable
    memory = WeightMemory()
    layer = Layer(cout=4, taps=1, dilation=1, residual=1, res_scale=64)
    for revision in REVISIONS:
        engine = Engine(Network(4, [layer]), memory, revision)
        adds = engine.frame([10, -20, 30, -40]) != [0] * 4
        residual = bool(identity(revision, fault) & FEATURE_RESIDUAL)
        section.record(f"{revision} residual add", None if adds == residual
                       else f"adds e {adds}, feature bit {residual}")
        wrong = Network(4, [Layer(cout=8, taps=1, dilation=1, residual=1)])
        flagged = any("RESIDUAL" in error for error in check_network(wrong, revision))
        try:
            Engine(wrong, memory, revision)
            raised = False
        except ConfigError:
            raised = True
        section.record(f"{revision} enable check", None if flagged == raised == residual
                       else f"check {flagged}, raised {raised}")

    # RESULTS_SENT follows bit 2
    for revision in REVISIONS:
        path = make_path(revision, fault)
        sends = bool(events_at(run(path, Traffic([(1, 4)], lambda cycle: True), 20)))
        named = bool(identity(revision, fault) & FEATURE_RESULTS_SENT)
        section.record(f"{revision} RESULTS_SENT", None if sends == named
                       else f"event {sends}, feature bit {named}")
    return section


# --------------------------------------------------------------------
# Main
# --------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="RESULTS_SENT and feature bit check")
    parser.add_argument("--fault", choices=sorted(FAULTS), help="run with a planted fault")
    options = parser.parse_args()

    if options.fault:
        print(f"fault {options.fault}: {FAULTS[options.fault]}")

    sections = []
    for check in (check_rule, check_receivers, check_interrupts, check_identity):
        start = time.monotonic()
        section = check(options.fault)
        section.report(time.monotonic() - start)
        sections.append(section)

    passed = sum(section.passed for section in sections)
    failed = sum(section.failed for section in sections)
    print(f"check_results_sent: {passed} passed, {failed} failed")
    return EXIT_FAILED if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        print("check_results_sent: could not run")
        sys.exit(EXIT_NOT_RUN)
