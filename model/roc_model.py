#!/usr/bin/env python3
# Reference model of roc_chip

import argparse
import pathlib
import random
import sys

RECEIVE_LATENCY = 24
TICK_NS = 25
WRAP = 1 << 16
BCR_COUNTS = 8
LINKS = 12
QUEUE_DEPTH = 16
BUFFER_WORDS = 512
FIFO_WORDS = 512
LANE_TICKS_PER_WORD = 10
SPI_FRAME_NS = 3600
ALL_ONES = (1 << 64) - 1

IDLE = 0b11110
TRIG = 0b01101
BCR = 0b10011
ECR = 0b00000
CODES = (IDLE, TRIG, BCR, ECR)

CHIP_ID = 0x4B52
MARKER_ADDRESS = 0xFFFFF

# Register addresses
CONTROL = 0x01
LINK_ENABLE = 0x02
TRIGGER_LATENCY = 0x03
FE_LATENCY_BOUND = 0x04
MAX_HITS = 0x05
CMD_PAYLOAD = 0x06
CMD_ISSUE = 0x07
STATUS = 0x08
LINK_ALIGNED = 0x09
LINK_ERROR = 0x0A
LINK_OVERFLOW = 0x0B
BIST_FAIL = 0x0C
RECEIVE_LATENCY_REGISTER = 0x0D
COUNTERS = {0x10: "trigger", 0x12: "dropped", 0x14: "event", 0x16: "hit_word",
            0x18: "eligible", 0x1A: "expired", 0x1C: "truncated"}
TRIGGER_CORRECTED_COUNT = 0x1E
TRIGGER_ERROR_COUNT = 0x1F
LINK_HIT_COUNT = 0x20

SETTINGS = {CONTROL: (0x0003, 0x0003), LINK_ENABLE: (0x0FFF, 0x0FFF), TRIGGER_LATENCY: (200, 0x03FF),
            FE_LATENCY_BOUND: (150, 0x00FF), MAX_HITS: (1023, 0x0FFF), CMD_PAYLOAD: (0, 0x0FFF),
            CMD_ISSUE: (0, 0x001F)}
BUNCH_SETTINGS = (LINK_ENABLE, TRIGGER_LATENCY, FE_LATENCY_BOUND)
READ_ONLY = (0x00, STATUS, LINK_ALIGNED, BIST_FAIL, RECEIVE_LATENCY_REGISTER, TRIGGER_CORRECTED_COUNT,
             TRIGGER_ERROR_COUNT)

# Bench link phases: characters start on ticks p (mod 5), as the first or the second bit of a pair
LINK_PHASE = [0, 1, 2, 3, 4, 0, 1, 2, 3, 4, 0, 1]
LINK_OFFSET = [0, 0, 1, 0, 1, 1, 0, 1, 0, 0, 1, 1]
TRIGGER_PHASE = 2

# Uncertainty of internal delays, in ticks
SETTINGS_DELAY = 40
LOCK_DELAY = 60
FLUSH_DELAY = 14
SYNC_DELAY = 4
MARGIN = 12

# Hits of one link that the read side may hold ahead of the builder: prefetch slots, read and transport registers
READ_AHEAD = 5

# Words that the output unit may read from the drain buffer ahead of the lanes, so that the buffer is empty, and
# the builder stalled at a full fill buffer goes on, up to that many words before the lanes have sent them
OUTPUT_AHEAD = 16

# Ticks by which the chip's builder may trail the model's, which takes a trigger two ticks after its frame and
# moves three words in every tick
BUILDER_LAG = 8 * MARGIN

# Ticks from a hit's stamp to its write, and the uncertainty of the stamp's cycle
STAMP_TO_WRITE = 15
STAMP_WINDOW = 2


class ScenarioError(Exception):
    pass


def tick_edge_ns(tick):
    return TICK_NS * tick + 12.5


def tick_of_ns(ns):
    """First tick whose rising edge is at or after ns."""
    tick = max(0, int((ns - 12.5) // TICK_NS))
    while tick_edge_ns(tick) < ns:
        tick += 1
    return tick


def older(a, b):
    return (a - b) % WRAP >= WRAP // 2


def frame_tick(tick):
    """Whether a trigger frame can end on this tick."""
    return tick % 5 == (TRIGGER_PHASE + 4) % 5


def distance(a, b):
    return bin(a ^ b).count("1")


def near(ticks, tick, window=MARGIN):
    return any(abs(other - tick) <= window for other in ticks)


class Hit:
    def __init__(self, link, start, crossing_tick, word):
        self.link = link
        self.start = start
        self.crossing_tick = crossing_tick
        self.word = word
        self.done = start + 20 + LINK_OFFSET[link]
        self.stamped = self.done - STAMP_TO_WRITE
        self.crossing = None
        self.numbering = None
        self.given_tick = None
        self.late = False
        self.stored = None
        self.read = None


class Stimulus:
    """Everything that the bench drives in one run, in ticks and nanoseconds."""

    def __init__(self, name, seed, end_tick=0):
        self.name = name
        self.rng = random.Random(seed)
        self.end_tick = end_tick
        self.link_items = [[] for _ in range(LINKS)]
        self.frames = {}
        self.spi = []
        self.resets = []
        self.bist = []
        self.marks = []
        self.spi_free_ns = 0
        self.unaligned = [[] for _ in range(LINKS)]
        self.down = [[] for _ in range(LINKS)]
        self.link_errors = []
        self.uncertain_triggers = set()
        self.codes = CODES
        self.late_hits = set()
        self.error_windows = []

    # Link characters
    def link_free(self, link):
        items = self.link_items[link]
        if not items:
            return 0
        tick, kind, _, _ = items[-1]
        return tick + {"hit": 20, "raw": 5, "data": 5, "kbad": 5, "kword": 20, "slip": 0}[kind]

    def slot(self, link, tick):
        """First character boundary of a link at or after tick, after its last item."""
        tick = max(tick, self.link_free(link))
        while tick % 5 != LINK_PHASE[link]:
            tick += 1
        return tick

    def add(self, link, start, kind, value, crossing_tick=None):
        if start % 5 != LINK_PHASE[link] or start < self.link_free(link):
            raise ScenarioError(f"link {link}: {kind} at {start} is off its character grid or overlaps")
        self.link_items[link].append((start, kind, value, crossing_tick))
        return start

    def hit(self, link, start, crossing_tick, row=None, column=None, late=False):
        """A hit word; a late one starts beyond the front-end bound, so it may be lost or kept for its crossing."""
        row = self.rng.randrange(1023) if row is None else row
        column = self.rng.randrange(1024) if column is None else column
        word = (row << 14) | (column << 4) | self.rng.randrange(16)
        if late:
            self.late_hits.add((link, start))
        return self.add(link, start, "hit", word, crossing_tick)

    def slip(self, link, tick, restore=None):
        """Delays the link by one bit; a restore tick drops one bit again there, back onto the grid."""
        if LINK_OFFSET[link] != 0 and restore is None:
            raise ScenarioError("a lasting slip is only modelled on a link whose characters start on a pair")
        start = self.add(link, self.slot(link, tick), "slip", 0)
        if restore is not None:
            self.add(link, self.slot(link, restore), "slip", 1)
        return start

    # Trigger line
    def frame(self, tick, code):
        if not frame_tick(tick) or tick in self.frames:
            raise ScenarioError(f"trigger frame ending at {tick} is off the frame grid or taken")
        self.frames[tick] = code
        return tick

    def next_frame(self, tick):
        while not frame_tick(tick) or tick in self.frames:
            tick += 1
        return tick

    # SPI frames, pins and bench marks
    def spi_frame(self, ns, request, edges=32, exact=False, capture=0):
        ns = max(int(ns), self.spi_free_ns)
        self.spi.append({"ns": ns, "request": request, "edges": edges, "exact": exact, "capture": capture})
        if edges >= 32:
            self.spi_free_ns = ns + SPI_FRAME_NS + 100 * (edges - 32)
        else:
            self.spi_free_ns = ns + 100 * edges + 400
        return ns

    def write(self, ns, address, value, **options):
        return self.spi_frame(ns, (1 << 31) | (address << 24) | (value & 0xFFFF), **options)

    def read(self, ns, address, **options):
        return self.spi_frame(ns, address << 24, **options)

    def core_reset(self, ns, width):
        self.resets.append(("core", int(ns), int(width)))

    def bunch_reset(self, ns, width):
        self.resets.append(("bunch", int(ns), int(width)))

    def bist_mode(self, ns, level):
        self.bist.append((int(ns), level))

    def mark(self, ns, kind, value=0):
        self.marks.append((int(ns), kind, value))


class Record:
    def __init__(self, trigger):
        self.trigger = trigger
        self.event = trigger["event"]
        self.words = []
        self.optional = not trigger["certain"]
        self.derive_dropped = False
        self.out_tick = None
        self.hit_count = 0
        self.truncated = 0
        self.loose = False
        self.optional_words = set()
        self.alternative = None
        self.pair_first = False
        self.header_tick = None
        self.moved_tick = None
        self.first_out = None
        self.flushed_during = 0
        self.flush_certain = False
        self.short = False
        self.ended = None
        self.moves = {}
        self.taken_hits = {}


class Chip:
    """Applies the rules of the interface specification to one stimulus."""

    def __init__(self, stim):
        self.stim = stim
        self.records = []
        self.commands = {0: [], 1: []}

    def run(self):
        self.schedule_spi()
        self.decode_trigger_line()
        self.simulate()
        self.answer_spi()

    # Settings as histories of (start, end, value); a tick inside a change window has no known value
    def setting(self, address, tick):
        value = self.history[address][0][2]
        for start, end, new in self.history[address][1:]:
            if tick >= end:
                value = new
            elif tick >= start:
                return None
        return value

    def in_reset(self, domain, tick, before=0, after=0):
        return any(start - before <= tick < end + after for start, end in self.reset_ticks[domain])

    def bist_at(self, tick):
        level = 0
        for start, value in self.bist_levels:
            if tick >= start:
                level = value
        return level

    def schedule_spi(self):
        stim = self.stim
        self.reset_ticks = {"core": [], "bunch": []}
        self.reset_ns = {"core": [], "bunch": []}
        for domain, ns, width in stim.resets:
            self.reset_ticks[domain].append((tick_of_ns(ns), tick_of_ns(ns + width)))
            self.reset_ns[domain].append((ns, ns + width))
        self.bist_levels = [(tick_of_ns(ns), level) for ns, level in sorted(stim.bist)]
        self.history = {address: [(0, 0, value)] for address, (value, _) in SETTINGS.items()}
        for frame in stim.spi:
            frame["last_edge"] = frame["ns"] + 50 + 100 * (min(frame["edges"], 32) - 1)
            frame["tick"] = tick_of_ns(frame["last_edge"] + 60)
            frame["complete"] = frame["edges"] >= 32
            frame["dropped"] = False
            for start, end in self.reset_ns["core"]:
                if frame["complete"] and start - 50 <= frame["last_edge"] < end + 100:
                    if frame["last_edge"] >= end:
                        raise ScenarioError(f"SPI frame at {frame['ns']} ns ends too soon after a core reset")
                    frame["dropped"] = True
            request = frame["request"]
            address = (request >> 24) & 0x7F
            if not frame["complete"] or frame["dropped"] or not request >> 31 or address not in SETTINGS:
                continue
            value = request & SETTINGS[address][1]
            tick = frame["tick"]
            window = SETTINGS_DELAY if address in BUNCH_SETTINGS else 2
            self.history[address].append((tick - 2, tick + window, value))
        for start, end in self.reset_ticks["core"]:
            for address in (CONTROL, MAX_HITS):
                self.history[address].append((start, end + MARGIN, SETTINGS[address][0]))
        for address in self.history:
            self.history[address].sort(key=lambda entry: entry[0])

    # Trigger line: numberings of the crossings, trigger stamps and forwarded commands
    # Each numbering is (first tick, whether a BCR began it, BCR count, tick of the counter's crossing 0). The
    # counter's origin is None where the edge at which the counter restarted is not known.
    def decode_trigger_line(self):
        stim = self.stim
        self.numberings = [(tick_of_ns(100), False, 0, None)]
        self.triggers = []
        self.lock_windows = [(0, SETTINGS_DELAY + LOCK_DELAY)]
        self.corrected = []
        self.uncorrectable = []
        events = [(start, 0, "reset", None) for start, _ in self.reset_ticks["bunch"]]
        events += [(end, 1, "release", ns) for (_, end), (_, ns) in zip(self.reset_ticks["bunch"],
                                                                         self.reset_ns["bunch"])]
        events += [(tick, 2, "frame", None) for tick in stim.frames]
        locked_from = SETTINGS_DELAY + LOCK_DELAY
        event_counter = 0
        bad_run = 0
        ecr_last = False
        for tick, _, kind, ns in sorted(events):
            if kind == "reset":
                self.numberings.append((tick, False, 0, None))
                locked_from = None
                event_counter = 0
                bad_run = 0
                ecr_last = False
                self.lock_windows.append((tick, 1 << 40))
                continue
            if kind == "release":
                self.numberings[-1] = (tick, False, 0, self.restart_origin(ns))
                locked_from = tick + SETTINGS_DELAY + LOCK_DELAY
                self.lock_windows[-1] = (self.lock_windows[-1][0], locked_from)
                continue
            code = stim.frames[tick]
            idle, trig, bcr, ecr = stim.codes
            if locked_from is None:
                if code != idle:
                    raise ScenarioError(f"trigger frame {code:05b} at {tick} while the bunch domain is in reset")
                continue
            if tick < locked_from:
                # Decode nothing while hunting, and lock only on IDLE frames after the last other frame
                if code != idle:
                    locked_from = max(locked_from, tick + 20 + LOCK_DELAY)
                    self.lock_windows[-1] = (self.lock_windows[-1][0], locked_from)
                ecr_last = False
                continue

            # Read the frame: an ECR after a frame read as ECR is not exact, and a corrected frame is executed only
            # after an exact one
            nearest = min(stim.codes, key=lambda word: distance(word, code))
            apart = distance(nearest, code)
            repeated = nearest == ecr and apart <= 1 and ecr_last
            exact = apart == 0 and not repeated
            executed = apart <= 1 and not repeated and (exact or bad_run == 0)
            ecr_last = nearest == ecr and apart <= 1
            if apart >= 2 or repeated:
                self.uncorrectable.append(tick)
            elif apart == 1:
                self.corrected.append(tick)

            # Eight frames in a row that are not exact drop the lock
            bad_run = 0 if exact else bad_run + 1
            if bad_run == 8:
                locked_from = tick + 20 + LOCK_DELAY
                self.lock_windows.append((tick, locked_from))
                bad_run = 0
                ecr_last = False
            if not executed:
                continue
            if nearest == bcr:
                count = (self.numberings[-1][2] + 1) % BCR_COUNTS
                self.numberings.append((tick + 1, True, count, tick + 1))
                self.forward(tick, 0b001)
            elif nearest == ecr:
                event_counter = 0
                self.forward(tick, 0b010)
            elif nearest == trig:
                numbering, crossing = self.stamp(tick)
                self.triggers.append({"tick": tick, "event": event_counter, "numbering": numbering,
                                      "crossing": crossing, "hit_tick": tick - self.setting(TRIGGER_LATENCY, tick),
                                      "certain": tick not in stim.uncertain_triggers})
                event_counter = (event_counter + 1) % WRAP
        self.check_close_bcrs()

    def restart_origin(self, ns):
        """Tick of crossing 0 after a bunch reset that ends at ns.

        The two-flop reset synchronizer lets the counter leave 0 at the second edge after the first edge that
        follows the release, so crossing 0 begins one edge after that first edge. A release within 2 ns of an
        edge leaves the edge unknown.
        """
        first = tick_of_ns(ns)
        if min(abs(tick_edge_ns(edge) - ns) for edge in (first - 1, first)) < 2:
            return None
        return first + 1

    def counter_at(self, tick):
        """Value of the chip's crossing counter at a tick and the numbering of that tick; None if not known."""
        for index in range(len(self.numberings) - 1, -1, -1):
            first, _, _, origin = self.numberings[index]
            if tick >= first:
                return (None if origin is None else (tick - origin) % WRAP), index
        return None, 0

    def stamp(self, tick):
        """Numbering and crossing number of a TRIG frame decoded at tick.

        A TRIG decoded less than L crossings after a BCR asks for a crossing before it, so it takes the numbering
        before the BCR and the number that its crossing had there, p + 1 + n - L.
        """
        latency = self.setting(TRIGGER_LATENCY, tick)
        if latency is None:
            raise ScenarioError(f"trigger at {tick} while TRIGGER_LATENCY changes")
        now, numbering = self.counter_at(tick)
        first, began_by_bcr, _, _ = self.numberings[numbering]
        if now is None:
            raise ScenarioError(f"trigger at {tick} while the crossing counter's origin is not known")
        if not began_by_bcr or tick - first >= max(self.setting_values(TRIGGER_LATENCY, first - 1, tick)):
            return numbering, (now - latency) % WRAP
        if len(self.setting_values(TRIGGER_LATENCY, first - 1, tick)) > 1:
            raise ScenarioError(f"trigger at {tick}: TRIGGER_LATENCY changes between the BCR and the trigger")
        before, _ = self.counter_at(first - 1)
        if before is None:
            raise ScenarioError(f"trigger at {tick} for a crossing before the BCR at {first - 1}, whose number is "
                                f"not known")
        return numbering - 1, (before + 1 + now - latency) % WRAP

    def check_close_bcrs(self):
        """Refuses a trigger for a crossing before a BCR that is decoded in the 8 crossings before a second BCR,
        less than L + 8 after the first, since its record can then miss some of its hits."""
        for trigger in self.triggers:
            _, numbering = self.counter_at(trigger["tick"])
            if trigger["numbering"] == numbering or numbering + 1 >= len(self.numberings):
                continue
            first = self.numberings[numbering][0]
            later, began, _, _ = self.numberings[numbering + 1]
            latency = self.setting(TRIGGER_LATENCY, trigger["tick"])
            if began and later - 1 - 8 <= trigger["tick"] and later - first < latency + 8:
                raise ScenarioError(f"trigger at {trigger['tick']} for a crossing before the BCR at {first - 1} is "
                                    f"decoded in the 8 crossings before the next BCR")

    def crossing_of(self, tick):
        """Crossing number and numbering of a tick; the number is None in a numbering that no BCR began."""
        for index in range(len(self.numberings) - 1, -1, -1):
            zero, known, _, _ = self.numberings[index]
            if tick >= zero:
                return ((tick - zero) % WRAP if known else None), index
        return None, 0

    def check_counts(self, first, second):
        """Refuses a comparison of two numberings whose BCR counts no longer give their order.

        The chip discards every trigger and hit of a count at the third BCR after it, so counts more than three
        apart never meet; a model that compares them has missed a discard.
        """
        low, high = sorted((first, second))
        if high - low > 3:
            raise ScenarioError(f"the model compares the numbering from tick {self.numberings[low][0]} with one "
                                f"more than three BCRs later")
        if any(not known for _, known, _, _ in self.numberings[low + 1:high + 1]):
            raise ScenarioError(f"a hit or trigger is held across the bunch reset at {self.numberings[high][0]}")

    def precedes(self, numbering, crossing, other_numbering, other_crossing):
        """Whether a crossing is older than another: by BCR count first, an older count being 1 to 4 behind."""
        if numbering == other_numbering:
            return older(crossing, other_crossing)
        self.check_counts(numbering, other_numbering)
        behind = (self.numberings[other_numbering][2] - self.numberings[numbering][2]) % BCR_COUNTS
        return 1 <= behind <= 4

    def number_hit(self, hit):
        """BCR count and crossing number that the receiver gives a hit as its first character is decoded.

        The front end stamps a hit with the chip's number of its crossing. A hit whose crossing lies before the BCR
        that precedes its first character was stamped from the old origin, and its stamp is extended against the
        cleared counter, so it can be given another crossing. A stamp whose cycle may fall on either side of a BCR,
        or whose extension depends on that cycle, leaves the numbering None.
        """
        own, own_numbering = self.crossing_of(hit.crossing_tick)
        numberings = set()
        given = set()
        for tick in range(hit.stamped - STAMP_WINDOW, hit.stamped + STAMP_WINDOW + 1):
            now, numbering = self.crossing_of(tick)
            numberings.add(numbering)
            if now is None or own is None:
                continue
            if numbering == own_numbering:
                given.add(hit.crossing_tick)
            else:
                given.add(tick - (now - own) % 256)
        hit.numbering = numberings.pop() if len(numberings) == 1 else None
        if hit.numbering is None or len(given) != 1:
            return
        hit.given_tick = given.pop()
        hit.crossing = (hit.given_tick - self.numberings[hit.numbering][0]) % WRAP

    def forward(self, tick, opcode):
        for line in (0, 1):
            self.commands[line].append({"tick": tick, "opcode": opcode, "payload": 0, "relative": True})

    def locked(self, tick):
        return not any(start - 2 <= tick < end for start, end in self.lock_windows)

    # Link FIFOs, queue, builder, buffers and lanes, one crossing at a time
    def simulate(self):
        stim = self.stim
        self.hits = [[] for _ in range(LINKS)]
        writes = {}
        for link in range(LINKS):
            for start, kind, word, crossing_tick in stim.link_items[link]:
                if kind == "hit":
                    hit = Hit(link, start, crossing_tick, word)
                    hit.late = (link, start) in stim.late_hits
                    self.number_hit(hit)
                    self.hits[link].append(hit)
                    writes.setdefault(hit.done, []).append(hit)
        triggers = {trigger["tick"]: trigger for trigger in self.triggers}
        self.flushes = [[] for _ in range(LINKS)]
        self.fifo = [[] for _ in range(LINKS)]
        self.marker = [None] * LINKS
        self.aligned_from = [0] * LINKS
        self.error_ticks = [[] for _ in range(LINKS)]
        self.overflow_ticks = [[] for _ in range(LINKS)]
        for link, tick in stim.link_errors:
            self.error_ticks[link].append(tick)
        self.counter_events = {name: [] for name in ("trigger", "dropped", "event", "hit_word", "expired",
                                                     "truncated")}
        self.counter_events.update({f"link{link}": [] for link in range(LINKS)})
        self.queue = []
        self.pending_dropped = 15
        self.queue_open_from = FLUSH_DELAY
        self.core_ready_from = 0
        self.pops = []
        self.current = None
        self.buffers = [0, 0]
        self.fill = 0
        self.output = []
        self.credit = 0.0
        self.output_ticks = []
        self.trailers = []
        self.changeovers = []
        self.flush_reports = []
        self.samples = {}
        self.held_since = None
        self.bcr_held = {first: False for first, began, _, _ in self.numberings if began}
        self.carried = 0
        self.carry_events = []
        self.derive_next = False
        self.offset = 0
        self.early_fills = set()
        self.discard_windows = []
        self.discarded = []
        self.ended_reports = []
        self.acts = {}
        for index in range(3, len(self.numberings)):
            if all(began for _, began, _, _ in self.numberings[index - 2:index + 1]):
                self.acts[self.numberings[index][0] + 2] = index
        resets = {start: ("core", end) for start, end in self.reset_ticks["core"]}
        resets.update({start: ("bunch", end) for start, end in self.reset_ticks["bunch"]})
        bist_level = 0
        for tick in range(stim.end_tick):
            if tick in resets:
                self.reset(tick, *resets[tick])
            level = self.bist_at(tick)
            if level != bist_level and level:
                self.abandon(tick)
            if level != bist_level and not level:
                self.flush_all(tick, tick, buffers=True)
            bist_level = level
            for hit in writes.get(tick, ()):
                self.write_hit(hit, tick)
            if tick in triggers:
                self.push(triggers[tick], tick)
            if tick in self.acts:
                self.third_bcr(tick, self.acts[tick])
            self.track_holding(tick)
            self.expire_idle(tick)
            self.take(tick, level)
            self.fill_buffers(tick)
            self.drain(tick, level)
            if self.current is None and not self.queue and not any(self.buffers):
                self.offset = 0
            self.samples[tick] = (len(self.queue), self.current is not None)
        for record in self.records:
            if record.out_tick is None and not record.optional:
                raise ScenarioError(f"event {record.event} is not out by the end of the run")

        # A carry that no header took may stay out of the counters
        for name, event in self.carry_events:
            self.counter_events[name][event] = self.counter_events[name][event][:2] + (True,)

    def third_bcr(self, tick, index):
        """The third BCR after a count: its triggers are discarded, its event ended, and its hits expire.

        The chip acts two to four crossings after the edge that samples the BCR's last bit, which is the model's
        tick. The chip's builder may trail the model's by BUILDER_LAG and lead it by MARGIN. A trigger whose
        header the model writes in that time may be in either state, so its record may be missing, and the next
        header's dropped count is then read from the event numbers. An event stalled at a full buffer throughout
        that time, with every record before it in the buffers known, is cut exactly where the buffer ends. Every
        other event of that count may have been ended, and its record then has its hits moved from BUILDER_LAG
        before the BCR on, or its trailer flags every enabled link.
        """
        old = index - 3
        low = tick - 1 - BUILDER_LAG
        self.discard_windows.append((tick - 2, tick + 6, len(self.queue)))

        # Discard the queued triggers of the old count, keeping a head that the builder may take meanwhile
        kept = []
        for position, trigger in enumerate(self.queue):
            if trigger["numbering"] != old:
                kept.append(trigger)
            elif position == 0 and self.current is None and self.may_take_soon(trigger, tick):
                trigger["certain"] = False
                trigger["maybe_discarded"] = True
                self.derive_next = True
                kept.append(trigger)
            else:
                self.discard(trigger, tick)
        if len(kept) != len(self.queue):
            self.pops.append(tick)
        self.queue = kept

        record = self.current
        if record is not None and record.trigger["numbering"] == old:
            if record.alternative is not None or record.loose:
                raise ScenarioError(f"event {record.event}: ended at the BCR while LINK_ENABLE changes or with a "
                                    f"late hit")
            stalled = self.stalled_through(record, tick)
            if record.header_tick is None and stalled and not self.offset:
                # The take may have counted it already, so the counters are not judged after it
                self.records.remove(record)
                self.discarded.append(record.trigger)
                self.carried += 1 + record.trigger["header_dropped"]
                for name, event in record.take_events:
                    self.counter_events[name][event] = self.counter_events[name][event][:2] + (True,)
                for hit in record.taken_hits.values():
                    self.counter_events["expired"].append((tick, 1, True))
                self.current = None
            elif record.header_tick is None or record.header_tick >= low or self.offset:
                record.optional = True
                record.trigger["certain"] = False
                self.derive_next = True
                self.end_record(record, tick, low, certain=False)
            elif stalled and not self.offset and any(index != 0 for index in record.pending):
                self.end_record(record, tick, low, certain=True)
            elif record.words[-1][0] is None:
                self.end_record(record, tick, low, certain=False)

        if self.offset:
            self.near_fill_end(tick, old)

        # Expire the hits of the old count and older ones
        for link in range(LINKS):
            for kind, hit in self.fifo[link]:
                if kind == "hit" and hit.numbering <= old:
                    self.count_read(hit, tick, "expired")
            self.fifo[link] = [(kind, hit) for kind, hit in self.fifo[link]
                               if kind != "hit" or hit.numbering > old]

    def near_fill_end(self, tick, old):
        """Records of the old count among the last words that the model wrote, where the chip may stand.

        While the places of the words in the buffers are known only to within offset words, the chip's builder
        may be that many words behind the model's at the BCR. A record of the old count with a word there may
        have been ended, and one with its header there discarded, which the next record's dropped count shows.
        """
        words = []
        for record, buffer in reversed(self.output):
            if buffer != self.fill or len(words) >= self.offset + 3 * (BUILDER_LAG + 2):
                break
            words.append(record)
        for record in set(words):
            if record.trigger["numbering"] != old or record is self.current or record.alternative is not None:
                continue
            if record.loose:
                raise ScenarioError(f"event {record.event}: may be ended at the BCR with a late hit")
            record.ended = "maybe"
            record.optional_words.update(record.taken_hits)
            trailer, mask = record.words[-1]
            record.words[-1] = (trailer, mask & ~(0xFFF << 32))
            self.ended_reports.append((tick, record.words[0][0] & 0xFFF))
            for name, event in record.finish_events:
                self.counter_events[name][event] = self.counter_events[name][event][:2] + (True,)
            if words.count(record) >= len(record.words):
                record.optional = True
                following = self.records.index(record) + 1
                if following < len(self.records):
                    self.records[following].derive_dropped = True
                else:
                    self.derive_next = True

    def may_take_soon(self, trigger, tick):
        """Whether the builder may take a queued trigger from BUILDER_LAG before tick until MARGIN after it."""
        for when in range(tick - BUILDER_LAG, tick + MARGIN + 1):
            control = self.setting(CONTROL, when)
            bound = self.setting(FE_LATENCY_BOUND, when) or 0
            if when < trigger["tick"] + 2 or when < trigger["hit_tick"] + bound + RECEIVE_LATENCY + 3:
                continue
            if control is None or control & 1:
                return True
        return False

    def stalled_through(self, record, tick):
        """Whether the builder moves no word of the event from BUILDER_LAG before tick until MARGIN after it."""
        drain = self.fill ^ 1
        if record.moved_tick is not None and record.moved_tick >= tick - 1 - BUILDER_LAG:
            return False
        if self.buffers[self.fill] < BUFFER_WORDS:
            return False
        control = self.setting(CONTROL, tick)
        draining = control is None or (control >> 1) & 1
        return not draining or self.buffers[drain] > OUTPUT_AHEAD + (MARGIN + 2) // LANE_TICKS_PER_WORD + 2

    def discard(self, trigger, tick):
        """A discarded trigger counts as dropped, with its own dropped count, in the next header."""
        self.discarded.append(trigger)
        self.carried += 1 + trigger["dropped"]
        for name in ("trigger", "dropped"):
            self.carry_events.append((name, len(self.counter_events[name])))
            self.counter_events[name].append((tick, 1 + trigger["dropped"], trigger["dropped"] == 15))

    def end_record(self, record, tick, low, certain):
        """Ends an event at the third BCR: no more hits, and its trailer flags every enabled link.

        A certain end cuts the hits that the builder has not written. Otherwise the hits written from low on may
        be missing, and the trailer's flags are those of an ended event or of one that finished as usual, the
        first whenever a hit is missing.
        """
        left = [index for index in record.pending if index != 0]
        if record.truncated and left:
            raise ScenarioError(f"event {record.event}: ended at the BCR after MAX_HITS was reached")
        for index in left:
            record.pending.remove(index)
            self.counter_events["expired"].append((tick, 1, True))
            record.hit_count -= 1
        if certain:
            record.ended = "certain"
            record.words = [word for index, word in enumerate(record.words) if index not in left]
            record.pending = [index - sum(1 for each in left if each < index) for index in record.pending]
            return
        record.ended = "maybe"
        self.offset += len(left) + 2
        for index, when in record.moves.items():
            if index != 0 and when >= low:
                record.optional_words.add(index)
        record.optional_words.update(left)

    def reset(self, tick, domain, end):
        kept = self.held_in_fill(tick) if domain == "bunch" else set()
        for record in self.records:
            if id(record) in kept:
                continue
            if record.out_tick is None or record.out_tick > tick - 100:
                record.optional = True
        if domain == "bunch" and self.current is not None:
            self.cut(self.current, tick)
        for trigger in self.queue:
            trigger["lost"] = True
        self.queue = []
        self.pending_dropped = 15
        self.carried = 0
        self.carry_events = []
        self.queue_open_from = end + FLUSH_DELAY
        self.flush_all(tick, end, buffers=domain == "core")
        if domain == "core":
            self.current = None
            self.core_ready_from = end + MARGIN
            self.trailers.append(tick)
        else:
            self.queue_open_from += SETTINGS_DELAY + LOCK_DELAY
            drain = self.fill ^ 1
            self.output = [entry for entry in self.output if entry[1] != drain]
            self.buffers[drain] = 0
            for link in range(LINKS):
                self.aligned_from[link] = end + SETTINGS_DELAY + LOCK_DELAY

    def held_in_fill(self, tick):
        """Records that a bunch reset leaves whole: every word of them waits in the fill buffer while the output
        drains the other one.

        The reset discards the buffer being drained and only the words in flight from it. Where a change-over is
        near, the chip's buffers may be arranged otherwise, and nothing is kept.
        """
        control = self.setting(CONTROL, tick)
        drain = self.fill ^ 1
        if control is None or not (control >> 1) & 1 or self.buffers[drain] < 20:
            return set()
        if self.changeovers and self.changeovers[-1] > tick - 100:
            return set()
        kept = set()
        for record in self.records:
            places = [buffer for each, buffer in self.output if each is record]
            if record.first_out is None and places and all(buffer == self.fill for buffer in places):
                kept.add(id(record))
        return kept

    def cut(self, record, tick):
        """A bunch reset flushes every link while an event is built: its hits not yet written may be missing, and
        its trailer carries every flushed link's error flag.

        The outcome is certain when the header was written well before the reset and the builder is stalled at a full
        buffer or still has many words to write. The record is then short if a link has more hits left than the
        read side can hold ahead of the builder.
        """
        if record.header_tick is None:
            raise ScenarioError(f"event {record.event}: bunch reset at {tick} before its header is written")
        stalled = record.moved_tick is not None and record.moved_tick < tick - MARGIN
        record.flush_certain = record.header_tick < tick - MARGIN and (stalled or len(record.pending) > 3 * MARGIN)
        record.flushed_during |= (1 << LINKS) - 1
        left = {}
        for index in record.pending:
            if index == 0:
                continue
            record.optional_words.add(index)
            link = (record.words[index][0] >> 56) & 0xF
            left[link] = left.get(link, 0) + 1
        record.short = record.flush_certain and any(count > READ_AHEAD for count in left.values())

    def abandon(self, tick):
        """bist_mode rises: the event being built is dropped, and records not yet out are lost at the flush.

        The hit words of the dropped event that were written before it count in HIT_WORD_COUNT, so that counter
        is not judged afterwards.
        """
        if self.current is not None:
            self.counter_events["hit_word"].append((tick, self.current.hit_count, True))
        for record in self.records:
            if record.out_tick is None:
                record.optional = True
            if record.words[-1][0] is None:
                record.words[-1] = ((0b1110 << 60) | (record.event << 44), 0xFFFF << 44)
        self.current = None

    def flush_all(self, start, end, buffers):
        for link in range(LINKS):
            self.flushes[link].append((start, end, end + FLUSH_DELAY))
            self.fifo[link] = []
            self.marker[link] = None
        if buffers:
            self.buffers = [0, 0]
            self.output = []

    def write_hit(self, hit, tick):
        link = hit.link
        enable = self.setting(LINK_ENABLE, tick)
        bound = self.setting(FE_LATENCY_BOUND, hit.start)
        hit.stored = False
        if enable is None:
            raise ScenarioError(f"link {link}: hit at {hit.start} while LINK_ENABLE changes")
        if not (enable >> link) & 1:
            return
        if hit.numbering is None:
            raise ScenarioError(f"link {link}: hit at {hit.start} is stamped at a BCR")
        if hit.crossing is None:
            raise ScenarioError(f"link {link}: hit at {hit.start} before the crossing count is known")
        if bound is None or hit.crossing_tick > hit.start or hit.start - hit.crossing_tick > 250:
            raise ScenarioError(f"link {link}: hit at {hit.start} breaks the front-end bound")
        if (hit.start - hit.given_tick > bound) != hit.late or (hit.start - hit.crossing_tick > bound) != hit.late:
            raise ScenarioError(f"link {link}: hit at {hit.start} is late but not marked so, or marked but not late")
        hit.word = ((hit.crossing & 0xFF) << 24) | (hit.word & 0xFFFFFF)
        if (hit.word >> 4) & 0xFFFFF == MARKER_ADDRESS:
            self.error_ticks[link].append(tick)
            return
        if self.in_reset("core", tick) or self.in_reset("bunch", tick) or self.bist_at(tick):
            return
        hit.stored = None
        if hit.late:
            # Never in the FIFO of the model; make_record offers it to its own crossing's record only
            return
        if self.in_reset("core", tick, 2, FLUSH_DELAY) or self.in_reset("bunch", tick, 2, FLUSH_DELAY):
            return
        if any(start - 2 <= tick < end for start, end in self.stim.unaligned[link]):
            return
        if any(start <= tick < end for start, _, end in self.flushes[link]):
            return
        if tick < self.aligned_from[link]:
            raise ScenarioError(f"link {link}: hit at {hit.start} before the link can align")
        fields = (self.numberings[hit.numbering][2], hit.crossing >> 8)
        marker = self.marker[link] != fields
        occupancy = len(self.fifo[link]) + (1 if marker else 0)
        if occupancy >= FIFO_WORDS + 6:
            hit.stored = False
            self.overflow_ticks[link].append(tick)
            self.error_ticks[link].append(tick)
            return
        if marker:
            self.fifo[link].append(("marker", fields))
            self.marker[link] = fields
        self.fifo[link].append(("hit", hit))
        if occupancy >= FIFO_WORDS - 6:
            self.overflow_ticks[link].append(tick)
            return
        hit.stored = True

    def push(self, trigger, tick):
        self.accept(trigger, tick)
        trigger["accept_doubtful"] = not trigger["certain"]

    def accept(self, trigger, tick):
        if self.in_reset("core", tick, 2, FLUSH_DELAY) or self.in_reset("bunch", tick, 2, FLUSH_DELAY):
            raise ScenarioError(f"trigger at {tick} meets a reset")
        recent_pop = bool(self.pops) and self.pops[-1] >= tick - 8
        full = len(self.queue) >= QUEUE_DEPTH
        if recent_pop and len(self.queue) >= QUEUE_DEPTH - 1:
            trigger["certain"] = False
        if any(low <= tick <= high and before >= QUEUE_DEPTH for low, high, before in self.discard_windows):
            trigger["certain"] = False
        if full and self.current is not None and self.buffers[self.fill] >= BUFFER_WORDS:
            if 0 < self.buffers[self.fill ^ 1] <= OUTPUT_AHEAD + 2:
                trigger["certain"] = False
        if tick < self.queue_open_from or full:
            trigger["accepted"] = False
            self.pending_dropped = min(15, self.pending_dropped + 1)
            return
        trigger["accepted"] = True
        trigger["dropped"] = self.pending_dropped
        self.pending_dropped = 0
        self.queue.append(trigger)

    def expire_idle(self, tick):
        """Expires the hits older than the limit with no event being built.

        In the L + 8 crossings after a BCR the limit with no trigger lies before the BCR, in the previous numbering.
        The chip may discard a hit later than that limit, never earlier, and such a hit counts as read at the latest
        tick. Its copy of the counter lags by up to two crossings. After a BCR that finds it holding no hit and no
        trigger, or that meets a core reset, and after the counter wraps, it keeps the hits until the counter
        reaches L + 8.
        """
        if self.current is not None or self.in_reset("core", tick):
            return
        late = tick
        if self.queue:
            limit = self.queue[0]["crossing"]
            numbering = self.queue[0]["numbering"]
        else:
            now, numbering = self.crossing_of(tick)
            latency = self.setting(TRIGGER_LATENCY, tick)
            if now is None or latency is None:
                return
            first = self.numberings[numbering][0]
            limit = (now - latency - 8) % WRAP
            if now < latency + 8 and tick - first < WRAP:
                previous = self.numberings[numbering - 1][3]
                if previous is None:
                    return
                numbering -= 1
                limit = (tick - latency - 8 - previous) % WRAP
                late = tick + 2
                if not self.bcr_held[first] or any(start <= first + latency + 8 and end >= first - MARGIN
                                                   for start, end in self.reset_ticks["core"]):
                    late = first + latency + 8 + 2
            elif now < latency + 8:
                late = tick - now + latency + 8 + 2
        for link in range(LINKS):
            self.consume(link, numbering, limit, tick, late=late)

    def track_holding(self, tick):
        """Notes, at the first tick of each BCR's numbering, whether the chip has held a hit or a trigger without a
        break since well before the BCR."""
        holding = (self.current is not None or bool(self.queue)
                   or any(kind == "hit" for entries in self.fifo for kind, _ in entries))
        if not holding:
            self.held_since = None
        elif self.held_since is None:
            self.held_since = tick
        if tick in self.bcr_held:
            self.bcr_held[tick] = self.held_since is not None and self.held_since <= tick - MARGIN

    def consume(self, link, numbering, crossing, tick, take=False, late=None):
        """Reads the head of a FIFO: expired hits and markers go, and matching hits are returned.

        A hit of an older BCR count than the limit expires, and one of a newer count ends the read, whatever their
        numbers.
        """
        taken = []
        entries = self.fifo[link]
        while entries:
            kind, hit = entries[0]
            if kind == "marker":
                entries.pop(0)
                continue
            if self.precedes(hit.numbering, hit.crossing, numbering, crossing):
                self.count_read(hit, tick if late is None else late, "expired")
                entries.pop(0)
                continue
            if take and hit.numbering == numbering and hit.crossing == crossing:
                entries.pop(0)
                taken.append(hit)
                continue
            break
        return taken

    def count_read(self, hit, tick, name=None):
        hit.read = tick
        self.counter_events[f"link{hit.link}"].append((tick, 1, hit.stored is not True))
        if name:
            self.counter_events[name].append((tick, 1, hit.stored is not True))

    def take(self, tick, bist_level):
        control = self.setting(CONTROL, tick)
        if self.current is not None or not self.queue or bist_level or tick < self.core_ready_from:
            return
        if control is not None and not control & 1:
            return
        head = self.queue[0]
        bound = self.setting(FE_LATENCY_BOUND, tick) or 0
        if tick < head["tick"] + 2 or tick < head["hit_tick"] + bound + RECEIVE_LATENCY + 3:
            return
        self.check_counts(head["numbering"], self.crossing_of(tick)[1])
        self.queue.pop(0)
        head["header_dropped"] = min(15, head["dropped"] + self.carried)
        if head["dropped"] + self.carried > 15 and self.carried:
            for name, event in self.carry_events:
                self.counter_events[name][event] = self.counter_events[name][event][:2] + (True,)
            head["saturated"] = True
        self.carried = 0
        self.carry_events = []
        self.pops.append(tick)
        self.current = self.make_record(head, tick)
        self.current.pending = list(range(len(self.current.words) - 1))

    def flushed_flags(self, trigger, enable, tick):
        """Flushed flags of an event taken at tick as (value, known bits).

        A flag is expected where the event's crossing is older than the crossing at which the link's last flush
        before the take ended, by BCR count first, also for a trigger that waited in the queue through the flush. Within one count the order is taken in time, even when the 16-bit numbers have
        wrapped since. A flush that ends at a BCR has no known count, and its flag is judged only for a trigger of
        an older count than either.
        """
        value = 0
        known = 0
        for link in range(LINKS):
            bit = 1 << link
            flushes = [entry for entry in self.flushes[link] if entry[0] <= tick]
            if not (enable >> link) & 1:
                continue
            if not flushes:
                known |= bit
                continue
            _, end_min, end_max = flushes[-1]
            first = self.crossing_of(end_min - SYNC_DELAY)[1]
            numbering = self.crossing_of(end_max + SYNC_DELAY)[1]
            if any(known for _, known, _, _ in self.numberings[first + 1:numbering + 1]):
                if trigger["numbering"] < first:
                    value |= bit
                    known |= bit
                continue
            if numbering != trigger["numbering"]:
                known |= bit
                if numbering > trigger["numbering"]:
                    value |= bit
                continue
            if trigger["hit_tick"] < end_min - 1:
                value |= bit
                known |= bit
            elif trigger["hit_tick"] >= end_max + 2:
                known |= bit
        return value, known

    def setting_values(self, address, low, high):
        """Values that a setting may hold at some tick from low to high, oldest first."""
        values = []
        value = self.history[address][0][2]
        for start, end, new in self.history[address][1:]:
            if end <= low:
                value = new
                continue
            if start > high:
                break
            values.append(value)
            value = new
        values.append(value)
        return [value for index, value in enumerate(values) if value not in values[:index]]

    def make_record(self, trigger, tick):
        """Record of a trigger taken at tick.

        The chip may take LINK_ENABLE a few crossings either side of the model's start of the event. When a write
        falls there, the record is one of two alternatives, each with one set of enables in its header and the
        hits of exactly those links.
        """
        enables = self.setting_values(LINK_ENABLE, tick - 2, tick + 8)
        max_hits = self.setting(MAX_HITS, tick)
        if None in enables or len(enables) > 2 or max_hits is None:
            raise ScenarioError(f"event at {tick} while LINK_ENABLE or MAX_HITS changes")
        either = 0
        for enable in enables:
            either |= enable
        taken = []
        for link in range(LINKS):
            hits = self.consume(link, trigger["numbering"], trigger["crossing"], tick, take=True)
            for hit in hits:
                self.count_read(hit, tick)
                if (either >> link) & 1 and hit.stored is not True:
                    raise ScenarioError(f"link {link}: a hit of crossing {hit.crossing} may or may not be kept")
            taken.append(hits)
            for hit in self.hits[link]:
                if (hit.stored is None and not hit.late and hit.numbering == trigger["numbering"]
                        and hit.crossing == trigger["crossing"] and hit.done <= tick):
                    if hit.done >= trigger["hit_tick"]:
                        raise ScenarioError(f"link {link}: a hit of crossing {hit.crossing} may or may not be kept")
        records = [self.build_record(trigger, tick, enable, max_hits, taken) for enable in enables]
        record = records[0]
        self.records.append(record)
        if len(records) > 1:
            record.alternative = records[1]
            record.pair_first = True
            for each in records:
                each.optional = True
            self.records.append(records[1])
        if self.derive_next and not trigger.get("maybe_discarded"):
            record.derive_dropped = True
            self.derive_next = False
        if trigger.get("maybe_discarded"):
            record.optional = True
            record.ended = "maybe"
            record.optional_words.update(record.taken_hits)
        uncertain = record.derive_dropped or record.optional or trigger.get("saturated", False)
        if record.optional or record.loose or record.optional_words or record.alternative is not None:
            self.offset += len(record.words)
        record.take_events = [(name, len(self.counter_events[name])) for name in ("trigger", "dropped", "truncated")]
        self.counter_events["trigger"].append((tick, 1 + trigger["dropped"], uncertain))
        self.counter_events["dropped"].append((tick, trigger["dropped"], uncertain))
        self.counter_events["truncated"].append((tick, record.truncated, record.optional or record.loose))
        return record

    def build_record(self, trigger, tick, enable, max_hits, taken):
        record = Record(trigger)
        record.derive_dropped = any(not other["certain"] for other in self.triggers
                                    if other["tick"] <= trigger["tick"] and other["tick"] > tick - 4000)
        flags, known = self.flushed_flags(trigger, enable, tick)
        dropped = trigger.get("header_dropped", trigger["dropped"])
        header = ((0b1010 << 60) | (trigger["event"] << 44) | (trigger["crossing"] << 28)
                  | (dropped << 24) | (flags << 12) | enable)
        mask = ALL_ONES & ~((~known & 0xFFF) << 12)
        if record.derive_dropped:
            mask &= ~(0xF << 24)
        record.words.append((header, mask))
        matched = 0
        for link in range(LINKS):
            if not (enable >> link) & 1:
                continue
            for hit in taken[link]:
                matched += 1
                if record.hit_count < max_hits:
                    record.taken_hits[len(record.words)] = hit
                    record.words.append(((0b0101 << 60) | (link << 56) | hit.word, ALL_ONES))
                    record.hit_count += 1

            # Offer a late hit of this crossing anywhere in the record, or not at all
            for hit in self.hits[link]:
                if (hit.late and hit.stored is not False and hit.numbering == trigger["numbering"]
                        and hit.crossing == trigger["crossing"]):
                    word = ((trigger["crossing"] & 0xFF) << 24) | (hit.word & 0xFFFFFF)
                    record.loose = True
                    record.optional_words.add(len(record.words))
                    record.words.append(((0b0101 << 60) | (link << 56) | word, ALL_ONES))
        if record.loose and record.hit_count + len(record.optional_words) > max_hits:
            raise ScenarioError(f"event at {tick}: a late hit meets MAX_HITS")
        record.truncated = matched - record.hit_count
        record.words.append((None, None))
        return record

    def fill_buffers(self, tick):
        moved = 0
        record = self.current
        while record is not None and moved < 3:
            if self.buffers[self.fill] >= BUFFER_WORDS:
                if self.buffers[self.fill ^ 1]:
                    return
                self.change_over(tick)
            if record.pending:
                index = record.pending.pop(0)
                record.moves[index] = tick
                if index == 0:
                    record.header_tick = tick
            else:
                self.finish_record(record, tick)
            record.moved_tick = tick
            self.buffers[self.fill] += 1
            self.output.append((record, self.fill))
            moved += 1
            if not record.pending and record.words[-1][0] is not None:
                self.current = None
                record = None
        if self.current is None and not self.queue and self.buffers[self.fill] and not self.buffers[self.fill ^ 1]:
            self.change_over(tick)

        # Note where the chip, whose drain buffer may be empty before the lanes have sent its words, could change
        # over with the builder idle
        if self.current is None and not self.queue and self.buffers[self.fill]:
            if 0 < self.buffers[self.fill ^ 1] <= OUTPUT_AHEAD + 2:
                self.early_fills.add(self.buffers[self.fill])

    def change_over(self, tick):
        """Swaps the buffers; the places of later words are lost if the chip may have swapped them elsewhere."""
        self.offset += max([abs(count - self.buffers[self.fill]) for count in self.early_fills] + [0])
        self.early_fills = set()
        self.fill ^= 1
        self.changeovers.append(tick)

    def finish_record(self, record, tick):
        previous = self.trailers[-1] if self.trailers else -1
        self.trailers.append(tick)
        errors = 0
        unknown = 0
        for link in range(LINKS):
            for error in self.error_ticks[link]:
                seen = error + SYNC_DELAY
                if previous < seen <= tick:
                    errors |= 1 << link
                if abs(seen - tick) <= MARGIN or abs(seen - previous) <= MARGIN:
                    unknown |= 1 << link
        for link, start, end in self.stim.error_windows:
            if start <= tick and previous <= end:
                unknown |= 1 << link
        if any(previous - MARGIN < start <= tick for start, _ in self.reset_ticks["bunch"]):
            unknown = 0xFFF
        for each in (record, record.alternative):
            if each is None:
                continue

            # Set the flags of links flushed since the header, judged only on enabled links
            enable = each.words[0][0] & 0xFFF
            flushed = record.flushed_during
            flags = errors | flushed
            hidden = unknown | (flushed & ~enable)
            hidden = hidden & ~(flushed & enable) if record.flush_certain else hidden | flushed
            if each.ended == "certain":
                flags |= enable
                hidden &= ~enable
            trailer = ((0b1110 << 60) | (each.event << 44) | (each.hit_count << 32) | (flags << 20)
                       | ((1 if each.truncated else 0) << 19))
            mask = ALL_ONES & ~(hidden << 20)
            if each.loose or each.optional_words:
                mask &= ~(0xFFF << 32)
            each.words[-1] = (trailer, mask)
            if each is record and record.flush_certain:
                self.flush_reports.append((tick, flushed & enable))
            if each is record and record.ended == "certain":
                self.flush_reports.append((tick, enable))
            if each is record and record.ended == "maybe":
                self.ended_reports.append((tick, enable))
        uncertain = record.optional or record.loose or bool(record.optional_words)
        record.finish_events = [(name, len(self.counter_events[name])) for name in ("event", "hit_word")]
        self.counter_events["event"].append((tick, 1, uncertain))
        self.counter_events["hit_word"].append((tick, record.hit_count, uncertain))

    def drain(self, tick, bist_level):
        control = self.setting(CONTROL, tick)
        enabled = control is None or (control >> 1) & 1
        if not enabled or bist_level or self.in_reset("bunch", tick, 0, SETTINGS_DELAY + LOCK_DELAY):
            self.credit = 0.0
            return
        self.credit = min(self.credit + 1.0 / LANE_TICKS_PER_WORD, 1.0)
        drain = self.fill ^ 1
        if self.credit >= 1.0 and self.output and self.output[0][1] == drain:
            record, _ = self.output.pop(0)
            self.buffers[drain] -= 1
            if record.first_out is None:
                record.first_out = tick
            self.credit -= 1.0
            self.output_ticks.append(tick)
            if not self.output or self.output[0][0] is not record:
                if record.words[-1][0] is not None:
                    record.out_tick = tick + 4

    # Register reads and SPI responses
    def answer_spi(self):
        """Responses in time order: a frame shifts out the response held when it starts, and is executed
        at its last rising edge."""
        stim = self.stim
        timeline = [(frame["ns"], 1, "start", frame) for frame in stim.spi]
        timeline += [(frame["last_edge"], 2, "end", frame) for frame in stim.spi]
        timeline += [(start, 0, "reset", None) for start, _ in self.reset_ns["core"]]
        registers = {address: value for address, (value, _) in SETTINGS.items()}
        response = (0x40000000, 0xFFFFFFFF, None)
        self.clears = [0]
        self.sticky_clear = {LINK_ERROR: [(0, 0xFFF)], LINK_OVERFLOW: [(0, 0xFFF)]}
        self.bist_started = None
        self.holding = (0, 0xFFFF)
        for ns, _, kind, frame in sorted(timeline, key=lambda entry: (entry[0], entry[1])):
            if kind == "reset":
                tick = tick_of_ns(ns)
                response = (0x40000000, 0xFFFFFFFF, None)
                self.holding = (0, 0xFFFF)
                for address in (CONTROL, MAX_HITS, CMD_PAYLOAD, CMD_ISSUE):
                    registers[address] = SETTINGS[address][0]
                self.clears.append(tick)
                for address in self.sticky_clear:
                    self.sticky_clear[address].append((tick, 0xFFF))
            elif kind == "start":
                frame["expect"] = response if frame["complete"] else (0, 0, None)
            elif frame["complete"] and frame["dropped"]:
                response = (0x40000000, 0xFFFFFFFF, None)
            elif frame["complete"]:
                response = self.execute(frame, registers)
        stim.final_response = response

    def execute(self, frame, registers):
        request = frame["request"]
        tick = frame["tick"]
        write = request >> 31
        address = (request >> 24) & 0x7F
        data = request & 0xFFFF
        value, mask, alternate = 0, 0xFFFF, None
        flags, flags_mask = 0x80000000, 0xF0000000
        if address in SETTINGS:
            if write:
                registers[address] = data & SETTINGS[address][1]
                alternate = data
                if address == CONTROL and data & 4:
                    self.clears.append(tick)
                if address == CONTROL and data & 8 and self.bist_at(tick) and self.bist_started is None:
                    self.bist_started = tick
                if address == CMD_ISSUE and data & 7 >= 3:
                    for line in (0, 1):
                        if (data >> (3 + line)) & 1:
                            self.commands[line].append({"tick": tick + 6, "opcode": data & 7, "relative": False,
                                                        "payload": registers[CMD_PAYLOAD]})
            value = registers[address]
            if address == CMD_ISSUE and not write:
                mask = 0x7FFF
        elif write and (address in READ_ONLY or address in COUNTERS or address - 1 in COUNTERS
                        or LINK_HIT_COUNT <= address < LINK_HIT_COUNT + LINKS):
            flags, flags_mask, mask = 0x10000000, 0x70000000, 0
        elif address == 0x00:
            value = CHIP_ID
        elif address == RECEIVE_LATENCY_REGISTER:
            value = RECEIVE_LATENCY
        elif address == STATUS:
            value, mask = self.status(tick, registers)
        elif address == LINK_ALIGNED:
            value, mask = self.aligned(tick)
        elif address in (LINK_ERROR, LINK_OVERFLOW):
            value, mask = self.sticky(address, tick)
            if write:
                self.sticky_clear[address].append((tick, data & 0xFFF))
                mask = 0
        elif address == BIST_FAIL:
            done = self.bist_started is not None and tick > self.bist_started + 2100
            value, mask = 0, 0x3FFF if done else 0
        elif address in COUNTERS:
            value, mask = self.counter(COUNTERS[address], tick)
            self.holding = (value >> 16, 0xFFFF if mask else 0)
            value &= 0xFFFF
        elif address - 1 in COUNTERS:
            value, mask = self.holding
        elif address in (TRIGGER_CORRECTED_COUNT, TRIGGER_ERROR_COUNT):
            ticks = self.corrected if address == TRIGGER_CORRECTED_COUNT else self.uncorrectable
            seen = [t + SYNC_DELAY for t in ticks if t + SYNC_DELAY > self.clears[-1]]
            value = len([t for t in seen if t <= tick]) & 0xFFFF
            mask = 0 if near(seen, tick) or near(seen, self.clears[-1]) else 0xFFFF
        elif LINK_HIT_COUNT <= address < LINK_HIT_COUNT + LINKS:
            value, mask = self.counter(f"link{address - LINK_HIT_COUNT}", tick)
            value &= 0xFFFF
        else:
            flags, flags_mask, mask = 0x20000000, 0x60000000, 0
        word = flags | (address << 16) | value
        word_mask = flags_mask | 0x0FFF0000 | (mask & 0xFFFF)
        if alternate is not None and alternate != value:
            alternate = flags | (address << 16) | alternate
        else:
            alternate = None
        return word, word_mask, alternate

    def status(self, tick, registers):
        value = 0
        mask = 0xFFFF
        latency = registers[TRIGGER_LATENCY]
        bound = registers[FE_LATENCY_BOUND]
        if latency < bound + RECEIVE_LATENCY + 2 or bound + RECEIVE_LATENCY > 250:
            value |= 1
        if self.locked(tick):
            value |= 2
        elif any(start - 2 <= tick < end - 5 * LOCK_DELAY // 6 for start, end in self.lock_windows[1:]):
            pass
        else:
            mask &= ~2
        samples = [self.samples.get(t, (0, False)) for t in range(tick - MARGIN, tick + MARGIN)]
        size, busy = self.samples.get(tick, (0, False))
        if len({entry[0] for entry in samples}) > 1:
            mask &= ~0xC
        value |= (4 if size == 0 else 0) | (8 if size >= QUEUE_DEPTH else 0)
        if len({entry[1] for entry in samples}) > 1:
            mask &= ~0x10
        value |= 0x10 if busy else 0
        if near(self.output_ticks, tick, 80) or self.in_reset("bunch", tick, 0, SETTINGS_DELAY + LOCK_DELAY + 40):
            mask &= ~0x20
        if self.bist_started is not None:
            fall = [start for start, level in self.bist_levels if not level and start > self.bist_started]
            if fall and tick >= fall[0] - 2:
                mask &= ~0x1C0
            elif tick < self.bist_started + 1400:
                value |= 0x100
            elif tick > self.bist_started + 2100:
                value |= 0x40
            else:
                mask &= ~0x1C0
        if self.in_reset("core", tick, 0, 80) or self.in_reset("bunch", tick, 0, SETTINGS_DELAY + 80):
            mask &= ~0x200
        else:
            value |= 0x200
        return value, mask

    def aligned(self, tick):
        value = 0
        mask = 0xFFF
        enable = self.setting(LINK_ENABLE, tick)
        changes = [start for start, _, _ in self.history[LINK_ENABLE][1:]]
        for link in range(LINKS):
            bit = 1 << link
            if enable is None or any(start <= tick < start + SETTINGS_DELAY + LOCK_DELAY for start in changes):
                mask &= ~bit
            elif any(start <= tick < end for start, end in self.stim.down[link]):
                pass
            elif tick < self.aligned_from[link] + 20 or any(
                    start - 4 <= tick < end + 20 for start, end in self.stim.unaligned[link]):
                mask &= ~bit
            elif (enable >> link) & 1:
                value |= bit
        return value, mask

    def sticky(self, address, tick):
        ticks = self.error_ticks if address == LINK_ERROR else self.overflow_ticks
        value = 0
        mask = 0xFFF
        for link in range(LINKS):
            bit = 1 << link
            clears = [when for when, bits in self.sticky_clear[address] if bits & bit and when <= tick]
            cleared = clears[-1] if clears else 0
            seen = [t + SYNC_DELAY for t in ticks[link]]
            if any(cleared + MARGIN < t <= tick - MARGIN for t in seen):
                value |= bit
            elif near(seen, tick) or near(seen, cleared):
                mask &= ~bit
            if any(cleared - MARGIN < start <= tick for start, _ in self.reset_ticks["bunch"]):
                mask &= ~bit

            if address == LINK_ERROR and any(cleared - MARGIN < when <= tick + MARGIN and links & bit
                                             for when, links in self.ended_reports):
                mask &= ~bit

            # Take a trailer's flushed-link flag as set, whatever else is uncertain
            if address == LINK_ERROR and any(cleared + MARGIN < when <= tick - MARGIN and links & bit
                                             for when, links in self.flush_reports):
                value |= bit
                mask |= bit
        return value, mask

    def counter(self, name, tick):
        if name == "eligible":
            return 0, 0
        cleared = self.clears[-1]
        total = 0
        exact = True
        for when, amount, uncertain in self.counter_events[name]:
            if when < cleared - MARGIN:
                continue
            if near([when], cleared) or near([when], tick, 16) or (uncertain and amount and when <= tick + 16):
                exact = False
            if cleared <= when <= tick:
                total += amount
        if name.startswith("link") or name == "expired":
            links = range(LINKS) if name == "expired" else [int(name[4:])]
            for link in links:
                for hit in self.hits[link]:
                    if hit.stored is not False and hit.done <= tick + 16 and (hit.read is None or hit.read > tick - 16):
                        exact = False
        return total & 0xFFFFFFFF, 0xFFFF if exact else 0


def hex_word(value, digits):
    return format(value & ((1 << (4 * digits)) - 1), f"0{digits}x")


def write_file(path, text):
    """Writes a vector file only when its content changes, so that a bench reading it meanwhile sees it whole."""
    if not path.exists() or path.read_text() != text:
        path.write_text(text)


def write_run(stim, chip, folder, command):
    folder.mkdir(parents=True, exist_ok=True)
    header = f"// Generated by {command}\n"

    # Link characters
    lines = []
    kinds = {"hit": 0, "raw": 1, "data": 2, "slip": 3, "kbad": 4, "kword": 5}
    for link in range(LINKS):
        hits = iter(chip.hits[link])
        for start, kind, value, _ in stim.link_items[link]:
            if kind == "hit":
                value = next(hits).word
            lines.append(hex_word(kinds[kind], 1) + hex_word(link, 1) + hex_word(start, 8) + hex_word(value, 8))
    lines.append("f" * 18)
    write_file(folder / "links.hex", header + "\n".join(lines) + "\n")

    # Trigger frames other than IDLE, by the tick of their last bit
    lines = [hex_word(code, 2) + hex_word(tick, 8) for tick, code in sorted(stim.frames.items())
             if code != stim.codes[0]]
    lines.append("ff" + "f" * 8)
    write_file(folder / "triggers.hex", header + "\n".join(lines) + "\n")

    # Expected record words: flags, mask, value
    # Flags of a header: 1 start, 2 optional, 4 dropped count from the event numbers, 8 hits in any order, 32 this
    # record or the next one must arrive, 64 at least one of its hits must be missing. Flag 16 marks a hit word
    # that may be missing. Flag 2 on a trailer marks an event that may have been ended at the third BCR: its error
    # flags may instead be set on every enabled link, and must be when a hit word is missing.
    lines = []
    for record in chip.records:
        for index, (value, mask) in enumerate(record.words):
            flags = 0
            if index == 0:
                flags = (1 | (2 if record.optional else 0) | (4 if record.derive_dropped else 0)
                         | (8 if record.loose else 0) | (32 if record.pair_first else 0)
                         | (64 if record.short else 0))
            elif index in record.optional_words:
                flags = 16
            elif index == len(record.words) - 1 and record.ended == "maybe":
                flags = 2
            lines.append(hex_word(flags, 2) + hex_word(mask, 16) + hex_word(value, 16))
    lines.append("80" + "0" * 32)
    write_file(folder / "records.hex", header + "\n".join(lines) + "\n")

    # Expected command frames: flags, line, opcode, payload, reference tick
    lines = []
    for line in (0, 1):
        frames = sorted(chip.commands[line], key=lambda entry: entry["tick"])
        for index, frame in enumerate(frames):
            flags = 1 if frame["relative"] else 0
            following = frames[index + 1] if index + 1 < len(frames) else None
            if following and following["tick"] - frame["tick"] < 40 and following["relative"] != frame["relative"]:
                flags |= 2
            lines.append(hex_word(flags, 2) + hex_word(line, 1) + hex_word(frame["opcode"], 1)
                         + hex_word(frame["payload"], 4) + hex_word(frame["tick"], 8))
    lines.append("80" + "0" * 14)
    write_file(folder / "commands.hex", header + "\n".join(lines) + "\n")

    # Timed actions: kind, time in ns, five arguments
    actions = []
    capture = 0
    for frame in stim.spi:
        expect, mask, alternate = frame["expect"]
        options = (frame["edges"] & 0x3F) | (capture << 8)
        if frame["complete"]:
            capture = frame["capture"]
        options |= (1 if alternate is not None else 0) << 12 | (1 if frame["exact"] else 0) << 13
        actions.append((frame["ns"], 1, frame["request"], expect, mask, options, alternate or 0))
    for domain, ns, width in stim.resets:
        actions.append((ns, 2 if domain == "core" else 3, width, 0, 0, 0, 0))
    for ns, level in stim.bist:
        actions.append((ns, 4, level, 0, 0, 0, 0))
    kinds = {"sync": 5, "quiet": 6, "figure": 7, "throughput": 8}
    for ns, kind, value in stim.marks:
        if kind == "sync":
            value = sum(len(record.words) for record in chip.records if record.trigger["tick"] < tick_of_ns(ns))
        actions.append((ns, kinds[kind], value, 0, 0, 0, 0))
    expect, mask, alternate = stim.final_response
    end_ns = max(TICK_NS * stim.end_tick, stim.spi_free_ns)
    options = 32 | (capture << 8) | (1 if alternate is not None else 0) << 12
    actions.append((end_ns, 1, 0, expect, mask, options, alternate or 0))
    actions.append((end_ns + SPI_FRAME_NS, 9, 0, 0, 0, 0, 0))
    actions.sort(key=lambda action: action[0])
    lines = [hex_word(kind, 2) + hex_word(ns, 10) + "".join(hex_word(value, 8) for value in values)
             for ns, kind, *values in actions]
    lines.append("ff" + "0" * 50)
    write_file(folder / "actions.hex", header + "\n".join(lines) + "\n")

    # Bench settings: watchdog in us, trigger phase, link phases and offsets, IDLE code
    values = [(end_ns + SPI_FRAME_NS) // 1000 + 500, TRIGGER_PHASE]
    values += [LINK_PHASE[link] | (LINK_OFFSET[link] << 4) for link in range(LINKS)]
    values.append(stim.codes[0])
    write_file(folder / "config.hex", header + "\n".join(hex_word(value, 8) for value in values) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Generate the bench vectors of every run.")
    parser.add_argument("--generate", metavar="FOLDER", required=True, help="folder for the run folders")
    parser.add_argument("--run", action="append", help="only this run (repeatable)")
    arguments = parser.parse_args()
    sys.path.insert(0, str(pathlib.Path(__file__).parent))
    import roc_model
    import roc_runs
    command = "python3 model/roc_model.py --generate " + arguments.generate
    for name, build in roc_runs.RUNS.items():
        if arguments.run and name not in arguments.run:
            continue
        print(f"run {name}: building the stimulus", flush=True)
        stim = build()
        chip = roc_model.Chip(stim)
        chip.run()

        # Read the counters once the last record is out
        last = max([record.out_tick for record in chip.records if record.out_tick is not None] + [0])
        ns = max(stim.spi_free_ns, TICK_NS * (last + 100), TICK_NS * max(mark[0] // TICK_NS for mark in
                                                                           stim.marks + [(0,)]))
        stim.mark(ns, "sync")
        stim.finish(stim, ns + 100)
        stim.end_tick = tick_of_ns(stim.spi_free_ns) + 40
        chip = roc_model.Chip(stim)
        chip.run()
        write_run(stim, chip, pathlib.Path(arguments.generate) / name, command)
        required = [record for record in chip.records if not record.optional]
        words = sum(len(record.words) for record in chip.records)
        hits = sum(record.hit_count for record in required)
        print(f"run {name}: {len(chip.records)} records ({len(required)} required, {words} words, "
              f"{hits} hits in required records), {len(stim.spi)} SPI frames, "
              f"{stim.end_tick * TICK_NS / 1000:.0f} us", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
