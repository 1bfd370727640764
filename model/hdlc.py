FLAG_BITS = [0, 1, 1, 1, 1, 1, 1, 0]

CRC16_INIT = 0xFFFF
CRC16_RESIDUE = 0xF0B8
CRC32_INIT = 0xFFFFFFFF
CRC32_RESIDUE = 0xDEBB20E3

STATUS_GOOD = 0
STATUS_FCS = 1
STATUS_ABORT = 2
STATUS_LENGTH = 3
STATUS_LOST = 4
STATUS_BUFFER = 5
STATUS_RESET = 6
STATUS_RESPONSE = 7

MIN_FRAME = 6


# CRC

def crc16_update(crc, byte):
    crc ^= byte
    for _ in range(8):
        crc = (crc >> 1) ^ 0x8408 if crc & 1 else crc >> 1
    return crc


def crc32_update(crc, byte):
    crc ^= byte
    for _ in range(8):
        crc = (crc >> 1) ^ 0xEDB88320 if crc & 1 else crc >> 1
    return crc


def crc_init(fcs32):
    return CRC32_INIT if fcs32 else CRC16_INIT


def crc_update(crc, byte, fcs32):
    return crc32_update(crc, byte) if fcs32 else crc16_update(crc, byte)


def crc_good(crc, fcs32):
    return crc == (CRC32_RESIDUE if fcs32 else CRC16_RESIDUE)


def fcs_bytes(data, fcs32):
    crc = crc_init(fcs32)
    for byte in data:
        crc = crc_update(crc, byte, fcs32)
    if fcs32:
        value = crc ^ 0xFFFFFFFF
        return [(value >> (8 * k)) & 0xFF for k in range(4)]
    value = crc ^ 0xFFFF
    return [value & 0xFF, value >> 8]


# BIT STREAMS

def byte_bits(data):
    return [(byte >> k) & 1 for byte in data for k in range(8)]


def stuff(bits):
    out = []
    ones = 0
    for bit in bits:
        out.append(bit)
        if bit:
            ones += 1
            if ones == 5:
                out.append(0)
                ones = 0
        else:
            ones = 0
    return out


def pack_bits(bits):
    if len(bits) % 8:
        raise ValueError("bit stream is not a whole number of bytes")
    return [sum(bits[8 * k + j] << j for j in range(8)) for k in range(len(bits) // 8)]


# ENGINE

class Record:
    __slots__ = ("data", "sof", "eof", "status", "frame")

    def __init__(self, frame, sof):
        self.data = []
        self.sof = sof
        self.eof = False
        self.status = 0
        self.frame = frame


class FrameOutcome:
    """One frame seen by an engine, keyed by the stream bit of its first data bit."""

    def __init__(self, start):
        self.start = start
        self.data = []
        self.words = []
        self.status = None
        self.kind = None
        self.counted = None


class Engine:
    """Bit-level delineation of one channel, one input word at a time.

    A destuffed bit is committed once it can no longer be part of a flag or an abort: the last data zero and
    the ones after it stay pending. At the end of every input word the whole committed bytes are emitted, at
    most 8 in one record; the rest stays pending for the next word.
    """

    HUNT, OPEN, DISCARD = 0, 1, 3

    def __init__(self, fcs32=False, max_length=2048):
        self.fcs32 = fcs32
        self.max_length = max(8, max_length)
        self.outcomes = []
        self.word_index = 0
        self.state = self.HUNT
        self.ones = 0
        self._open_frame()

    def _open_frame(self):
        self.pending = []
        self.tail = 0
        self.crc = crc_init(self.fcs32)
        self.length = 0
        self.started = False
        self.started_before = False
        self.frame = None
        self.frame_start = None

    def _frame(self):
        if self.frame is None:
            self.frame = FrameOutcome(self.frame_start)
        return self.frame

    def _record(self, records):
        frame = self._frame()
        if records and records[-1].frame is frame:
            return records[-1]
        record = Record(frame, not self.started)
        records.append(record)
        self.started = True
        return record

    def _committed(self):
        return len(self.pending) - self.tail

    def _emit_bytes(self, records, count):
        for _ in range(count):
            if self.length >= self.max_length:
                self._finish(records, STATUS_LENGTH, "complete")
                self.state = self.DISCARD
                self.pending = []
                self.tail = 0
                return False
            bits = self.pending[:8]
            del self.pending[:8]
            byte = sum(bit << j for j, bit in enumerate(bits))
            self._record(records).data.append(byte)
            self._frame().data.append(byte)
            self.crc = crc_update(self.crc, byte, self.fcs32)
            self.length += 1
        return True

    def _finish(self, records, status, kind, count=True):
        frame = self._frame()
        frame.status = status
        frame.kind = kind
        frame.counted = status if count else None
        if kind == "dropped":
            for record in records:
                if record.frame is frame:
                    raise ValueError("dropped frame already has a record in this word")
        else:
            record = self._record(records)
            record.eof = True
            record.status = status
        self.outcomes.append(frame)
        self.frame = None

    def _flag(self, records):
        if self.state == self.OPEN:
            data_bits = self._committed()
            del self.pending[data_bits:]
            self.tail = 0
            if self.length * 8 + data_bits >= 8:
                final_length = self.length + data_bits // 8
                if final_length < MIN_FRAME and not self.started_before:
                    if self.started:
                        raise ValueError("short frame emitted a record")
                    self._finish(records, STATUS_LENGTH, "dropped")
                elif self._emit_bytes(records, data_bits // 8):
                    if self.length < MIN_FRAME:
                        status = STATUS_LENGTH
                    elif self.pending:
                        status = STATUS_FCS
                    elif crc_good(self.crc, self.fcs32):
                        status = STATUS_GOOD
                    else:
                        status = STATUS_FCS
                    self._finish(records, status, "complete")
        self.state = self.OPEN
        self._open_frame()

    def _abort(self, records):
        if self.state == self.OPEN:
            # The abort is the run of ones alone, so a data zero before it is kept as frame content, unlike the
            # zero that opens a flag
            data_bits = self._committed()
            if self.tail and self.pending[-self.tail] == 0:
                data_bits += 1
            del self.pending[data_bits:]
            self.tail = 0
            if self.started_before:
                if self._emit_bytes(records, data_bits // 8):
                    self._finish(records, STATUS_ABORT, "complete")
            elif self.length * 8 + data_bits >= 8:
                if self.started:
                    raise ValueError("aborted frame emitted a record")
                self._finish(records, STATUS_ABORT, "dropped")
        self.state = self.HUNT
        self._open_frame()

    def _bit(self, bit, position, records):
        if bit:
            self.ones += 1
            if self.ones == 7:
                self._abort(records)
                return
            if self.ones >= 6 or self.state != self.OPEN:
                return
            if self.frame_start is None:
                self.frame_start = position
            self.pending.append(1)
            self.tail += 1
            return
        ones = self.ones
        self.ones = 0
        if ones == 6:
            self._flag(records)
            return
        if ones >= 7 or self.state != self.OPEN:
            return
        if ones == 5:
            self.tail = 0
            return
        if self.frame_start is None:
            self.frame_start = position
        self.tail = 1
        self.pending.append(0)

    def word(self, data, position):
        """Takes one input word whose first bit is stream bit position and returns its records.

        position may also be a list with the stream bit of each byte, for a word merged from several.
        """
        self.started_before = self.started
        records = []
        for index, byte in enumerate(data):
            first = position[index] if isinstance(position, list) else position + 8 * index
            for j in range(8):
                self._bit((byte >> j) & 1, first + j, records)
        if self.state == self.OPEN and self._committed() >= 8:
            room = 8
            if records and records[-1].frame is self.frame:
                room -= len(records[-1].data)
            self._emit_bytes(records, min(room, self._committed() // 8))
        if len(records) > 2 or any(len(record.data) > 8 for record in records):
            raise ValueError("input word needs more than two records or more than 8 bytes in one")
        for record in records:
            if record.data:
                record.frame.words.append((list(record.data), self.word_index))
        self.word_index += 1
        return records

    def lost(self, status=STATUS_LOST, count=True):
        """A lost word or a frame reset: a started frame ends on its held word, and the channel hunts."""
        records = []
        if self.state == self.OPEN and self.started:
            self._finish(records, status, "cut", count)
        self.state = self.HUNT
        self.ones = 0
        self._open_frame()
        self.word_index += 1
        return records

    def abandon(self):
        if self.state == self.OPEN and self.started:
            frame = self._frame()
            frame.kind = "abandoned"
            self.outcomes.append(frame)
        self.state = self.HUNT
        self.ones = 0
        self._open_frame()
