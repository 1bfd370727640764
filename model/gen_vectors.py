#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import hdlc
from hdlc import FLAG_BITS, byte_bits, fcs_bytes, pack_bits, stuff
import mcp_model as model
from mcp_model import (OTU, FLEXO, Beat, Reset, Registers, command, OPCODE_READ, OPCODE_WRITE)

HEADER = "// written by model/gen_vectors.py, do not edit"

OP_END, OP_COMMAND, OP_WAIT_UNTIL, OP_OUT_READY, OP_QUIESCE, OP_RESET, OP_DIV_SYNC, OP_WAIT_RESPONSES, \
    OP_READY_RANDOM = range(9)
CHECK_EXACT, CHECK_TALLY, CHECK_CYCLES = range(3)
PARAM_AT = 0x8000

FLAG_SKIPPED_BUFFER = 1
FLAG_EXPECT_FULL = 2
FLAG_WORKLOAD = 4
FLAG_NARROW = 8
FLAG_ONE_WORD = 16
FLAG_LATENCY = 32

RESET_CYCLES = 40
FIRST_SYNC = 48


# CHANNEL STREAMS

class Stream:
    """The bit stream of one channel: flags and frames, consumed a byte at a time."""

    def __init__(self, rng, fcs32, lengths=(64, 512), budget=None):
        self.rng = rng
        self.fcs32 = fcs32
        self.lengths = lengths
        self.budget = budget
        self.bits = list(FLAG_BITS)
        self.plan = []
        self.position = 0
        self.frames = 0
        self.switch = None
        self.cover = None

    def payload(self, length):
        return [self.rng.randrange(256) for _ in range(length)]

    def good(self, length):
        """A frame of length bytes, FCS included."""
        size = length - (4 if self.fcs32 else 2)
        data = self.payload(size)
        self.bits += stuff(byte_bits(data + fcs_bytes(data, self.fcs32))) + FLAG_BITS
        self.frames += 1

    def bad_fcs(self, length):
        size = length - (4 if self.fcs32 else 2)
        data = self.payload(size)
        fcs = fcs_bytes(data, self.fcs32)
        fcs[0] ^= 1 << self.rng.randrange(8)
        self.bits += stuff(byte_bits(data + fcs)) + FLAG_BITS
        self.frames += 1

    def abort(self, length):
        self.bits += stuff(byte_bits(self.payload(length))) + [1] * 9 + FLAG_BITS
        self.frames += 1

    def odd_bits(self, length, extra):
        data = self.payload(length)
        self.bits += stuff(byte_bits(data) + [self.rng.randrange(2) for _ in range(extra)]) + FLAG_BITS
        self.frames += 1

    def raw(self, data):
        self.bits += stuff(byte_bits(data)) + FLAG_BITS
        self.frames += 1

    def flags(self, count):
        self.bits += FLAG_BITS * count

    def fill(self, count):
        """count bits of zeros between two flags, ignored by the receiver when fewer than 8."""
        self.bits += [0] * count + FLAG_BITS

    def align(self, modulo, offset=0):
        """Pads with fill and flags so that the next bit is at offset modulo the given number of bits."""
        need = (offset - len(self.bits)) % modulo
        if need % 8:
            self.fill(need % 8)
            need = (need - need % 8 - 8) % modulo
        self.flags(need // 8)

    def until(self, position):
        """Flags up to the given byte of the stream."""
        self.flags(max(0, position - len(self.bits) // 8))

    def extend(self):
        if self.budget is not None and len(self.bits) // 8 >= self.budget:
            self.flags(8)
            return
        # a long frame is placed over the byte at which the channel is disabled, so that it is cut there
        if self.cover is not None and len(self.bits) // 8 >= self.cover - 260:
            self.until(self.cover - 45)
            self.good(90)
            self.cover = None
            return
        if self.switch is not None and len(self.bits) // 8 >= self.switch[0]:
            self.fcs32 = self.switch[1]
            self.switch = None
        if self.plan:
            self.plan.pop(0)(self)
            return
        self.good(self.rng.randint(*self.lengths))

    def take(self):
        while self.position * 8 + 8 > len(self.bits):
            self.extend()
        value = pack_bits(self.bits[self.position * 8:self.position * 8 + 8])[0]
        self.position += 1
        return value


class Counting:
    """Stands in for a stream while the generator counts the bytes each channel takes."""

    def __init__(self):
        self.position = 0

    def take(self):
        self.position += 1
        return 0


# BEAT SCHEDULES

def framer_beats(framer, times, multiframe=8, slice_tag=0, instances=range(8)):
    """Beat n of every instance at times[instance][n]; tags and markers follow the framer's multiframe."""
    beats = []
    for instance in instances:
        for n, time in enumerate(times[instance]):
            if time is None:
                continue
            if framer == OTU:
                tag = n % 4
                mfm = n % (4 * multiframe) == 0
            else:
                tag = n % 8
                mfm = tag == 0
            beat = Beat(time, framer, instance, tag, int(mfm), (instance + slice_tag) % 8)
            beat.row = n
            beats.append(beat)
    return beats


def regular_times(start, period, count, skews=(0,) * 8):
    return [[start + skews[i] + period * n for n in range(count)] for i in range(8)]


def check_tap_rate(beats, allowed=()):
    last = {}
    for beat in sorted(beats, key=lambda b: b.cycle):
        key = (beat.framer, beat.instance)
        if key in last and beat.cycle - last[key] < 4 and beat not in allowed:
            raise ValueError("tap rate rule broken at cycle %d" % beat.cycle)
        last[key] = beat.cycle


def fill_payloads(beats, streams, registers_at):
    """Gives every selected slot of a written beat the next byte of its channel, in the byte order."""
    rows = {}
    for beat in beats:
        rows.setdefault((beat.framer, beat.row), []).append(beat)
    rng = random.Random(len(beats))
    for beat in beats:
        beat.payload = [rng.randrange(256) for _ in range(4)]
    for key in sorted(rows, key=lambda k: (min(b.cycle for b in rows[k]), k)):
        row = sorted(rows[key], key=lambda b: b.instance)
        registers = registers_at(min(b.cycle for b in row))
        framer = key[0]
        if not registers.framer_enabled(framer):
            continue
        written = [b for b in row if registers.write_mask(framer) >> b.tag & 1 or b.mfm]
        written = [b for b in written if registers.instance_mask(framer) >> b.instance & 1]
        for channel in range(model.CHANNELS):
            if not registers.channel(channel)["enable"] or channel not in streams:
                continue
            for beat in written:
                for slot in range(4):
                    config = registers.slot(framer, beat.instance, slot)
                    if config["enable"] and config["channel"] == channel and (config["any"] or config["tag"] == beat.tag):
                        beat.payload[slot] = streams[channel].take()


# SCRIPT

class Scenario:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.ops = []
        self.beats = []
        self.writes = []
        self.resets = []
        self.rst_windows = []
        self.div_syncs = []
        self.effective_syncs = []
        self.optional = []
        self.flags = 0
        self.window = (0, 0)
        self.neighbour = 0
        self.registers = Registers()
        self.now = 0
        self.last_transfer = -4
        self.outstanding = 0
        self.streams = {}
        self.codes = None
        self.violations = []

    # neighbour edges follow the phase set by the latest div_sync
    def neighbour_edge(self, cycle):
        phase = self.neighbour
        for edge in self.effective_syncs:
            if edge + 16 <= cycle:
                phase = edge % 4
        while (cycle - phase) % 4:
            cycle += 1
        return cycle

    def op(self, code, kind=0, param=0, arg=0, mask=0, word=0, expected=0):
        self.ops.append((code, kind, param, arg, mask, word, expected))

    def wait(self, cycle):
        self.now = max(self.now, cycle)
        self.op(OP_WAIT_UNTIL, arg=self.now)

    def reset(self, cycles=RESET_CYCLES):
        start = self.now
        self.op(OP_RESET, arg=cycles)
        self.rst_windows.append((start, start + cycles))
        self.registers.reset()
        self.outstanding = 0
        self.wait(start + cycles)

    def div_sync(self, ignored=False):
        """ignored: sampled while rst_n is low or before its release edge, so it must have no effect."""
        self.op(OP_DIV_SYNC)
        self.div_syncs.append(self.now)
        if not ignored:
            self.effective_syncs.append(self.now)
        self.now += 1

    def command(self, word, check=CHECK_EXACT, param=0, at=False, mask=None, value=None, transfer=None):
        """Sends one command; returns the clk_d4 edge at which it is executed.

        A command given a transfer cycle is held by the port until then (before a div_sync or during a phase
        move), and the script goes on meanwhile.
        """
        held = transfer is not None
        if held:
            at = True
        else:
            transfer = self.neighbour_edge(max(self.now, self.last_transfer + 1))
            if at:
                self.wait(transfer)
        expected, predicted = self.registers.execute(word)
        if mask is None:
            mask = (1 << 64) - 1 if check in (CHECK_TALLY, CHECK_CYCLES) else predicted
        if value is not None:
            expected = (expected & ~0xFFFFFFFF) | (value & 0xFFFFFFFF)
        if at:
            param |= PARAM_AT
        self.op(OP_COMMAND, check, param, transfer if at else 0, mask, word, expected)
        self.last_transfer = transfer
        if not held:
            self.now = max(self.now, transfer)
        execute = transfer + 4
        opcode = word >> 60
        if opcode == OPCODE_WRITE:
            self.writes.append((execute, (word >> 32) & 0xFFFF, word & 0xFFFFFFFF))
        self.outstanding += 1
        return execute

    def write(self, address, data, **options):
        return self.command(command(OPCODE_WRITE, address, data, tag=self.rng.randrange(256)), **options)

    def read(self, address, **options):
        return self.command(command(OPCODE_READ, address, tag=self.rng.randrange(256)), **options)

    def wait_responses(self, slack=24):
        """Responses can each wait behind one frame word, so the script allows two clk_d4 cycles each."""
        self.op(OP_WAIT_RESPONSES)
        self.now = max(self.now, self.last_transfer) + slack + 8 * self.outstanding
        self.outstanding = 0

    def out_ready(self, level):
        self.op(OP_OUT_READY, arg=level)

    def quiesce(self, idle=300):
        self.op(OP_QUIESCE, arg=idle)
        self.now += idle

    # common start: rst_n, div_sync, identification and the sweep
    def start(self):
        self.now = 0
        self.reset()
        self.wait(FIRST_SYNC)
        self.div_sync()
        self.wait(FIRST_SYNC + 24)
        self.read(model.ID, at=True)

    def setup_done(self):
        self.wait_responses()
        self.wait(max(self.now, 200))
        self.read(model.STATUS, mask=(1 << 64) - 1 - 0xFFFFFFFF | 0xF, value=0x9)
        self.wait_responses()

    # model run and files
    def run_model(self, counts=True):
        check_tap_rate(self.beats, self.violations)
        path = model.DataPath()
        path.run(sorted(self.beats, key=lambda b: b.cycle), self.writes, self.resets, self.optional)
        self.path = path
        self.expected = []
        self.silent = {}
        for channel in range(model.CHANNELS):
            frames, silent = model.expect_channel(channel, path.items[channel])
            self.expected += frames
            for status, count in silent.items():
                self.silent[(channel, status)] = count
        return path

    def registers_at(self, cycle):
        events = [(time, 1, (address, data)) for time, address, data in self.writes]
        events += [(low, 0, None) for low, _ in self.rst_windows]
        registers = Registers()
        for time, order, payload in sorted(events, key=lambda e: e[:2]):
            if time >= cycle:
                break
            if payload is None:
                registers.reset()
            else:
                registers.write(*payload)
        return registers

    def make_streams(self, specs, margin=600, switches=None, covers=None):
        """specs: channel -> (fcs32, lengths, plan); counts each channel's bytes first so that streams end idle.

        switches: channel -> (cycle, fcs32), the FCS type of the frames made from the bytes of that cycle on.
        covers: channel -> cycle, where a long frame must be open.
        """
        counting = {channel: Counting() for channel in specs}
        fill_payloads(self.beats, counting, self.registers_at)
        for channel, (fcs32, lengths, plan) in specs.items():
            stream = Stream(random.Random(self.rng.randrange(1 << 30)), fcs32, lengths,
                            budget=counting[channel].position - margin)
            stream.plan = list(plan)
            self.streams[channel] = stream
        for channel, (cycle, fcs32) in (switches or {}).items():
            early = {channel: Counting()}
            fill_payloads([b for b in self.beats if b.cycle < cycle], early, self.registers_at)
            self.streams[channel].switch = (early[channel].position, fcs32)
        for channel, cycle in (covers or {}).items():
            self.streams[channel].cover = self.bytes_before(channel, cycle)
        fill_payloads(self.beats, self.streams, self.registers_at)

    def bytes_before(self, channel, cycle):
        counting = {channel: Counting()}
        fill_payloads([b for b in self.beats if b.cycle < cycle], counting, self.registers_at)
        return counting[channel].position

    def expected_count(self, channel, status):
        """Frames of a channel that must end with the status, and those dropped with that count."""
        frames = [f for f in self.expected if f.channel == channel and f.kind != model.OPTIONAL and f.status == status]
        return len(frames) + self.silent.get((channel, status), 0)

    def final_reads(self, overruns=True):
        """Every counter of every channel, then each one cleared and read again."""
        self.wait_responses()
        full = (1 << 64) - 1
        for channel in range(model.CHANNELS):
            for counter in range(6):
                self.read(model.counter_address(channel, counter), check=CHECK_TALLY,
                          param=(counter << 8) | channel, value=self.silent.get((channel, counter), 0))
        others = []
        if overruns:
            for framer in (OTU, FLEXO):
                for instance in range(8):
                    others.append((model.OVERRUN_BASE + 8 * framer + instance, self.path.overruns[framer][instance]))
                others.append((model.ALIGN_LOSS_BASE + framer, self.path.align_loss[framer]))
        for address, value in others:
            self.read(address, value=value, mask=full)
        self.wait_responses()

        for channel in range(model.CHANNELS):
            for counter in range(6):
                self.write(model.counter_address(channel, counter), self.rng.randrange(1 << 32))
        for address, _ in others:
            self.write(address, self.rng.randrange(1 << 32))
        for channel in range(model.CHANNELS):
            for counter in range(6):
                self.read(model.counter_address(channel, counter), check=CHECK_TALLY, param=(counter << 8) | channel)
        for address, _ in others:
            self.read(address, value=0, mask=full)
        self.wait_responses()

    # FILES

    def write_files(self, root):
        folder = os.path.join(root, self.name)
        os.makedirs(folder, exist_ok=True)
        self.op(OP_END)
        end = max([b.cycle for b in self.beats] + [self.now]) + 20000
        self.codes = model.clock_map(end, self.rst_windows, self.div_syncs, self.neighbour)

        lines = []
        previous = 0
        for beat in sorted(self.beats, key=lambda b: (b.cycle, b.framer, b.instance)):
            delta = beat.cycle - previous
            while delta > 0xFFF:
                lines.append((0xFFF << 44) | (1 << 32))
                delta -= 0xFFF
            payload = sum(value << (8 * k) for k, value in enumerate(beat.payload))
            lines.append((delta << 44) | (beat.framer << 43) | (beat.instance << 40) | (beat.tag << 37) |
                         (beat.mfm << 36) | (beat.slice_tag << 33) | payload)
            previous = beat.cycle
        lines.append((1 << 56) - 1)
        write_hex(os.path.join(folder, "beats.hex"), lines, 14)

        lines = []
        for code, kind, param, arg, mask, word, expected in self.ops:
            lines.append((code << 248) | (kind << 240) | (param << 224) | ((arg & 0xFFFFFFFF) << 192) |
                         ((mask & (1 << 64) - 1) << 128) | (word << 64) | expected)
        write_hex(os.path.join(folder, "script.hex"), lines, 64)

        lines = []
        for base in range(0, len(self.codes), 64):
            value = 0
            for k, code in enumerate(self.codes[base:base + 64]):
                value |= code << (4 * k)
            lines.append(value)
        write_hex(os.path.join(folder, "clock.hex"), lines, 64)

        frames = []
        data = []
        for channel in range(model.CHANNELS):
            for frame in [f for f in self.expected if f.channel == channel]:
                latency = frame.latency_start if frame.latency_start is not None else 0
                frames.append((len(data) << 96) | (len(frame.data) << 80) | (channel << 74) |
                              (frame.status << 71) | (frame.kind << 68) | ((latency & 0xFFFFFFFF) << 32))
                data += list(zip(frame.data, frame.boundaries))
        frames.append((1 << 128) - 1)
        write_hex(os.path.join(folder, "frames.hex"), frames, 32)
        lines = []
        for base in range(0, len(data), 8):
            value = 0
            for k, (byte, boundary) in enumerate(data[base:base + 8]):
                value |= byte << (8 * k) | boundary << (64 + 2 * k)
            lines.append(value)
        write_hex(os.path.join(folder, "bytes.hex"), lines, 20)

        meta = [end + 40000, self.flags, self.window[0], self.window[1], len(self.codes), len(data)]
        write_hex(os.path.join(folder, "meta.hex"), meta, 16)
        return folder


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        handle.write(HEADER + "\n")
        for value in values:
            handle.write("%0*x\n" % (digits, value))


# RUNS

def configure_rows(scenario, framer, instances, channel, slots=range(4), first_byte=0, tag=0, any_tag=False):
    for instance in instances:
        for slot in slots:
            scenario.write(model.slot_address(framer, instance, slot),
                           model.slot_value(channel, first_byte + slot - slots[0], tag, any_tag))


def run_workload():
    scenario = Scenario("workload", 1)
    scenario.start()
    scenario.write(model.CHANNEL_BASE + 0, model.channel_value(True, True, 0))
    scenario.write(model.CHANNEL_BASE + 1, model.channel_value(True, False, 1))
    configure_rows(scenario, OTU, range(8), 0, tag=3)
    configure_rows(scenario, FLEXO, range(8), 1, any_tag=True)
    scenario.write(model.OTU_WRITE, 0xFF08)
    scenario.write(model.FLEXO_WRITE, 0xFFFF)
    scenario.setup_done()
    enable = scenario.write(model.CONTROL, 0x30, at=True)

    start = enable + 64
    cycles = 20000 * 4
    otu = framer_beats(OTU, regular_times(start, 8, cycles // 8 + 40, (0, 1, 2, 3, 0, 1, 2, 3)), multiframe=8)
    flexo = framer_beats(FLEXO, regular_times(start + 5, 36, cycles // 36 + 10, (0, 3, 6, 9, 12, 15, 18, 21)))
    scenario.beats = otu + flexo
    scenario.make_streams({0: (True, (64, 512), []), 1: (False, (64, 512), [])})
    scenario.window = (start + 2000 * 4, start + 20000 * 4)
    scenario.flags = FLAG_WORKLOAD
    scenario.now = max(b.cycle for b in scenario.beats)
    scenario.quiesce()
    scenario.run_model()
    scenario.final_reads()
    return scenario


def run_latency():
    scenario = Scenario("latency", 2)
    scenario.start()
    scenario.write(model.CHANNEL_BASE + 5, model.channel_value(True, False, 0))
    configure_rows(scenario, OTU, range(8), 5, tag=3)
    scenario.write(model.OTU_WRITE, 0xFF08)
    scenario.setup_done()
    enable = scenario.write(model.CONTROL, 0x10, at=True)

    start = enable + 64
    rows = 160
    scenario.beats = framer_beats(OTU, regular_times(start, 8, rows * 4 + 8, tuple(range(8))), multiframe=8)

    def closing_at_row_end(length):
        def build(stream):
            size = length - 2
            data = stream.payload(size)
            frame = stuff(byte_bits(data + fcs_bytes(data, False)))
            stream.flags(2 * 32)
            stream.align(256, (-(len(frame) + 8)) % 256)
            stream.bits += frame + FLAG_BITS
        return build

    rng = random.Random(7)
    plan = [closing_at_row_end(rng.randint(8, 120)) for _ in range(100)]
    scenario.make_streams({5: (False, (64, 64), plan)}, margin=200)
    scenario.flags = FLAG_LATENCY
    scenario.now = max(b.cycle for b in scenario.beats)
    scenario.quiesce()
    scenario.run_model()
    scenario.final_reads(overruns=False)
    return scenario


def standard_channels(scenario, otu_fcs32=True, flexo_fcs32=False, split=False):
    """Channel 0 on eight OTUCn slices (row 4, 32 bytes a row), channel 1 on eight FlexO instances.

    split: slices and instances 6 and 7 carry channels 24 (engine 0) and 31 (engine 1) instead.
    """
    share = 6 if split else 8
    scenario.write(model.CHANNEL_BASE + 0, model.channel_value(True, otu_fcs32, 0))
    scenario.write(model.CHANNEL_BASE + 1, model.channel_value(True, flexo_fcs32, 1))
    configure_rows(scenario, OTU, range(share), 0, tag=3)
    configure_rows(scenario, FLEXO, range(share), 1, any_tag=True)
    if split:
        scenario.write(model.CHANNEL_BASE + 24, model.channel_value(True, False, 0))
        scenario.write(model.CHANNEL_BASE + 31, model.channel_value(True, True, 1))
        configure_rows(scenario, OTU, range(6, 8), 24, tag=3)
        configure_rows(scenario, FLEXO, range(6, 8), 31, any_tag=True)
    scenario.write(model.OTU_WRITE, 0xFF08)
    scenario.write(model.FLEXO_WRITE, 0xFFFF)


def light_traffic(scenario, start, end, otu_period=16, flexo_period=40, skews=(0, 1, 2, 3, 0, 1, 2, 3)):
    otu = framer_beats(OTU, regular_times(start, otu_period, (end - start) // otu_period, skews), multiframe=4)
    flexo = framer_beats(FLEXO, regular_times(start + 3, flexo_period, (end - start) // flexo_period, skews))
    return otu + flexo


def soft_reset(scenario, bit, set_at, clear_at, enables=0x30):
    """Sets and clears one soft reset bit; returns the reset as the model sees it."""
    scenario.wait(set_at)
    execute = scenario.write(model.CONTROL, enables | bit, at=True)
    scenario.wait_responses()
    scenario.wait(clear_at)
    release = scenario.write(model.CONTROL, enables, at=True)
    return execute + 8, release + 8


def run_reset_ingress(name="reset_ingress", bit=1, kind="ingress"):
    scenario = Scenario(name, 3 if kind == "ingress" else 4)
    scenario.start()
    standard_channels(scenario)
    scenario.setup_done()
    enable = scenario.write(model.CONTROL, 0x30, at=True)
    scenario.wait_responses()

    start = enable + 64
    reset_at = start + 2400
    start_reset, release = soft_reset(scenario, bit, reset_at, reset_at + 160)
    scenario.resets.append(Reset(kind, start_reset, release))

    # the first beat written after the release is the one sampled at L+1, so both framers restart there
    scenario.wait(release + 1)
    scenario.read(model.STATUS, mask=(1 << 64) - 1 - 0xFFFFFFFF | 0x9, value=0x9)
    before = light_traffic(scenario, start, release - 8)
    decoy = framer_beats(FLEXO, regular_times(release - 3, 40, 1), multiframe=8)
    after = light_traffic(scenario, release + 1, release + 1 + 4000)
    scenario.beats = before + decoy + after
    for beat in decoy:
        beat.row = 10 ** 6
    for beat in after:
        beat.row += 10 ** 7
    scenario.make_streams({0: (True, (40, 200), []), 1: (False, (40, 200), [])})
    scenario.wait(max(b.cycle for b in scenario.beats))
    scenario.quiesce()

    # a quiet ingress reset clears SLICE_TAGS, which then reads 0 from the release on
    if kind == "ingress":
        full = (1 << 64) - 1
        tags = [0] * 8
        for beat in sorted(scenario.beats, key=lambda b: b.cycle):
            if beat.framer == OTU:
                tags[beat.instance] = beat.slice_tag
        scenario.read(model.SLICE_TAGS, value=sum(tag << (3 * k) for k, tag in enumerate(tags)), mask=full)
        scenario.wait_responses()
        # the bench's time after a quiesce is not known here, so these writes are not placed on an edge
        quiet = scenario.write(model.CONTROL, 0x30 | bit) + 8
        scenario.wait_responses()
        scenario.resets.append(Reset(kind, quiet, scenario.write(model.CONTROL, 0x30) + 8))
        for _ in range(6):
            scenario.read(model.SLICE_TAGS, value=0, mask=full)
        scenario.wait_responses()
    scenario.run_model()
    scenario.final_reads()
    return scenario


def run_reset_align():
    return run_reset_ingress("reset_align", 2, "align")


def run_reset_frame():
    scenario = Scenario("reset_frame", 5)
    scenario.start()
    standard_channels(scenario, split=True)
    scenario.setup_done()
    enable = scenario.write(model.CONTROL, 0x30, at=True)
    scenario.wait_responses()

    start = enable + 64
    ready_low = start + 2400

    # a response waits in the port with mgmt_out_ready low while the frame reset acts
    scenario.wait(ready_low)
    scenario.out_ready(0)
    scenario.wait(ready_low + 40)
    scenario.read(model.MAX_LENGTH, at=True)
    reset_start = scenario.write(model.CONTROL, 0x34, at=True) + 8
    scenario.wait(reset_start + 200)
    scenario.out_ready(1)
    scenario.wait_responses()
    scenario.wait(reset_start + 400)
    release = scenario.write(model.CONTROL, 0x30, at=True) + 8
    scenario.resets.append(Reset("frame", reset_start, release, ready_low))

    # commands are taken in the first cycle after the release, the sweep is still running
    scenario.wait(release + 1)
    scenario.read(model.STATUS, at=True, mask=(1 << 64) - 1 - 0xFFFFFFFF | 0xF, value=0x7)
    scenario.wait_responses()
    scenario.wait(release + 400)
    scenario.read(model.STATUS, mask=(1 << 64) - 1 - 0xFFFFFFFF | 0xF, value=0xF)
    scenario.beats = light_traffic(scenario, start, release + 4000)
    scenario.make_streams({0: (True, (40, 200), []), 1: (False, (40, 200), []), 24: (False, (20, 120), []),
                           31: (True, (20, 120), [])})
    scenario.wait(max(b.cycle for b in scenario.beats))
    scenario.quiesce()
    scenario.run_model()
    scenario.final_reads()
    return scenario


def run_reset_rst():
    scenario = Scenario("reset_rst", 6)
    scenario.start()
    standard_channels(scenario, split=True)
    scenario.setup_done()
    enable = scenario.write(model.CONTROL, 0x30, at=True)
    scenario.wait_responses()
    start = enable + 64

    # rst_n alone, on a clk_1g edge that is not on the neighbour's phase
    low = start + 2402
    scenario.wait(low)
    scenario.reset()
    high = scenario.now
    codes = model.clock_map(high + 200, scenario.rst_windows, scenario.div_syncs, scenario.neighbour)
    release = model.release_edges(codes)[-1]
    sync = release
    while (sync + 16) % 4 != scenario.neighbour:
        sync += 1

    # the access in the first cycle after rst_n waits for the div_sync
    scenario.command(command(OPCODE_READ, model.CYCLES, tag=0x5A), check=CHECK_CYCLES, transfer=sync + 24)
    scenario.wait(sync)
    scenario.div_sync()
    scenario.wait_responses()
    scenario.wait(sync + 40)
    scenario.read(model.ID)
    scenario.read(model.CONTROL)
    scenario.read(model.CHANNEL_BASE)
    for counter in range(6):
        scenario.read(model.counter_address(0, counter), check=CHECK_TALLY, param=(counter << 8))
    standard_channels(scenario, split=True)
    scenario.wait_responses()
    again = scenario.write(model.CONTROL, 0x30, at=True)
    scenario.resets.append(Reset("rst", low, release))
    scenario.beats = light_traffic(scenario, start, again + 4000)
    scenario.make_streams({0: (True, (40, 200), []), 1: (False, (40, 200), []), 24: (False, (20, 120), []),
                           31: (True, (20, 120), [])})
    scenario.wait(max(b.cycle for b in scenario.beats))
    scenario.quiesce()
    scenario.run_model()
    scenario.final_reads()
    return scenario


def run_divsync():
    scenario = Scenario("divsync", 7)
    scenario.neighbour = 2
    scenario.now = 0
    scenario.reset()

    # an access before the first div_sync waits for it
    scenario.wait(RESET_CYCLES + 4)
    first = 50
    scenario.command(command(OPCODE_READ, model.ID, tag=1), transfer=first + 24)
    scenario.wait(first)
    scenario.div_sync()
    scenario.wait_responses()

    scenario.write(model.CHANNEL_BASE + 0, model.channel_value(True, True, 0))
    configure_rows(scenario, OTU, range(8), 0, tag=3)
    scenario.write(model.OTU_WRITE, 0xFF08)
    scenario.setup_done()
    enable = scenario.write(model.CONTROL, 0x10, at=True)
    scenario.wait_responses()

    def cycles_read():
        scenario.wait_responses()
        scenario.command(command(OPCODE_READ, model.CYCLES, tag=scenario.rng.randrange(256)), check=CHECK_CYCLES)
        scenario.wait_responses()

    cycles_read()

    # a response held in the output flops across a phase move
    scenario.wait(enable + 1500)
    scenario.out_ready(0)
    scenario.read(model.MAX_LENGTH)
    scenario.wait(scenario.now + 40)
    move = scenario.now
    while move % 4 != 1:
        move += 1
    scenario.wait(move)
    scenario.div_sync()
    scenario.wait(move + 8)
    scenario.command(command(OPCODE_READ, model.OTU_WRITE, tag=2), transfer=move + 24)
    scenario.wait(move + 60)
    scenario.out_ready(1)
    cycles_read()

    # a div_sync during a phase move restarts it
    scenario.wait(scenario.now + 1500)
    move = scenario.now
    while move % 4 != 3:
        move += 1
    scenario.wait(move)
    scenario.div_sync()
    scenario.wait(move + 14)
    scenario.div_sync()
    scenario.command(command(OPCODE_READ, model.ID, tag=3), transfer=move + 14 + 24)
    cycles_read()

    # rst_n on another phase, then a div_sync that needs no pause and one that needs one cycle
    scenario.wait(scenario.now + 1500)
    low = scenario.now
    while low % 4 != 3:
        low += 1
    scenario.wait(low)
    scenario.op(OP_RESET, arg=RESET_CYCLES)
    scenario.rst_windows.append((low, low + RESET_CYCLES))
    scenario.registers.reset()
    scenario.outstanding = 0
    scenario.wait(low + RESET_CYCLES - 10)
    scenario.div_sync(ignored=True)
    scenario.wait(low + RESET_CYCLES)
    codes = model.clock_map(scenario.now + 200, scenario.rst_windows, scenario.div_syncs, scenario.neighbour)
    release = model.release_edges(codes)[-1]
    scenario.wait(release - 2)
    scenario.div_sync(ignored=True)
    sync = release
    while sync % 4 != 3:
        sync += 1
    scenario.command(command(OPCODE_READ, model.ID, tag=4), transfer=sync + 24)
    scenario.wait(sync)
    scenario.div_sync()
    cycles_read()
    scenario.wait(scenario.now + 100)
    move = scenario.now
    while move % 4 != 0:
        move += 1
    scenario.wait(move)
    scenario.div_sync()
    scenario.last_transfer = move + 20
    scenario.wait(move + 24)
    cycles_read()
    for _ in range(4):
        cycles_read()
    scenario.resets.append(Reset("rst", low, release))

    scenario.beats = light_traffic(scenario, enable + 64, low - 400, otu_period=8, flexo_period=10 ** 6)
    scenario.beats = [b for b in scenario.beats if b.framer == OTU]
    scenario.make_streams({0: (True, (40, 200), [])})
    scenario.wait(max([b.cycle for b in scenario.beats] + [scenario.now]))
    scenario.quiesce()
    scenario.run_model()
    scenario.final_reads(overruns=False)
    return scenario


def drifting_times(rng, start, count, spread=3):
    """Beats every 4 cycles with a gap of 5 every eighth beat; each instance drifts within spread cycles."""
    base = []
    time = start
    for n in range(count):
        base.append(time)
        time += 5 if n % 8 == 7 else 4
    times = []
    for instance in range(8):
        offset = rng.randrange(spread + 1)
        row = []
        for n in range(count):
            if n and base[n] - base[n - 1] == 5 and offset > 0 and rng.random() < 0.5:
                offset -= 1
            elif offset < spread and rng.random() < 0.1:
                offset += 1
            row.append(base[n] + offset)
        times.append(row)
    return times


def run_dual_tap():
    scenario = Scenario("dual_tap", 8)
    scenario.start()
    scenario.write(model.CHANNEL_BASE + 2, model.channel_value(True, False, 0))
    scenario.write(model.CHANNEL_BASE + 3, model.channel_value(True, True, 1))
    scenario.write(model.CHANNEL_BASE + 4, model.channel_value(True, True, 1))
    scenario.write(model.CHANNEL_BASE + 9, model.channel_value(True, False, 0))
    configure_rows(scenario, OTU, range(0, 4), 2, slots=range(2), first_byte=10, tag=0)
    configure_rows(scenario, OTU, range(4, 8), 3, slots=range(2), first_byte=10, tag=0)
    configure_rows(scenario, FLEXO, range(8), 4, slots=range(2), first_byte=0, tag=0)
    configure_rows(scenario, FLEXO, range(4), 9, slots=range(2, 4), first_byte=2, tag=0)
    scenario.write(model.OTU_WRITE, 0xFF01)
    scenario.write(model.FLEXO_WRITE, 0xFF01)
    scenario.setup_done()
    enable = scenario.write(model.CONTROL, 0x30, at=True)
    scenario.wait_responses()

    start = enable + 64
    count = 2400
    scenario.beats = (framer_beats(OTU, drifting_times(scenario.rng, start, count), multiframe=8) +
                      framer_beats(FLEXO, drifting_times(scenario.rng, start, count)))
    spec = (40, 300)
    scenario.make_streams({2: (False, spec, []), 3: (True, spec, []), 4: (True, spec, []), 9: (False, spec, [])})
    scenario.wait(max(b.cycle for b in scenario.beats))
    scenario.quiesce()
    scenario.run_model()
    scenario.final_reads()
    return scenario


def burst_times(start, bursts, length, gap, rng, slack=(0, 1)):
    times = []
    time = start
    for _ in range(bursts):
        for _ in range(length):
            times.append(time)
            time += 4 + rng.choice(slack)
        time += gap
    return [list(times) for _ in range(8)]


def run_backlog():
    scenario = Scenario("backlog", 9)
    scenario.start()
    scenario.write(model.CHANNEL_BASE + 0, model.channel_value(True, False, 0))
    scenario.write(model.CHANNEL_BASE + 1, model.channel_value(True, True, 0))
    scenario.write(model.CHANNEL_BASE + 5, model.channel_value(True, False, 1))
    for channel in range(8, 12):
        scenario.write(model.CHANNEL_BASE + channel, model.channel_value(True, channel % 2 == 1, 1))
    configure_rows(scenario, OTU, range(0, 2), 0, any_tag=True)
    configure_rows(scenario, OTU, range(2, 4), 1, any_tag=True)
    scenario.write(model.slot_address(OTU, 0, 0), model.slot_value(0, 0, any_tag=True))
    for instance in range(4):
        scenario.write(model.slot_address(FLEXO, instance, 0), model.slot_value(8 + instance, 0, any_tag=True))
        scenario.write(model.slot_address(FLEXO, instance, 1), model.slot_value(8 + instance, 1, any_tag=True))
    scenario.write(model.OTU_WRITE, 0x0F0F)
    scenario.write(model.FLEXO_WRITE, 0x0FFF)
    scenario.wait_responses()
    # channel 5 takes bytes 8 and 9 of slice 0 through slots 2 and 3 of slice 0, which carry channel 0 elsewhere
    scenario.write(model.slot_address(OTU, 0, 2), model.slot_value(5, 8, any_tag=True))
    scenario.write(model.slot_address(OTU, 0, 3), model.slot_value(5, 9, any_tag=True))
    scenario.setup_done()
    enable = scenario.write(model.CONTROL, 0x30, at=True)
    scenario.wait_responses()

    start = enable + 64
    rng = scenario.rng
    otu_times = burst_times(start, 24, 40, 600, rng)
    narrow_start = max(otu_times[0]) + 400
    flexo_times = burst_times(narrow_start, 24, 40, 600, rng)
    otu = framer_beats(OTU, otu_times, multiframe=8, instances=range(4))
    flexo = framer_beats(FLEXO, flexo_times, instances=range(4))
    scenario.beats = otu + flexo
    spec = (30, 200)
    scenario.make_streams({0: (False, spec, []), 1: (True, spec, []), 5: (False, (20, 80), []),
                           8: (False, (20, 80), []), 9: (True, (20, 80), []), 10: (False, (20, 80), []),
                           11: (True, (20, 80), [])})
    scenario.window = (narrow_start, flexo_times[0][40] - 10)
    scenario.flags = FLAG_NARROW
    scenario.wait(max(b.cycle for b in scenario.beats))
    scenario.quiesce()
    scenario.run_model()
    scenario.final_reads()
    return scenario


def short_inside(stream):
    stream.align(64, 8)
    stream.raw(stream.payload(stream.rng.randint(2, 4)))


def short_across(stream):
    stream.align(64, 48)
    stream.raw([stream.rng.randrange(256), 0x00, stream.rng.randrange(256), stream.rng.randrange(256)])


def abort_without_byte(stream):
    stream.align(64, 8)
    stream.bits += stuff(byte_bits([stream.rng.randrange(256), stream.rng.randrange(128)])) + [1] * 9 + FLAG_BITS
    stream.frames += 1


def error_plan(rng, fcs32, repeat=2):
    steps = []
    kinds = ["good", "fcs", "abort", "odd", "inside", "across", "long", "none"] * repeat
    rng.shuffle(kinds)
    for kind in kinds:
        steps.append(lambda s: s.good(s.rng.randint(20, 90)))
        if kind == "good":
            steps.append(lambda s: s.good(99))
        elif kind == "fcs":
            steps.append(lambda s: s.bad_fcs(s.rng.randint(10, 90)))
        elif kind == "abort":
            steps.append(lambda s: s.abort(s.rng.randint(24, 60)))
        elif kind == "odd":
            steps.append(lambda s: s.odd_bits(s.rng.randint(10, 60), s.rng.randint(1, 7)))
        elif kind == "inside":
            steps.append(short_inside)
        elif kind == "across":
            steps.append(short_across)
        elif kind == "long":
            steps.append(lambda s: s.good(s.rng.randint(120, 200)))
        else:
            steps.append(abort_without_byte)
    return steps


def segment_bits(rng, size, last_zero):
    """size random bits as sent, stuffed, so that a run of five ones carries an extra zero on the line."""
    bits = [rng.randrange(2) for _ in range(size)]
    if last_zero:
        bits[-1] = 0
    return stuff(bits)


def sweep(stream, kinds):
    """Short segments closed by a flag or an abort, of every size ending at every bit of an eight-byte word.

    kinds: (kind, sizes) pairs. fill: 1 to 7 bits, ignored. fill_abort: 1 to 7 bits and an abort, not counted.
    short: 1 to 5 bytes, counted in LENGTH or ended with status 3. aborted: bytes and an abort, counted in ABORTS
    or ended with status 2.
    """
    rng = stream.rng
    abort = [1] * 8 + FLAG_BITS
    pending = []
    for end in range(64):
        for kind, sizes in kinds:
            for size in sizes:
                if kind == "fill":
                    bits, closing = segment_bits(rng, size, False), FLAG_BITS
                elif kind == "fill_abort":
                    bits, closing = segment_bits(rng, size, True), abort
                elif kind == "short":
                    bits, closing = stuff(byte_bits(stream.payload(size))), FLAG_BITS
                else:
                    bits, closing = stuff(byte_bits(stream.payload(size))), abort
                pending.append((end, bits, closing))
    place_segments(stream, pending)


def place_segments(stream, pending):
    """Places (end, bits, closing) segments with their last bit on bit end of an eight-byte word.

    Each next segment is the one that needs the least padding from where the stream stands.
    """
    def padding(segment):
        need = (segment[0] + 1 - len(segment[1]) - len(stream.bits)) % 64
        if need % 8 and need < need % 8 + 8:
            need += 64
        return need

    while pending:
        segment = min(pending, key=padding)
        pending.remove(segment)
        end, bits, closing = segment
        stream.align(64, (end + 1 - len(bits)) % 64)
        stream.bits += bits + closing
        stream.frames += 1
    stream.flags(2)


def segment_mix(stream, count):
    """Short segments of random kind and size packed back to back, so that they fall at random bit positions."""
    rng = stream.rng
    abort = [1] * 8 + FLAG_BITS
    for _ in range(count):
        kind = rng.randrange(4)
        if kind == 0:
            bits, closing = segment_bits(rng, rng.randint(1, 7), False), FLAG_BITS
        elif kind == 1:
            bits, closing = segment_bits(rng, rng.randint(1, 7), True), abort
        elif kind == 2:
            bits, closing = stuff(byte_bits(stream.payload(rng.randint(1, 5)))), FLAG_BITS
        else:
            bits, closing = stuff(byte_bits(stream.payload(rng.randint(1, 3)))), abort
        stream.bits += bits + closing
        stream.frames += 1
        if rng.random() < 0.3:
            stream.fill(rng.randint(0, 7))


def run_errors():
    scenario = Scenario("errors", 10)
    scenario.start()
    # channel: fcs32, engine, framer, first instance
    channels = {0: (True, 0, OTU, 0), 2: (False, 1, OTU, 2), 29: (False, 0, OTU, 4), 5: (True, 1, OTU, 6),
                1: (False, 1, FLEXO, 0), 3: (True, 0, FLEXO, 2), 9: (False, 0, FLEXO, 4), 28: (True, 1, FLEXO, 6)}
    for channel, (fcs32, engine, framer, first) in channels.items():
        scenario.write(model.CHANNEL_BASE + channel, model.channel_value(True, fcs32, engine))
        if framer == OTU:
            configure_rows(scenario, OTU, range(first, first + 2), channel, tag=3)
        else:
            configure_rows(scenario, FLEXO, range(first, first + 2), channel, any_tag=True)
    scenario.write(model.OTU_WRITE, 0xFF08)
    scenario.write(model.FLEXO_WRITE, 0xFFFF)
    scenario.write(model.MAX_LENGTH, 100)
    scenario.setup_done()
    enable = scenario.write(model.CONTROL, 0x30, at=True)
    scenario.wait_responses()

    # every engine gets four channels of one word a row each, a row every 48 clk_1g cycles on both framers
    start = enable + 64
    otu_period = 12
    flexo_period = 48
    multiframe = 80
    beats_per_multiframe = 4 * multiframe
    count = 7 * beats_per_multiframe
    times = regular_times(start, otu_period, count)

    # slice 3 misses the marker of the second multiframe, slice 5 goes silent in the third
    otu = framer_beats(OTU, times, multiframe=multiframe)
    for beat in otu:
        if beat.instance == 3 and beat.row == beats_per_multiframe:
            beat.mfm = 0
    silent = range(2 * beats_per_multiframe + 8, 3 * beats_per_multiframe - 12)
    otu = [b for b in otu if not (b.instance == 5 and b.row in silent)]

    # FlexO instance 3 goes silent twice until the other queues overrun, and instance 2 gets a second beat one
    # cycle after the overrun, so that two beats are dropped in consecutive cycles
    flexo_times = regular_times(start + 2, flexo_period, count * otu_period // flexo_period)
    flexo = framer_beats(FLEXO, flexo_times)
    overrun_rows = []
    for first in (40, 264):
        flexo = [b for b in flexo if not (b.instance == 3 and first <= b.row < first + 72)]
        overrun_rows.append(first + 64)
    scenario.beats = otu + flexo

    # Channel 2 on engine 1 is disabled in the middle of a frame, then enabled again. The rows around the enable
    # may or may not be taken, so it is placed where their filler bytes hold no segment that a counter would count.
    disable_at = start + 2400
    scenario.wait(disable_at)
    disabled = scenario.write(model.CHANNEL_BASE + 2, model.channel_value(False, False, 1), at=True)
    scenario.wait(disabled + 848)
    scenario.write(model.CHANNEL_BASE + 2, model.channel_value(True, False, 1), at=True)
    scenario.wait_responses()

    # the segment sweeps run on the engine 1 channels of the last aligned OTUCn stretch
    rng = random.Random(11)
    aligned = times[0][3 * beats_per_multiframe] + 1
    plans = {channel: error_plan(rng, spec[0]) for channel, spec in channels.items()}
    for channel in (1, 28):
        plans[channel] = error_plan(rng, channels[channel][0], 1) + [lambda s: segment_mix(s, 1200)]
    sweeps = {2: (("fill", range(1, 8)), ("fill_abort", range(1, 8))),
              5: (("short", range(1, 6)), ("aborted", (1, 2)))}
    for channel, kinds in sweeps.items():
        stretch = scenario.bytes_before(channel, aligned) + 64
        plans[channel] = (error_plan(rng, channels[channel][0], 1) + [lambda s, p=stretch: s.until(p)] +
                          [lambda s, k=kinds: sweep(s, k)])
    scenario.make_streams({channel: (spec[0], (20, 90), plans[channel]) for channel, spec in channels.items()},
                          covers={2: disabled})
    for row in overrun_rows:
        time = flexo_times[2][row] + 1
        extra = Beat(time, FLEXO, 2, 0, 0)
        extra.row = 10 ** 6 + row
        scenario.beats.append(extra)
        scenario.violations.append(extra)
    scenario.wait(max(b.cycle for b in scenario.beats))
    scenario.quiesce()
    scenario.run_model()

    # the run is only worth its time when these happen
    overruns = scenario.path.overruns[FLEXO]
    if overruns[2] != 4 or overruns[0] != 2 or overruns[3] != 0:
        raise ValueError("errors: FlexO overruns %r" % overruns)
    for channel, status in ((2, 4), (9, 4), (28, 4), (1, 4), (5, 3), (29, 2), (5, 2)):
        if scenario.expected_count(channel, status) == 0:
            raise ValueError("errors: no frame of channel %d with status %d" % (channel, status))
    scenario.final_reads()
    return scenario


def one_word_frames(stream, count):
    """Frames of six bytes, each alone in one eight-byte input word between two flags."""
    stream.align(64, 8)
    made = 0
    while made < count:
        data = stream.payload(4)
        data += fcs_bytes(data, stream.fcs32)
        bits = byte_bits(data)
        if stuff(bits) != bits:
            continue
        stream.bits += bits + FLAG_BITS + FLAG_BITS
        stream.frames += 1
        made += 1


def run_backpressure():
    scenario = Scenario("backpressure", 12)
    scenario.start()
    scenario.write(model.CHANNEL_BASE + 6, model.channel_value(True, False, 0))
    scenario.write(model.CHANNEL_BASE + 7, model.channel_value(True, False, 1))
    configure_rows(scenario, OTU, range(0, 2), 6, any_tag=True)
    configure_rows(scenario, FLEXO, range(0, 2), 7, any_tag=True)
    # the two later channels take one row in four, to keep the input below the block's saturated rate
    configure_rows(scenario, OTU, range(2, 4), 0, tag=0)
    configure_rows(scenario, FLEXO, range(2, 4), 14, slots=range(2), tag=0)
    configure_rows(scenario, FLEXO, range(2, 4), 14, slots=range(2, 4), first_byte=2, tag=4)
    scenario.write(model.OTU_WRITE, 0x0F0F)
    scenario.write(model.FLEXO_WRITE, 0x0FFF)
    scenario.setup_done()
    enable = scenario.write(model.CONTROL, 0x30, at=True)
    scenario.wait_responses()

    # one-word frames in bursts at the tap limit on both framers
    start = enable + 64
    rng = scenario.rng
    burst = burst_times(start, 6, 48, 800, rng, slack=(0,))
    ones_end = max(burst[0]) + 600
    scenario.window = (start, start + 48 * 4 + 790)
    scenario.flags = FLAG_ONE_WORD | FLAG_SKIPPED_BUFFER | FLAG_EXPECT_FULL

    # then ordinary frames with the egress held until the frame buffer is full
    slow = regular_times(ones_end + 400, 16, 1300)
    otu = framer_beats(OTU, [burst[i] + slow[i] for i in range(8)], multiframe=8, instances=range(4))
    flexo = framer_beats(FLEXO, [burst[i] + slow[i] for i in range(8)], instances=range(4))
    scenario.beats = otu + flexo

    # two more channels join after the one-word frames and also lose frames for lack of a page
    scenario.wait(ones_end)
    scenario.write(model.CHANNEL_BASE + 0, model.channel_value(True, False, 0))
    scenario.write(model.CHANNEL_BASE + 14, model.channel_value(True, True, 1))
    # the egress is held twice, so that the buffer fills twice and open frames are cut each time
    ready_low = ones_end + 1200
    ready_high = ready_low + 8000
    scenario.wait(ready_low)
    scenario.out_ready(0)
    scenario.wait(ready_low + 4000)
    scenario.out_ready(1)
    scenario.wait(ready_low + 4400)
    scenario.out_ready(0)
    scenario.wait(ready_high)
    scenario.out_ready(1)
    scenario.optional.append((ready_low - 400, ready_high + 6000))

    def ones(stream):
        one_word_frames(stream, 6 * 48)
        stream.flags(16)

    # the rows near the enables carry flags alone, so that every frame the bench misses was dropped for lack of a page
    idle = [lambda s: s.flags(200)]
    scenario.make_streams({6: (False, (40, 300), [ones]), 7: (False, (40, 300), [ones]), 0: (False, (40, 300), idle),
                           14: (True, (40, 300), idle)})
    scenario.wait(max(b.cycle for b in scenario.beats))
    scenario.quiesce()
    scenario.run_model()
    scenario.final_reads()
    return scenario


def run_config():
    scenario = Scenario("config", 13)
    scenario.start()
    all_ones = 0xFFFFFFFF

    # masks of every register kind
    for address in (model.MAX_LENGTH, model.OTU_WRITE, model.FLEXO_WRITE, model.slot_address(OTU, 3, 2),
                    model.slot_address(FLEXO, 7, 1), model.CHANNEL_BASE + 17):
        scenario.write(address, all_ones)
        scenario.read(address)
    scenario.write(model.CHANNEL_BASE + 17, model.channel_value(True, False, 0))
    scenario.read(model.CHANNEL_BASE + 17)
    scenario.write(model.CHANNEL_BASE + 17, 0)
    scenario.read(model.CHANNEL_BASE + 17)

    # unknown addresses, read-only registers, unknown opcodes, reserved bits
    for address in (0x0006, 0x0007, 0x000A, 0x00FF, 0x0140, 0x0220, 0x0406, 0x04FF, 0x0500, 0x0612, 0xFFFF):
        scenario.read(address)
        scenario.write(address, 0x1234)
    for address in (model.ID, model.STATUS, model.CYCLES, model.SLICE_TAGS):
        scenario.write(address, 0)
    scenario.read(model.ID)
    for opcode in (0, 3, 15):
        scenario.command(command(opcode, model.ID, tag=opcode))
    scenario.command(command(OPCODE_READ, model.ID, tag=9, reserved=0xF))
    scenario.command(command(OPCODE_WRITE, model.MAX_LENGTH, 2048, tag=10, reserved=0x5))
    scenario.read(model.MAX_LENGTH)
    scenario.read(model.counter_address(31, 5), check=CHECK_TALLY, param=(5 << 8) | 31)
    scenario.read(model.OVERRUN_BASE + 15, value=0, mask=(1 << 64) - 1)
    scenario.read(model.ALIGN_LOSS_BASE + 1, value=0, mask=(1 << 64) - 1)
    scenario.wait_responses()

    # commands back to back while the egress is held
    scenario.out_ready(0)
    for k in range(12):
        scenario.read(model.slot_address(OTU, 3, 2) if k % 2 else model.MAX_LENGTH)
    scenario.wait(scenario.now + 300)
    scenario.out_ready(1)
    scenario.wait_responses()

    # traffic: slice 7 is left out of the OTUCn enable mask although its slots are set
    scenario.write(model.CHANNEL_BASE + 0, model.channel_value(True, False, 0))
    scenario.write(model.CHANNEL_BASE + 1, model.channel_value(True, False, 1))
    configure_rows(scenario, OTU, range(8), 0, tag=3)
    configure_rows(scenario, FLEXO, range(8), 1, any_tag=True)
    scenario.write(model.OTU_WRITE, 0x7F08)
    scenario.write(model.FLEXO_WRITE, 0xFFFF)
    scenario.write(model.CHANNEL_BASE + 0, model.channel_value(True, True, 1))
    scenario.read(model.CHANNEL_BASE + 0)
    scenario.setup_done()
    enable = scenario.write(model.CONTROL, 0x30, at=True)
    scenario.wait_responses()
    start = enable + 64
    end = start + 12000
    otu = framer_beats(OTU, regular_times(start, 16, (end - start) // 16), multiframe=4, slice_tag=5,
                       instances=range(7))
    flexo_stop = start + 5200
    flexo_resume = start + 6400
    flexo = framer_beats(FLEXO, regular_times(start + 3, 40, (end - start) // 40))
    flexo = [b for b in flexo if not flexo_stop <= b.cycle < flexo_resume]
    scenario.beats = otu + flexo

    # byte index of a slot moved during a frame: the testbench moves the byte with it
    for move_at, index in ((start + 1201, 9), (start + 3201, 1)):
        scenario.wait(move_at)
        scenario.write(model.slot_address(OTU, 2, 1), model.slot_value(0, index, 3), at=True)
        scenario.wait_responses()

    # channel 1 disabled during a frame, moved to engine 0 with FCS-32, enabled again
    scenario.wait(start + 4401)
    scenario.write(model.CHANNEL_BASE + 1, model.channel_value(False, False, 1), at=True)
    scenario.wait_responses()
    scenario.wait(flexo_stop + 200)
    scenario.write(model.CHANNEL_BASE + 1, model.channel_value(False, True, 0), at=True)
    scenario.write(model.CHANNEL_BASE + 1, model.channel_value(True, True, 0))
    scenario.read(model.CHANNEL_BASE + 1)
    scenario.wait_responses()

    # random back pressure for a while
    scenario.wait(start + 8000)
    scenario.op(OP_READY_RANDOM, arg=160)
    scenario.wait(start + 10000)
    scenario.out_ready(1)

    # the FCS type switches where channel 1 was idle
    scenario.make_streams({0: (False, (40, 160), []), 1: (False, (40, 160), [])},
                          switches={1: (flexo_stop, True)})
    scenario.wait(max(b.cycle for b in scenario.beats))
    scenario.quiesce()
    scenario.read(model.SLICE_TAGS, value=sum(((i + 5) % 8) << (3 * i) for i in range(7)) | (0 << 21),
                  mask=(1 << 64) - 1)
    scenario.write(model.counter_address(0, model.COUNTER_GOOD), 0)
    scenario.read(model.counter_address(0, model.COUNTER_GOOD), check=CHECK_TALLY, param=0)
    scenario.run_model()
    scenario.final_reads()
    return scenario


def sections(scenario, channel, steps):
    """Plan steps placed from given cycles on: each (cycle, step) starts at the channel's first byte of that cycle."""
    plan = []
    for cycle, step in steps:
        position = scenario.bytes_before(channel, cycle)
        plan.append(lambda s, p=position: s.until(p))
        plan.append(step)
    return plan


def delivered_errors(stream, count):
    """Short and aborted frames that reach the egress, each between good frames."""
    for _ in range(count):
        stream.good(stream.rng.randint(8, 24))
        kind = stream.rng.randrange(3)
        if kind == 0:
            short_across(stream)
        elif kind == 1:
            stream.abort(stream.rng.randint(12, 30))
        else:
            stream.bad_fcs(stream.rng.randint(8, 24))


def run_count_bursts():
    scenario = Scenario("count_bursts", 14)
    scenario.start()
    scenario.write(model.CHANNEL_BASE + 3, model.channel_value(True, False, 0))
    scenario.write(model.CHANNEL_BASE + 4, model.channel_value(True, True, 1))
    configure_rows(scenario, OTU, range(8), 3, any_tag=True)
    configure_rows(scenario, FLEXO, range(8), 4, any_tag=True)
    scenario.write(model.OTU_WRITE, 0xFF0F)
    scenario.write(model.FLEXO_WRITE, 0xFFFF)
    scenario.setup_done()
    enable = scenario.write(model.CONTROL, 0x30, at=True)
    scenario.wait_responses()

    # 32-byte rows at the tap limit in bursts, so that each engine takes a word of its one channel every cycle
    start = enable + 64
    rows = 16
    gap = 400
    bursts = 10
    otu_times = burst_times(start, bursts, rows, gap, scenario.rng, slack=(0,))
    flexo_times = burst_times(start + 1, bursts, rows, gap, scenario.rng, slack=(0,))
    scenario.beats = framer_beats(OTU, otu_times, multiframe=8) + framer_beats(FLEXO, flexo_times)
    firsts = [otu_times[0][rows * b] for b in range(bursts)]

    # one-word frames, words of dropped segments and errors that reach the egress, a burst each
    def ones(stream):
        one_word_frames(stream, 4 * rows - 4)

    def mix(stream):
        segment_mix(stream, 140)

    kinds = [ones, mix, ones, lambda s: delivered_errors(s, 12), ones, mix, ones, mix, ones, mix]
    plan_otu = sections(scenario, 3, [(firsts[b], kinds[b]) for b in range(bursts)])
    plan_flexo = sections(scenario, 4, [(flexo_times[0][rows * b], kinds[(b + 1) % bursts]) for b in range(bursts)])
    scenario.make_streams({3: (False, (20, 60), plan_otu), 4: (True, (20, 60), plan_flexo)})

    # the egress is held during two bursts of one-word frames, and its release sends their ends back to back
    for burst in (2, 6):
        scenario.wait(firsts[burst] + 40)
        scenario.out_ready(0)
        scenario.wait(firsts[burst] + 300)
        scenario.out_ready(1)
    scenario.wait(max(b.cycle for b in scenario.beats))
    scenario.quiesce()
    scenario.run_model()
    for channel, status in ((3, 0), (3, 2), (3, 3), (4, 2), (4, 3)):
        if scenario.expected_count(channel, status) == 0:
            raise ValueError("count_bursts: no frame of channel %d with status %d" % (channel, status))
    for channel in (3, 4):
        for status in (2, 3):
            if scenario.silent.get((channel, status), 0) < 30:
                raise ValueError("count_bursts: few dropped frames of channel %d with status %d" % (channel, status))
    scenario.final_reads()
    return scenario


def run_count_engines():
    scenario = Scenario("count_engines", 15)
    scenario.start()
    scenario.write(model.CHANNEL_BASE + 0, model.channel_value(True, False, 0))
    scenario.write(model.CHANNEL_BASE + 1, model.channel_value(True, True, 1))
    configure_rows(scenario, OTU, range(4), 0, any_tag=True)
    configure_rows(scenario, OTU, range(4, 8), 1, any_tag=True)
    scenario.write(model.OTU_WRITE, 0xFF0F)
    scenario.setup_done()
    enable = scenario.write(model.CONTROL, 0x10, at=True)
    scenario.wait_responses()

    # each row gives both channels two words in the same cycles, one channel an engine
    start = enable + 64
    rows = 24
    bursts = 8
    otu_times = burst_times(start, bursts, rows, 300, scenario.rng, slack=(0,))
    scenario.beats = framer_beats(OTU, otu_times, multiframe=8)
    firsts = [otu_times[0][rows * b] for b in range(bursts)]

    def mix(stream):
        segment_mix(stream, 160)

    def errors(stream):
        delivered_errors(stream, 4)
        segment_mix(stream, 80)

    kinds = [mix, errors, mix, mix, errors, mix, errors, mix]
    plans = {channel: sections(scenario, channel, [(firsts[b], kinds[b]) for b in range(bursts)]) for channel in (0, 1)}
    scenario.make_streams({0: (False, (20, 60), plans[0]), 1: (True, (20, 60), plans[1])})
    scenario.wait(max(b.cycle for b in scenario.beats))
    scenario.quiesce()
    scenario.run_model()
    for channel in (0, 1):
        for status in (2, 3):
            if scenario.expected_count(channel, status) - scenario.silent.get((channel, status), 0) == 0:
                raise ValueError("count_engines: no frame of channel %d delivered with status %d" % (channel, status))
            if scenario.silent.get((channel, status), 0) < 60:
                raise ValueError("count_engines: few dropped frames of channel %d with status %d" % (channel, status))
    scenario.final_reads()
    return scenario


def held_command(scenario, take, word, **options):
    """Sends a command executed at clk_d4 edge take, the only edge at which mgmt_out_ready is high."""
    scenario.wait(take - 7)
    scenario.out_ready(1)
    scenario.wait(take - 4)
    execute = scenario.command(word, at=True, **options)
    scenario.wait(take - 3)
    scenario.out_ready(0)
    if execute != take:
        raise ValueError("command executed at %d, not at %d" % (execute, take))


def run_count_edges():
    scenario = Scenario("count_edges", 16)
    scenario.start()
    channel = 7
    scenario.write(model.CHANNEL_BASE + channel, model.channel_value(True, False, 0))
    configure_rows(scenario, OTU, range(2), channel, any_tag=True)
    scenario.write(model.OTU_WRITE, 0x030F)
    scenario.setup_done()
    enable = scenario.write(model.CONTROL, 0x10, at=True)
    scenario.wait_responses()

    # eight bytes a row, so that a one-word frame fills the row it is placed in
    start = enable + 64
    scenario.beats = framer_beats(OTU, regular_times(start, 16, 560), multiframe=8, instances=range(2))
    warm = 20
    singles = [start + 1600 + 1200 * k for k in range(5)]

    def ones(count):
        return lambda s: one_word_frames(s, count)

    plan = sections(scenario, channel, [(start + 64, ones(warm))] + [(t, ones(1)) for t in singles])
    scenario.make_streams({channel: (False, (20, 60), plan + [lambda s: s.flags(4000)])})
    good = model.counter_address(channel, model.COUNTER_GOOD)
    full = (1 << 64) - 1

    # Each single frame waits in the output flops until its take edge, the only edge at which mgmt_out_ready is
    # high. The counter bank registers the count first, so it lands one clk_d4 edge later (the counting edge).
    def hold(single):
        scenario.wait(single - 100)
        scenario.out_ready(0)
        return scenario.neighbour_edge(single + 400)

    def after_take(take, execute, word, **options):
        scenario.wait(take - 7)
        scenario.out_ready(1)
        scenario.wait(take - 3)
        scenario.out_ready(0)
        scenario.wait(execute - 7)
        executed = scenario.command(word, at=True, **options)
        if executed != execute:
            raise ValueError("command executed at %d, not at %d" % (executed, execute))

    def release(take, value):
        scenario.wait(take + 100)
        scenario.out_ready(1)
        scenario.read(good, value=value, mask=full)
        scenario.wait_responses()

    scenario.wait(singles[0] - 200)
    scenario.read(good, value=warm, mask=full)
    scenario.wait_responses()

    # read at the take edge
    take = hold(singles[0])
    held_command(scenario, take, command(OPCODE_READ, good, tag=0x31), value=warm, mask=full)
    release(take, warm + 1)

    # read at the counting edge
    take = hold(singles[1])
    after_take(take, take + 4, command(OPCODE_READ, good, tag=0x32), value=warm + 1, mask=full)
    release(take, warm + 2)

    # read one edge after the counting edge
    take = hold(singles[2])
    after_take(take, take + 8, command(OPCODE_READ, good, tag=0x33), value=warm + 3, mask=full)
    release(take, warm + 3)

    # clearing write at the counting edge
    take = hold(singles[3])
    after_take(take, take + 4, command(OPCODE_WRITE, good, 0x5A5A, tag=0x34))
    release(take, 0)

    # clearing write at the take edge
    take = hold(singles[4])
    held_command(scenario, take, command(OPCODE_WRITE, good, 0xA5A5, tag=0x35))
    release(take, 1)

    scenario.wait(max(b.cycle for b in scenario.beats))
    scenario.quiesce()
    scenario.run_model()
    scenario.final_reads()
    return scenario


def run_overrun_realign():
    scenario = Scenario("overrun_realign", 17)
    scenario.start()
    scenario.write(model.CHANNEL_BASE + 5, model.channel_value(True, False, 0))
    scenario.write(model.CHANNEL_BASE + 6, model.channel_value(True, True, 1))
    scenario.write(model.CHANNEL_BASE + 8, model.channel_value(True, False, 1))
    configure_rows(scenario, OTU, range(8), 5, slots=range(1), any_tag=True)
    configure_rows(scenario, OTU, range(1, 8), 6, slots=range(1, 2), first_byte=1, any_tag=True)
    configure_rows(scenario, FLEXO, range(8), 8, slots=range(1), any_tag=True)
    scenario.write(model.OTU_WRITE, 0xFF0F)
    scenario.write(model.FLEXO_WRITE, 0xFFFF)
    scenario.setup_done()
    enable = scenario.write(model.CONTROL, 0x30, at=True)
    scenario.wait_responses()

    # slice 0 leads the others by ten beats
    start = enable + 64
    period = 8
    lead = 10
    count = 320
    times = regular_times(start + lead * period, period, count)
    times[0] = [time - lead * period for time in times[0]]

    # the other slices miss beats 101 to 160, so slice 0 fills its queue and loses beat 165
    last = 100
    silent = range(last + 1, last + 61)
    for instance in range(1, 8):
        for n in silent:
            times[instance][n] = None
    otu = framer_beats(OTU, times, multiframe=8)
    flexo = framer_beats(FLEXO, regular_times(start + 3, 40, count * period // 40))
    scenario.beats = otu + flexo
    lost_at = times[0][last + 65]
    marker = times[1][192]
    scenario.make_streams({5: (False, (20, 60), []), 6: (True, (20, 60), []), 8: (False, (20, 60), [])})

    # The egress is held from before the gap until after the next marker, so that frames ended before the gap
    # still wait in the frame buffer when it comes. Back pressure never reaches the deskew queues.
    status_mask = (1 << 64) - 1 - 0xFFFFFFFF | 0xF
    scenario.wait(times[1][last - 24])
    scenario.out_ready(0)
    # OTUCn hunts between the gap and the marker, FlexO stays aligned
    scenario.wait((lost_at + marker) // 2)
    scenario.read(model.STATUS, mask=status_mask, value=0xD)
    scenario.wait(marker + 200)
    scenario.read(model.STATUS, mask=status_mask, value=0xF)
    scenario.wait(marker + 600)
    scenario.out_ready(1)
    scenario.wait_responses()
    scenario.wait(max(b.cycle for b in scenario.beats))
    scenario.quiesce()
    scenario.run_model()

    # A lost word ends a frame on its last delivered byte, so the frames open at the gap must end exactly there
    path = scenario.path
    if path.overruns[OTU] != [1, 0, 0, 0, 0, 0, 0, 0] or any(path.overruns[FLEXO]) or path.align_loss != [0, 0]:
        raise ValueError("overrun_realign: overruns %r, alignment losses %r" % (path.overruns, path.align_loss))
    damaged = [f for f in scenario.expected if f.status == hdlc.STATUS_LOST]
    if sorted(f.channel for f in damaged) != [5, 6] or any(f.kind != model.TRUNCATED for f in damaged):
        raise ValueError("overrun_realign: frames ended at the gap %r" % [(f.channel, f.kind) for f in damaged])
    for frame in damaged:
        frame.kind = model.MUST
    for channel in (5, 6):
        after = [f for f in scenario.expected if f.channel == channel and f.kind == model.MUST and f.status == 0
                 and f.latency_start is not None and f.latency_start > marker]
        if not after:
            raise ValueError("overrun_realign: no good frame of channel %d after the marker" % channel)
    scenario.final_reads()
    return scenario


def run_overrun_every():
    scenario = Scenario("overrun_every", 18)
    scenario.start()
    scenario.write(model.OTU_WRITE, 0xFF0F)
    scenario.write(model.FLEXO_WRITE, 0xFFFF)
    scenario.setup_done()
    enable = scenario.write(model.CONTROL, 0x30, at=True)
    scenario.wait_responses()

    # Both framers beat every 8 cycles, FlexO 4 cycles after OTUCn. In stretch k the instances other than k % 8
    # go silent until instance k % 8 fills its queue and loses one beat. From stretch 8 on an extra beat comes one
    # cycle before that beat and both are lost. The pair is placed on the clk_d4 phase at which the two losses
    # reach the counter bank in one clk_d4 cycle, as an increment of 2; one cycle later they would split into
    # two increments of 1 and the totals would not change.
    start = enable + 64
    period = 8
    stretch = 160
    silence = 72
    first = 32
    count = first + 16 * stretch
    times = [regular_times(start, period, count), regular_times(start + 4, period, count)]
    lost_at = []
    for k in range(16):
        filling = k % 8
        begin = first + stretch * k
        for framer in (OTU, FLEXO):
            for instance in range(8):
                if instance != filling:
                    for n in range(begin, begin + silence):
                        times[framer][instance][n] = None
        lost_at.append(times[OTU][filling][begin + model.DESKEW_DEPTH])
    scenario.beats = framer_beats(OTU, times[OTU], multiframe=8) + framer_beats(FLEXO, times[FLEXO])
    regular = {(b.framer, b.instance, b.cycle): b for b in scenario.beats}
    for k in range(8, 16):
        begin = first + stretch * k
        for framer in (OTU, FLEXO):
            lost = times[framer][k % 8][begin + model.DESKEW_DEPTH]
            extra = Beat(lost - 1, framer, k % 8, 0, 0)
            extra.row = 10 ** 6 + k
            scenario.beats.append(extra)
            scenario.violations.append(regular[(framer, k % 8, lost)])

    # every counter reads 1 between the single losses and the double ones
    full = (1 << 64) - 1
    middle = lost_at[7] + (lost_at[8] - lost_at[7]) // 2
    scenario.wait(middle)
    for framer in (OTU, FLEXO):
        for instance in range(8):
            scenario.read(model.OVERRUN_BASE + 8 * framer + instance, value=1, mask=full)
    scenario.wait_responses()
    if scenario.now >= lost_at[8] - 200:
        raise ValueError("overrun_every: middle reads end at %d, too near the next loss" % scenario.now)

    scenario.wait(max(b.cycle for b in scenario.beats))
    scenario.quiesce()
    early = model.DataPath()
    early.run(sorted([b for b in scenario.beats if b.cycle < middle], key=lambda b: b.cycle), scenario.writes, [])
    scenario.run_model()
    path = scenario.path
    if early.overruns != [[1] * 8, [1] * 8] or path.overruns != [[3] * 8, [3] * 8] or path.align_loss != [0, 0]:
        raise ValueError("overrun_every: overruns %r then %r, alignment losses %r" % (
            early.overruns, path.overruns, path.align_loss))
    scenario.final_reads()
    return scenario


def quiet_bits(rng, size):
    """size data bits that end in a zero and hold no run of five ones, so that none is stuffed."""
    while True:
        bits = [rng.randrange(2) for _ in range(size - 1)] + [0]
        if stuff(bits) == bits:
            return bits


def run_abort_zero():
    scenario = Scenario("abort_zero", 19)
    scenario.start()
    channel = 3
    scenario.write(model.CHANNEL_BASE + channel, model.channel_value(True, False, 0))
    configure_rows(scenario, FLEXO, range(2), channel, any_tag=True)
    scenario.write(model.FLEXO_WRITE, 0x03FF)
    scenario.setup_done()
    enable = scenario.write(model.CONTROL, 0x20, at=True)
    scenario.wait_responses()

    # Segments closed by a run of ones, with the zero before the run on every bit of an engine word. The zero is
    # frame content: 8 bits before the run are an aborted frame, 7 bits are fill.
    rng = random.Random(20)
    start = enable + 64
    period = 40
    counted = []
    fill = []
    frames = []
    for end in range(64):
        for _ in range(2):
            counted.append((end, quiet_bits(rng, 8), [1] * rng.randint(7, 10) + FLAG_BITS))
        fill.append((end, quiet_bits(rng, 7), [1] * rng.randint(7, 10) + FLAG_BITS))
        data = [rng.randrange(256) for _ in range(19)] + [rng.randrange(128)]
        frames.append((end, stuff(byte_bits(data)), [1] * 8 + FLAG_BITS))
    rows = sum(len(bits) + len(closing) + 80 for _, bits, closing in counted + fill) // 64
    read_at = start + period * (rows + 40)
    frames_at = read_at + 1200
    rows += sum(len(bits) + len(closing) + 80 for _, bits, closing in frames) // 64
    count = rows + 120
    scenario.beats = framer_beats(FLEXO, regular_times(start, period, count), instances=range(2))
    plan = sections(scenario, channel, [(start + 4 * period, lambda s: place_segments(s, counted + fill)),
                                        (frames_at, lambda s: place_segments(s, list(frames)))])
    scenario.make_streams({channel: (False, (20, 60), plan + [lambda s: s.flags(4000)])})

    # ABORTS after the short segments alone, before the whole frames begin
    early = model.DataPath()
    early.run(sorted([b for b in scenario.beats if b.cycle < read_at], key=lambda b: b.cycle), scenario.writes, [])
    early_frames, early_silent = model.expect_channel(channel, early.items[channel])
    if early_frames or early_silent != {hdlc.STATUS_ABORT: len(counted)}:
        raise ValueError("abort_zero: %d frames and %r dropped before the read" % (len(early_frames), early_silent))
    scenario.wait(read_at)
    scenario.read(model.counter_address(channel, model.COUNTER_ABORTS), check=CHECK_TALLY,
                  param=(model.COUNTER_ABORTS << 8) | channel, value=len(counted))
    scenario.wait_responses()

    scenario.wait(max(b.cycle for b in scenario.beats))
    scenario.quiesce()
    scenario.run_model()
    whole = [f for f in scenario.expected if f.channel == channel and f.status == hdlc.STATUS_ABORT]
    if len(whole) != len(frames) or any(f.kind != model.MUST or len(f.data) != 20 for f in whole):
        raise ValueError("abort_zero: aborted frames %r" % [(f.kind, len(f.data)) for f in whole])
    scenario.final_reads()
    return scenario


def run_reset_counts():
    scenario = Scenario("reset_counts", 21)
    scenario.start()
    scenario.write(model.OTU_WRITE, 0xFF0F)
    scenario.write(model.FLEXO_WRITE, 0xFFFF)
    scenario.setup_done()
    enable = scenario.write(model.CONTROL, 0x30, at=True)
    scenario.wait_responses()

    # Instances 0 to 6 of both framers fill their queues while instance 7 is silent. The beat that finds them full
    # is sampled 4 to 7 clk_1g cycles before the ingress reset acts, so its drop is counted in the clk_d4 cycle that
    # ends where the reset acts.
    period = 4
    fill = model.DESKEW_DEPTH + 1
    round_start = enable + 64
    for otu_lead, flexo_lead in ((7, 5), (6, 4), (5, 7), (4, 6)):
        set_at = round_start + period * fill + 40
        start, release = soft_reset(scenario, 1, set_at, set_at + 200)
        scenario.resets.append(Reset("ingress", start, release))
        for framer, lead in ((OTU, otu_lead), (FLEXO, flexo_lead)):
            first = start - lead - period * (fill - 1)
            times = [[first + period * n for n in range(fill)] if i < 7 else [] for i in range(8)]
            scenario.beats += framer_beats(framer, times, multiframe=8)
        round_start = release + 200

    # Both framers are aligned, with OTUCn beats 2 clk_1g cycles before a clk_d4 edge and FlexO beats 4 cycles
    # after them. In each round one instance of one framer sends a marker row without its marker, and the alignment
    # reset acts 10 clk_1g cycles after that beat, so the mismatch is found in the clk_d4 cycle before it acts.
    align_start = scenario.neighbour_edge(round_start) - 2
    beats_per_multiframe = 32
    rounds = 4
    count = beats_per_multiframe * (2 * rounds + 1) + 8
    otu = framer_beats(OTU, regular_times(align_start, 8, count), multiframe=8)
    flexo = framer_beats(FLEXO, regular_times(align_start + 4, 8, count))
    for k in range(rounds):
        beats = otu if k % 2 == 0 else flexo
        row = beats_per_multiframe * (2 * k + 1)
        unmarked = next(b for b in beats if b.instance == 3 + 2 * (k % 2) and b.row == row)
        unmarked.mfm = 0
        start, release = soft_reset(scenario, 2, unmarked.cycle - 2, unmarked.cycle + 120)
        if start != unmarked.cycle + 10:
            raise ValueError("reset_counts: alignment reset at %d for the marker row at %d" % (start, unmarked.cycle))
        scenario.resets.append(Reset("align", start, release))
    scenario.beats += otu + flexo

    scenario.wait(max(b.cycle for b in scenario.beats))
    scenario.quiesce()
    scenario.run_model()
    path = scenario.path
    if path.overruns != [[4] * 7 + [0]] * 2 or path.align_loss != [2, 2]:
        raise ValueError("reset_counts: overruns %r, alignment losses %r" % (path.overruns, path.align_loss))
    scenario.final_reads()
    return scenario



def run_channel_move():
    scenario = Scenario("channel_move", 19)
    scenario.start()
    scenario.write(model.CHANNEL_BASE + 0, model.channel_value(True, True, 0))
    configure_rows(scenario, OTU, range(4), 0, any_tag=True)
    for channel in range(1, 17):
        slot = (channel - 1) % 4
        scenario.write(model.CHANNEL_BASE + channel, model.channel_value(True, False, 0))
        configure_rows(scenario, OTU, [4 + (channel - 1) // 4], channel, slots=[slot], first_byte=slot, any_tag=True)
    scenario.write(model.OTU_WRITE, 0xFF0F)
    scenario.setup_done()
    enable = scenario.write(model.CONTROL, 0x10, at=True)
    scenario.wait_responses()

    # Every row gives engine 0 eighteen words, two of channel 0 and one of each of channels 1 to 16, which is more
    # than its feed queue holds. Rows come in pairs about 320 cycles apart, so that engine 0 is empty before each
    # pair and a lost word sent behind the first row of a pair waits behind a full feed queue.
    rng = scenario.rng
    phase = scenario.neighbour_edge(enable) % 4
    delays = list(range(32))
    rng.shuffle(delays)
    plan = [None] * 4
    for delay in delays:
        plan += [(delay, 1), None, (rng.randrange(32), 0), None]
    plan += [None] * 4

    # Channel 0 moves between the engines by a disable and an enable on consecutive clk_d4 edges, in every other
    # pair. Each move to engine 1 has its disable a given number of cycles after the first row of the pair, every
    # number from 0 to 31. The second row is written 12 to 20 cycles after the disable, so it belongs to the new
    # engine and is ready while the old engine still holds the first row. With the shorter delays the first row
    # reaches the byte order after the disable and goes to engine 1 as well. The disables keep fcs32 set, so that no
    # FCS type change takes part.
    times = []
    moves = []
    time = enable + 64
    for step in plan:
        if step is None:
            times += [time, time + rng.randrange(12, 60)]
        else:
            delay, engine = step
            first = time + (phase - time - delay) % 4
            disable = first + delay
            times += [first, disable + rng.randrange(12, 21)]
            moves.append((disable, engine))
        time += rng.randrange(300, 341)
    scenario.beats = framer_beats(OTU, [times] * 8, multiframe=8)
    for disable, engine in moves:
        scenario.wait(disable - 4)
        disabled = scenario.write(model.CHANNEL_BASE + 0, model.channel_value(False, True, 0), at=True)
        enabled = scenario.write(model.CHANNEL_BASE + 0, model.channel_value(True, True, engine), at=True)
        if disabled != disable or enabled != disabled + 4:
            raise ValueError("channel_move: disable at %d and enable at %d, not at %d" % (disabled, enabled, disable))
    scenario.wait_responses()

    specs = {0: (True, (6, 14), [])}
    for channel in range(1, 17):
        specs[channel] = (False, (6, 24), [])
    scenario.make_streams(specs, margin=40)
    scenario.wait(max(b.cycle for b in scenario.beats))
    scenario.quiesce()
    scenario.run_model()
    near = [f for f in scenario.expected if f.channel == 0 and f.kind != model.MUST]
    if len(near) < len(moves):
        raise ValueError("channel_move: %d frames of channel 0 near %d moves" % (len(near), len(moves)))
    if scenario.expected_count(0, hdlc.STATUS_GOOD) < 150:
        raise ValueError("channel_move: few good frames of channel 0")
    scenario.final_reads()
    return scenario


def closing_frame(flag_byte, fcs32_after, closed):
    """Six-byte frames with one flag between them up to a frame whose closing flag is the given byte of the
    channel, sent without stuffing so that the byte is exact. The frames after it take the next FCS type."""
    def build(stream):
        while len(stream.bits) // 8 + 24 < flag_byte:
            stream.good(6)
        stream.align(8)
        if len(stream.bits) // 8 > flag_byte - 6:
            raise ValueError("no room for the frame that closes on byte %d" % flag_byte)
        stream.until(flag_byte - 6)
        while True:
            data = stream.payload(2 if stream.fcs32 else 4)
            data += fcs_bytes(data, stream.fcs32)
            bits = byte_bits(data)
            if stuff(bits) == bits:
                break
        stream.bits += bits + FLAG_BITS
        stream.frames += 1
        closed.append(data)
        stream.fcs32 = fcs32_after
    return build


def run_disable_fcs():
    scenario = Scenario("disable_fcs", 20)
    scenario.start()
    scenario.write(model.CHANNEL_BASE + 0, model.channel_value(True, True, 0))
    configure_rows(scenario, FLEXO, [0], 0, any_tag=True)
    scenario.setup_done()
    enable = scenario.write(model.CONTROL, 0x20, at=True)
    scenario.wait_responses()

    # four bytes of channel 0 a FlexO beat, the beats 48 and 49 cycles apart in turn, so that the disables below
    # meet every clk_d4 phase
    start = enable + 64
    beat_times = []
    time = start
    for n in range(560):
        beat_times.append(time)
        time += 48 + n % 2
    times = [beat_times] * 8
    scenario.beats = framer_beats(FLEXO, times)
    rng = scenario.rng
    phase = scenario.neighbour_edge(start) % 4

    # Each disable executes 4 to 12 cycles after a beat whose bytes close a frame, every delay once for each kind
    # of move, and the flag is at a random byte of the beat. The channel is enabled again with its FCS type 30 to
    # 39 cycles after the beat, or at the next clk_d4 edge with FCS-16 and then back with FCS-32.
    delays = list(range(4, 13))
    moves = [(0x00, 0x03, False, delay, rng.randrange(4)) for delay in rng.sample(delays, len(delays))]
    for to_fcs16, to_fcs32 in zip(rng.sample(delays, len(delays)), rng.sample(delays, len(delays))):
        moves += [(0x02, 0x01, True, to_fcs16, rng.randrange(4)), (0x00, 0x03, True, to_fcs32, rng.randrange(4))]
    plan = []
    closed = []
    beat = 24
    for disable_value, enable_value, next_edge, delay, place in moves:
        beat += 12
        while (times[0][beat] + delay - phase) % 4:
            beat += 1
        closing = times[0][beat]
        flag_byte = scenario.bytes_before(0, closing) + place
        plan.append(closing_frame(flag_byte, bool(enable_value & 2), closed))
        scenario.wait(closing + delay - 4)
        disabled = scenario.write(model.CHANNEL_BASE + 0, disable_value, at=True)
        if disabled != closing + delay:
            raise ValueError("disable_fcs: disable at %d for a beat at %d" % (disabled, closing))
        if not next_edge:
            scenario.wait(closing + rng.randrange(30, 37) - 4)
        enabled = scenario.write(model.CHANNEL_BASE + 0, enable_value, at=True)
        if enabled + 8 >= times[0][beat + 1]:
            raise ValueError("disable_fcs: enable at %d too near the next beat" % enabled)
        scenario.wait_responses()
    scenario.beats = [b for b in scenario.beats if b.cycle < closing + 2000]
    scenario.make_streams({0: (True, (6, 6), plan)}, margin=64)
    scenario.wait(max(b.cycle for b in scenario.beats))
    scenario.quiesce()
    scenario.run_model()

    # each closed frame may be lost with the disable, but when it comes it is whole and good
    if len(closed) != len(moves):
        raise ValueError("disable_fcs: %d frames closed before %d disables" % (len(closed), len(moves)))
    for data in closed:
        frames = [f for f in scenario.expected if f.channel == 0 and f.data == data]
        if len(frames) != 1 or frames[0].status != hdlc.STATUS_GOOD:
            raise ValueError("disable_fcs: closed frame %r expected as %r" % (
                data, [(f.kind, f.status) for f in frames]))
    scenario.final_reads()
    return scenario


def release_on(scenario, bit, set_at, release, enables):
    """A soft reset whose release edge L is the given clk_1g edge."""
    start, actual = soft_reset(scenario, bit, set_at, release - 12, enables)
    if actual != release:
        raise ValueError("%s: release at %d, not at %d" % (scenario.name, actual, release))
    return start


def run_sparse_hunt():
    scenario = Scenario("sparse_hunt", 19)
    scenario.start()
    scenario.write(model.CHANNEL_BASE + 0, model.channel_value(True, False, 0))
    configure_rows(scenario, FLEXO, range(2), 0, any_tag=True)
    scenario.write(model.FLEXO_WRITE, 0xFF02)
    scenario.write(model.CHANNEL_BASE + 1, model.channel_value(True, True, 1))
    configure_rows(scenario, OTU, range(8), 1, first_byte=10, tag=0)
    scenario.write(model.OTU_WRITE, 0xFF00)
    scenario.setup_done()
    status = (1 << 64) - 1 - 0xFFFFFFFF | 0xF

    # OTUCN WITH THE MARKERS ALONE
    # Row mask 0 writes one beat a multiframe on each slice. Slice 1 is sampled two cycles after the others, so a
    # hunt that starts on the others' marker leaves slice 1 alone with a marker of that multiframe. An ingress soft
    # reset starts the first such hunt and a framer enable the second, after a disable in mid-multiframe. The
    # multiframe of 20 beats is at least 16 beats longer than the skew of one beat, as the interface requires.
    otu_start = scenario.neighbour_edge(scenario.now + 64)
    otu_period = 16
    otu_frames = 5
    otu_multiframe = 4 * otu_frames * otu_period
    hunts = [otu_start + 3 * otu_multiframe, otu_start + 13 * otu_multiframe]
    otu_count = 22 * 4 * otu_frames
    otu_skews = (0, 2, 0, 0, 0, 0, 0, 0)
    otu_beats = framer_beats(OTU, regular_times(otu_start, otu_period, otu_count, otu_skews), multiframe=otu_frames)

    scenario.wait(otu_start + otu_multiframe // 2)
    scenario.write(model.CONTROL, 0x10, at=True)
    scenario.wait_responses()
    scenario.wait(otu_start + otu_multiframe + 200)
    scenario.read(model.STATUS, mask=status, value=0xB)
    scenario.wait_responses()

    # hunting until the next marker of every slice, aligned after it
    begin = release_on(scenario, 1, hunts[0] - 200, hunts[0], 0x10)
    scenario.resets.append(Reset("ingress", begin, hunts[0]))
    scenario.wait(hunts[0] + otu_multiframe // 2)
    scenario.read(model.STATUS, mask=status, value=0x9)
    scenario.wait(hunts[0] + otu_multiframe + 200)
    scenario.read(model.STATUS, mask=status, value=0xB)
    scenario.wait_responses()

    scenario.wait(hunts[1] - otu_multiframe // 2)
    scenario.write(model.CONTROL, 0x00, at=True)
    scenario.wait_responses()
    scenario.wait(hunts[1] - 4)
    enabled = scenario.write(model.CONTROL, 0x10, at=True)
    if enabled != hunts[1]:
        raise ValueError("sparse_hunt: OTUCn enabled at %d, not at %d" % (enabled, hunts[1]))
    scenario.wait(hunts[1] + otu_multiframe // 2)
    scenario.read(model.STATUS, mask=status, value=0x9)
    scenario.wait(hunts[1] + otu_multiframe + 200)
    scenario.read(model.STATUS, mask=status, value=0xB)
    scenario.wait_responses()

    # FLEXO WITH FRAME 1 AND THE MARKERS
    # A FlexO multiframe writes two beats, its marker and frame 1. Instance 1 is sampled two cycles after the
    # others, so a release edge on the others' marker leaves instance 1 alone with a marker of that multiframe.
    # The OTUCn framer stays enabled without beats.
    scenario.wait(max(b.cycle for b in otu_beats) + 200)
    enable = scenario.write(model.CONTROL, 0x30, at=True)
    scenario.wait_responses()
    start = enable + 64
    period = 40
    multiframe = 8 * period
    span = 16
    releases = [start + 8 * multiframe, start + (8 + span) * multiframe]
    count = (8 + 2 * span + 2) * 8
    skews = (0, 2, 0, 0, 0, 0, 0, 0)
    scenario.beats = otu_beats + framer_beats(FLEXO, regular_times(start, period, count, skews))

    for bit, kind, release in ((1, "ingress", releases[0]), (2, "align", releases[1])):
        begin = release_on(scenario, bit, release - 200, release, 0x30)
        scenario.resets.append(Reset(kind, begin, release))

        # hunting until the next marker of every instance, aligned after it
        scenario.wait(release + multiframe // 2)
        scenario.read(model.STATUS, mask=status, value=0x9)
        scenario.wait(release + multiframe + 200)
        scenario.read(model.STATUS, mask=status, value=0xD)
        scenario.wait_responses()

    scenario.make_streams({0: (False, (6, 40), []), 1: (True, (6, 40), [])}, margin=60)
    scenario.wait(max(b.cycle for b in scenario.beats))
    scenario.quiesce()
    scenario.run_model()

    # the disable is the one alignment loss, and the first OTUCn row after each hunt is the next multiframe
    path = scenario.path
    if path.align_loss != [1, 0] or any(path.overruns[OTU]) or any(path.overruns[FLEXO]):
        raise ValueError("sparse_hunt: alignment losses %r, overruns %r" % (path.align_loss, path.overruns))
    for hunt in hunts:
        first = next(item for item in path.items[1] if item.kind == "data" and item.time > hunt)
        if first.time != hunt + otu_multiframe + 2:
            raise ValueError("sparse_hunt: first OTUCn row after the hunt at %d is at %d" % (hunt, first.time))
    for channel, hunt_starts, length in ((1, hunts, otu_multiframe), (0, releases, multiframe)):
        for hunt in hunt_starts:
            good = [f for f in scenario.expected if f.channel == channel and f.kind == model.MUST and
                    f.status == 0 and hunt + length < f.latency_start < hunt + 8 * length]
            if len(good) < 2:
                raise ValueError("sparse_hunt: %d good frames of channel %d after the hunt at %d" % (
                    len(good), channel, hunt))
    scenario.final_reads()
    return scenario


def frames_until(position):
    """Frames of the stream's own lengths, then flags up to the given byte."""
    def build(stream):
        shortest, longest = stream.lengths
        while True:
            # stuffing adds at most one bit in five, and the closing flag one byte
            room = (position - len(stream.bits) // 8 - 1) * 5 // 6
            if room < shortest:
                break
            stream.good(stream.rng.randint(shortest, min(longest, room)))
        stream.until(position)
    return build


def run_lockstep_change():
    scenario = Scenario("lockstep_change", 20)
    scenario.start()
    scenario.write(model.CHANNEL_BASE + 0, model.channel_value(True, True, 0))
    configure_rows(scenario, OTU, range(8), 0, slots=range(1), first_byte=5, tag=3)
    scenario.write(model.OTU_WRITE, 0xFF09)
    scenario.setup_done()
    enable = scenario.write(model.CONTROL, 0x10, at=True)
    scenario.wait_responses()

    # slice k trails slice 0 by 15k cycles, about three written beats for slice 7
    start = enable + 64
    period = 20
    frames = 64
    multiframe = 4 * frames * period
    skews = tuple(15 * k for k in range(8))
    times = regular_times(start, period, 3 * 4 * frames, skews)
    scenario.beats = framer_beats(OTU, times, multiframe=frames)

    # a change about 3,000 cycles before the next marker: the write mask, then the framer enable off and on
    status = (1 << 64) - 1 - 0xFFFFFFFF | 0xF
    full = (1 << 64) - 1
    changes = []
    scenario.wait(start + 2100)
    changes.append(scenario.write(model.OTU_WRITE, 0xFF08, at=True))
    scenario.wait_responses()
    scenario.wait(changes[-1] + 320)
    scenario.read(model.STATUS, mask=status, value=0x9)
    scenario.read(model.ALIGN_LOSS_BASE + OTU, value=1, mask=full)
    scenario.wait_responses()

    scenario.wait(start + multiframe + 2100)
    changes.append(scenario.write(model.CONTROL, 0x00, at=True))
    scenario.wait_responses()
    scenario.wait(changes[-1] + 200)
    enabled = scenario.write(model.CONTROL, 0x10, at=True)
    scenario.wait_responses()
    scenario.wait(enabled + 320)
    scenario.read(model.STATUS, mask=status, value=0x9)
    scenario.read(model.ALIGN_LOSS_BASE + OTU, value=2, mask=full)
    scenario.wait_responses()

    # a long frame is open at each change
    plan = []
    for change in changes:
        position = scenario.bytes_before(0, change)
        plan += [frames_until(position - 45), lambda s: s.good(90)]
    scenario.make_streams({0: (True, (20, 80), plan)}, margin=60)
    scenario.wait(max(b.cycle for b in scenario.beats))
    scenario.quiesce()
    scenario.run_model()

    path = scenario.path
    if path.align_loss != [2, 0] or any(path.overruns[OTU]):
        raise ValueError("lockstep_change: alignment losses %r, overruns %r" % (path.align_loss, path.overruns))
    cut = [f for f in scenario.expected if f.status == hdlc.STATUS_LOST]
    if len(cut) != 2 or any(f.kind != model.TRUNCATED for f in cut):
        raise ValueError("lockstep_change: frames cut at the changes %r" % [(f.kind, len(f.data)) for f in cut])
    for marker in (start + multiframe, start + 2 * multiframe):
        good = [f for f in scenario.expected if f.kind == model.MUST and f.status == 0 and
                marker < f.latency_start < marker + multiframe]
        if len(good) < 2:
            raise ValueError("lockstep_change: %d good frames after the marker at %d" % (len(good), marker))
    scenario.final_reads()
    return scenario


def open_frame_over(position, lengths, covered, margin=48):
    """Frames of random length up to one that is open from margin bytes before the byte position of the channel
    to margin bytes after it. Flags fill the gap when no length fits."""
    def build(stream):
        low, high = lengths
        while len(stream.bits) // 8 + high + 2 * margin < position:
            stream.good(stream.rng.randint(low, high))
        stream.until(position + margin - high)
        here = len(stream.bits) // 8
        if here > position - margin:
            raise ValueError("no room for the frame over byte %d" % position)
        length = stream.rng.randint(max(low, position + margin - here), high)
        data = stream.payload(length - (4 if stream.fcs32 else 2))
        data += fcs_bytes(data, stream.fcs32)
        stream.bits += stuff(byte_bits(data)) + FLAG_BITS
        stream.frames += 1
        covered.append(data)
    return build


def run_reset_disable():
    scenario = Scenario("reset_disable", 23)
    scenario.start()
    scenario.write(model.CHANNEL_BASE + 0, model.channel_value(True, True, 0))
    configure_rows(scenario, FLEXO, [0], 0, any_tag=True)
    for channel in range(1, 4):
        scenario.write(model.CHANNEL_BASE + channel, model.channel_value(True, channel == 3, 0))
        configure_rows(scenario, FLEXO, [channel], channel, any_tag=True)
    scenario.setup_done()
    enable = scenario.write(model.CONTROL, 0x20, at=True)
    scenario.wait_responses()

    # a FlexO beat every 24 to 28 cycles, four bytes of each of channels 0 to 3 on instances 0 to 3
    rng = scenario.rng
    start = enable + 64
    phase = scenario.neighbour_edge(start) % 4
    skews = (0, 2, 1, 3, 0, 1, 2, 3)
    beat_times = [start]
    while len(beat_times) < 5000:
        beat_times.append(beat_times[-1] + rng.randint(24, 28))

    # Channel 0 is disabled in each alignment soft reset and enabled again after it on engine 0 or 1. In a held
    # cycle the disable executes while the reset is held. In a queued cycle it executes at the clk_d4 edge before
    # the write that sets the reset, 14 to 32 cycles after the latest beat of a row, so that its lost word still
    # waits in the feed queue of engine 0, behind the words of that row, when the reset clears the queue. In an
    # inside cycle the disable and the enable on the other engine both execute while the reset is held.
    cycles = [("held", 0), ("held", 1), ("held", 1), ("inside", 0), ("queued", 0), ("queued", 1), ("held", 0),
              ("queued", 0), ("inside", 1), ("inside", 0), ("queued", 0)]
    queued_offsets = rng.sample(range(14, 30), sum(1 for kind, _ in cycles if kind == "queued"))
    covers = []
    enables = []
    time = start + 3000
    for kind, engine in cycles:
        value = model.channel_value(True, True, engine)
        if kind == "queued":
            beat = next(t for t in beat_times if t >= time) + max(skews)
            disable = beat + queued_offsets.pop()
            disable += (phase - disable) % 4
            scenario.wait(disable - 4)
            disabled = scenario.write(model.CHANNEL_BASE + 0, 0x00, at=True)
            held = scenario.write(model.CONTROL, 0x22, at=True)
            if disabled != disable or held != disable + 4:
                raise ValueError("reset_disable: disable at %d and reset at %d for %d" % (disabled, held, disable))
            covers.append(disabled)
            scenario.wait(held + rng.randint(60, 260) - 4)
        else:
            scenario.wait(time)
            held = scenario.write(model.CONTROL, 0x22, at=True)
            covers.append(held + 8)
            scenario.wait(held + rng.randint(60, 160) - 4)
            disabled = scenario.write(model.CHANNEL_BASE + 0, 0x00, at=True)
            if kind == "inside":
                scenario.wait(disabled + rng.randint(60, 160) - 4)
                enabled = scenario.write(model.CHANNEL_BASE + 0, value, at=True)
                scenario.wait(enabled + rng.randint(60, 160) - 4)
            else:
                scenario.wait(disabled + rng.randint(60, 260) - 4)
        release = scenario.write(model.CONTROL, 0x20, at=True) + 8
        scenario.resets.append(Reset("align", held + 8, release))
        if kind != "inside":
            scenario.wait(release + rng.randint(300, 900) - 4)
            enabled = scenario.write(model.CHANNEL_BASE + 0, value, at=True)
        enables.append(max(enabled, release))
        scenario.wait_responses()
        time = enables[-1] + rng.randint(8000, 9000)

    end = time + 4000
    times = [t for t in beat_times if t < end]
    scenario.beats = framer_beats(FLEXO, [[t + skew for t in times] for skew in skews])
    covered = []
    positions = [scenario.bytes_before(0, cycle) for cycle in covers]
    plan = [open_frame_over(position, (150, 400), covered) for position in positions]
    specs = {0: (True, (150, 400), plan)}
    for channel in range(1, 4):
        specs[channel] = (channel == 3, (6, 40), [])
    scenario.make_streams(specs)
    scenario.wait(max(b.cycle for b in scenario.beats))
    scenario.quiesce()
    scenario.run_model()

    # the frame open at each disable ends with status 4, and whole good frames follow each enable
    frames = [f for f in scenario.expected if f.channel == 0]
    if len(covered) != len(cycles):
        raise ValueError("reset_disable: %d frames over %d disables" % (len(covered), len(cycles)))
    for data in covered:
        cut = [f for f in frames if f.data and f.data == data[:len(f.data)]]
        if len(cut) != 1 or (cut[0].kind, cut[0].status) != (model.TRUNCATED, hdlc.STATUS_LOST):
            raise ValueError("reset_disable: frame open at a disable expected as %r" % [(f.kind, f.status) for f in cut])
    for first, following in zip(enables, enables[1:] + [end]):
        good = [f for f in frames if f.kind == model.MUST and f.status == hdlc.STATUS_GOOD and
                first < f.latency_start < following]
        if len(good) < 2:
            raise ValueError("reset_disable: %d good frames after the enable at %d" % (len(good), first))
    if any(f.kind == model.MUST and f.status != hdlc.STATUS_GOOD for f in frames):
        raise ValueError("reset_disable: a whole frame of channel 0 with an error status")
    scenario.final_reads()
    return scenario


def first_row_after(path, channel, cycle):
    return next(item.time for item in path.items[channel] if item.kind == "data" and item.time > cycle)


def good_frames(scenario, channel, begin, end):
    return [f for f in scenario.expected if f.channel == channel and f.kind == model.MUST and f.status == 0 and
            begin < f.latency_start < end]


def run_loss_hunt():
    scenario = Scenario("loss_hunt", 21)
    scenario.start()
    scenario.write(model.CHANNEL_BASE + 0, model.channel_value(True, True, 0))
    configure_rows(scenario, FLEXO, range(8), 0, slots=range(1), any_tag=True)
    scenario.write(model.FLEXO_WRITE, 0xFFFF)
    scenario.write(model.CHANNEL_BASE + 1, model.channel_value(True, True, 1))
    configure_rows(scenario, OTU, range(8), 1, slots=range(1), first_byte=5, tag=3)
    scenario.write(model.OTU_WRITE, 0xFF09)
    scenario.setup_done()
    enable = scenario.write(model.CONTROL, 0x30, at=True)
    scenario.wait_responses()

    # Both framers beat every 20 cycles with no skew, FlexO 10 cycles after OTUCn, so that no instance gets
    # two beats in one cycle.
    start = enable + 64
    period = 20
    frames = 64
    otu_multiframe = 4 * frames
    otu_count = 4 * otu_multiframe + 32
    otu_times = regular_times(start, period, otu_count)
    flexo_times = regular_times(start + 10, period, otu_count)

    # FLEXO FRAME 4 MISSING
    # Instance 3 never sends frame 4 of multiframe 10, so the row of the next marker mismatches and the
    # framer realigns on the marker after it.
    flexo_missing = 8 * 10 + 4
    flexo_times[3][flexo_missing] = None
    flexo_losses = [flexo_times[0][8 * 11]]
    flexo_aligned = [flexo_times[0][8 * 12]]

    # FLEXO MARKERS MISSING
    # Instance 5 never sends the markers of multiframes 30 and 31. Its frame 1 meets the others' marker 30,
    # and its first marker after that is 32.
    for multiframe in (30, 31):
        flexo_times[5][8 * multiframe] = None
    flexo_losses.append(flexo_times[0][8 * 30 + 1])
    flexo_aligned.append(flexo_times[0][8 * 32])

    # OTUCN ROW 4 MISSING
    # Slice 6 never sends row 4 of frame 40 of multiframe 1. Its marker 2 meets the others' last row 4
    # of multiframe 1. Every slice then hunts from an empty queue to marker 3, so no queue fills.
    otu_missing = otu_multiframe + 4 * 40 + 3
    otu_times[6][otu_missing] = None
    otu_loss = otu_times[0][2 * otu_multiframe]
    otu_aligned = otu_times[0][3 * otu_multiframe]

    scenario.beats = (framer_beats(OTU, otu_times, multiframe=frames) +
                      framer_beats(FLEXO, flexo_times))
    scenario.make_streams({0: (True, (6, 30), []), 1: (True, (6, 30), [])}, margin=60)

    # hunting between each loss and the next marker, aligned after it
    status = (1 << 64) - 1 - 0xFFFFFFFF | 0xF
    flexo_status = (1 << 64) - 1 - 0xFFFFFFFF | 0xD
    full = (1 << 64) - 1
    for count, (loss, aligned) in enumerate(zip(flexo_losses, flexo_aligned), 1):
        scenario.wait((loss + aligned) // 2)
        scenario.read(model.STATUS, mask=flexo_status, value=0x9)
        scenario.wait(aligned + 100)
        scenario.read(model.STATUS, mask=flexo_status, value=0xD)
        scenario.read(model.ALIGN_LOSS_BASE + FLEXO, value=count, mask=full)
        scenario.wait_responses()
    scenario.wait(otu_loss + 2000)
    scenario.read(model.STATUS, mask=status, value=0xD)
    scenario.wait(otu_aligned + 200)
    scenario.read(model.STATUS, mask=status, value=0xF)
    scenario.read(model.ALIGN_LOSS_BASE + OTU, value=1, mask=full)
    scenario.wait_responses()

    scenario.wait(max(b.cycle for b in scenario.beats))
    scenario.quiesce()
    scenario.run_model()

    # one loss each, no overrun, and the first row after each loss is the marker after the next one
    path = scenario.path
    if path.align_loss != [1, 2] or any(path.overruns[OTU]) or any(path.overruns[FLEXO]):
        raise ValueError("loss_hunt: alignment losses %r, overruns %r" % (path.align_loss, path.overruns))
    ends = flexo_losses[1:] + [otu_times[0][-1]]
    checks = [(0, loss, aligned, aligned, end) for loss, aligned, end in zip(flexo_losses, flexo_aligned, ends)]
    checks.append((1, otu_loss, otu_aligned + 3 * period, otu_aligned, otu_times[0][-1]))
    for channel, loss, row, aligned, end in checks:
        first = first_row_after(path, channel, loss)
        if first != row:
            raise ValueError("loss_hunt: first row of channel %d after the loss at %d is at %d, not at %d" % (
                channel, loss, first, row))
        good = good_frames(scenario, channel, aligned, end)
        if len(good) < 4:
            raise ValueError("loss_hunt: %d good frames of channel %d after the loss at %d" % (len(good), channel, loss))
    scenario.final_reads()
    return scenario


def first_marker_decides(times, marker, multiframe, limit):
    """Whether only instance 0's count closes the hunt's first window before instance 0's next marker.

    Instance 0's marker of the hunt is dropped and the others write theirs, which open the window. None of them may
    have sent the limit of beats in the window when instance 0's next marker comes.
    """
    following = marker + multiframe
    first = min(times[i][marker] for i in range(1, 8))
    arrival = times[0][following]
    after = sum(1 for time in times[0][marker + 1:following + 1] if time is not None and time > first)
    own = max(sum(1 for time in times[i][marker + 1:following] if time is not None and time < arrival)
              for i in range(1, 8))
    return after >= limit and own < limit


def run_missed_hunt():
    scenario = Scenario("missed_hunt", 22)
    scenario.start()
    scenario.write(model.CHANNEL_BASE + 0, model.channel_value(True, False, 0))
    configure_rows(scenario, FLEXO, (0, 4), 0, any_tag=True)
    scenario.write(model.FLEXO_WRITE, 0xFFFF)
    scenario.setup_done()
    enable = scenario.write(model.CONTROL, 0x20, at=True)
    scenario.wait_responses()

    # FLEXO INSTANCE 0 MISSING BEATS
    # Instances 1 to 7 are sampled 110 cycles after instance 0, under three beats. The release edge of an
    # ingress soft reset falls one cycle after instance 0's marker of multiframe 6, which is dropped, while
    # the others write theirs. Instance 0 then never sends frames 4 to 6 of that multiframe, so it has sent
    # only three beats since the others' marker when its next marker comes.
    start = enable + 63
    period = 40
    multiframe = 8 * period
    count = 8 * 16
    skews = (0,) + (110,) * 7
    times = regular_times(start, period, count, skews)
    hunt = 6
    release = times[0][8 * hunt] + 1
    for frame in (4, 5, 6):
        times[0][8 * hunt + frame] = None
    aligned = times[1][8 * (hunt + 1)]
    flexo_beats = framer_beats(FLEXO, times)

    status = (1 << 64) - 1 - 0xFFFFFFFF | 0xF
    begin = release_on(scenario, 1, release - 200, release, 0x20)
    scenario.resets.append(Reset("ingress", begin, release))
    scenario.wait(release + multiframe // 2)
    scenario.read(model.STATUS, mask=status, value=0x9)
    scenario.wait(aligned + 200)
    scenario.read(model.STATUS, mask=status, value=0xD)
    scenario.wait_responses()

    # OTUCN SLICES 1 TO 7 MISSING BEATS
    # Slices 1 to 7 are sampled 130 cycles (6.5 beats) after slice 0, and a multiframe is 32 beats. The release
    # edge of an ingress soft reset falls one cycle after slice 0's marker of multiframe 3, so the first marker
    # that the framer writes is one of the others'. They then never send beats 13 to 25 of that multiframe, so
    # none of them has sent 16 beats in the window when slice 0's next marker comes. Slice 0's count alone closes
    # the window, that marker belongs to the next one, and the waiting markers go stale. Rows 1 and 3 alone are
    # written, so half of the beats that this count takes are never written.
    scenario.wait(max(b.cycle for b in flexo_beats) + 200)
    scenario.write(model.CHANNEL_BASE + 1, model.channel_value(True, True, 1))
    configure_rows(scenario, OTU, range(8), 1, first_byte=4, any_tag=True)
    scenario.write(model.OTU_WRITE, 0xFF05)
    otu_enable = scenario.write(model.CONTROL, 0x30, at=True)
    scenario.wait_responses()

    otu_start = otu_enable + 63
    otu_period = 20
    otu_multiframe = 4 * 8
    otu_hunt = otu_multiframe * 3
    otu_times = regular_times(otu_start, otu_period, otu_multiframe * 9, (0,) + (130,) * 7)
    otu_release = otu_times[0][otu_hunt] + 1
    for instance in range(1, 8):
        for beat in range(13, 26):
            otu_times[instance][otu_hunt + beat] = None
    otu_aligned = otu_times[1][otu_hunt + otu_multiframe]
    otu_beats = framer_beats(OTU, otu_times, multiframe=8)
    if not first_marker_decides(otu_times, otu_hunt, otu_multiframe, model.STALE_BEATS[OTU]):
        raise ValueError("missed_hunt: the OTUCn window is closed by the slices that wrote its marker")

    scenario.wait(otu_start + otu_multiframe * otu_period + 200)
    scenario.read(model.STATUS, mask=status, value=0xF)
    scenario.wait_responses()
    begin = release_on(scenario, 1, otu_release - 200, otu_release, 0x30)
    scenario.resets.append(Reset("ingress", begin, otu_release))
    scenario.wait(otu_release + otu_multiframe * otu_period // 2)
    scenario.read(model.STATUS, mask=status, value=0x9)
    scenario.wait(otu_aligned + 200)
    scenario.read(model.STATUS, mask=status, value=0xB)
    scenario.wait_responses()

    # FLEXO INSTANCES 1 TO 7 MISSING BEATS
    # The same case on FlexO, with instances 1 to 7 sampled 100 cycles (2.5 beats) after instance 0 and an
    # alignment soft reset. They never send frames 4 and 5 of multiframe 3, so they have sent three beats since
    # their own marker when instance 0's next marker comes. The OTUCn framer stays enabled without beats.
    scenario.wait(max(b.cycle for b in otu_beats) + 200)
    scenario.read(model.STATUS, mask=status, value=0xB)
    scenario.wait_responses()
    second_start = scenario.neighbour_edge(scenario.now + 64) + 63
    second_hunt = 8 * 3
    second_times = regular_times(second_start, period, 8 * 9, (0,) + (100,) * 7)
    second_release = second_times[0][second_hunt] + 1
    for instance in range(1, 8):
        for frame in (4, 5):
            second_times[instance][second_hunt + frame] = None
    second_aligned = second_times[1][second_hunt + 8]
    second_beats = framer_beats(FLEXO, second_times)
    for beat in second_beats:
        beat.row += 10 ** 6
    if not first_marker_decides(second_times, second_hunt, 8, model.STALE_BEATS[FLEXO]):
        raise ValueError("missed_hunt: the FlexO window is closed by the instances that wrote its marker")

    scenario.wait(second_start + multiframe + 200)
    scenario.read(model.STATUS, mask=status, value=0xF)
    scenario.wait_responses()
    begin = release_on(scenario, 2, second_release - 200, second_release, 0x30)
    scenario.resets.append(Reset("align", begin, second_release))
    scenario.wait(second_release + multiframe // 2)
    scenario.read(model.STATUS, mask=status, value=0x9)
    scenario.wait(second_aligned + 200)
    scenario.read(model.STATUS, mask=status, value=0xD)
    scenario.wait_responses()

    scenario.beats = flexo_beats + otu_beats + second_beats
    scenario.make_streams({0: (False, (6, 40), []), 1: (True, (6, 60), [])}, margin=60)
    scenario.wait(max(b.cycle for b in scenario.beats))
    scenario.quiesce()
    scenario.run_model()

    # no loss or overrun, and each hunt aligns on the multiframe after the one whose marker was dropped
    path = scenario.path
    if path.align_loss != [0, 0] or any(path.overruns[OTU]) or any(path.overruns[FLEXO]):
        raise ValueError("missed_hunt: alignment losses %r, overruns %r" % (path.align_loss, path.overruns))
    checks = ((0, release, aligned, times[1][-1]),
              (1, otu_release, otu_aligned, otu_times[1][-1]),
              (0, second_release, second_aligned, second_times[1][-1]))
    for channel, hunt_release, hunt_aligned, end in checks:
        first = first_row_after(path, channel, hunt_release)
        if first != hunt_aligned:
            raise ValueError("missed_hunt: first row of channel %d after the release at %d is at %d, not at %d" % (
                channel, hunt_release, first, hunt_aligned))
        good = good_frames(scenario, channel, hunt_aligned, end)
        if len(good) < 4:
            raise ValueError("missed_hunt: %d good frames of channel %d after the release at %d" % (
                len(good), channel, hunt_release))
    scenario.final_reads()
    return scenario


def run_stale_hunt():
    scenario = Scenario("stale_hunt", 24)
    scenario.start()
    scenario.write(model.CHANNEL_BASE + 0, model.channel_value(True, True, 0))
    configure_rows(scenario, FLEXO, range(8), 0, slots=range(1), any_tag=True)
    scenario.write(model.FLEXO_WRITE, 0xFFFF)
    scenario.write(model.CHANNEL_BASE + 1, model.channel_value(True, True, 1))
    configure_rows(scenario, OTU, range(8), 1, slots=range(1), first_byte=5, tag=3)
    scenario.write(model.OTU_WRITE, 0xFF09)
    scenario.setup_done()
    enable = scenario.write(model.CONTROL, 0x30, at=True)
    scenario.wait_responses()

    # Every slice and instance beats every 20 cycles with no skew. FlexO beats fall 10 cycles after the OTUCn
    # beats so that no instance takes two beats in one cycle. Both framers hunt from the enable with every
    # instance silent.
    start = enable + 64
    period = 20

    # FLEXO INSTANCE 4 LATE
    # Instance 4 sends its first beat at frame 4 of the others' second multiframe, so the first multiframe
    # that every instance has whole starts at beat 16.
    flexo_times = regular_times(start + 10, period, 8 * 11)
    for n in range(12):
        flexo_times[4][n] = None
    flexo_first = flexo_times[0][16]

    # FLEXO MARKERS LOST
    # Instance 6 never sends the markers of multiframes 5 to 7. Its frame 1 meets the others' marker 5, and
    # multiframe 8 is the first that every instance has whole after that loss.
    for multiframe in (5, 6, 7):
        flexo_times[6][8 * multiframe] = None
    flexo_loss = flexo_times[0][8 * 5 + 1]
    flexo_aligned = flexo_times[0][8 * 8]

    # OTUCN MARKERS LOST, 16-FRAME MULTIFRAMES
    # Slice 2 never sends the markers of multiframes 1 to 3. Its row 4 meets the others' marker 1.
    short_frames = 16
    short_multiframe = 4 * short_frames
    short_times = regular_times(start, period, 5 * short_multiframe)
    for multiframe in (1, 2, 3):
        short_times[2][multiframe * short_multiframe] = None
    short_loss = short_times[0][short_multiframe + 3]
    short_aligned = short_times[0][4 * short_multiframe]

    # OTUCN MARKERS LOST, 256-FRAME MULTIFRAMES
    # The slices go on with multiframes of 256 frames where the next 16-frame marker was due. The aligned
    # framer checks only that the rows agree, so the first of them is an ordinary marker row for it. Slice 5
    # never sends the markers of the first three.
    long_frames = 256
    long_multiframe = 4 * long_frames
    long_start = short_times[0][-1] + period
    long_times = regular_times(long_start, period, 3 * long_multiframe + 80)
    for multiframe in (0, 1, 2):
        long_times[5][multiframe * long_multiframe] = None
    long_loss = long_times[0][3]
    long_aligned = long_times[0][3 * long_multiframe]

    long_beats = framer_beats(OTU, long_times, multiframe=long_frames)
    for beat in long_beats:
        beat.row += 10 ** 6
    scenario.beats = (framer_beats(FLEXO, flexo_times) + framer_beats(OTU, short_times, multiframe=short_frames) +
                      long_beats)
    scenario.make_streams({0: (True, (6, 30), []), 1: (True, (6, 30), [])}, margin=60)

    # STATUS READS
    # hunting before each alignment, aligned after it, and the losses counted
    full = (1 << 64) - 1
    otu_status = full - 0xFFFFFFFF | 0xB
    flexo_status = full - 0xFFFFFFFF | 0xD
    scenario.wait(flexo_times[0][12])
    scenario.read(model.STATUS, mask=flexo_status, value=0x9)
    scenario.wait(flexo_first + 100)
    scenario.read(model.STATUS, mask=flexo_status, value=0xD)
    scenario.read(model.ALIGN_LOSS_BASE + FLEXO, value=0, mask=full)
    scenario.wait_responses()

    scenario.wait((flexo_loss + flexo_aligned) // 2)
    scenario.read(model.STATUS, mask=flexo_status, value=0x9)
    scenario.wait(flexo_aligned + 100)
    scenario.read(model.STATUS, mask=flexo_status, value=0xD)
    scenario.read(model.ALIGN_LOSS_BASE + FLEXO, value=1, mask=full)
    scenario.wait_responses()

    for count, (loss, aligned) in enumerate(((short_loss, short_aligned), (long_loss, long_aligned)), 1):
        scenario.wait((loss + aligned) // 2)
        scenario.read(model.STATUS, mask=otu_status, value=0x9)
        scenario.wait(aligned + 200)
        scenario.read(model.STATUS, mask=otu_status, value=0xB)
        scenario.read(model.ALIGN_LOSS_BASE + OTU, value=count, mask=full)
        for instance in range(8):
            scenario.read(model.OVERRUN_BASE + 8 * OTU + instance, value=0, mask=full)
        scenario.wait_responses()

    scenario.wait(max(b.cycle for b in scenario.beats))
    scenario.quiesce()
    scenario.run_model()

    # MODEL CHECKS
    # one loss at the row of each first lost marker, no overrun, and each hunt aligned on the expected marker
    path = scenario.path
    if path.align_loss != [2, 1] or any(path.overruns[OTU]) or any(path.overruns[FLEXO]):
        raise ValueError("stale_hunt: alignment losses %r, overruns %r" % (path.align_loss, path.overruns))
    for channel, losses in ((0, [flexo_loss]), (1, [short_loss, long_loss])):
        lost = [item.time for item in path.items[channel] if item.kind == "lost"]
        if lost != losses:
            raise ValueError("stale_hunt: channel %d lost its rows at %r, not at %r" % (channel, lost, losses))
    checks = ((0, enable, flexo_first, flexo_first, flexo_loss),
              (0, flexo_loss, flexo_aligned, flexo_aligned, flexo_times[0][-1]),
              (1, short_loss, short_aligned + 3 * period, short_aligned, long_loss),
              (1, long_loss, long_aligned + 3 * period, long_aligned, long_times[0][-1]))
    for channel, hunt, row, aligned, end in checks:
        first = first_row_after(path, channel, hunt)
        if first != row:
            raise ValueError("stale_hunt: first row of channel %d after the hunt from %d is at %d, not at %d" % (
                channel, hunt, first, row))
        good = good_frames(scenario, channel, aligned, end)
        if len(good) < 4:
            raise ValueError("stale_hunt: %d good frames of channel %d after the hunt from %d" % (
                len(good), channel, hunt))
    scenario.final_reads()
    return scenario


def run_long_hunt():
    scenario = Scenario("long_hunt", 25)
    scenario.start()
    scenario.write(model.CHANNEL_BASE + 0, model.channel_value(True, True, 0))
    configure_rows(scenario, FLEXO, range(8), 0, slots=range(2), tag=0)
    scenario.write(model.FLEXO_WRITE, 0xFFFF)
    scenario.write(model.CHANNEL_BASE + 1, model.channel_value(True, True, 1))
    configure_rows(scenario, OTU, range(8), 1, slots=range(1), first_byte=10, tag=0)
    scenario.write(model.OTU_WRITE, 0xFF01)
    scenario.setup_done()
    enable = scenario.write(model.CONTROL, 0x30, at=True)
    scenario.wait_responses()

    # FlexO beats every 8 cycles and OTUCn every 4 cycles, with no skew, and FlexO beats fall 2 cycles after OTUCn
    # beats so that no instance takes two beats in one cycle. Each framer aligns on its first multiframe and then
    # loses the markers of one instance from multiframe 4. The row of multiframe 4 mismatches, and the hunt that
    # follows opens one window a multiframe from multiframe 5 on. The markers come back at the multiframe of a
    # chosen window past the wrap of the 10-bit window number. Bit 8 of that number is set on both framers and
    # bit 9 on FlexO, because a window number that reads back with such a bit low makes a marker look stale.
    start = enable + 64
    lost = 4
    tail = 16

    # FLEXO INSTANCE 5 WITHOUT MARKERS
    flexo_window = 1800
    flexo_return = lost + 1 + flexo_window
    flexo_period = 8
    flexo_multiframe = 8 * flexo_period
    flexo_times = regular_times(start + 2, flexo_period, 8 * (flexo_return + tail))
    for multiframe in range(lost, flexo_return):
        flexo_times[5][8 * multiframe] = None
    flexo_loss = flexo_times[0][8 * lost + 1]
    flexo_aligned = flexo_times[0][8 * flexo_return]

    # OTUCN SLICE 6 WITHOUT MARKERS
    # Multiframes of 5 frames (20 beats) are more than 16 beats longer than the one-beat skew that the missing
    # marker leaves. Row 1 and the markers alone are written, and slice 6 brings row 1 of frame 1 to the row of
    # the others' marker. The framer starts later, so that both framers hunt over the same stretch and take their
    # markers back together.
    otu_window = 1300
    otu_return = lost + 1 + otu_window
    otu_period = 4
    otu_frames = 5
    otu_multiframe = 4 * otu_frames * otu_period
    otu_start = start + flexo_return * flexo_multiframe - otu_return * otu_multiframe
    otu_times = regular_times(otu_start, otu_period, 4 * otu_frames * (otu_return + tail))
    for multiframe in range(lost, otu_return):
        otu_times[6][4 * otu_frames * multiframe] = None
    otu_loss = otu_times[0][4 * otu_frames * lost + 4]
    otu_aligned = otu_times[0][4 * otu_frames * otu_return]

    scenario.beats = framer_beats(FLEXO, flexo_times) + framer_beats(OTU, otu_times, multiframe=otu_frames)
    scenario.make_streams({0: (True, (6, 30), []), 1: (True, (6, 30), [])}, margin=60)

    # STATUS READS
    # aligned before each loss, both framers hunting over the long stretch, both aligned after the return
    full = (1 << 64) - 1
    status = full - 0xFFFFFFFF | 0xF
    scenario.wait(flexo_times[0][16])
    scenario.read(model.STATUS, mask=status, value=0xD)
    scenario.wait(flexo_loss + flexo_multiframe)
    scenario.read(model.STATUS, mask=status, value=0x9)
    scenario.read(model.ALIGN_LOSS_BASE + FLEXO, value=1, mask=full)
    scenario.wait_responses()

    scenario.wait(otu_times[0][8 * otu_frames])
    scenario.read(model.STATUS, mask=status, value=0xB)
    scenario.wait(otu_loss + otu_multiframe)
    scenario.read(model.STATUS, mask=status, value=0x9)
    scenario.read(model.ALIGN_LOSS_BASE + OTU, value=1, mask=full)
    scenario.wait_responses()

    for window in range(256, flexo_window, 256):
        scenario.wait(flexo_times[0][8 * (lost + 1 + window) + 4])
        scenario.read(model.STATUS, mask=status, value=0x9)
        scenario.wait_responses()

    scenario.wait(max(flexo_aligned, otu_aligned) + 4 * otu_multiframe)
    scenario.read(model.STATUS, mask=status, value=0xF)
    for framer in (OTU, FLEXO):
        scenario.read(model.ALIGN_LOSS_BASE + framer, value=1, mask=full)
        for instance in range(8):
            scenario.read(model.OVERRUN_BASE + 8 * framer + instance, value=0, mask=full)
    scenario.wait_responses()

    scenario.wait(max(b.cycle for b in scenario.beats))
    scenario.quiesce()
    scenario.run_model()

    # MODEL CHECKS
    # one loss a framer, no overrun, the hunt at the chosen window, the first row of each hunt at its marker
    path = scenario.path
    if path.align_loss != [1, 1] or any(path.overruns[OTU]) or any(path.overruns[FLEXO]):
        raise ValueError("long_hunt: alignment losses %r, overruns %r" % (path.align_loss, path.overruns))
    windows = [path.hunts[OTU].latest, path.hunts[FLEXO].latest]
    if windows != [otu_window, flexo_window]:
        raise ValueError("long_hunt: hunts aligned at windows %r, not at %r" % (windows, [otu_window, flexo_window]))
    for channel, loss in ((0, flexo_loss), (1, otu_loss)):
        losses = [item.time for item in path.items[channel] if item.kind == "lost"]
        if losses != [loss]:
            raise ValueError("long_hunt: channel %d lost its rows at %r, not at %d" % (channel, losses, loss))
    checks = ((0, enable, flexo_times[0][0]), (0, flexo_loss, flexo_aligned),
              (1, enable, otu_times[0][0]), (1, otu_loss, otu_aligned))
    for channel, hunt, row in checks:
        first = first_row_after(path, channel, hunt)
        if first != row:
            raise ValueError("long_hunt: first row of channel %d after the hunt from %d is at %d, not at %d" % (
                channel, hunt, first, row))
    for channel, aligned, end in ((0, flexo_aligned, flexo_times[0][-1]), (1, otu_aligned, otu_times[0][-1])):
        good = good_frames(scenario, channel, aligned, end)
        if len(good) < 4:
            raise ValueError("long_hunt: %d good frames of channel %d after the return" % (len(good), channel))
    scenario.final_reads()
    return scenario


def four_frame_times(start, period, multiframes):
    """Beats of FlexO frames 0 to 3 alone, period cycles apart. Frames 4 to 7 are never sent."""
    return [[start + period * (4 * (n // 8) + n % 8) if n % 8 < 4 else None for n in range(8 * multiframes)]
            for _ in range(8)]


def run_closing_marker():
    scenario = Scenario("closing_marker", 26)
    scenario.start()
    scenario.write(model.CHANNEL_BASE + 0, model.channel_value(True, True, 0))
    configure_rows(scenario, FLEXO, range(8), 0, slots=range(1), any_tag=True)
    scenario.write(model.FLEXO_WRITE, 0xFFFF)
    scenario.write(model.CHANNEL_BASE + 1, model.channel_value(True, True, 1))
    configure_rows(scenario, OTU, range(8), 1, slots=range(1), first_byte=5, tag=3)
    scenario.write(model.OTU_WRITE, 0xFF09)
    scenario.setup_done()
    enable = scenario.write(model.CONTROL, 0x30, at=True)
    scenario.wait_responses()

    # Every marker on both framers is the beat that closes the hunt window before it, so each window is opened
    # by the marker that closes the last one. In each hunt one instance brings its first marker two windows
    # after the others' first one, and the framer must align on that marker's multiframe, the first that every
    # instance has whole. When the late instance sends every beat of the window before it from FlexO frame 1 or
    # OTUCn row 2 of frame 0 on, its marker is its own closing beat. When it starts at FlexO frame 2 or OTUCn
    # row 1 of frame 2, its first marker comes on the edge at which only the others close the window, and it
    # must still take the next window with them. OTUCn slices beat every 20 cycles and FlexO instances every 40
    # cycles, 10 cycles after an OTUCn beat.
    start = enable + 64

    # FLEXO INSTANCE 4 LATE
    # Frames 4 to 7 are never sent. Instance 4 starts at frame 1 of multiframe 1, so multiframe 2 is the first
    # that every instance has whole, and its marker 2 is its fourth beat in the window that marker 1 opened.
    flexo_period = 40
    flexo_times = four_frame_times(start + 10, flexo_period, 58)
    for n in range(8 + 1):
        flexo_times[4][n] = None
    flexo_first = flexo_times[0][8 * 2]

    # FLEXO MARKERS LOST
    # Instance 6 never sends the markers of multiframes 6 to 8. Its frame 1 meets the others' marker 6, and
    # multiframe 9 is the first that every instance has whole after that loss.
    for multiframe in (6, 7, 8):
        flexo_times[6][8 * multiframe] = None
    flexo_losses = [flexo_times[0][8 * 6 + 1]]
    flexo_aligned = [flexo_times[0][8 * 9]]

    # FLEXO MARKERS LOST WITH SKEW
    # From multiframe 12 on, instances 4 to 7 are sampled one beat after the others, so their frame 3 comes with
    # the others' marker and is not counted in the window that this marker opens. With one cycle more it would
    # be, and instances 4 to 7 would close each window before the others' marker. Instance 2 never sends the
    # markers of multiframes 16 to 18, and the row of marker 16 fails when instances 4 to 7 bring it. From
    # multiframe 28 on, instances 0 to 3 are sampled one beat later too, which ends the skew while aligned.
    for instance in range(8):
        begin = 8 * 12 if instance >= 4 else 8 * 28
        for n in range(begin, len(flexo_times[instance])):
            if flexo_times[instance][n] is not None:
                flexo_times[instance][n] += flexo_period
    for multiframe in (16, 17, 18):
        flexo_times[2][8 * multiframe] = None
    flexo_losses.append(flexo_times[4][8 * 16])
    flexo_aligned.append(flexo_times[4][8 * 19])

    # FLEXO INSTANCE 4 LATER, FROM AN ENABLE
    # The framer is disabled in multiframe 29 and enabled again in multiframe 30, so marker 31 opens the hunt.
    # Instance 4 sends nothing from multiframe 30 until frame 2 of multiframe 32, and multiframe 33 is the first
    # that every instance has whole.
    for n in range(8 * 30, 8 * 32 + 2):
        flexo_times[4][n] = None
    flexo_aligned.append(flexo_times[1][8 * 33])

    # FLEXO INSTANCE 0 LATER, FROM AN ALIGNMENT RESET
    # The release edge of the alignment soft reset lies between markers 48 and 49. Instance 0 sends nothing from
    # multiframe 48 until frame 2 of multiframe 50. Instance 0 is the late one here because the model writes the
    # instances of an edge in order, so its marker is written before any other instance of the edge reaches the
    # limit.
    for n in range(8 * 48, 8 * 50 + 2):
        flexo_times[0][n] = None
    flexo_aligned.append(flexo_times[1][8 * 51])

    # OTUCN SLICE 3 LATE, 4-FRAME MULTIFRAMES
    # A multiframe of 16 beats with no skew. Slice 3 starts at row 2 of frame 0 of multiframe 1.
    otu_period = 20
    otu_frames = 4
    otu_beats = 4 * otu_frames
    otu_times = regular_times(start, otu_period, 32 * otu_beats)
    for n in range(otu_beats + 1):
        otu_times[3][n] = None
    otu_first = otu_times[0][2 * otu_beats]

    # OTUCN MARKERS LOST
    # Slice 5 never sends the markers of multiframes 6 to 8. Its row 4 meets the others' marker 6.
    for multiframe in (6, 7, 8):
        otu_times[5][multiframe * otu_beats] = None
    otu_loss = otu_times[0][6 * otu_beats + 3]
    otu_aligned = [otu_times[0][9 * otu_beats]]

    # OTUCN SLICE 3 LATER, FROM AN ENABLE
    # The framer is disabled in multiframe 15 and enabled again in multiframe 16, so marker 17 opens the hunt.
    # Slice 3 sends nothing from multiframe 16 until row 1 of frame 2 of multiframe 18.
    for n in range(16 * otu_beats, 18 * otu_beats + 8):
        otu_times[3][n] = None
    otu_aligned.append(otu_times[1][19 * otu_beats])

    # OTUCN SLICE 0 LATER, FROM AN ALIGNMENT RESET
    # The release edge lies between markers 24 and 25. Slice 0 sends nothing from multiframe 24 until row 1 of
    # frame 2 of multiframe 26. It is slice 0 for the same reason as FlexO instance 0.
    for n in range(24 * otu_beats, 26 * otu_beats + 8):
        otu_times[0][n] = None
    otu_aligned.append(otu_times[1][27 * otu_beats])

    scenario.beats = framer_beats(FLEXO, flexo_times) + framer_beats(OTU, otu_times, multiframe=otu_frames)
    scenario.make_streams({0: (True, (6, 30), []), 1: (True, (6, 30), [])}, margin=60)

    # STATUS READS
    # hunting before each alignment, aligned after it, and the losses counted
    full = (1 << 64) - 1
    otu_status = full - 0xFFFFFFFF | 0xB
    flexo_status = full - 0xFFFFFFFF | 0xD
    scenario.wait(flexo_times[0][8 + 2])
    scenario.read(model.STATUS, mask=flexo_status, value=0x9)
    scenario.wait(otu_times[0][otu_beats + 4])
    scenario.read(model.STATUS, mask=otu_status, value=0x9)
    scenario.wait(flexo_first + 100)
    scenario.read(model.STATUS, mask=flexo_status, value=0xD)
    scenario.read(model.ALIGN_LOSS_BASE + FLEXO, value=0, mask=full)
    scenario.wait_responses()

    scenario.wait(otu_first + 200)
    scenario.read(model.STATUS, mask=otu_status, value=0xB)
    scenario.read(model.ALIGN_LOSS_BASE + OTU, value=0, mask=full)
    scenario.wait_responses()

    scenario.wait((flexo_losses[0] + flexo_aligned[0]) // 2)
    scenario.read(model.STATUS, mask=flexo_status, value=0x9)
    scenario.wait(flexo_aligned[0] + 100)
    scenario.read(model.STATUS, mask=flexo_status, value=0xD)
    scenario.read(model.ALIGN_LOSS_BASE + FLEXO, value=1, mask=full)
    scenario.wait_responses()

    scenario.wait((otu_loss + otu_aligned[0]) // 2)
    scenario.read(model.STATUS, mask=otu_status, value=0x9)
    scenario.wait((flexo_losses[1] + flexo_aligned[1]) // 2)
    scenario.read(model.STATUS, mask=flexo_status, value=0x9)
    scenario.wait_responses()

    scenario.wait(otu_aligned[0] + 200)
    scenario.read(model.STATUS, mask=otu_status, value=0xB)
    scenario.read(model.ALIGN_LOSS_BASE + OTU, value=1, mask=full)
    scenario.wait(flexo_aligned[1] + 100)
    scenario.read(model.STATUS, mask=flexo_status, value=0xD)
    scenario.read(model.ALIGN_LOSS_BASE + FLEXO, value=2, mask=full)
    for framer in (OTU, FLEXO):
        for instance in range(8):
            scenario.read(model.OVERRUN_BASE + 8 * framer + instance, value=0, mask=full)
    scenario.wait_responses()

    # FRAMER ENABLES
    # each disable executes between two beats and is an alignment loss
    scenario.wait(flexo_times[0][8 * 29 + 1] + 16)
    flexo_off = scenario.write(model.CONTROL, 0x10, at=True)
    scenario.wait_responses()
    scenario.wait(flexo_times[0][8 * 30 + 1] + 16)
    flexo_on = scenario.write(model.CONTROL, 0x30, at=True)
    scenario.wait_responses()
    scenario.wait(otu_times[0][15 * otu_beats + 8] + 6)
    otu_off = scenario.write(model.CONTROL, 0x20, at=True)
    scenario.wait_responses()

    scenario.wait(flexo_times[0][8 * 32])
    scenario.read(model.STATUS, mask=flexo_status, value=0x9)
    scenario.wait_responses()
    scenario.wait(otu_times[0][16 * otu_beats + 8] + 6)
    otu_on = scenario.write(model.CONTROL, 0x30, at=True)
    scenario.wait_responses()

    scenario.wait(flexo_aligned[2] + 100)
    scenario.read(model.STATUS, mask=flexo_status, value=0xD)
    scenario.read(model.ALIGN_LOSS_BASE + FLEXO, value=3, mask=full)
    scenario.wait(otu_times[0][18 * otu_beats])
    scenario.read(model.STATUS, mask=otu_status, value=0x9)
    scenario.wait_responses()
    scenario.wait(otu_aligned[1] + 200)
    scenario.read(model.STATUS, mask=otu_status, value=0xB)
    scenario.read(model.ALIGN_LOSS_BASE + OTU, value=2, mask=full)
    scenario.wait_responses()

    # ALIGNMENT RESET
    # both framers hunt from the release, and neither counts a loss
    # between beats of both framers, on the phase that a release edge can take
    release = otu_times[1][24 * otu_beats + 4] + 4
    reset_start = release_on(scenario, 2, release - 200, release, 0x30)
    scenario.resets.append(Reset("align", reset_start, release))
    scenario.wait(flexo_times[1][8 * 50])
    scenario.read(model.STATUS, mask=full - 0xFFFFFFFF | 0xF, value=0x9)
    scenario.wait(flexo_aligned[3] + 100)
    scenario.read(model.STATUS, mask=flexo_status, value=0xD)
    scenario.wait_responses()
    scenario.wait(otu_aligned[2] + 200)
    scenario.read(model.STATUS, mask=otu_status, value=0xB)
    scenario.read(model.ALIGN_LOSS_BASE + OTU, value=2, mask=full)
    scenario.read(model.ALIGN_LOSS_BASE + FLEXO, value=3, mask=full)
    for framer in (OTU, FLEXO):
        for instance in range(8):
            scenario.read(model.OVERRUN_BASE + 8 * framer + instance, value=0, mask=full)
    scenario.wait_responses()

    scenario.wait(max(b.cycle for b in scenario.beats))
    scenario.quiesce()
    scenario.run_model()

    # MODEL CHECKS
    # channel losses at each failed row, disable and reset, alignment losses at the failed rows and disables, no
    # overrun, the last hunt of each framer aligned in its third window, and the first row after each hunt at
    # the first multiframe that every instance has whole
    path = scenario.path
    if path.align_loss != [2, 3] or any(path.overruns[OTU]) or any(path.overruns[FLEXO]):
        raise ValueError("closing_marker: alignment losses %r, overruns %r" % (path.align_loss, path.overruns))
    windows = [path.hunts[OTU].latest, path.hunts[FLEXO].latest]
    if windows != [2, 2]:
        raise ValueError("closing_marker: last hunts aligned at windows %r, not at [2, 2]" % windows)
    ends = ((0, flexo_losses + [flexo_off, reset_start]), (1, [otu_loss, otu_off, reset_start]))
    for channel, losses in ends:
        lost = [item.time for item in path.items[channel] if item.kind == "lost"]
        if lost != losses:
            raise ValueError("closing_marker: channel %d lost its rows at %r, not at %r" % (channel, lost, losses))
    otu_row = 3 * otu_period
    checks = ((0, enable, flexo_first, flexo_first, flexo_losses[0]),
              (0, flexo_losses[0], flexo_aligned[0], flexo_aligned[0], flexo_losses[1]),
              (0, flexo_losses[1], flexo_aligned[1], flexo_aligned[1], flexo_times[4][8 * 27 + 3]),
              (0, flexo_on, flexo_aligned[2], flexo_aligned[2], reset_start),
              (0, release, flexo_aligned[3], flexo_aligned[3], flexo_times[1][8 * 57 + 3]),
              (1, enable, otu_first + otu_row, otu_first, otu_loss),
              (1, otu_loss, otu_aligned[0] + otu_row, otu_aligned[0], otu_times[0][15 * otu_beats - 1]),
              (1, otu_on, otu_aligned[1] + otu_row, otu_aligned[1], reset_start),
              (1, release, otu_aligned[2] + otu_row, otu_aligned[2], otu_times[1][-1]))
    for channel, hunt, row, aligned, end in checks:
        first = first_row_after(path, channel, hunt)
        if first != row:
            raise ValueError("closing_marker: first row of channel %d after the hunt from %d is at %d, not at %d" % (
                channel, hunt, first, row))
        good = good_frames(scenario, channel, aligned, end)
        if len(good) < 4:
            raise ValueError("closing_marker: %d good frames of channel %d after the hunt from %d" % (
                len(good), channel, hunt))
    scenario.final_reads()
    return scenario


RUNS = {
    "workload": run_workload,
    "latency": run_latency,
    "divsync": run_divsync,
    "reset_rst": run_reset_rst,
    "reset_ingress": run_reset_ingress,
    "reset_align": run_reset_align,
    "reset_frame": run_reset_frame,
    "dual_tap": run_dual_tap,
    "backlog": run_backlog,
    "errors": run_errors,
    "backpressure": run_backpressure,
    "config": run_config,
    "count_bursts": run_count_bursts,
    "count_engines": run_count_engines,
    "count_edges": run_count_edges,
    "overrun_realign": run_overrun_realign,
    "overrun_every": run_overrun_every,
    "channel_move": run_channel_move,
    "disable_fcs": run_disable_fcs,
    "abort_zero": run_abort_zero,
    "reset_counts": run_reset_counts,
    "sparse_hunt": run_sparse_hunt,
    "lockstep_change": run_lockstep_change,
    "reset_disable": run_reset_disable,
    "loss_hunt": run_loss_hunt,
    "missed_hunt": run_missed_hunt,
    "stale_hunt": run_stale_hunt,
    "long_hunt": run_long_hunt,
    "closing_marker": run_closing_marker,
}


def main():
    parser = argparse.ArgumentParser(description="Writes the testbench vectors from the reference model.")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    options = parser.parse_args()
    for name in options.runs:
        scenario = RUNS[name]()
        folder = scenario.write_files(options.out)
        kinds = [sum(1 for f in scenario.expected if f.kind == k) for k in range(3)]
        print("%-14s beats %6d  frames must %5d truncated %3d optional %3d  commands %4d  cycles %d" % (
            name, len(scenario.beats), kinds[0], kinds[1], kinds[2],
            sum(1 for op in scenario.ops if op[0] == OP_COMMAND), len(scenario.codes)))


if __name__ == "__main__":
    main()
