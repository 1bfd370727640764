from hdlc import Engine, FrameOutcome, STATUS_LOST, STATUS_RESET

ENGINES = 2
CHANNELS = 32
OTU, FLEXO = 0, 1
INSTANCES = 8
SLOTS = 4
DESKEW_DEPTH = 64

# REGISTER MAP

ID = 0x0000
CONTROL = 0x0001
STATUS = 0x0002
MAX_LENGTH = 0x0003
OTU_WRITE = 0x0004
FLEXO_WRITE = 0x0005
CYCLES = 0x0008
SLICE_TAGS = 0x0009
SLOT_BASE = 0x0100
CHANNEL_BASE = 0x0200
COUNTER_BASE = 0x0400
OVERRUN_BASE = 0x0600
ALIGN_LOSS_BASE = 0x0610

ID_VALUE = 0x4D435000 | (ENGINES << 4) | 1

COUNTER_GOOD, COUNTER_FCS, COUNTER_ABORTS, COUNTER_LENGTH, COUNTER_LOST, COUNTER_BUFFER = range(6)

OPCODE_WRITE = 1
OPCODE_READ = 2

RW_MASKS = {CONTROL: 0x37, MAX_LENGTH: 0xFFFF, OTU_WRITE: 0xFF0F, FLEXO_WRITE: 0xFFFF}
RESET_VALUES = {CONTROL: 0, MAX_LENGTH: 2048, OTU_WRITE: 0xFF09, FLEXO_WRITE: 0xFFFF}
SLOT_MASK = 0xFF9F
CHANNEL_MASK = 0x33


def slot_address(framer, instance, slot):
    return SLOT_BASE + 32 * framer + 4 * instance + slot


def slot_value(channel, byte_index, tag=0, any_tag=False, enable=True):
    return (channel & 31) | (0x80 if enable else 0) | (byte_index << 8) | (tag << 12) | (0x8000 if any_tag else 0)


def channel_value(enable=True, fcs32=False, engine=0):
    return (1 if enable else 0) | (2 if fcs32 else 0) | (engine << 4)


def counter_address(channel, counter):
    return COUNTER_BASE + 8 * channel + counter


def command(opcode, address, data=0, tag=0, reserved=0):
    return (opcode << 60) | ((tag & 0xFF) << 52) | ((reserved & 0xF) << 48) | ((address & 0xFFFF) << 32) | (data & 0xFFFFFFFF)


def response(opcode, tag, address, data, error):
    return (opcode << 60) | ((tag & 0xFF) << 52) | ((1 if error else 0) << 51) | ((address & 0xFFFF) << 32) | (data & 0xFFFFFFFF)


def address_kind(address):
    if address in (ID, STATUS, CYCLES, SLICE_TAGS):
        return "ro"
    if address in RW_MASKS:
        return "rw"
    if SLOT_BASE <= address < SLOT_BASE + 64:
        return "slot"
    if CHANNEL_BASE <= address < CHANNEL_BASE + CHANNELS:
        return "channel"
    if COUNTER_BASE <= address < COUNTER_BASE + 8 * CHANNELS and (address - COUNTER_BASE) % 8 < 6:
        return "counter"
    if OVERRUN_BASE <= address < OVERRUN_BASE + 16 or address in (ALIGN_LOSS_BASE, ALIGN_LOSS_BASE + 1):
        return "counter"
    return None


class Registers:
    """Configuration registers as software sees them; counters and status come from elsewhere."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.values = dict(RESET_VALUES)
        self.slots = [0] * 64
        self.channels = [0] * CHANNELS

    def copy(self):
        other = Registers()
        other.values = dict(self.values)
        other.slots = list(self.slots)
        other.channels = list(self.channels)
        return other

    def write(self, address, data):
        kind = address_kind(address)
        if kind == "rw":
            self.values[address] = data & RW_MASKS[address]
        elif kind == "slot":
            self.slots[address - SLOT_BASE] = data & SLOT_MASK
        elif kind == "channel":
            index = address - CHANNEL_BASE
            old = self.channels[index]
            new = data & CHANNEL_MASK
            if old & 1 and new & 1:
                new = old
            self.channels[index] = new

    def read(self, address):
        kind = address_kind(address)
        if kind == "rw":
            return self.values[address]
        if kind == "slot":
            return self.slots[address - SLOT_BASE]
        if kind == "channel":
            return self.channels[address - CHANNEL_BASE]
        if address == ID:
            return ID_VALUE
        return None

    def execute(self, word):
        """Returns the expected response and a mask of the bits the model can predict."""
        opcode = (word >> 60) & 0xF
        tag = (word >> 52) & 0xFF
        address = (word >> 32) & 0xFFFF
        data = word & 0xFFFFFFFF
        kind = address_kind(address)
        mask = (1 << 64) - 1
        if opcode == OPCODE_WRITE:
            if kind is None or kind == "ro":
                return response(opcode, tag, address, data, True), mask
            self.write(address, data)
            return response(opcode, tag, address, data, False), mask
        if opcode == OPCODE_READ:
            if kind is None:
                return response(opcode, tag, address, 0, True), mask
            value = self.read(address)
            if value is None:
                return response(opcode, tag, address, 0, False), mask & ~0xFFFFFFFF
            return response(opcode, tag, address, value, False), mask
        return response(opcode, tag, address, 0, True), mask & ~0xFFFFFFFF

    # views used by the data path
    def framer_enabled(self, framer):
        return bool(self.values[CONTROL] >> (4 + framer) & 1)

    def write_mask(self, framer):
        return self.values[OTU_WRITE] & 0xF if framer == OTU else self.values[FLEXO_WRITE] & 0xFF

    def instance_mask(self, framer):
        register = OTU_WRITE if framer == OTU else FLEXO_WRITE
        return (self.values[register] >> 8) & 0xFF

    def slot(self, framer, instance, slot):
        value = self.slots[32 * framer + 4 * instance + slot]
        return {"channel": value & 31, "enable": bool(value & 0x80), "index": (value >> 8) & 0xF,
                "tag": (value >> 12) & 7, "any": bool(value & 0x8000)}

    def channel(self, channel):
        value = self.channels[channel]
        engine = (value >> 4) & 3
        return {"enable": bool(value & 1), "fcs32": bool(value & 2), "engine": engine if engine < ENGINES else 0}

    def max_length(self):
        return max(8, self.values[MAX_LENGTH])


# CLOCK PHASE

CLOCK_EDGE = 1      # clk_d4 edge: management outputs may change after it
CLOCK_ENABLE = 2    # mgmt_in_ready and mgmt_out_valid may be high after this edge
CLOCK_RELEASE = 4   # release edge L of rst_n, CYCLES is 0 after it
CLOCK_NEIGHBOUR = 8  # the neighbour's divide-by-4 clock rises


def clock_map(cycles, resets, div_syncs, neighbour_phase):
    """Cycle codes as seen at the ports, from the rst_n windows [(R, D)] and the div_sync edges E.

    R is the first edge that samples rst_n low and D the first that samples it high again.
    """
    events = sorted([(low, "rst", high) for low, high in resets] + [(edge, "sync", None) for edge in div_syncs])
    align = None
    action = None
    phase_set = False
    clear_at = set_at = None
    reset_high = None
    released = False
    release = None
    enable = False
    neighbour = neighbour_phase
    neighbour_switch = None
    first_check = None
    codes = [0] * cycles
    for t in range(cycles):
        # clk_d4 edge
        dont_care = False
        if action is not None and t == action[0]:
            edge = align is not None and (t - align) % 4 == 0
            dont_care = action[2]
            align = action[1]
            action = None
        else:
            edge = align is not None and (t - align) % 4 == 0

        # port enable
        before = phase_set
        if clear_at == t:
            phase_set = False
            clear_at = None
        if set_at == t:
            phase_set = True
            set_at = None
        if edge:
            enable = before

        # release edge L
        code = 0
        if not released and reset_high is not None and edge and t >= reset_high + 4:
            released = True
            release = t
            code |= CLOCK_RELEASE

        # rst_n and div_sync sampled at this edge act from the next one
        while events and events[0][0] == t:
            _, kind, high = events.pop(0)
            if kind == "rst":
                action = (t + 12, (t + 16) % 4, True)
                clear_at, set_at = t + 1, None
                reset_high = high
                released = False
                neighbour_switch = None
                if first_check is None:
                    first_check = t + 16
            elif released and t >= release:
                action = (t + 12, t % 4, False)
                clear_at, set_at = t + 1, t + 16
                neighbour_switch = (t + 16, t % 4)

        if neighbour_switch is not None and t >= neighbour_switch[0]:
            neighbour = neighbour_switch[1]
            neighbour_switch = None

        unknown = first_check is None or t < first_check
        if edge or dont_care or unknown:
            code |= CLOCK_EDGE
        if enable or unknown:
            code |= CLOCK_ENABLE
        if (t - neighbour) % 4 == 0:
            code |= CLOCK_NEIGHBOUR
        codes[t] = code
    return codes


def release_edges(codes):
    return [t for t, code in enumerate(codes) if code & CLOCK_RELEASE]


# DATA PATH

# Rows whose latest beat falls this many clk_1g cycles before an event may or may not have passed the stage
# that the event clears, because the model has no cycle timing inside the block.
UNCERTAIN_INGRESS = 32
UNCERTAIN_ALIGN = 96
UNCERTAIN_FRAME = 160
UNCERTAIN_RST = 160
UNCERTAIN_CONFIG = (48, 8)
FRAME_RESUME = 132
UNCERTAIN_RESUME = (64, 32)

# An overrun flushes the framer's queues from its clk_d2 side, so a beat one clk_1g cycle after it still finds
# the queues as they were. The model flushes at once and keeps the old depths for that cycle.
FLUSH_LAG = 1

# Beats of one instance in a hunt window, written or not, after which the window closes (OTUCn, FlexO)
STALE_BEATS = (16, 4)

# A row loss empties the framer's queues some clk_1g cycles after the failed row is read. The model empties them
# at once, so it refuses a marker written in this many cycles after the row, which the RTL may keep or flush.
LOSS_FLUSH = 40


class Beat:
    __slots__ = ("cycle", "framer", "instance", "tag", "mfm", "slice_tag", "payload", "row")

    def __init__(self, cycle, framer, instance, tag, mfm, slice_tag=0, payload=(0, 0, 0, 0)):
        self.cycle = cycle
        self.framer = framer
        self.instance = instance
        self.tag = tag
        self.mfm = mfm
        self.slice_tag = slice_tag
        self.payload = list(payload)
        self.row = None


class Entry:
    __slots__ = ("data", "valid", "tag", "mfm", "count", "time", "window")

    def __init__(self, data, valid, tag, mfm, count, time, window=0):
        self.data = data
        self.valid = valid
        self.tag = tag
        self.mfm = mfm
        self.count = count
        self.time = time
        self.window = window


class Hunt:
    """Windows of one framer's hunt, which number the multiframes of the entries written in it."""

    def __init__(self, limit):
        self.limit = limit
        self.window = 0                      # number of the open or next window
        self.opened = None                   # cycle of the marker that opened the window
        self.after = [0] * INSTANCES         # beats since then
        self.ending = None                   # cycle of the first beat that reached the limit
        self.pending = None                  # cycle of a marker of that cycle, which opens the next window
        self.cycle = None                    # cycle of the entries below
        self.entries = []                    # entries written in that cycle
        self.latest = None                   # latest window taken by the aligner

    def beat(self, instance, cycle, marker):
        """Counts a beat of the tap, written or not; returns the window of its entry."""
        # the counts restart at the edge after the ending edge
        if self.ending is not None and cycle > self.ending:
            self.window += 1
            self.opened = self.pending
            self.after = [0] * INSTANCES
            self.ending = None
            self.pending = None
        if cycle != self.cycle:
            self.cycle = cycle
            self.entries = []

        if self.opened is not None and cycle > self.opened:
            self.after[instance] += 1
            if self.after[instance] >= self.limit and self.ending is None:
                # every entry of the ending edge belongs to the next window, and a marker of it opens that one
                self.ending = cycle
                for entry in self.entries:
                    entry.window = self.window + 1
                    if entry.mfm and self.pending is None:
                        self.pending = cycle
        if marker:
            if self.opened is None:
                self.opened = cycle
            elif self.ending == cycle and self.pending is None:
                self.pending = cycle
        return self.window + 1 if self.ending == cycle else self.window

    def track(self, entry):
        """Keeps an entry of the current cycle, whose window a later beat of the cycle can still move."""
        self.entries.append(entry)

    def take(self, entry):
        if self.latest is None or entry.window > self.latest:
            self.latest = entry.window


class Item:
    __slots__ = ("kind", "data", "time", "uncertain", "optional", "fcs32", "max_length", "early", "late", "anchor")

    def __init__(self, kind, data=None, time=0, uncertain=False, fcs32=False, max_length=2048):
        self.kind = kind
        self.data = data
        self.time = time
        self.uncertain = uncertain
        self.optional = False
        self.fcs32 = fcs32
        self.max_length = max_length
        self.early = False           # has a late copy
        self.late = False            # copy of an early item, after the lost word
        self.anchor = None           # the early item whose stream bits a late copy carries


class Reset:
    """A reset in clk_1g cycles: start is the edge it acts on, release the edge L."""

    def __init__(self, kind, start, release, ready_low=None):
        self.kind = kind
        self.start = start
        self.release = release
        self.ready_low = ready_low


def channel_framers(registers):
    owners = [set() for _ in range(CHANNELS)]
    for framer in (OTU, FLEXO):
        for instance in range(INSTANCES):
            for slot in range(SLOTS):
                config = registers.slot(framer, instance, slot)
                if config["enable"]:
                    owners[config["channel"]].add(framer)
    return owners


def lockstep_of(registers, framer):
    """What every instance of an aligned framer must see alike: framer enable, write mask and instance enables."""
    return registers.framer_enabled(framer), registers.write_mask(framer), registers.instance_mask(framer)


def channel_mapping(registers):
    """What the byte order does for each channel: enable, engine and its slots."""
    result = []
    for channel in range(CHANNELS):
        slots = []
        for framer in (OTU, FLEXO):
            for instance in range(INSTANCES):
                for slot in range(SLOTS):
                    config = registers.slot(framer, instance, slot)
                    if config["enable"] and config["channel"] == channel:
                        slots.append((framer, instance, slot))
        result.append((registers.channel(channel)["enable"], tuple(slots)))
    return result


class DataPath:
    """Beats to per-channel feed items, at the level of data and order."""

    def __init__(self):
        self.registers = Registers()
        self.items = [[] for _ in range(CHANNELS)]
        self.overruns = [[0] * INSTANCES for _ in range(2)]
        self.align_loss = [0, 0]
        self.slice_tags = [0] * INSTANCES
        self.queues = [[[] for _ in range(INSTANCES)] for _ in range(2)]
        self.counts = [[0] * INSTANCES for _ in range(2)]
        self.locked = [False, False]
        self.hunts = [Hunt(STALE_BEATS[framer]) for framer in (OTU, FLEXO)]
        self.flushing = [None, None]     # (cycle, depths before the flush)
        self.row_losses = [None, None]   # cycle of the last failed row
        self.uncertain = []          # (low, high, channels or None)
        self.optional = []           # (low, high)
        self.dropped = []            # (low, high)
        self.rows = [0, 0]
        self.changes = []
        self.late = {}               # channel -> late copies waiting for its next disable

    def _restart(self, framer):
        """Empties the framer's deskew queues and starts a hunt."""
        self.queues[framer] = [[] for _ in range(INSTANCES)]
        self.locked[framer] = False
        self.hunts[framer] = Hunt(STALE_BEATS[framer])

    def _clear_framers(self):
        for framer in (OTU, FLEXO):
            self._restart(framer)
            self.flushing[framer] = None
            self.row_losses[framer] = None

    def _lost(self, framer, time):
        owners = channel_framers(self.registers)
        for channel in range(CHANNELS):
            if framer in owners[channel] and self.registers.channel(channel)["enable"]:
                self.items[channel].append(Item("lost", time=time))

    def _all(self, kind, time):
        for channel in range(CHANNELS):
            self.items[channel].append(Item(kind, time=time))

    def _row_state(self, time, channel):
        for low, high in self.dropped:
            if low <= time < high:
                return "dropped"
        state = "certain"
        for low, high, channels in self.uncertain:
            if low <= time < high and (channels is None or channel in channels):
                state = "uncertain"
        return state

    def _row_bytes(self, registers, framer, entries, channel):
        if not registers.channel(channel)["enable"]:
            return []
        data = []
        for instance in sorted(entries):
            entry = entries[instance]
            for slot in range(SLOTS):
                config = registers.slot(framer, instance, slot)
                if entry.valid[slot] and config["enable"] and config["channel"] == channel:
                    data.append(entry.data[slot])
        return data

    def _emit_row(self, framer, entries):
        time = max(entry.time for entry in entries.values())
        self.rows[framer] += 1
        low, high = UNCERTAIN_CONFIG
        nearby = [change for change in self.changes if change[0] - low <= time < change[0] + high]
        for channel in range(CHANNELS):
            candidates = [self.registers]
            uncertain = False
            for when, after, changed in nearby:
                if channel in changed:
                    uncertain = True
                    if when >= time:
                        candidates.append(after)
            data = []
            config = None
            for registers in candidates:
                data = self._row_bytes(registers, framer, entries, channel)
                if data:
                    config = registers
                    break
            if not data:
                continue
            state = self._row_state(time, channel)
            if state == "dropped":
                continue
            optional = any(start <= time < end for start, end in self.optional)
            early = []
            for start in range(0, len(data), 8):
                item = Item("data", data[start:start + 8], time, uncertain or state == "uncertain",
                            config.channel(channel)["fcs32"], config.max_length())
                item.optional = optional
                self.items[channel].append(item)
                early.append(item)
            if config is self.registers:
                self._late_copies(channel, framer, entries, nearby, time, early)

    def _late_copies(self, channel, framer, entries, nearby, time, early):
        """A row taken before a disable may reach the byte order only after the enable that follows it.

        Its bytes then come after the lost word, with the configuration of that enable. The copies wait for the
        next disable of the channel and are decoded in place of the early items in a variant of their own.
        """
        disabled = False
        for when, after, changed in nearby:
            if channel not in changed or when < time:
                continue
            if not after.channel(channel)["enable"]:
                disabled = True
                continue
            if not disabled:
                continue
            data = self._row_bytes(after, framer, entries, channel)
            if data != [b for item in early for b in item.data]:
                return
            for item in early:
                copy = Item("data", item.data, item.time, False, after.channel(channel)["fcs32"], after.max_length())
                copy.optional = item.optional
                copy.late = True
                copy.anchor = item
                item.early = True
                self.late.setdefault(channel, []).append(copy)
            return

    def _enabled(self, framer):
        return [i for i in range(INSTANCES) if self.registers.instance_mask(framer) >> i & 1]

    def _waiting(self, framer, enabled):
        return [i for i in enabled if self.queues[framer][i] and self.queues[framer][i][0].mfm]

    def _hunt(self, framer, enabled):
        """Discards the entries in front of the markers; True once every enabled instance waits at one."""
        queues = self.queues[framer]
        hunt = self.hunts[framer]
        while True:
            for instance in enabled:
                queue = queues[instance]
                while queue and not queue[0].mfm:
                    hunt.take(queue.pop(0))
                if queue:
                    hunt.take(queue[0])
            waiting = self._waiting(framer, enabled)

            # no instance can still bring a marker of a window before the latest one taken
            stale = [i for i in waiting if queues[i][0].window != hunt.latest]
            if not stale:
                self.locked[framer] = bool(waiting) and len(waiting) == len(enabled)
                return self.locked[framer]
            for instance in stale:
                queues[instance].pop(0)

    def _align(self, framer, time):
        enabled = self._enabled(framer)
        if not enabled:
            return
        queues = self.queues[framer]
        while True:
            if not self.locked[framer] and not self._hunt(framer, enabled):
                return
            if not all(queues[i] for i in enabled):
                return
            entries = {i: queues[i].pop(0) for i in enabled}
            first = entries[enabled[0]]
            if any(e.mfm != first.mfm or e.count != first.count for e in entries.values()):
                self.align_loss[framer] += 1
                self._lost(framer, time)
                self._restart(framer)
                self.row_losses[framer] = time
                return
            self._emit_row(framer, entries)

    def _beat(self, beat, dropping):
        """Writes one beat; the aligner runs once all beats of the cycle are written."""
        framer, instance = beat.framer, beat.instance
        if framer == OTU:
            self.slice_tags[instance] = beat.slice_tag
        if dropping:
            return None
        registers = self.registers
        if not registers.framer_enabled(framer) or not registers.instance_mask(framer) >> instance & 1:
            return None
        window = self.hunts[framer].beat(instance, beat.cycle, beat.mfm)
        if not (registers.write_mask(framer) >> beat.tag & 1 or beat.mfm):
            return framer
        loss = self.row_losses[framer]
        if loss is not None and beat.cycle - loss > LOSS_FLUSH:
            self.row_losses[framer] = loss = None
        if loss is not None and beat.mfm:
            raise ValueError("marker at %d written while the queues of framer %d are flushed after the row loss at %d"
                             % (beat.cycle, framer, loss))
        data = [0] * SLOTS
        valid = [False] * SLOTS
        for slot in range(SLOTS):
            config = registers.slot(framer, instance, slot)
            if config["enable"] and (config["any"] or config["tag"] == beat.tag):
                data[slot] = beat.payload[slot]
                valid[slot] = True
        count = 0 if beat.mfm else (self.counts[framer][instance] + 1) % 256
        queue = self.queues[framer][instance]
        flushing = self.flushing[framer]
        if flushing is not None and beat.cycle - flushing[0] > FLUSH_LAG:
            self.flushing[framer] = flushing = None
        depth = flushing[1][instance] if flushing is not None else len(queue)
        if depth >= DESKEW_DEPTH:
            self.overruns[framer][instance] += 1
            if self.locked[framer]:
                self.locked[framer] = False
                self._lost(framer, beat.cycle)
            if flushing is None:
                self.flushing[framer] = (beat.cycle, [len(q) for q in self.queues[framer]])
                self.queues[framer] = [[] for _ in range(INSTANCES)]
                self.hunts[framer] = Hunt(STALE_BEATS[framer])
            return framer
        if flushing is not None:
            raise ValueError("beat at %d written while the queues of framer %d are flushed" % (beat.cycle, framer))
        self.counts[framer][instance] = count
        entry = Entry(data, valid, beat.tag, beat.mfm, count, beat.cycle, window)
        self.hunts[framer].track(entry)
        queue.append(entry)
        return framer

    def _write(self, time, address, data):
        was_enabled = [self.registers.channel(c)["enable"] for c in range(CHANNELS)]
        lockstep = [lockstep_of(self.registers, framer) for framer in (OTU, FLEXO)]
        self.registers.write(address, data)
        for channel in range(CHANNELS):
            if was_enabled[channel] and not self.registers.channel(channel)["enable"]:
                self.items[channel].append(Item("lost", time=time))
                self.items[channel] += self.late.pop(channel, [])

        # a write mask or enable change empties the framer's queues, and is a loss when it is aligned
        for framer in (OTU, FLEXO):
            if lockstep_of(self.registers, framer) == lockstep[framer]:
                continue
            if self.locked[framer]:
                self.align_loss[framer] += 1
                self._lost(framer, time)
            self._restart(framer)

    def _lockstep_changes(self, writes, resets):
        """Rows just before a write mask or enable change may be read before or after the loss it brings."""
        events = sorted([(time, 1, (address, data)) for time, address, data in writes] +
                        [(reset.start, 0, None) for reset in resets if reset.kind == "rst"], key=lambda e: e[:2])
        registers = Registers()
        for time, order, payload in events:
            if order == 0:
                registers.reset()
                continue
            before = [lockstep_of(registers, framer) for framer in (OTU, FLEXO)]
            registers.write(*payload)
            owners = channel_framers(registers)
            for framer in (OTU, FLEXO):
                if lockstep_of(registers, framer) != before[framer]:
                    channels = {c for c in range(CHANNELS) if framer in owners[c]}
                    self.uncertain.append((time - UNCERTAIN_ALIGN, time, channels))

    def _changes(self, writes, resets):
        """Replays the writes alone to find the mapping changes and the configuration after each."""
        events = sorted([(time, 1, (address, data)) for time, address, data in writes] +
                        [(reset.start, 0, None) for reset in resets if reset.kind == "rst"], key=lambda e: e[:2])
        registers = Registers()
        changes = []
        for time, order, payload in events:
            if order == 0:
                registers.reset()
                continue
            before = channel_mapping(registers)
            registers.write(*payload)
            after = channel_mapping(registers)
            changed = {c for c in range(CHANNELS) if before[c] != after[c]}
            if changed:
                changes.append((time, registers.copy(), changed))
        return changes

    def run(self, beats, writes, resets, optional_windows=()):
        """writes: (X, address, data) executed at clk_d4 edge X; resets: Reset objects."""
        for reset in resets:
            if reset.kind == "ingress":
                self.uncertain.append((reset.start - UNCERTAIN_INGRESS, reset.start, None))
            elif reset.kind == "align":
                self.uncertain.append((reset.start - UNCERTAIN_ALIGN, reset.start, None))
            elif reset.kind == "frame":
                cut = min(reset.start, reset.ready_low) if reset.ready_low is not None else reset.start
                resume = reset.release + FRAME_RESUME
                self.uncertain.append((cut - UNCERTAIN_FRAME, reset.start, None))
                self.dropped.append((reset.start, resume - UNCERTAIN_RESUME[0]))
                self.uncertain.append((resume - UNCERTAIN_RESUME[0], resume + UNCERTAIN_RESUME[1], None))
            elif reset.kind == "rst":
                self.uncertain.append((reset.start - UNCERTAIN_RST, reset.start, None))
        self.optional = list(optional_windows)
        self.changes = self._changes(writes, resets)
        self._lockstep_changes(writes, resets)

        events = []
        for beat in beats:
            events.append((beat.cycle, 1, beat))
        for time, address, data in writes:
            events.append((time, 2, (address, data)))
        for reset in resets:
            events.append((reset.start, 0, ("start", reset)))
        events.sort(key=lambda event: (event[0], event[1]))
        active = []
        touched = set()
        for position, (time, order, payload) in enumerate(events):
            if order == 0:
                reset = payload[1]
                active.append(reset)
                if reset.kind in ("ingress", "align"):
                    for framer in (OTU, FLEXO):
                        self._lost(framer, time)
                        self._restart(framer)
                        self.flushing[framer] = None
                        self.row_losses[framer] = None
                elif reset.kind == "frame":
                    self._all("reset", time)
                elif reset.kind == "rst":
                    self._all("rst", time)
                    self._clear_framers()
                    self.registers.reset()
                    self.late = {}
                    self.overruns = [[0] * INSTANCES for _ in range(2)]
                    self.align_loss = [0, 0]
                    self.slice_tags = [0] * INSTANCES
            elif order == 2:
                self._write(time, *payload)
            else:
                active = [r for r in active if time <= r.release]
                dropping = any(r.kind in ("ingress", "align", "rst") for r in active)
                framer = self._beat(payload, dropping)
                if framer is not None:
                    touched.add(framer)
                following = events[position + 1] if position + 1 < len(events) else None
                if following is None or following[0] != time or following[1] != 1:
                    for framer in sorted(touched):
                        self._align(framer, time)
                    touched = set()
        return self


# EXPECTED FRAMES

MUST, TRUNCATED, OPTIONAL = 0, 1, 2

BOUNDARY_NONE, BOUNDARY_OPTIONAL, BOUNDARY_REQUIRED = 0, 1, 2


class Expected:
    """One frame as the testbench must, or may, see it on the egress."""

    def __init__(self, channel, kind, status, data, boundaries, latency_start=None):
        self.channel = channel
        self.kind = kind
        self.status = status
        self.data = data
        self.boundaries = boundaries
        self.latency_start = latency_start


def _skipped(item, include, late):
    return (item.uncertain and not include) or (item.late and not late) or (item.early and late)


def _anchors(items):
    """Item index that gives each item its stream bit positions: a late copy keeps its early item's bits."""
    index_of = {id(item): index for index, item in enumerate(items)}
    return [index_of[id(item.anchor)] if item.late else index for index, item in enumerate(items)]


def _decode(items, include, late=False):
    engine = Engine()
    anchors = _anchors(items)
    for index, item in enumerate(items):
        if item.kind == "data":
            if _skipped(item, include, late):
                continue
            engine.fcs32 = item.fcs32
            engine.max_length = max(8, item.max_length)
            engine.current_item = index
            before = len(engine.outcomes)
            engine.word(item.data, anchors[index] * 64)
            for frame in engine.outcomes[before:]:
                frame.end_item = index
        elif item.kind in ("lost", "reset"):
            before = len(engine.outcomes)
            if item.kind == "lost":
                engine.lost(STATUS_LOST)
            else:
                engine.lost(STATUS_RESET, count=False)
            for frame in engine.outcomes[before:]:
                frame.end_item = index
        elif item.kind == "rst":
            before = len(engine.outcomes)
            engine.abandon()
            for frame in engine.outcomes[before:]:
                frame.end_item = index
    return {frame.start: frame for frame in engine.outcomes}


def _fork(engine):
    """A copy of an engine that shares no state with it and starts a new list of outcomes."""
    other = Engine.__new__(Engine)
    other.__dict__.update(engine.__dict__)
    other.pending = list(engine.pending)
    other.outcomes = []
    if engine.frame is not None:
        other.frame = FrameOutcome(engine.frame.start)
        other.frame.data = list(engine.frame.data)
    return other


def _state_key(engine):
    return (engine.state, engine.ones, tuple(engine.pending), engine.tail, engine.crc, engine.length,
            engine.started, engine.frame_start, engine.frame is None, engine.fcs32, engine.max_length)


def _record_spans(channel, items, include, late=False):
    """Record ends of every frame over every way the feed queue can merge the channel's words.

    The feed queue merges consecutive data words of a channel while their bytes fit in 8, at times the model
    does not know. A merged word can commit nine bytes and leave the ninth for the next word, so a record can end
    inside a word of the unmerged decode. Returns, keyed by frame start, the byte positions at which some merge
    order ends a record and those that some merge order carries inside a record.
    """
    anchors = _anchors(items)
    steps = [(index, item) for index, item in enumerate(items)
             if item.kind != "data" or not _skipped(item, include, late)]
    ends = {}
    inside = {}
    outcomes = {}
    states = [dict() for _ in range(len(steps) + 1)]
    first = Engine()
    states[0][_state_key(first)] = first
    for position, (index, item) in enumerate(steps):
        for engine in states[position].values():
            moves = []
            if item.kind == "data":
                data = []
                starts = []
                following = position
                while following < len(steps):
                    index_next, next_item = steps[following]
                    if next_item.kind != "data" or len(data) + len(next_item.data) > 8:
                        break
                    if following > position and (next_item.fcs32, next_item.max_length) != (item.fcs32, item.max_length):
                        break
                    data += next_item.data
                    starts += [anchors[index_next] * 64 + 8 * k for k in range(len(next_item.data))]
                    following += 1
                    moves.append((following, list(data), list(starts)))
            else:
                moves.append((position + 1, None, None))
            for target, data, starts in moves:
                other = _fork(engine)
                if item.kind == "data":
                    other.fcs32 = item.fcs32
                    other.max_length = max(8, item.max_length)
                    try:
                        records = other.word(data, starts)
                    except ValueError as error:
                        raise ValueError("channel %d: merged feed word at item %d: %s" % (channel, index, error))
                    for record in records:
                        if record.data:
                            end = len(record.frame.data)
                            ends.setdefault(record.frame.start, set()).add(end - 1)
                            inside.setdefault(record.frame.start, set()).update(range(end - len(record.data), end - 1))
                elif item.kind == "lost":
                    other.lost(STATUS_LOST)
                elif item.kind == "reset":
                    other.lost(STATUS_RESET, count=False)
                else:
                    other.abandon()
                for frame in other.outcomes:
                    outcomes.setdefault(frame.start, set()).add((frame.kind, frame.status, frame.counted, len(frame.data)))
                states[target].setdefault(_state_key(other), other)
        states[position] = None
    # A frame cut by a lost word ends on its held word, so a merge that leaves a ninth byte pending makes it one
    # byte shorter. The testbench takes any prefix of a cut frame, and the unmerged decode gives the longest.
    for start, seen in outcomes.items():
        if len({ending[:3] for ending in seen}) > 1 or len(seen) > 1 and any(ending[0] != "cut" for ending in seen):
            raise ValueError("channel %d: the frame at %d ends differently with feed merges: %r" % (channel, start, seen))
    return ends, inside


def _boundaries(frame, spans):
    ends, inside = spans
    ending = ends.get(frame.start, set())
    crossed = inside.get(frame.start, set())
    flags = []
    for position in range(len(frame.data)):
        if position == len(frame.data) - 1 or position in ending and position not in crossed:
            flags.append(BOUNDARY_REQUIRED)
        elif position in ending:
            flags.append(BOUNDARY_OPTIONAL)
        else:
            flags.append(BOUNDARY_NONE)
    return flags


def expect_channel(channel, items):
    """Decodes with every uncertain row in and with every one out, each also with the late copies in place of
    their early items when there are any, and classes each frame."""
    variants = [(True, False), (False, False)]
    if any(item.late for item in items):
        variants += [(True, True), (False, True)]
    decoded = [_decode(items, include, late) for include, late in variants]
    spans = [_record_spans(channel, items, include, late) for include, late in variants]
    expected = []
    silent = {}
    for start in sorted(set().union(*decoded)):
        found = [(frames.get(start), variant_spans) for frames, variant_spans in zip(decoded, spans)]
        seen = [frame for frame, _ in found if frame is not None]
        whole = len(seen) == len(variants)
        if any(frame.kind == "dropped" for frame in seen):
            if not whole or any(frame.kind != "dropped" or frame.counted != seen[0].counted for frame in seen):
                raise ValueError("channel %d: a silent drop near an uncertain event at %r" % (channel, start))
            if seen[0].counted is not None:
                silent[seen[0].counted] = silent.get(seen[0].counted, 0) + 1
            continue
        reference, reference_spans = next((frame, s) for frame, s in found if frame is not None)
        first = min(frame.start // 64 for frame in seen)
        last = max(getattr(frame, "end_item", first) for frame in seen)
        optional = any(items[i].optional for i in range(first, last + 1))
        if (whole and all(frame.kind == "complete" and frame.data == seen[0].data and frame.status == seen[0].status
                          for frame in seen) and not optional):
            kind, status = MUST, seen[0].status
            if any(_boundaries(frame, s) != _boundaries(reference, reference_spans) for frame, s in found):
                raise ValueError("channel %d: word split differs between variants" % channel)
        elif whole and all(frame.kind == "cut" and frame.status == seen[0].status for frame in seen) and not optional:
            kind, status = TRUNCATED, seen[0].status
        else:
            kind = OPTIONAL
            status = next((frame.status for frame in seen if frame.kind == "complete"), 0)
            for frame, s in found:
                if frame is not None and len(frame.data) > len(reference.data):
                    reference, reference_spans = frame, s
        latency = None
        if kind == MUST and reference.kind == "complete":
            latency = items[reference.end_item].time
        expected.append(Expected(channel, kind, status, list(reference.data), _boundaries(reference, reference_spans),
                                 latency))
    return expected, silent
