# Stimulus of the bench runs

import roc_8b10b
from roc_model import (BCR, CONTROL, ECR, FE_LATENCY_BOUND, IDLE, LINK_ALIGNED, LINK_ENABLE, LINK_ERROR,
                       LINK_HIT_COUNT, LINK_OVERFLOW, LINKS, MAX_HITS, CMD_ISSUE, CMD_PAYLOAD, STATUS, TICK_NS,
                       TRIG, TRIGGER_CORRECTED_COUNT, TRIGGER_ERROR_COUNT, TRIGGER_LATENCY, BIST_FAIL,
                       RECEIVE_LATENCY, SETTINGS_DELAY, LOCK_DELAY, FLUSH_DELAY, LINK_PHASE, ScenarioError, Stimulus, Chip,
                       frame_tick, tick_edge_ns, tick_of_ns)

BCR_TICK = 200
FULL_COUNTERS = (0x10, 0x12, 0x14, 0x16, 0x1A, 0x1C)
EXPIRED_HIT_COUNT = 0x1A


def startup(stim, writes=(), explicit=True):
    """Reads the identifier, writes the run's settings, checks lock, and sends BCR then ECR."""
    settings = {CONTROL: 0x0003, LINK_ENABLE: 0x0FFF, TRIGGER_LATENCY: 200, FE_LATENCY_BOUND: 150, MAX_HITS: 1023}
    settings.update(dict(writes))
    stim.read(400, 0x00)
    for address, value in (settings.items() if explicit else writes):
        stim.write(0, address, value)
    stim.read(0, STATUS)
    stim.read(0, LINK_ALIGNED)
    _, _, bcr_code, ecr_code = stim.codes
    bcr = stim.frame(stim.next_frame(BCR_TICK), bcr_code)
    stim.frame(bcr + 5, ecr_code)
    return tick_of_ns(stim.spi_free_ns) + SETTINGS_DELAY + 20


def read_counters(stim, ns, addresses=FULL_COUNTERS, links=()):
    for address in addresses:
        stim.read(ns, address)
        stim.read(0, address + 1)
    for link in links:
        stim.read(0, LINK_HIT_COUNT + link)


def saturate(stim, link, start, end, bound, first_crossing, clusters=(), spread=60):
    """Back-to-back hit words; every word within the bound of a cluster crossing carries that crossing."""
    rng = stim.rng
    placed = []
    last = first_crossing
    start = stim.slot(link, start)
    while start + 20 <= end:
        owners = [crossing for crossing in clusters if crossing <= start <= crossing + bound]
        if owners:
            crossing = owners[0]
        else:
            crossing = max(last, first_crossing, start - rng.randrange(min(bound, spread) + 1))
            while crossing in clusters:
                crossing += 1
        stim.hit(link, start, crossing)
        placed.append((start, crossing))
        last = crossing
        start += 20
    return placed


def sparse(stim, link, start, end, bound, gap, first_crossing, quiet=()):
    """Hit words at random character slots, about one every gap crossings, none inside a quiet window."""
    rng = stim.rng
    placed = []
    last = first_crossing
    start = stim.slot(link, start + rng.randrange(gap))
    while start + 20 <= end:
        if not any(low - 25 <= start <= high for low, high in quiet):
            crossing = max(last, first_crossing, start - rng.randrange(bound + 1))
            stim.hit(link, start, crossing)
            placed.append((start, crossing))
            last = crossing
        start = stim.slot(link, start + 20 + rng.randrange(2 * gap))
    return placed


def trigger_stream(stim, start, end, period, latency, hits, aimed=0.5, avoid=(), avoid_crossings=()):
    """TRIG frames about every period crossings, some of them on the crossing of a hit."""
    rng = stim.rng
    targets = sorted({crossing + latency for _, crossing in hits if frame_tick(crossing + latency)})
    placed = []
    tick = start
    while tick < end:
        window = [target for target in targets if tick <= target < tick + period and target not in stim.frames]
        if window and rng.random() < aimed:
            frame = rng.choice(window)
        else:
            frame = stim.next_frame(tick + rng.randrange(period))
        blocked = any(low <= frame <= high for low, high in avoid)
        blocked = blocked or any(low <= frame - latency <= high for low, high in avoid_crossings)
        if frame < end and frame not in stim.frames and not blocked:
            stim.frame(frame, TRIG)
            placed.append(frame)
        tick += period
    return placed


def clear_crossing(stim, crossing, low, high):
    """Whether every hit of a crossing reaches its FIFO well before a reset or well after its flush."""
    for link in range(LINKS):
        for start, kind, _, hit_crossing in stim.link_items[link]:
            done = start + 21
            if kind == "hit" and hit_crossing == crossing and low - 4 <= done <= high + FLUSH_DELAY + 4:
                return False
    return True


def flushed_triggers(stim, low, high, latency, count):
    """TRIG frames soon after a reset, for crossings that precede the end of the flush."""
    placed = []
    tick = stim.next_frame(high + FLUSH_DELAY + 30)
    while len(placed) < count and tick - latency < high:
        if clear_crossing(stim, tick - latency, low, high) and tick not in stim.frames:
            stim.frame(tick, TRIG)
            placed.append(tick)
        tick = stim.next_frame(tick + 25)
    return placed


def aim(tick, latency):
    """First crossing at or after tick whose trigger frame can end on the frame grid."""
    while not frame_tick(tick + latency):
        tick += 1
    return tick


def frame_sweep(stim, tick, latency):
    """Every code word with each bit flipped, and every frame two bits off all code words, each after an IDLE.

    Forwarded commands are spaced by more than a command-line frame, and BCRs by more than L + 8.
    """
    idle, trig, bcr, ecr = stim.codes
    apart = [code for code in range(32) if min(bin(code ^ word).count("1") for word in stim.codes) >= 2]
    frames = [(trig ^ (1 << position), 10) for position in range(5)]
    frames += [(idle ^ (1 << position), 10) for position in range(5)]
    frames += [(code, 10) for code in apart]
    frames += [(ecr ^ (1 << position), 20) for position in range(5)]
    frames += [(bcr ^ (1 << position), latency + 20) for position in range(5)]
    tick = stim.next_frame(tick)
    for code, spacing in frames:
        stim.frame(tick, idle)
        stim.frame(tick + 5, code)
        tick += spacing
    stim.mark(TICK_NS * (tick + 40), "sync")
    return tick


def held_through_flush(stim, start, latency, bound):
    """Two triggers held in the queue through BCRs and the flush at the fall of bist_mode.

    The first waits through three BCRs and is discarded at the third, so the second header's dropped count is 1.
    The second is for a crossing after the first BCR, two BCR counts before the flush, so its record carries every
    link's flushed flag.
    """
    stim.write(TICK_NS * start, CONTROL, 0x0002)
    crossing = aim(tick_of_ns(stim.spi_free_ns) + 40, latency)
    cluster(stim, (1, 6), crossing, 1, bound)
    tick = stim.frame(crossing + latency, TRIG)
    tick = stim.frame(stim.next_frame(tick + latency + 20), BCR)
    crossing = aim(tick + 30, latency)
    cluster(stim, (2, 7), crossing, 1, bound)
    tick = stim.frame(crossing + latency, TRIG)
    for _ in range(2):
        tick = stim.frame(stim.next_frame(tick + latency + 20), BCR)
    stim.bist_mode(TICK_NS * (tick + 40), 1)
    stim.bist_mode(TICK_NS * (tick + 80), 0)
    stim.write(TICK_NS * (tick + 140), CONTROL, 0x0003)
    crossing = aim(tick_of_ns(stim.spi_free_ns) + 100, latency)
    cluster(stim, (1, 6), crossing, 1, bound)
    stim.frame(crossing + latency, TRIG)
    return crossing + latency


def run_workload():
    stim = Stimulus("workload", 11)
    latency, bound = 240, 200
    traffic = startup(stim, [(TRIGGER_LATENCY, latency), (FE_LATENCY_BOUND, bound)])
    first = traffic + 60
    steady = first + latency + 200
    full_end = steady + 2000
    rng = stim.rng
    shapes = [tuple(range(LINKS))] * 5 + [(0, 1, 2, 3), (4, 5, 6, 7, 8, 9, 10, 11), (0, 5, 11), (11,),
                                          (1, 3, 5, 7, 9, 11)]
    clusters = []
    crossing = aim(full_end + 100 - latency, latency)
    hits = 0
    while hits < 5200:
        links = rng.choice(shapes)
        clusters.append((crossing, links))
        words = 2 + 11 * len(links)
        hits += 10 * len(links)
        crossing = aim(crossing + max(bound + 25, int(words * 10 * 1.1) + 40), latency)
    traffic_end = clusters[-1][0] + bound + 80
    placed = []
    for link in range(LINKS):
        mine = [crossing for crossing, links in clusters if link in links]
        placed += saturate(stim, link, first, traffic_end, bound, first, mine)
    background = [(start, crossing) for start, crossing in placed if crossing < full_end]
    trigger_stream(stim, first + latency + 40, full_end, 40, latency, background, aimed=0.3)
    for crossing, _ in clusters:
        stim.frame(crossing + latency, TRIG)
    stim.mark(TICK_NS * steady, "figure", 0)
    stim.mark(TICK_NS * full_end, "figure", 1)
    stim.end_tick = traffic_end + latency + 16000

    def finish(stim, ns):
        stim.read(ns, 0x16, capture=1)
        stim.read(0, 0x17, capture=2)
        stim.read(0, 0x18, capture=3)
        stim.read(0, 0x19, capture=4)
        read_counters(stim, 0, (0x10, 0x12, 0x14, 0x1C), links=(0, 7, 11))
        stim.read(0, STATUS)
        stim.mark(stim.spi_free_ns, "throughput")
    stim.finish = finish
    return stim


def run_partial():
    stim = Stimulus("partial", 12)
    latency, bound = 200, 150
    traffic = startup(stim)
    loaded = (1, 6, 10)
    steady = traffic + latency + 300
    window_end = steady + 4000
    placed = []
    for link in loaded:
        placed += saturate(stim, link, traffic, window_end + 200, bound, traffic)
    trigger_stream(stim, traffic + latency + 40, window_end, 400, latency, placed, aimed=0.5)
    stim.mark(TICK_NS * steady, "figure", 2)
    stim.mark(TICK_NS * window_end, "figure", 3)
    stim.end_tick = window_end + 3000

    def finish(stim, ns):
        read_counters(stim, ns, links=loaded + (0,))
        stim.read(0, STATUS)
    stim.finish = finish
    return stim


def run_idle():
    stim = Stimulus("idle", 13)
    traffic = startup(stim)
    window_end = traffic + 2000
    stim.mark(TICK_NS * traffic, "figure", 4)
    stim.mark(TICK_NS * window_end, "figure", 5)
    stim.mark(TICK_NS * window_end + 10, "quiet", 1500 * TICK_NS)
    stim.end_tick = window_end + 100

    def finish(stim, ns):
        stim.read(ns, STATUS)
        stim.read(0, LINK_ALIGNED)
        read_counters(stim, 0, (0x10, 0x14, 0x16, 0x1A), links=(0, 11))
        stim.read(0, LINK_ERROR)
    stim.finish = finish
    return stim


def run_reset_core():
    stim = Stimulus("reset_core", 14)
    latency, bound = 210, 160
    settings = [(TRIGGER_LATENCY, latency), (FE_LATENCY_BOUND, bound), (LINK_ENABLE, 0xEFF), (MAX_HITS, 500)]
    traffic = startup(stim, settings)
    end = traffic + 9000
    placed = []
    for link in range(LINKS):
        if link in (0, 2, 4, 6, 9, 11):
            placed += saturate(stim, link, traffic, end, bound, traffic)
        else:
            placed += sparse(stim, link, traffic, end, bound, 80, traffic)

    # Long pulse: frame A ends inside it, frame B is the first that may be executed after it
    frame_a = TICK_NS * (traffic + 2500)
    first_reset = (frame_a + 3000, 3650)
    # Short pulse, shorter than a bunch period
    second_reset = (TICK_NS * (traffic + 6000) + 3, 15)
    avoid = []
    avoid_crossings = []
    for ns, width in (first_reset, second_reset):
        low, high = tick_of_ns(ns), tick_of_ns(ns + width)
        avoid.append((low - 8, high + 40))
        avoid_crossings.append((low - bound - 40, high + 40))
    trigger_stream(stim, traffic + latency + 40, end - 200, 40, latency, placed, aimed=0.5, avoid=avoid,
                   avoid_crossings=avoid_crossings)
    for ns, width in (first_reset, second_reset):
        flushed_triggers(stim, tick_of_ns(ns), tick_of_ns(ns + width), latency, 3)

    stim.read(frame_a - 2 * 3600, TRIGGER_LATENCY)
    stim.write(frame_a - 3600, CMD_PAYLOAD, 0x123)
    stim.write(frame_a, MAX_HITS, 0x0077)
    stim.core_reset(*first_reset)
    stim.write(first_reset[0] + first_reset[1] + 100 - 3150, MAX_HITS, 500, exact=True)
    stim.read(0, MAX_HITS)
    stim.read(0, TRIGGER_LATENCY)
    stim.read(0, FE_LATENCY_BOUND)
    stim.read(0, LINK_ENABLE)
    stim.read(0, CMD_PAYLOAD)
    stim.read(0, STATUS)
    stim.core_reset(*second_reset)
    stim.write(second_reset[0] + second_reset[1] + 100 - 3150, MAX_HITS, 500, exact=True)
    stim.read(0, TRIGGER_LATENCY)
    stim.read(0, LINK_ENABLE)
    stim.read(0, STATUS)
    stim.end_tick = end + latency + 3000

    def finish(stim, ns):
        read_counters(stim, ns)
        stim.read(0, STATUS)
        stim.read(0, LINK_ERROR)
        stim.read(0, LINK_ALIGNED)
    stim.finish = finish
    return stim


def run_reset_bunch():
    stim = Stimulus("reset_bunch", 15)
    latency, bound = 210, 160
    settings = [(TRIGGER_LATENCY, latency), (FE_LATENCY_BOUND, bound), (LINK_ENABLE, 0xEFF)]
    traffic = startup(stim, settings)
    rng = stim.rng
    first_reset = (TICK_NS * (traffic + 2500) + 7, 1000)
    second_reset = (TICK_NS * (traffic + 6500) + 3, 15)
    placed = []
    epochs = []
    segments = []
    start = traffic
    for ns, width in (first_reset, second_reset):
        low, high = tick_of_ns(ns), tick_of_ns(ns + width)
        bcr_again = stim.next_frame(high + SETTINGS_DELAY + LOCK_DELAY + 30)
        segments.append((start, low - 2))
        epochs.append((low, high, bcr_again))
        start = bcr_again + 60
    segments.append((start, start + 3000))
    for index, (low, high) in enumerate(segments):
        first = low if index == 0 else epochs[index - 1][2] + 1
        for link in range(LINKS):
            if link in (0, 2, 4, 6, 9, 11):
                placed += saturate(stim, link, low, high, bound, first)
            else:
                placed += sparse(stim, link, low, high, bound, 80, first)
    avoid = [(low - 8, bcr_again + 10) for low, high, bcr_again in epochs]
    avoid_crossings = [(low - bound - 40, bcr_again + 10) for low, high, bcr_again in epochs]
    trigger_stream(stim, traffic + latency + 40, segments[-1][1] - 100, 40, latency, placed, aimed=0.5, avoid=avoid,
                   avoid_crossings=avoid_crossings)
    for low, high, bcr_again in epochs:
        stim.frame(bcr_again, BCR)
        stim.frame(bcr_again + 5, TRIG)
    for ns, width in (first_reset, second_reset):
        stim.bunch_reset(ns, width)
        stim.read(ns + width + 150, TRIGGER_LATENCY)
        stim.read(0, STATUS)
        stim.read(ns + width + 8000, STATUS)
        stim.read(0, LINK_ALIGNED)
        stim.read(0, TRIGGER_LATENCY)
        stim.read(0, FE_LATENCY_BOUND)
        stim.read(0, LINK_ENABLE)
        stim.write(0, LINK_ERROR, 0xFFF)
        stim.write(0, CONTROL, 0x0007)
    stim.end_tick = segments[-1][1] + latency + 3000

    def finish(stim, ns):
        read_counters(stim, ns)
        stim.read(0, STATUS)
        stim.read(0, LINK_ERROR)
    stim.finish = finish
    return stim


def run_reset_spi():
    stim = Stimulus("reset_spi", 16)
    latency, bound = 200, 150
    traffic = startup(stim)
    placed = []
    for link in (0, 3, 8):
        placed += sparse(stim, link, traffic, traffic + 2500, bound, 60, traffic)
    trigger_stream(stim, traffic + latency + 40, traffic + 2600, 60, latency, placed, aimed=0.7)
    ns = TICK_NS * traffic
    stim.read(ns, MAX_HITS)
    stim.write(0, MAX_HITS, 0x0123, edges=13)
    stim.read(0, MAX_HITS)
    stim.write(0, CMD_PAYLOAD, 0x0456, edges=31)
    stim.read(0, CMD_PAYLOAD)
    stim.write(0, CMD_PAYLOAD, 0x0789, edges=0)
    stim.read(0, CMD_PAYLOAD)
    stim.write(0, MAX_HITS, 0x0321)
    stim.read(0, MAX_HITS, edges=20)
    stim.read(0, MAX_HITS)
    stim.write(0, MAX_HITS, 1023)
    stim.end_tick = traffic + 2600 + latency + 2000

    def finish(stim, ns):
        read_counters(stim, ns, (0x10, 0x14, 0x16))
    stim.finish = finish
    return stim


def run_overflow():
    stim = Stimulus("overflow", 17)
    latency, bound = 200, 150
    traffic = startup(stim, [(MAX_HITS, 20)])
    rng = stim.rng
    placed = []
    for link in range(LINKS):
        placed += sparse(stim, link, traffic, traffic + 9000, bound, 200, traffic)
    aimed = sorted({crossing for _, crossing in placed if frame_tick(crossing + latency)})
    tick = traffic + latency + 100

    def burst(tick, count, spacing):
        frames = []
        for _ in range(count):
            options = [crossing + latency for crossing in aimed if tick <= crossing + latency < tick + spacing]
            frame = stim.next_frame(options[0] if options and options[0] not in stim.frames else tick)
            stim.frame(frame, TRIG)
            frames.append(frame)
            tick = frame + spacing
        return frames

    # Seventeen triggers with the builder stopped: the last is dropped
    stim.write(TICK_NS * tick, CONTROL, 0x0002)
    tick = tick_of_ns(stim.spi_free_ns) + 20
    frames = burst(tick, 17, 20)
    stim.read(TICK_NS * (frames[-1] + 10), STATUS)
    stim.write(0, CONTROL, 0x0003)
    tick = tick_of_ns(stim.spi_free_ns) + 60
    frames = burst(tick, 2, 30)

    # Twenty dropped triggers saturate the count at 15
    stim.write(TICK_NS * (frames[-1] + 40), CONTROL, 0x0002)
    tick = tick_of_ns(stim.spi_free_ns) + 20
    frames = burst(tick, 36, 10)
    stim.write(TICK_NS * (frames[-1] + 10), CONTROL, 0x0003)
    tick = tick_of_ns(stim.spi_free_ns) + 60
    frames = burst(tick, 2, 30)

    # A pop of the full queue meets a stream of triggers
    stim.write(TICK_NS * (frames[-1] + 40), CONTROL, 0x0002)
    tick = tick_of_ns(stim.spi_free_ns) + 20
    frames = burst(tick, 16, 10)
    enable = stim.write(TICK_NS * (frames[-1] + 20), CONTROL, 0x0003)
    execute = tick_of_ns(enable + 3150 + 60)
    tick = stim.next_frame(execute - 20)
    for _ in range(9):
        stim.frame(tick, TRIG)
        stim.uncertain_triggers.add(tick)
        tick = stim.next_frame(tick + 5)

    # Truncation at MAX_HITS
    crossing = aim(tick + 300, latency)
    for link in (0, 1, 2, 3):
        start = stim.slot(link, crossing)
        while start <= crossing + bound:
            stim.hit(link, start, crossing)
            start += 20
    stim.frame(crossing + latency, TRIG)
    tick = crossing + latency + 200
    burst(tick, 3, 40)
    stim.end_tick = tick + latency + 3000

    def finish(stim, ns):
        read_counters(stim, ns, (0x10, 0x14, 0x16, 0x1C))
        stim.read(0, STATUS)
    stim.finish = finish
    return stim


def run_backpressure():
    stim = Stimulus("backpressure", 18)
    latency, bound = 240, 200
    traffic = startup(stim, [(TRIGGER_LATENCY, latency), (FE_LATENCY_BOUND, bound), (CONTROL, 0x0001)])
    rng = stim.rng

    # Large events fill both buffers with the output stopped
    clusters = []
    crossing = aim(traffic + 20, latency)
    for _ in range(9):
        clusters.append(crossing)
        crossing = aim(crossing + bound + 30, latency)
    for link in range(LINKS):
        if link == 7:
            continue
        for cluster in clusters:
            start = stim.slot(link, cluster)
            while start <= cluster + bound:
                stim.hit(link, start, cluster)
                start += 20
    for cluster in clusters:
        stim.frame(cluster + latency, TRIG)

    # Sixteen more triggers fill the queue: gaps of exactly 256 and over 128, and a hit after a long quiet
    base = aim(clusters[-1] + bound + 400, latency)
    queued = []
    targets = [base + 150 * index for index in range(16)]
    targets = [aim(target, latency) for target in targets]
    hits = [(3, targets[2]), (3, targets[2] + 256), (2, targets[4] - 256), (2, targets[4]), (5, targets[5]),
            (5, targets[5] + 129), (5, targets[7]), (5, targets[9]), (9, targets[8]), (9, targets[8] + 512),
            (7, targets[10]), (0, targets[1]), (11, targets[12]), (11, targets[15]), (4, targets[14]),
            (6, targets[0])]
    for link, crossing in sorted(hits, key=lambda entry: entry[1]):
        stim.hit(link, stim.slot(link, crossing + rng.randrange(40)), crossing)
    for index, crossing in enumerate(targets):
        stim.frame(crossing + latency, TRIG)
        queued.append(crossing + latency)
    stim.uncertain_triggers.add(queued[-1])
    for link in (1, 8, 10):
        sparse(stim, link, base, targets[-1] + 200, bound, 150, base)
    full = targets[-1] + latency + 40
    stim.read(TICK_NS * full, STATUS)
    stim.write(TICK_NS * (full + 800), CONTROL, 0x0003)
    stim.end_tick = full + 800 + 15000

    def finish(stim, ns):
        read_counters(stim, ns, (0x10, 0x12, 0x14, 0x16, 0x1C), links=(2, 3, 5, 7, 9))
        stim.read(0, STATUS)
    stim.finish = finish
    return stim


STRAY_LEAD = 0b1100011001
STRAY_TAIL = 0b1111010101


def receiver_checks(stim, start, latency):
    """Error and alignment cases on every link in a quiet window; returns the first tick after it."""
    invalid = roc_8b10b.invalid_code()

    # K28.1 at each disparity as the last character of a word: the only error until the next trailer
    for negative in (0, 1):
        for link in range(LINKS):
            tick = stim.slot(link, start)
            stim.add(link, tick, "kword", negative)
            stim.link_errors.append((link, tick + 20))
        stim.frame(stim.next_frame(start + 60), TRIG)
        start += 100

    # K28.5 seven bits after a valid character (D3.1 ends in its first three bits), off every boundary
    stray = start
    for link in range(LINKS):
        tick = stim.slot(link, stray)
        stim.add(link, tick, "raw", STRAY_LEAD)
        stim.add(link, tick + 5, "raw", STRAY_TAIL)
        stim.link_errors.append((link, tick + 9))
        stim.unaligned[link].append((tick, tick + 45))
    stim.frame(stim.next_frame(stray + 60), TRIG)

    # Four errors over 74 characters of traffic keep the alignment, so the word after the fourth arrives
    spread = start + 200
    checked = []
    for link in range(LINKS):
        tick = stim.slot(link, spread)
        for words in (4, 4, 9, 0):
            stim.add(link, tick, "raw", invalid)
            stim.link_errors.append((link, tick + 5))
            tick += 10
            for _ in range(words):
                stim.hit(link, tick, tick - 100)
                tick += 20
        checked.append((link, tick))
    crossing = aim(min(tick for _, tick in checked) - 20, latency)
    for link, tick in checked:
        stim.hit(link, tick, crossing)
    stim.frame(crossing + latency, TRIG)

    # Four errors within 64 characters drop the alignment, and data without a comma keeps it down
    lost = max(tick for _, tick in checked) + 40
    for link in range(LINKS):
        tick = stim.slot(link, lost)
        stim.unaligned[link].append((tick, tick + 400))
        for index in range(4):
            stim.add(link, tick + 10 * index, "raw", invalid)
        stim.link_errors.append((link, tick + 5))
        tick += 35
        stim.down[link].append((tick + 10, tick + 290))
        for _ in range(60):
            stim.add(link, tick, "data", 0x23)
            tick += 5
    stim.read(TICK_NS * (lost + 60), LINK_ALIGNED)

    # A bit slip and its return
    slips = lost + 420
    for link in range(LINKS):
        tick = stim.slip(link, slips, restore=slips + 100)
        stim.link_errors += [(link, tick + 10), (link, tick + 110)]
        stim.unaligned[link] += [(tick, tick + 80), (tick + 100, tick + 180)]
    return slips + 200


def run_link_errors():
    stim = Stimulus("link_errors", 19)
    latency, bound = 200, 150
    traffic = startup(stim, [(LINK_ENABLE, 0xFBF)])
    rng = stim.rng
    invalid = roc_8b10b.invalid_code()
    errors_at = traffic + 1600
    checks = errors_at + 300
    placed = []
    for link in range(LINKS):
        placed += sparse(stim, link, traffic, errors_at - 60, bound, 60 if link != 6 else 30, traffic)

    # Link errors of each kind in one quiet period
    tick = stim.slot(2, errors_at)
    stim.add(2, tick, "raw", invalid)
    stim.link_errors.append((2, tick + 5))
    tick = stim.slot(3, errors_at)
    stim.add(3, tick, "kbad", 0)
    stim.link_errors.append((3, tick + 5))
    tick = stim.slot(8, errors_at)
    stim.slip(8, tick)
    stim.link_errors.append((8, tick + 10))
    stim.unaligned[8].append((tick, tick + 80))
    tick = stim.slot(5, errors_at)
    for index in range(4):
        stim.add(5, tick + 10 * index, "raw", invalid)
    stim.link_errors.append((5, tick + 5))
    stim.unaligned[5].append((tick, tick + 120))
    tick = stim.slot(10, errors_at)
    stim.hit(10, tick, tick - 20, row=1023, column=1023)
    tick = stim.slot(11, errors_at)
    stim.add(11, tick, "data", 0x5A)
    stim.add(11, tick + 5, "data", 0xA5)
    stim.link_errors.append((11, tick + 15))

    # Every link enabled for the checks on each receiver, after a trailer that closes the errors above
    stim.frame(stim.next_frame(errors_at + 240), TRIG)
    stim.write(TICK_NS * (checks - 250), LINK_ENABLE, 0xFFF)
    after = receiver_checks(stim, checks, latency)
    flood_start = after + 1000
    flood_end = flood_start + 11200

    # Traffic again once every link has realigned
    for link in range(LINKS):
        end = flood_start - 100 if link == 9 else flood_end + 600
        placed += sparse(stim, link, after, end, bound, 60 if link != 6 else 30, after)

    trigger_stream(stim, traffic + latency + 40, errors_at - 60, 100, latency, placed, aimed=0.8)
    trigger_stream(stim, after + 50, flood_start - 300, 100, latency, placed, aimed=0.8,
                   avoid_crossings=[(errors_at - 200, after)])

    # A full FIFO on link 9 while the builder is stopped
    stim.write(TICK_NS * (flood_start - 260), CONTROL, 0x0002)
    head = aim(flood_start, latency)
    flood = saturate(stim, 9, head, flood_end, bound, head, clusters=(head,), spread=30)
    stim.frame(head + latency, TRIG)
    kept = aim(flood[100][1], latency)
    lost = aim(flood[540][1], latency)
    for crossing in (kept, lost):
        stim.frame(crossing + latency, TRIG)

    # Trigger-line errors while the builder is stopped
    tick = stim.next_frame(flood_start + 2000)
    stim.frame(tick, TRIG ^ 0b00100)
    tick = stim.frame(stim.next_frame(tick + 60), IDLE ^ 0b10000)
    tick = stim.frame(stim.next_frame(tick + 60), 0b10101)
    tick = stim.next_frame(tick + 100)
    for _ in range(8):
        tick = stim.frame(stim.next_frame(tick), 0b10101) + 5
    trigger_stream(stim, tick + LOCK_DELAY + 200, tick + LOCK_DELAY + 600, 200, latency, placed, aimed=1.0)
    resume = stim.write(TICK_NS * (flood_end + 200), CONTROL, 0x0003)
    after = tick_of_ns(resume) + 600
    trigger_stream(stim, after, after + 600, 100, latency, placed, aimed=1.0)

    # Corrected and uncorrectable frames of every kind once the traffic has ended
    tick = frame_sweep(stim, after + 600 + latency + 400, latency)
    stim.end_tick = tick + 1000

    def finish(stim, ns):
        stim.read(ns, LINK_ERROR)
        stim.read(0, LINK_OVERFLOW)
        stim.write(0, LINK_ERROR, 0xFFF)
        stim.write(0, LINK_OVERFLOW, 0xFFF)
        stim.read(0, LINK_ERROR)
        stim.read(0, LINK_OVERFLOW)
        stim.read(0, TRIGGER_CORRECTED_COUNT)
        stim.read(0, TRIGGER_ERROR_COUNT)
        stim.read(0, LINK_ALIGNED)
        stim.read(0, STATUS)
        read_counters(stim, 0, (0x10, 0x14, 0x16), links=(6, 9))
    stim.finish = finish
    return stim


def run_latency():
    stim = Stimulus("latency", 20)
    bound = 150
    latency = bound + RECEIVE_LATENCY + 2
    traffic = startup(stim, [(TRIGGER_LATENCY, latency), (FE_LATENCY_BOUND, bound)])
    rng = stim.rng

    # BCR and TRIG in consecutive frames
    again = stim.frame(stim.next_frame(traffic - 60), BCR)
    stim.frame(again + 5, TRIG)
    first = again + 1

    def at_bound(start, end, bound, latency, first):
        crossing = aim(max(start, first), latency)
        targets = []
        while crossing + bound + 40 < end:
            links = rng.sample(range(LINKS), 4)
            for link in links:
                last = crossing + bound
                while last % 5 != LINK_PHASE[link]:
                    last -= 1
                begin = max(stim.slot(link, crossing), last - 20 * rng.randrange(3))
                begin = stim.slot(link, begin)
                while begin <= last:
                    stim.hit(link, begin, crossing)
                    begin += 20
            stim.frame(crossing + latency, TRIG)
            targets.append(crossing)
            crossing = aim(crossing + 80 + rng.randrange(40), latency)
        return targets

    # Minimum legal latency, the last hit of a crossing starting exactly at the bound
    phase_end = first + 2500
    at_bound(first + 100, phase_end, bound, latency, first)

    # Largest bound the unwrap allows, at its minimum latency
    change = tick_of_ns(stim.spi_free_ns)
    change = max(change, phase_end + latency + 100)
    wide_bound = 250 - RECEIVE_LATENCY
    wide_latency = wide_bound + RECEIVE_LATENCY + 2
    stim.write(TICK_NS * change, FE_LATENCY_BOUND, wide_bound)
    stim.write(0, TRIGGER_LATENCY, wide_latency)
    stim.read(0, STATUS)
    start = tick_of_ns(stim.spi_free_ns) + SETTINGS_DELAY + 20
    phase_end = start + 2000
    at_bound(start, phase_end, wide_bound, wide_latency, start)

    # Illegal settings raise CONFIG_ERROR
    ns = TICK_NS * (phase_end + wide_latency + 200)
    stim.write(ns, TRIGGER_LATENCY, wide_bound + RECEIVE_LATENCY + 1)
    stim.read(0, STATUS)
    stim.write(0, FE_LATENCY_BOUND, wide_bound + 1)
    stim.write(0, TRIGGER_LATENCY, 300)
    stim.read(0, STATUS)
    stim.write(0, FE_LATENCY_BOUND, 150)
    stim.write(0, TRIGGER_LATENCY, 200)
    stim.read(0, STATUS)
    stim.end_tick = tick_of_ns(stim.spi_free_ns) + 200

    def finish(stim, ns):
        read_counters(stim, ns, (0x10, 0x14, 0x16, 0x1A))
    stim.finish = finish
    return stim


def run_spi():
    stim = Stimulus("spi", 21)
    latency, bound = 200, 150
    traffic = startup(stim, explicit=False)

    # Every register, in address order, then the counters and the unused addresses
    stim.read(0, 0x00)
    for address in range(0x01, 0x0E):
        stim.read(0, address)
    for address in (0x0E, 0x0F, 0x2C, 0x40, 0x7F):
        stim.read(0, address)
    stim.write(0, 0x0E, 0x1234)

    # Edges after the 32nd change nothing, after either parity of the request toggle
    stim.read(0, 0x40, edges=36)
    stim.write(0, 0x0E, 0x0F0F, edges=36)
    stim.read(0, 0x0E)

    # Writes to read-only registers change nothing
    for address in (0x00, STATUS, 0x0D, 0x16, 0x1E, 0x20):
        stim.write(0, address, 0xFFFF)
    stim.read(0, 0x00)
    stim.read(0, 0x0D)

    # Width of each setting
    for address, restore in ((LINK_ENABLE, 0x0FFF), (MAX_HITS, 1023), (CMD_PAYLOAD, 0), (FE_LATENCY_BOUND, 150),
                             (TRIGGER_LATENCY, 200)):
        stim.write(0, address, 0xFFFF)
        stim.read(0, address)
        if address == TRIGGER_LATENCY:
            stim.read(0, STATUS)
        stim.write(0, address, restore)
    stim.write(0, CONTROL, 0xFFF3)
    stim.read(0, CONTROL)
    stim.read(0, STATUS)

    # Front-end commands from SPI, and forwarded BCR and ECR meeting one of them
    stim.write(0, CMD_PAYLOAD, 0x5A5)
    stim.write(0, CMD_ISSUE, (3 << 3) | 5)
    stim.write(0, CMD_ISSUE, (1 << 3) | 3)
    stim.write(0, CMD_PAYLOAD, 0xFFF)
    stim.write(0, CMD_ISSUE, (2 << 3) | 7)
    stim.write(0, CMD_ISSUE, (3 << 3) | 2)
    stim.write(0, CMD_ISSUE, (0 << 3) | 6)
    issue = stim.write(0, CMD_ISSUE, (3 << 3) | 4)
    execute = tick_of_ns(issue + 3150 + 60)
    stim.frame(stim.next_frame(execute + 2), BCR)
    stim.frame(stim.next_frame(execute + 7), ECR)
    stim.read(0, CMD_ISSUE)
    epoch = stim.next_frame(execute + 7)

    # Hardware sets a sticky flag while SPI clears it
    start = tick_of_ns(stim.spi_free_ns) + 100
    tick = stim.slot(1, start)
    while tick < start + 700:
        stim.add(1, tick, "data", 0x11)
        stim.add(1, tick + 5, "data", 0x22)
        stim.link_errors.append((1, tick + 15))
        tick = stim.slot(1, tick + 15)
    stim.write(TICK_NS * (start + 150), LINK_ERROR, 0x002)
    stim.read(0, LINK_ERROR)
    stim.write(TICK_NS * (start + 900), LINK_ERROR, 0x002)
    stim.read(0, LINK_ERROR)

    # Counters from a clear, with some events
    stim.write(0, CONTROL, 0x0007)
    traffic = tick_of_ns(stim.spi_free_ns) + 40
    placed = []
    for link in (0, 4, 8, 11):
        placed += sparse(stim, link, traffic, traffic + 1500, bound, 50, epoch + 1)
    trigger_stream(stim, traffic + latency + 40, traffic + 1600, 50, latency, placed, aimed=0.8)
    stim.end_tick = traffic + 1600 + latency + 2000

    def finish(stim, ns):
        read_counters(stim, ns, links=range(LINKS))
        stim.read(0, TRIGGER_CORRECTED_COUNT)
        stim.read(0, TRIGGER_ERROR_COUNT)
        stim.read(0, LINK_ERROR)

        # Read high halves through the one holding register
        # Two low halves, then other registers and a write to a counter, leave the second counter's high half.
        stim.read(0, 0x10)
        stim.read(0, 0x16)
        for address in (0x00, 0x08, 0x0E, TRIGGER_CORRECTED_COUNT, LINK_HIT_COUNT, 0x2C):
            stim.read(0, address)
        stim.write(0, 0x14, 0xFFFF)
        stim.read(0, 0x11)
        stim.read(0, 0x17)
    stim.finish = finish
    return stim


def run_bist():
    stim = Stimulus("bist", 22)
    latency, bound = 200, 150
    traffic = startup(stim)

    # BIST_START is ignored with bist_mode low
    stim.write(0, CONTROL, 0x000B)
    stim.read(0, STATUS)
    stim.read(0, STATUS)
    ns = stim.spi_free_ns + 200
    stim.bist_mode(ns, 1)
    for link in (0, 5):
        sparse(stim, link, tick_of_ns(ns) + 20, tick_of_ns(ns) + 2400, bound, 60, tick_of_ns(ns))
    start = stim.write(ns + 400, CONTROL, 0x000B)
    stim.read(0, STATUS)
    stim.write(0, CONTROL, 0x000B)
    stim.read(0, STATUS)
    done = start + TICK_NS * 2300
    stim.read(done, STATUS)
    stim.read(0, BIST_FAIL)
    stim.read(0, STATUS)
    fall = stim.spi_free_ns + 400
    stim.bist_mode(fall, 0)

    # Normal operation afterwards, the first event from before the flush
    stim.frame(stim.next_frame(tick_of_ns(fall) + 40), TRIG)
    traffic = tick_of_ns(fall) + 60
    placed = []
    for link in range(LINKS):
        placed += sparse(stim, link, traffic, traffic + 2000, bound, 80, traffic)
    trigger_stream(stim, traffic + latency + 40, traffic + 2100, 40, latency, placed, aimed=0.6)

    # A trigger held in the queue through a second flush
    last = held_through_flush(stim, traffic + 2100 + latency + 400, latency, bound)
    stim.end_tick = last + 1500

    def finish(stim, ns):
        read_counters(stim, ns, (0x10, 0x14, 0x16))
        stim.read(0, STATUS)
        stim.read(0, BIST_FAIL)
    stim.finish = finish
    return stim


def cluster(stim, links, crossing, count, bound):
    """Up to count hits of one crossing on each link, all starting within the bound."""
    for link in links:
        start = stim.slot(link, crossing)
        for _ in range(count):
            if start > crossing + bound:
                break
            stim.hit(link, start, crossing)
            start += 20


def run_trigger_lock():
    stim = Stimulus("trigger_lock", 23)
    latency, bound = 200, 150
    traffic = startup(stim)
    idle, trig, _, _ = stim.codes

    # Eight uncorrectable frames drop the lock, six TRIG frames follow while the decoder hunts
    tick = stim.next_frame(traffic + 100)
    for _ in range(8):
        tick = stim.frame(stim.next_frame(tick), 0b01010) + 5
    for _ in range(6):
        burst_end = stim.frame(stim.next_frame(tick), trig)
        tick = burst_end + 5

    # IDLE frames only, then a TRIG with hits that must give a record
    stim.read(TICK_NS * (burst_end + 300), STATUS)
    stim.read(0, TRIGGER_CORRECTED_COUNT)
    stim.read(0, TRIGGER_ERROR_COUNT)
    crossing = aim(tick_of_ns(stim.spi_free_ns) + 40, latency)
    cluster(stim, (0, 5, 10), crossing, 2, bound)
    stim.frame(crossing + latency, trig)

    # A corrected TRIG after an uncorrectable frame, and one after a repeated ECR, are counted and ignored
    _, _, _, ecr = stim.codes
    tick = stim.next_frame(crossing + latency + 100)
    stim.frame(tick, 0b01010)
    stim.frame(tick + 5, trig ^ 0b00001)
    tick = stim.next_frame(tick + 40)
    stim.frame(tick, ecr)
    stim.frame(tick + 5, ecr)
    stim.frame(tick + 10, trig ^ 0b10000)

    # Ten ECR frames in a row, as from a line held low: one ECR is sent, and the lock drops at the ninth
    tick = stim.next_frame(tick + 60)
    for index in range(10):
        stim.frame(tick + 5 * index, ecr)
    stim.read(TICK_NS * (tick + 55) - 3210, STATUS, exact=True)
    stim.read(0, TRIGGER_ERROR_COUNT)

    # The next TRIG, after the lock is regained, is event 0
    crossing = aim(tick + 150, latency)
    cluster(stim, (1, 6, 11), crossing, 1, bound)
    stim.frame(crossing + latency, trig)
    stim.end_tick = crossing + latency + 1500

    def finish(stim, ns):
        stim.read(ns, STATUS)
        stim.read(0, TRIGGER_CORRECTED_COUNT)
        stim.read(0, TRIGGER_ERROR_COUNT)
        read_counters(stim, 0, (0x10, 0x14, 0x16))
    stim.finish = finish
    return stim


def run_bcr_hits():
    stim = Stimulus("bcr_hits", 24)
    latency, bound = 200, 150
    traffic = startup(stim)

    # Count from a BCR to crossing 0x03E5, where link 0 gets a hit that no trigger asks for
    first = stim.frame(stim.next_frame(traffic), BCR)
    stale = first + 1 + 0x03E5
    stim.hit(0, stim.slot(0, stale + 10), stale)

    # BCR 40 crossings later; four hits of crossing 0x006D on links 0 and 6, and its trigger
    second = stim.frame(stim.next_frame(stale + 40), BCR)
    crossing = aim(second + 1 + 0x006D, latency)
    cluster(stim, (0, 6), crossing, 2, bound)
    stim.frame(crossing + latency, TRIG)

    # Later events on the same links
    after = aim(crossing + latency + 100, latency)
    cluster(stim, (0, 6), after, 1, bound)
    stim.frame(after + latency, TRIG)
    stim.end_tick = after + latency + 1500

    def finish(stim, ns):
        read_counters(stim, ns, (0x14, 0x16))
        stim.read(0, STATUS)
    stim.finish = finish
    return stim


def run_bist_event():
    stim = Stimulus("bist_event", 25)
    latency, bound = 200, 150
    traffic = startup(stim)

    # A large event on every link, and bist_mode rising eight crossings after its trigger
    crossing = aim(traffic + 40, latency)
    cluster(stim, range(LINKS), crossing, 7, bound)
    trigger = stim.frame(crossing + latency, TRIG)
    rise = TICK_NS * (trigger + 8)
    stim.bist_mode(rise, 1)

    # Full BIST run
    start = stim.write(rise + 400, CONTROL, 0x000B)
    stim.read(start + TICK_NS * 2300, STATUS)
    stim.read(0, BIST_FAIL)
    fall = stim.spi_free_ns + 400
    stim.bist_mode(fall, 0)

    # A trigger from before the flush, then events with hits in every channel
    stim.frame(stim.next_frame(tick_of_ns(fall) + 40), TRIG)
    crossing = aim(tick_of_ns(fall) + 80, latency)
    for links in ((1, 6, 11), (2, 5, 8), (), (0, 3, 4, 7, 9, 10)):
        cluster(stim, links, crossing, 2, bound)
        stim.frame(crossing + latency, TRIG)
        crossing = aim(crossing + 60, latency)
    stim.end_tick = crossing + latency + 1500

    def finish(stim, ns):
        read_counters(stim, ns, (0x10, 0x14, 0x16))
        stim.read(0, STATUS)
    stim.finish = finish
    return stim


def run_late_hit():
    stim = Stimulus("late_hit", 26)
    latency, bound = 106, 32
    traffic = startup(stim, [(TRIGGER_LATENCY, latency), (FE_LATENCY_BOUND, bound)])

    # Hits on links 7 to 11 and a late one on link 10 that ends about ten crossings after the trigger
    # The rounds move the end of the event against the late hit, with more hits in channels 0 and 1 and with
    # the late hit's start.
    crossing = aim(traffic + 40, latency)
    for delay in (90, 95, 100):
        for extra in range(0, 15):
            cluster(stim, (7, 8, 9, 10, 11), crossing, 1, bound)
            cluster(stim, [0, 4, 1, 5, 2, 6, 3][:extra % 8], crossing, 1 + extra // 8, bound)
            stim.hit(10, stim.slot(10, crossing + delay), crossing, late=True)
            stim.frame(crossing + latency, TRIG)
            crossing = aim(crossing + 250, latency)

    # An event in channel 2 after the last round
    cluster(stim, (8, 11), crossing, 1, bound)
    stim.frame(crossing + latency, TRIG)
    stim.end_tick = crossing + latency + 1500

    def finish(stim, ns):
        read_counters(stim, ns, (0x10, 0x14))
        stim.read(0, STATUS)
    stim.finish = finish
    return stim


def run_enable_write():
    stim = Stimulus("enable_write", 27)
    latency, bound = 200, 150
    traffic = startup(stim)

    # Hits on every link, and LINK_ENABLE written from 0x0FFF to 0x0290 two to six crossings after the trigger
    crossing = aim(traffic + 40, latency)
    for delay in (2, 3, 4, 5, 6):
        cluster(stim, range(LINKS), crossing, 3, bound)
        trigger = stim.frame(crossing + latency, TRIG)
        stim.write(int(tick_edge_ns(trigger + delay)) - 3210, LINK_ENABLE, 0x0290, exact=True)
        stim.write(TICK_NS * (trigger + 200), LINK_ENABLE, 0x0FFF)
        crossing = aim(trigger + 350, latency)

    # The new enables for a whole event
    stim.write(TICK_NS * (crossing - 300), LINK_ENABLE, 0x0290)
    cluster(stim, range(LINKS), crossing, 2, bound)
    stim.frame(crossing + latency, TRIG)

    # Send hits with no trigger while the builder is idle, and read them discarded after L + 8 crossings
    stim.write(TICK_NS * (crossing + latency + 300), CONTROL, 0x0007)
    quiet = tick_of_ns(stim.spi_free_ns) + 100
    for link in (4, 9):
        start = stim.slot(link, quiet)
        for _ in range(3):
            stim.hit(link, start, start - 10)
            start = stim.slot(link, start + 60)
    stim.read(TICK_NS * (quiet + latency + 300), EXPIRED_HIT_COUNT)
    stim.read(0, EXPIRED_HIT_COUNT + 1)
    stim.read(0, LINK_HIT_COUNT + 4)
    stim.read(0, LINK_HIT_COUNT + 9)
    stim.end_tick = quiet + latency + 1000

    def finish(stim, ns):
        stim.read(ns, LINK_ENABLE)
        stim.read(0, STATUS)
    stim.finish = finish
    return stim


def run_bcr_pending():
    stim = Stimulus("bcr_pending", 28)
    latency, bound = 200, 150
    traffic = startup(stim, [(CONTROL, 0x0002)])
    first = min(tick for tick, code in stim.frames.items() if code == BCR) + 1

    # Two triggers with hits on links 0, 5 and 10, held in the queue with the builder stopped
    held = aim(traffic + 40, latency)
    cluster(stim, (0, 5, 10), held, 2, bound)
    stim.frame(held + latency, TRIG)
    second_held = aim(held + 60, latency)
    cluster(stim, (0, 5, 10), second_held, 1, bound)
    stim.frame(second_held + latency, TRIG)

    # BCR while both wait
    # The BCR frame is moved on until a crossing 20 to 80 crossings before it has the low stamp bits of the early
    # crossing below, so that a hit of that crossing in flight at the BCR is given the early crossing.
    bcr = stim.next_frame(second_held + latency + 20)
    while True:
        zero = bcr + 1
        early = aim(zero + 0x40, latency)
        own = zero - 1 - (zero - 1 - first - (early - zero)) % 256
        if zero - 80 <= own <= zero - 20:
            break
        bcr = stim.next_frame(bcr + 5)
    stim.frame(bcr, BCR)

    # TRIG in the frame after the BCR, for a crossing before it that has hits of the old count on links 0 and 5
    before = stim.frame(bcr + 5, TRIG) - latency
    cluster(stim, (0, 5), before, 1, bound)

    # Early crossing of the new count on links 0, 5 and 10, and the hit in flight on link 3
    cluster(stim, (0, 5, 10), early, 1, bound)
    stim.hit(3, stim.slot(3, early + 5), own)
    stim.frame(early + latency, TRIG)

    # The first held trigger's crossing number again, in the new count, with more hits and on link 11 too
    again = zero + held - first
    cluster(stim, (0, 5, 10), again, 3, bound)
    cluster(stim, (11,), again, 2, bound)
    stim.frame(again + latency, TRIG)

    # Start the builder once all five wait
    stim.write(TICK_NS * (again + latency + 40), CONTROL, 0x0003)
    later = aim(tick_of_ns(stim.spi_free_ns) + 100, latency)
    cluster(stim, (0, 5, 10, 11), later, 1, bound)
    stim.frame(later + latency, TRIG)
    stim.end_tick = later + latency + 1500

    def finish(stim, ns):
        read_counters(stim, ns, (0x10, 0x14, 0x16, 0x1A), links=(0, 3, 5, 10, 11))
        stim.read(0, STATUS)
        stim.read(0, LINK_ERROR)
    stim.finish = finish
    return stim


def decoded_before(stim, links, crossing, bcr, bound, count=2):
    """Up to count hits of a crossing on each link, each with its first character decoded well before the BCR."""
    for link in links:
        start = stim.slot(link, crossing)
        for _ in range(count):
            if start > crossing + bound or start + 12 >= bcr:
                break
            stim.hit(link, start, crossing)
            start += 20


def run_bcr_trigger_early():
    stim = Stimulus("bcr_trigger_early", 29)
    latency, bound = 200, 150
    traffic = startup(stim)

    # Queue empty: hits decoded before a BCR, their triggers decoded after it for crossings up to L before it
    # The first trigger is in the frame after the BCR. The hits of the later ones wait with no trigger pending,
    # and those of crossing bcr - 120 are asked for by no trigger and expire.
    bcr = stim.frame(stim.next_frame(traffic + 400), BCR)
    early = [(bcr + 5 - latency, (0, 5, 10)), (aim(bcr - 185, latency), (3, 7)), (aim(bcr - 150, latency), (1, 11)),
             (aim(bcr - 100, latency), (0, 4, 8)), (aim(bcr - 60, latency), (2, 6, 9)),
             (aim(bcr - 25, latency), (5, 10))]
    for crossing, links in early:
        decoded_before(stim, links, crossing, bcr, bound)
        stim.frame(crossing + latency, TRIG)
    decoded_before(stim, (2, 3, 11), aim(bcr - 120, latency) + 1, bcr, bound)

    # An event of the new count on the same links
    after = aim(bcr + 40, latency)
    cluster(stim, (0, 3, 5, 10, 11), after, 1, bound)
    stim.frame(after + latency, TRIG)

    # Queue holding triggers: the builder stopped from before the second BCR until after the last trigger
    # Two triggers decoded before the BCR wait ahead of five decoded after it for crossings before it, and one
    # of the new count.
    second = stim.next_frame(after + latency + 800)
    stim.write(TICK_NS * (second - 600), CONTROL, 0x0002)
    held = [(aim(second - 290, latency), (1, 4, 9)), (aim(second - 240, latency), (0, 6, 11))]
    early = [(second + 5 - latency, (2, 7, 10)), (aim(second - 170, latency), (0, 1, 5)),
             (aim(second - 110, latency), (3, 4, 8, 11)), (aim(second - 40, latency), (6, 9)),
             (aim(second - 20, latency), (0, 10))]
    for crossing, links in held + early:
        decoded_before(stim, links, crossing, second, bound)
    stim.frame(second, BCR)
    for crossing, links in held + early:
        stim.frame(crossing + latency, TRIG)
    later = aim(second + 30, latency)
    cluster(stim, (0, 2, 7, 9), later, 2, bound)
    stim.frame(later + latency, TRIG)
    stim.write(TICK_NS * (later + latency + 40), CONTROL, 0x0003)
    stim.read(0, STATUS)
    stim.end_tick = later + latency + 1500

    def finish(stim, ns):
        read_counters(stim, ns, (0x10, 0x14, 0x16, 0x1A), links=(0, 2, 3, 5, 10, 11))
        stim.read(0, STATUS)
    stim.finish = finish
    return stim


def run_reset_bunch_event():
    stim = Stimulus("reset_bunch_event", 30)
    latency, bound = 240, 200
    settings = [(TRIGGER_LATENCY, latency), (FE_LATENCY_BOUND, bound), (CONTROL, 0x0001)]
    traffic = startup(stim, settings)

    # Plan the records: one held in buffer 0, five that fill buffer 1, and the event that the reset cuts
    # The cut event's header lands at word 503 of buffer 1, so its header, link 4's hits and four of link 5's ten
    # fill the buffer, and the builder stalls inside the event with the output stopped.
    before = [{link: 8 for link in range(LINKS)} for _ in range(5)]
    before[-1] = {link: 10 if link == 0 else 9 for link in range(LINKS)}
    cut = {4: 4, 5: 10, 6: 8, 7: 8, 10: 4}
    events = [{link: 8 for link in range(LINKS)}] + before + [cut]
    crossing = aim(traffic + 20, latency)
    for counts in events:
        for link, count in counts.items():
            cluster(stim, (link,), crossing, count, bound)
        placed = sum(1 for link in range(LINKS) for _, kind, _, owner in stim.link_items[link]
                     if kind == "hit" and owner == crossing)
        if placed != sum(counts.values()):
            raise ScenarioError(f"crossing {crossing}: {placed} hits placed, {sum(counts.values())} planned")
        stalled = stim.frame(crossing + latency, TRIG)
        crossing = aim(crossing + bound + 30, latency)
    held = sum(2 + sum(counts.values()) for counts in before)
    if held != 503:
        raise ScenarioError(f"buffer 1 holds {held} words before the cut event's header, 503 planned")

    # Check that the builder holds the cut event with the queue empty, then drain buffer 0 and reset the bunch
    # domain
    # The reset falls 8 us into the 24.5 us drain of buffer 0, so it discards the buffer being drained.
    stim.read(TICK_NS * (stalled + 40), STATUS)
    stim.read(0, LINK_ERROR)
    enable = stim.write(0, CONTROL, 0x0003)
    reset = (enable + 3600 + 8000 + 7, 1000)
    stim.bunch_reset(*reset)
    high = tick_of_ns(reset[0] + reset[1])

    # Clear the counters once the cut event's trailer is written, and read the settings back
    ns = reset[0] + reset[1]
    stim.write(ns + 150, CONTROL, 0x0007)
    stim.read(0, TRIGGER_LATENCY)
    stim.read(0, STATUS)

    # Send the BCR that the reset needs, then a trigger for a crossing before the flush ended
    bcr_again = stim.frame(stim.next_frame(high + SETTINGS_DELAY + LOCK_DELAY + 70), BCR)
    stim.frame(bcr_again + 5, TRIG)

    # Read LINK_ERROR, set by the cut event's trailer, then clear it
    stim.read(ns + 24000, STATUS)
    stim.read(0, LINK_ALIGNED)
    stim.read(0, TRIGGER_LATENCY)
    stim.read(0, FE_LATENCY_BOUND)
    stim.read(0, LINK_ENABLE)
    stim.read(0, LINK_ERROR)
    stim.write(0, LINK_ERROR, 0xFFF)
    stim.read(0, LINK_ERROR)

    # Send events on links of every channel after the reset
    crossing = aim(tick_of_ns(stim.spi_free_ns) + 40, latency)
    for links in ((1, 5, 6, 9), (0, 4, 7, 11)):
        cluster(stim, links, crossing, 3, bound)
        stim.frame(crossing + latency, TRIG)
        crossing = aim(crossing + bound + 30, latency)
    stim.end_tick = crossing + latency + 7000

    def finish(stim, ns):
        read_counters(stim, ns)
        stim.read(0, STATUS)
        stim.read(0, LINK_ERROR)
    stim.finish = finish
    return stim


def bunch_traffic(stim, start, end, latency, bound, rate, share, most, aimed, bcrs, lone=0.0):
    """Clusters of one to most hits on a share of the links in a fraction rate of the crossings, TRIG for a
    fraction aimed of them, and lone hits on single links in a fraction lone of the crossings.

    A cluster is aimed at a crossing whose TRIG frame falls on the frame grid. A hit that would start beyond the
    bound, or whose first character would be decoded near a BCR for a crossing before it, is not sent, and no TRIG
    frame ends within 15 crossings of a BCR.
    """
    rng = stim.rng
    triggers = []

    def send(link, crossing):
        begin = stim.slot(link, crossing + rng.randrange(4))
        if begin > crossing + bound:
            return False
        if any(crossing <= bcr + 2 and begin + 21 >= bcr - 5 for bcr in bcrs):
            return False
        stim.hit(link, begin, crossing)
        return True

    for crossing in range(start, end):
        if rng.random() < lone:
            send(rng.randrange(LINKS), crossing)
        if not frame_tick(crossing + latency) or rng.random() >= 5 * rate:
            continue
        links = [link for link in range(LINKS) if rng.random() < share]
        for link in links:
            for _ in range(rng.randint(1, most)):
                if not send(link, crossing):
                    break
        frame = crossing + latency
        near_bcr = any(bcr - 15 <= frame <= bcr + 15 for bcr in bcrs)
        if links and rng.random() < aimed and not near_bcr and frame not in stim.frames:
            triggers.append(stim.frame(frame, TRIG))
    return triggers


def settle(stim, rounds=20):
    """Removes the TRIG frames that meet a pop of a full queue, until every trigger's fate is known.

    The places of the words in the buffers then follow from the model, so an event stalled at a full buffer is
    cut at a known word when it is ended.
    """
    for _ in range(rounds):
        chip = Chip(stim)
        chip.run()
        doubtful = [trigger["tick"] for trigger in chip.triggers if trigger.get("accept_doubtful")]
        if not doubtful:
            return
        for tick in doubtful:
            del stim.frames[tick]
    raise ScenarioError(f"{stim.name}: triggers still meet pops of a full queue after {rounds} rounds")


def run_bcr_wait_orbits():
    stim = Stimulus("bcr_wait_orbits", 31)
    latency, bound = 200, 150
    traffic = startup(stim)

    # Stop the builder, then six BCRs one orbit apart while triggers wait and traffic goes on
    stop = 2348
    stim.write(TICK_NS * stop - 3210, CONTROL, 0x0002)
    bcrs = [stim.frame(stim.next_frame(5917 + 3565 * index), BCR) for index in range(6)]
    stim.write(TICK_NS * 24171 - 3210, CONTROL, 0x0003)
    end = 27000
    bunch_traffic(stim, traffic, end, latency, bound, 0.004, 0.4, 3, 0.8, bcrs, lone=0.0005)
    stim.end_tick = end + latency + 6000

    def finish(stim, ns):
        read_counters(stim, ns, (0x10, 0x12, 0x14, 0x16))
        stim.read(0, STATUS)
        stim.read(0, LINK_ERROR)
    stim.finish = finish
    return stim


def run_bcr_wait_close():
    stim = Stimulus("bcr_wait_close", 32)
    latency, bound = 200, 150
    traffic = startup(stim)

    # Stop the builder, then six BCRs 290 crossings apart
    stim.write(TICK_NS * 2338 - 3210, CONTROL, 0x0002)
    bcrs = [stim.frame(stim.next_frame(2627 + 290 * index), BCR) for index in range(6)]
    stim.write(TICK_NS * 4506 - 3210, CONTROL, 0x0003)
    end = 12000
    bunch_traffic(stim, traffic, end, latency, bound, 0.004, 0.4, 3, 0.8, bcrs, lone=0.0005)
    stim.end_tick = end + latency + 4000

    def finish(stim, ns):
        read_counters(stim, ns, (0x10, 0x12, 0x14, 0x16))
        stim.read(0, STATUS)
        stim.read(0, LINK_ERROR)
    stim.finish = finish
    return stim


def run_bcr_backlog():
    stim = Stimulus("bcr_backlog", 34)
    latency, bound = 200, 150
    traffic = startup(stim)

    # Traffic beyond the lanes' rate fills both buffers and the queue while eight BCRs pass, then light traffic
    heavy = traffic + 100
    bcrs = [stim.frame(stim.next_frame(heavy + 2000 + 256 * index), BCR) for index in range(8)]
    bunch_traffic(stim, traffic, heavy + 4000, latency, bound, 0.05, 0.7, 4, 0.9, bcrs)
    end = heavy + 8000
    bunch_traffic(stim, heavy + 4000 + bound, end, latency, bound, 0.004, 0.4, 3, 0.8, bcrs)
    stim.end_tick = end + latency + 30000
    settle(stim)

    def finish(stim, ns):
        read_counters(stim, ns, (0x10, 0x12, 0x14, 0x16))
        stim.read(0, STATUS)
        stim.read(0, LINK_ERROR)
    stim.finish = finish
    return stim


def run_bcr_flush_end():
    stim = Stimulus("bcr_flush_end", 37)
    latency, bound = 46, 20
    tick = startup(stim, [(TRIGGER_LATENCY, latency), (FE_LATENCY_BOUND, bound)])

    # Hold two triggers in the queue through three BCRs, and end a BIST flush as the third discards the first
    # The fall of bist_mode moves 5 ns a round, so that in some rounds the channels take the flush point from
    # the third BCR's count while the expiry limit still stands at the first trigger, three counts behind.
    # The second trigger is of the count after the first BCR, so its header carries every flushed flag.
    for offset in range(50, 75, 5):
        stim.write(TICK_NS * tick, CONTROL, 0x0002)
        first = stim.frame(stim.next_frame(tick_of_ns(stim.spi_free_ns) + 30), TRIG)
        bcr = stim.frame(stim.next_frame(first + latency + 20), BCR)
        second = stim.frame(stim.next_frame(bcr + latency + 10), TRIG)
        bcr = stim.frame(stim.next_frame(second + 20), BCR)
        third = stim.frame(stim.next_frame(bcr + latency + 20), BCR)
        stim.bist_mode(TICK_NS * (third - 40), 1)
        stim.bist_mode(int(tick_edge_ns(third)) + offset, 0)
        stim.write(TICK_NS * (third + 40), CONTROL, 0x0003)
        tick = tick_of_ns(stim.spi_free_ns) + 100
    stim.end_tick = tick + 500

    def finish(stim, ns):
        read_counters(stim, ns, (0x10, 0x12, 0x14))
        stim.read(0, STATUS)
    stim.finish = finish
    return stim


def run_upset():
    stim = Stimulus("upset", 35)
    latency, bound = 46, 20
    traffic = startup(stim, [(TRIGGER_LATENCY, latency), (FE_LATENCY_BOUND, bound)])

    # Identical events, each drained and the lanes stopped before the next trigger
    # Spacings that are multiples of five crossings keep the link, frame and lane grids in the same phase for
    # every event, so the bench can compare the events' lane bursts.
    crossing = aim(traffic + 100, latency)
    for _ in range(5):
        cluster(stim, (1, 6, 11), crossing, 1, bound)
        stim.frame(crossing + latency, TRIG)
        crossing += 160
    stim.end_tick = crossing + latency

    def finish(stim, ns):
        read_counters(stim, ns, (0x10, 0x14))
        stim.read(0, STATUS)
    stim.finish = finish
    return stim


RUNS = {
    "workload": run_workload,
    "partial": run_partial,
    "idle": run_idle,
    "reset_core": run_reset_core,
    "reset_bunch": run_reset_bunch,
    "reset_spi": run_reset_spi,
    "overflow": run_overflow,
    "backpressure": run_backpressure,
    "link_errors": run_link_errors,
    "latency": run_latency,
    "spi": run_spi,
    "bist": run_bist,
    "trigger_lock": run_trigger_lock,
    "bcr_hits": run_bcr_hits,
    "bist_event": run_bist_event,
    "late_hit": run_late_hit,
    "enable_write": run_enable_write,
    "bcr_pending": run_bcr_pending,
    "bcr_trigger_early": run_bcr_trigger_early,
    "reset_bunch_event": run_reset_bunch_event,
    "bcr_wait_orbits": run_bcr_wait_orbits,
    "bcr_wait_close": run_bcr_wait_close,
    "bcr_backlog": run_bcr_backlog,
    "bcr_flush_end": run_bcr_flush_end,
    "upset": run_upset,
}
