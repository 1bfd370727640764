import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import hdlc
from hdlc import Engine, fcs_bytes, stuff, crc_init, crc_update, crc_good
import mcp_model as model
from mcp_model import OTU, Beat, DataPath, Registers
from gen_vectors import Stream


def chunks(stream_bytes, rng, sizes=range(1, 9)):
    position = 0
    while position < len(stream_bytes):
        size = rng.choice(list(sizes))
        yield stream_bytes[position:position + size]
        position += size


def decode(data, fcs32, rng, max_length=2048, sizes=range(1, 9)):
    engine = Engine(fcs32, max_length)
    position = 0
    for word in chunks(data, rng, sizes):
        engine.word(word, position)
        position += 8 * len(word)
    return engine


class CrcTest(unittest.TestCase):
    def test_check_values(self):
        text = b"123456789"
        crc = crc_init(False)
        for byte in text:
            crc = crc_update(crc, byte, False)
        self.assertEqual(crc ^ 0xFFFF, 0x906E)
        crc = crc_init(True)
        for byte in text:
            crc = crc_update(crc, byte, True)
        self.assertEqual(crc ^ 0xFFFFFFFF, 0xCBF43926)

    def test_residue(self):
        rng = random.Random(1)
        for fcs32 in (False, True):
            data = [rng.randrange(256) for _ in range(40)]
            crc = crc_init(fcs32)
            for byte in data + fcs_bytes(data, fcs32):
                crc = crc_update(crc, byte, fcs32)
            self.assertTrue(crc_good(crc, fcs32))

    def test_stuffing(self):
        bits = [1] * 40
        stuffed = stuff(bits)
        self.assertNotIn([1] * 6, [stuffed[k:k + 6] for k in range(len(stuffed) - 5)])
        self.assertEqual(len(stuffed), 48)


class EngineTest(unittest.TestCase):
    def stream(self, fcs32, seed):
        return Stream(random.Random(seed), fcs32, (6, 60))

    def test_good_frames_any_word_split(self):
        for fcs32 in (False, True):
            for seed in range(5):
                stream = self.stream(fcs32, seed)
                frames = []
                for _ in range(30):
                    length = stream.rng.randint(6, 60)
                    stream.good(length)
                    frames.append(length)
                stream.flags(4)
                stream.align(8)
                data = hdlc.pack_bits(stream.bits)
                engine = decode(data, fcs32, random.Random(seed))
                done = [f for f in engine.outcomes if f.kind == "complete"]
                self.assertEqual([len(f.data) for f in done], frames)
                self.assertTrue(all(f.status == hdlc.STATUS_GOOD for f in done))
                for frame in done:
                    self.assertTrue(all(1 <= len(w) <= 8 for w, _ in frame.words))
                    self.assertEqual(sum((w for w, _ in frame.words), []), frame.data)

    def test_errors(self):
        stream = self.stream(False, 9)
        stream.good(30)
        stream.bad_fcs(30)
        stream.good(30)
        stream.abort(30)
        stream.good(30)
        stream.odd_bits(30, 3)
        stream.good(40)
        stream.flags(4)
        stream.align(8)
        engine = decode(hdlc.pack_bits(stream.bits), False, random.Random(2), sizes=(8,))
        statuses = [f.status for f in engine.outcomes]
        self.assertEqual(statuses, [0, 1, 0, 2, 0, 1, 0])

    def test_zero_before_abort(self):
        stream = self.stream(False, 10)
        stream.bits += [1, 0, 1, 1, 0, 1, 1, 0] + [1] * 7 + hdlc.FLAG_BITS
        stream.bits += [1, 0, 1, 1, 0, 1, 0] + [1] * 7 + hdlc.FLAG_BITS
        data = stream.payload(19) + [0x35]
        stream.bits += stuff(hdlc.byte_bits(data)) + [1] * 8 + hdlc.FLAG_BITS
        stream.flags(4)
        stream.align(8)
        engine = decode(hdlc.pack_bits(stream.bits), False, random.Random(11), sizes=(8,))
        outcomes = [(f.kind, f.status, f.counted, f.data) for f in engine.outcomes]
        self.assertEqual(outcomes, [("dropped", hdlc.STATUS_ABORT, hdlc.STATUS_ABORT, []),
                                    ("complete", hdlc.STATUS_ABORT, hdlc.STATUS_ABORT, data)])

    def test_length_limit(self):
        stream = self.stream(True, 4)
        stream.good(99)
        stream.good(140)
        stream.good(50)
        stream.flags(4)
        stream.align(8)
        engine = decode(hdlc.pack_bits(stream.bits), True, random.Random(3), max_length=100, sizes=(8,))
        self.assertEqual([(len(f.data), f.status) for f in engine.outcomes], [(99, 0), (100, 3), (50, 0)])

    def test_short_frames(self):
        stream = self.stream(False, 5)
        stream.good(20)
        stream.align(64, 8)
        stream.raw([1, 2, 3])
        stream.good(20)
        stream.align(64, 48)
        stream.raw([0x55, 0x00, 0x66, 0x77])
        stream.good(20)
        stream.flags(4)
        stream.align(64)
        engine = decode(hdlc.pack_bits(stream.bits), False, random.Random(4), sizes=(8,))
        kinds = [(f.kind, f.status, len(f.data)) for f in engine.outcomes]
        self.assertEqual(kinds[1], ("dropped", hdlc.STATUS_LENGTH, 0))
        self.assertEqual(kinds[3], ("complete", hdlc.STATUS_LENGTH, 4))

    def test_lost_word(self):
        stream = self.stream(False, 6)
        stream.good(60)
        data = hdlc.pack_bits(stream.bits[:8 * 40])
        engine = Engine(False)
        for k in range(0, 40, 8):
            engine.word(data[k:k + 8], 8 * k)
        engine.lost()
        self.assertEqual(engine.outcomes[-1].status, hdlc.STATUS_LOST)
        self.assertEqual(engine.outcomes[-1].kind, "cut")


class FeedMergeTest(unittest.TestCase):
    def test_split_of_merged_words(self):
        stream = Stream(random.Random(8), False, (20, 80))
        for _ in range(40):
            stream.good(stream.rng.randint(20, 80))
        stream.flags(4)
        stream.align(16)
        data = hdlc.pack_bits(stream.bits)
        items = [model.Item("data", data[k:k + 2]) for k in range(0, len(data), 2)]
        expected, _ = model.expect_channel(0, items)
        frames = {tuple(frame.data): frame.boundaries for frame in expected}
        rng = random.Random(9)
        for _ in range(20):
            engine = Engine(False)
            splits = {}
            index = 0
            while index < len(items):
                size = rng.choice((1, 2, 3, 4))
                group = items[index:index + size]
                starts = [(index + n) * 64 + 8 * k for n, item in enumerate(group) for k in range(len(item.data))]
                for record in engine.word([b for item in group for b in item.data], starts):
                    if record.data:
                        splits.setdefault(record.frame.start, []).append(len(record.data))
                index += size
            for frame in engine.outcomes:
                boundaries = frames[tuple(frame.data)]
                end = 0
                for count in splits[frame.start]:
                    self.assertNotIn(model.BOUNDARY_REQUIRED, boundaries[end:end + count - 1])
                    end += count
                    self.assertNotEqual(boundaries[end - 1], model.BOUNDARY_NONE)


class ClockTest(unittest.TestCase):
    def test_reset_and_sync(self):
        codes = model.clock_map(400, [(0, 40)], [48, 101], 0)
        edges = [t for t in range(16, 400) if codes[t] & model.CLOCK_EDGE]
        self.assertEqual(edges[:3], [16, 20, 24])
        self.assertEqual(model.release_edges(codes), [44])
        self.assertFalse(codes[64] & model.CLOCK_ENABLE)
        self.assertTrue(codes[68] & model.CLOCK_ENABLE)
        self.assertTrue(codes[112] & model.CLOCK_EDGE)
        self.assertFalse(codes[116] & model.CLOCK_EDGE)
        self.assertTrue(codes[117] & model.CLOCK_EDGE)
        self.assertFalse(codes[104] & model.CLOCK_ENABLE)
        self.assertTrue(codes[121] & model.CLOCK_ENABLE)

    def test_sync_before_release_ignored(self):
        codes = model.clock_map(200, [(0, 40)], [41], 0)
        self.assertFalse(any(codes[t] & model.CLOCK_ENABLE for t in range(16, 200)))


class RegisterTest(unittest.TestCase):
    def test_masks_and_errors(self):
        registers = Registers()
        response, mask = registers.execute(model.command(1, model.OTU_WRITE, 0xFFFFFFFF))
        response, mask = registers.execute(model.command(2, model.OTU_WRITE))
        self.assertEqual(response & 0xFFFFFFFF, 0xFF0F)
        response, mask = registers.execute(model.command(2, 0x0006))
        self.assertTrue(response >> 51 & 1)
        response, mask = registers.execute(model.command(1, model.ID, 5))
        self.assertTrue(response >> 51 & 1)
        registers.execute(model.command(1, model.CHANNEL_BASE, 0x01))
        registers.execute(model.command(1, model.CHANNEL_BASE, 0x33))
        response, mask = registers.execute(model.command(2, model.CHANNEL_BASE))
        self.assertEqual(response & 0xFFFFFFFF, 0x01)


class DataPathTest(unittest.TestCase):
    def setup(self):
        writes = [(1, model.CONTROL, 0x10), (1, model.OTU_WRITE, 0x0308), (1, model.CHANNEL_BASE, 0x01)]
        for instance in range(2):
            for slot in range(4):
                writes.append((1, model.slot_address(OTU, instance, slot), model.slot_value(0, slot, 3)))
        return writes

    def test_rows_in_instance_order(self):
        beats = []
        for n in range(8):
            for instance in (1, 0):
                beats.append(Beat(10 + 8 * n + instance, OTU, instance, n % 4, int(n == 0), 0,
                                  [16 * n + 4 * instance + s for s in range(4)]))
        path = DataPath().run(beats, self.setup(), [])
        data = [b for item in path.items[0] for b in item.data]
        self.assertEqual(data, [16 * 3 + k for k in range(8)] + [16 * 7 + k for k in range(8)])

    def test_overrun_and_lost_marker(self):
        beats = []
        for n in range(600):
            for instance in (0, 1):
                if instance == 1 and 20 <= n < 400:
                    continue
                beats.append(Beat(10 + 8 * n, OTU, instance, n % 4, int(n % 512 == 0), 0, [0] * 4))
        path = DataPath().run(beats, self.setup(), [])
        self.assertEqual(path.overruns[OTU][:2], [1, 0])
        beats = [b for b in beats if not (b.instance == 1 and b.cycle == 10 + 8 * 512)]
        for n in range(20, 400):
            beats.append(Beat(10 + 8 * n, OTU, 1, n % 4, 0, 0, [0] * 4))
        for beat in beats:
            if beat.instance == 1 and beat.cycle == 10 + 8 * 512:
                beat.mfm = 0
        beats.append(Beat(10 + 8 * 512, OTU, 1, 0, 0, 0, [0] * 4))
        path = DataPath().run(sorted(beats, key=lambda b: b.cycle), self.setup(), [])
        self.assertEqual(path.align_loss[OTU], 1)

    def test_row_after_enable(self):
        # a row just before a disable may reach the byte order after the enable that follows it
        stream = Stream(random.Random(12), False, (6, 20))
        beats = []
        for n in range(64):
            for instance in (0, 1):
                payload = [stream.take() for _ in range(4)] if n % 4 == 3 else [0] * 4
                beats.append(Beat(10 + 8 * n, OTU, instance, n % 4, int(n == 0), 0, payload))
        row = 10 + 8 * 47
        writes = self.setup() + [(row + 6, model.CHANNEL_BASE, 0x00), (row + 10, model.CHANNEL_BASE, 0x01)]
        path = DataPath().run(beats, writes, [])
        items = path.items[0]
        lost = [item.kind for item in items].index("lost")
        early = [item for item in items if item.early]
        late = [item for item in items if item.late]
        self.assertEqual(early[-1].time, row)
        self.assertEqual([item.anchor for item in late], early)
        self.assertEqual(items[lost + 1:lost + 1 + len(late)], late)

        # frames of the late copy keep the stream positions of the early one, so every variant is expected
        expected, _ = model.expect_channel(0, items)
        frames = {tuple(frame.data) for frame in expected}
        for with_copies in (False, True):
            for frame in model._decode(items, True, with_copies).values():
                self.assertIn(tuple(frame.data), frames)

    def test_overrun_flush(self):
        # FlexO, two instances, every tag written; instance 1 stops, so instance 0 fills and overruns
        writes = [(1, model.CONTROL, 0x20), (1, model.FLEXO_WRITE, 0x03FF), (1, model.CHANNEL_BASE, 0x01)]
        writes += [(1, model.slot_address(model.FLEXO, i, 0), model.slot_value(0, 0, any_tag=True)) for i in range(2)]
        beats = []
        for n in range(120):
            for instance in (0, 1):
                if instance == 1 and n >= 16:
                    continue
                beats.append(Beat(10 + 8 * n, model.FLEXO, instance, n % 8, int(n % 8 == 0), 0, [n, 0, 0, 0]))
        overrun = 10 + 8 * (16 + 64)
        late = Beat(overrun + 1, model.FLEXO, 0, 0, 0, 0, [0] * 4)
        path = DataPath().run(sorted(beats + [late], key=lambda b: b.cycle), writes, [])
        self.assertEqual(path.overruns[model.FLEXO][:2], [2, 0])

        # the queues are flushed, so the markers already queued do not align the framer on stale entries
        self.assertEqual([item.kind for item in path.items[0]].count("lost"), 1)
        late.cycle += 1
        path = DataPath().run(sorted(beats + [late], key=lambda b: b.cycle), writes, [])
        self.assertEqual(path.overruns[model.FLEXO][:2], [1, 0])

        # a beat that is not dropped during the flush could land on either side of it
        other = Beat(overrun + 1, model.FLEXO, 1, 0, 0, 0, [0] * 4)
        with self.assertRaises(ValueError):
            DataPath().run(sorted(beats + [other], key=lambda b: b.cycle), writes, [])

    def test_stale_marker_with_sparse_mask(self):
        # FlexO frame 1 and the markers written; instance 0 misses its first marker, instance 1 keeps it
        writes = [(1, model.CONTROL, 0x20), (1, model.FLEXO_WRITE, 0x0302), (1, model.CHANNEL_BASE, 0x01)]
        writes += [(1, model.slot_address(model.FLEXO, i, s), model.slot_value(0, s, any_tag=True))
                   for i in range(2) for s in range(4)]
        beats = []
        for n in range(24):
            for instance in (0, 1):
                if instance == 0 and n == 0:
                    continue
                beats.append(Beat(10 + 40 * n + 2 * instance, model.FLEXO, instance, n % 8, int(n % 8 == 0), 0,
                                  [n, instance, 0, 0]))
        path = DataPath().run(sorted(beats, key=lambda b: b.cycle), writes, [])
        rows = [item.data for item in path.items[0]]
        self.assertEqual(rows[0], [8, 0, 0, 0, 8, 1, 0, 0])
        self.assertTrue(all(row[0] == row[4] for row in rows))
        self.assertEqual(path.align_loss, [0, 0])

    def test_stale_marker_with_markers_alone(self):
        # OTUCn row mask 0 and a 20-beat multiframe; slice 0 misses its first marker, slice 1 keeps it
        writes = self.setup()
        writes[1] = (1, model.OTU_WRITE, 0x0300)
        writes += [(1, model.slot_address(OTU, i, s), model.slot_value(0, s, 0)) for i in range(2) for s in range(4)]
        beats = []
        for n in range(80):
            for instance in (0, 1):
                if instance == 0 and n == 0:
                    continue
                beats.append(Beat(10 + 8 * n + 2 * instance, OTU, instance, n % 4, int(n % 20 == 0), 0,
                                  [n, instance, 0, 0]))
        path = DataPath().run(sorted(beats, key=lambda b: b.cycle), writes, [])
        rows = [item.data for item in path.items[0]]
        self.assertEqual(rows[0], [20, 0, 0, 0, 20, 1, 0, 0])
        self.assertTrue(all(row[0] == row[4] for row in rows))
        self.assertEqual(path.align_loss, [0, 0])

    def test_mask_change_while_aligned(self):
        # slice 1 trails slice 0 by three beats; the second write changes nothing
        writes = self.setup()
        writes[1] = (1, model.OTU_WRITE, 0x0309)
        change = 10 + 8 * 20
        writes += [(change, model.OTU_WRITE, 0x0308), (10 + 8 * 100, model.OTU_WRITE, 0x0308)]
        beats = []
        for n in range(160):
            for instance in (0, 1):
                beats.append(Beat(10 + 8 * n + 24 * instance, OTU, instance, n % 4, int(n % 64 == 0), 0,
                                  [n, instance, 0, 0]))
        path = DataPath().run(sorted(beats, key=lambda b: b.cycle), writes, [])
        self.assertEqual(path.align_loss[OTU], 1)
        lost = [item for item in path.items[0] if item.kind == "lost"]
        self.assertEqual([item.time for item in lost], [change])
        rows = [item.data for item in path.items[0] if item.kind == "data"]
        self.assertTrue(all(row[0] == row[4] for row in rows))
        after = path.items[0][path.items[0].index(lost[0]) + 1]
        self.assertEqual(after.data, [67, 0, 0, 0, 67, 1, 0, 0])

    def test_disable_in_alignment_reset(self):
        # the engines keep the open frame through the reset, so the disable inside it must end that frame
        stream = Stream(random.Random(5), False, (100, 100))
        beats = []
        for n in range(320):
            for instance in (0, 1):
                payload = [stream.take() for _ in range(4)] if n % 4 == 3 else [0] * 4
                beats.append(Beat(10 + 8 * n + instance, OTU, instance, n % 4, int(n % 32 == 0), 0, payload))
        reset = model.Reset("align", 10 + 8 * 90, 10 + 8 * 110)
        writes = self.setup() + [(reset.start + 40, model.CHANNEL_BASE, 0x00),
                                 (reset.release + 60, model.CHANNEL_BASE, 0x11)]
        path = DataPath().run(beats, writes, [reset])
        items = path.items[0]
        self.assertEqual([item.time for item in items if item.kind == "lost"], [reset.start, reset.start + 40])
        self.assertFalse(any(reset.start <= item.time <= reset.release + 60 for item in items if item.kind == "data"))
        expected, _ = model.expect_channel(0, items)
        kinds = [(frame.kind, frame.status) for frame in expected]
        self.assertEqual(kinds.count((model.TRUNCATED, hdlc.STATUS_LOST)), 1)
        after = kinds[kinds.index((model.TRUNCATED, hdlc.STATUS_LOST)) + 1:]
        self.assertGreaterEqual(after.count((model.MUST, hdlc.STATUS_GOOD)), 2)
        self.assertFalse(any(kind == model.MUST and status != hdlc.STATUS_GOOD for kind, status in kinds))

    def flexo_setup(self, control_at=1):
        writes = [(control_at, model.CONTROL, 0x20), (1, model.FLEXO_WRITE, 0x03FF), (1, model.CHANNEL_BASE, 0x01)]
        writes += [(1, model.slot_address(model.FLEXO, i, 0), model.slot_value(0, 0, any_tag=True)) for i in range(2)]
        return sorted(writes)

    def flexo_beats(self, count, period, skews, missing=()):
        beats = []
        for n in range(count):
            for instance in (0, 1):
                if (instance, n) not in missing:
                    beats.append(Beat(10 + period * n + skews[instance], model.FLEXO, instance, n % 8,
                                      int(n % 8 == 0), 0, [n, 0, 0, 0]))
        return sorted(beats, key=lambda b: b.cycle)

    def test_row_loss_realigns_after_next_marker(self):
        # instance 1 never sends frame 4 of multiframe 1, so the row of marker 2 fails
        beats = self.flexo_beats(40, 20, (0, 0), missing={(1, 12)})
        path = DataPath().run(beats, self.flexo_setup(), [])
        self.assertEqual(path.align_loss, [0, 1])
        self.assertEqual(path.overruns[model.FLEXO][:2], [0, 0])
        items = path.items[0]
        lost = [item.kind for item in items].index("lost")
        self.assertEqual(items[lost].time, 10 + 20 * 16)
        rows = [item.data for item in items[lost + 1:]]
        self.assertEqual(rows[0], [24, 24])
        self.assertEqual(rows, [[n, n] for n in range(24, 40)])

    def test_marker_near_row_loss_flush(self):
        # instance 0 trails by 30 cycles, so its marker 2 comes 20 cycles after the failed row
        beats = self.flexo_beats(40, 20, (30, 0), missing={(1, 12)})
        with self.assertRaises(ValueError):
            DataPath().run(beats, self.flexo_setup(), [])

    def test_missed_beats_in_hunt(self):
        # The hunt starts just after instance 0's marker 1, and instance 1 trails by 110 cycles. Instance 0
        # never sends frames 4 to 6 of multiframe 1, so its own marker 2 comes only three beats after
        # instance 1's marker 1. Instance 1 has then sent four beats since its own marker, so both wait at 2.
        start = 10 + 40 * 8
        beats = self.flexo_beats(32, 40, (0, 110), missing={(0, 12), (0, 13), (0, 14)})
        path = DataPath().run(beats, self.flexo_setup(control_at=start + 1), [])
        rows = [item for item in path.items[0] if item.kind == "data"]
        self.assertEqual(rows[0].time, 10 + 40 * 16 + 110)
        self.assertEqual([row.data for row in rows], [[n, n] for n in range(16, 32)])
        self.assertEqual(path.align_loss, [0, 0])


if __name__ == "__main__":
    unittest.main()
