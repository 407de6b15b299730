"""Transaction-level reference model of Quagga-TDC.

The model follows the Quagga-TDC interface document and specification. It
takes the strobes of every channel by clk_core cycle, the trigger inputs by
clk_bx edge and one configuration, and gives the frames and the counters that
the core must produce when nothing overflows. Records that find a full edge
FIFO are named in the input, and the model then applies the pairing rules for
the lost flag and for codes 1, 2 and 3. The rules that keep the L1 banks
consistent (retirement reference, age limit) are given as functions.

The model does not predict, and a checker must not take from it:

* cycle-exact occupancy of the edge FIFOs, L1 banks, matcher output FIFOs,
  trigger FIFO and derandomizer, so it never decides by itself that a record,
  hit, accept or frame is dropped, and HITS_DROPPED, ACCEPTS_DROPPED,
  EVENTS_TIMED_OUT and FRAMES_DROPPED stay 0;
* arbitration order, so only the order of hits in one bank is given, by the
  cycle of the record that closed them, and hits closed within a few cycles
  of each other in one group can be written in either order;
* the pairing timeout to the cycle: a record within TIMEOUT_BAND cycles of
  the timeout is marked undecided, and the model assumes that records wait in
  their edge FIFO only briefly unless a drop shows that the FIFO was full;
* readout timing, trigger latency, stalls, resets, configuration changes
  during traffic, and the age limit's effect on frame content;
* the frame that an error bit lands in, which depends on when the trailer is
  written: the model estimates that cycle and marks a bit undecided when the
  error lies within ERROR_GUARD cycles of the estimate.

Times are held as absolute clk_core cycles and reduced to the 12-bit coarse
count only for the words and the modular compares. A hit is compared with an
accept only when the two lie within 2,047 cycles, because the design retires
every older word.

Case file, one directive per line, ``#`` starting a comment::

    offset 300          WINDOW.OFFSET (coarse cycles)
    width 60            WINDOW.WIDTH (coarse cycles)
    mask 0xffffffff     CHANNEL_MASK
    triggerless 0       CONTROL.TRIGGERLESS
    depth 6             EDGE_FIFO_DEPTH
    coarse 0            coarse count C(0) at cycle 0
    bunch 0             bunch counter after the clk_bx edge at cycle `phase`
    phase 0             clk_bx edges fall on the cycles n with n % 3 == phase
    cycles 4000         last cycle of the case (ends the triggerless slices)
    lead CH N FINE      leading strobe of channel CH sampled at cycle N
    trail CH N FINE     trailing strobe
    pulse CH N FINE W   leading strobe, and its trailing strobe W bins later
    drop CH N           the record of channel CH at cycle N finds its FIFO full
    l1a N               trigger inputs sampled at the clk_bx edge at cycle N
    bcr N
    ecr N
    expect WORD ...     hand-worked words, in frame order
    counter NAME VALUE  hand-worked counter value

Usage: ``quagga_tdc_model.py CASE [--check]``. The words are printed in hex,
one a line, with comments naming them. With --check the expected words and
counters of the case are compared, frame by frame and bank by bank, and the
exit status is 1 on a mismatch.
"""

import math
import sys
from dataclasses import dataclass, field

COARSE_WRAP = 4096
TIME_WRAP = 1 << 17
FINE_BINS = 32
D = 96
PAIR_TIMEOUT_CYCLES = 20
EVENT_AGE_LIMIT = 768
RETIRE_MARGIN = 4
SLICE_CYCLES = 256
EDGE_FIFO_DEPTH = 6
ROUND_ROBIN_CYCLES = 8
COUNTER_MAX = 0xFFFF

HEADER_CODE = 0b1001
TRAILER_CODE = 0b1011
CODE_LOST = 1
CODE_WIDE = 2
CODE_UNPAIRED = 3

BIT_TIMED_OUT = 1 << 15
BIT_HIT_DROPPED = 1 << 16
BIT_EDGE_LOST = 1 << 17
BIT_ACCEPT_DROPPED = 1 << 18
BIT_FRAME_DROPPED = 1 << 19

TIMEOUT_BAND = 3
ERROR_GUARD = 64

PAIRED, TIMED_OUT, UNDECIDED = "paired", "timed out", "undecided"


@dataclass
class Config:
    offset: int = 300
    width: int = 60
    mask: int = 0xFFFF_FFFF
    triggerless: bool = False
    depth: int = EDGE_FIFO_DEPTH
    coarse: int = 0
    bunch: int = 0
    phase: int = 0
    cycles: int = 0

    def coarse_at(self, cycle):
        return (self.coarse + cycle) % COARSE_WRAP


@dataclass
class Record:
    channel: int
    cycle: int
    lead: int | None
    trail: int | None
    lost: bool = False

    def edges(self):
        if self.lead is None:
            return [("trail", self.trail)]
        if self.trail is None:
            return [("lead", self.lead)]
        if self.trail < self.lead:
            return [("trail", self.trail), ("lead", self.lead)]
        return [("lead", self.lead), ("trail", self.trail)]


@dataclass
class Hit:
    channel: int
    lead: int
    fine: int
    closed: int
    width: int = 0
    code: int = 0
    alternative: "Hit | None" = None
    sequence: int = 0

    @property
    def bank(self):
        return self.channel // 8

    def word(self, config):
        time = config.coarse_at(self.lead) << 5 | self.fine
        tail = self.code << 1 | 1 if self.code else self.width << 1
        return self.channel << 27 | time << 10 | tail


@dataclass
class Accept:
    cycle: int
    start: int
    end: int
    event: int
    bunch: int


@dataclass
class Frame:
    accept: Accept
    hits: list
    errors: int = 0
    undecided_errors: int = 0

    def header(self):
        return self.accept.event << 16 | self.accept.bunch << 4 | HEADER_CODE

    def trailer(self, config):
        stamp = config.coarse_at(self.accept.cycle)
        return stamp << 20 | self.errors | len(self.hits) << 4 | TRAILER_CODE

    def words(self, config):
        return [self.header()] + [hit.word(config) for hit in self.hits] + [self.trailer(config)]


@dataclass
class Case:
    config: Config = field(default_factory=Config)
    strobes: dict = field(default_factory=dict)
    drops: set = field(default_factory=set)
    l1a: list = field(default_factory=list)
    bcr: list = field(default_factory=list)
    ecr: list = field(default_factory=list)
    expected: list = field(default_factory=list)
    expected_counters: dict = field(default_factory=dict)


def signed12(value):
    value %= COARSE_WRAP
    return value - COARSE_WRAP if value >= COARSE_WRAP // 2 else value


# window and retirement

def in_window(time, start, width):
    return (time - start) % COARSE_WRAP <= width


def retirement_reference(now, unfinished, config):
    """Coarse reference start of a bank; unfinished lists the accepts that its
    matcher has not finished, oldest first."""
    if unfinished:
        oldest = unfinished[0]
        age = now - oldest.cycle
        if age >= EVENT_AGE_LIMIT:
            return config.coarse_at(oldest.start + age - EVENT_AGE_LIMIT)
        return config.coarse_at(oldest.start)
    span = SLICE_CYCLES if config.triggerless else config.offset
    return config.coarse_at(now - RETIRE_MARGIN - span)


def retire(bank, reference):
    """Drop head words (coarse times in write order) that lie before the reference."""
    while bank and signed12(reference - bank[0]) > 0:
        bank.pop(0)


def search_end(accept, finish):
    """Cycle at which a bank's search for the accept ends, and whether the age limit ended it."""
    limit = accept.cycle + EVENT_AGE_LIMIT
    return min(finish, limit), finish >= limit


# sustainable rate of one bank

BANK_WORDS = 512


def search_cycles(rate, offset, width):
    """Cycles for which one search holds a bank's read port: the words of WIDTH + D + 2
    coarse cycles and one cycle to return to the head, or the wait for the write side to
    pass the window end plus D, whichever is longer."""
    span = width + D + 2
    return max(rate * span + 1, span + D - offset)


def bank_peak(rate, offset, width):
    """Most words that a bank holds at the end of a search."""
    return rate * (offset + 2 * RETIRE_MARGIN + search_cycles(rate, offset, width)) + 1


def within_envelope(rate, interval, offset, width):
    """Whether a bank written at rate hits per clk_core cycle and searched every interval
    cycles keeps every hit."""
    return (rate * interval + search_cycles(rate, offset, width) <= interval
            and bank_peak(rate, offset, width) <= BANK_WORDS)


def sustainable_rate(interval, offset, width):
    """Highest rate that within_envelope holds."""
    low, high = 0.0, 1.0
    if within_envelope(high, interval, offset, width):
        return high
    for _ in range(40):
        middle = (low + high) / 2
        if within_envelope(middle, interval, offset, width):
            low = middle
        else:
            high = middle
    return low


def bank_cycles(leads, stamps, offset, width, cycles, latency=8, arrival=3):
    """Cycle by cycle, the read port of one bank under the specification's rules: one word a
    cycle to a retirement or a search, one more cycle when a search returns to the head.
    leads are the hits' leading cycles, each written latency cycles later; stamps are the
    accepts, each reaching the matcher arrival cycles after it. Gives (hits dropped, most
    words held)."""
    writes = {}
    for lead in leads:
        writes.setdefault(lead + latency, []).append(lead)
    waiting = sorted(stamps)
    bank = []
    dropped = 0
    peak = 0
    search = None
    cursor = 0
    rewinding = False
    for now in range(cycles):
        for lead in writes.get(now, []):
            if len(bank) >= BANK_WORDS:
                dropped += 1
            else:
                bank.append(lead)
        peak = max(peak, len(bank))
        if search is None and waiting and now >= waiting[0] + arrival:
            search = waiting.pop(0)
            cursor = 0
        if rewinding:
            rewinding = False
        elif search is not None:
            start, end = search - offset, search - offset + width
            if cursor < len(bank):
                if cursor == 0 and bank[0] < start:
                    bank.pop(0)
                elif bank[cursor] > end + D:
                    search, rewinding = None, True
                else:
                    cursor += 1
            elif now - D - end > 0:
                search, rewinding = None, True
        elif bank and bank[0] < now - RETIRE_MARGIN - offset:
            bank.pop(0)
    return dropped, peak


# one-sided release of the derandomizer reset

CORE_PERIOD_NS = 8.3167
RO_PERIOD_NS = 12.475


def edges_within(start, length, period, phase):
    """Rising edges at phase + k * period that fall in [start, start + length)."""
    first = math.ceil((start - phase) / period)
    count = 0
    while phase + (first + count) * period < start + length:
        count += 1
    return count


def one_sided_release(gap, release, core_phase=0.0, ro_phase=0.0):
    """One reset released at time release and the other asserted gap ns later: the cycles
    for which each side of the derandomizer leaves its hold. Either way the pointers stay
    at zero and no word is written or read, so the ports show nothing of it."""
    core = edges_within(release, gap, CORE_PERIOD_NS, core_phase)
    ro = edges_within(release, gap, RO_PERIOD_NS, ro_phase)
    return core, ro


# capture

def make_records(case):
    config = case.config
    records = {channel: [] for channel in range(32)}
    drops = {channel: [] for channel in range(32)}
    edges_lost = []
    lost = set()
    for channel, cycle in sorted(case.strobes, key=lambda key: (key[1], key[0])):
        if not config.mask >> channel & 1:
            continue
        lead, trail = case.strobes[channel, cycle]
        if (channel, cycle) in case.drops:
            drops[channel].append(cycle)
            edges_lost.append((cycle, (lead is not None) + (trail is not None)))
            lost.add(channel)
            continue
        records[channel].append(Record(channel, cycle, lead, trail, channel in lost))
        lost.discard(channel)
    return records, drops, edges_lost


# pairing

def measure(lead, channel, cycle, fine):
    width = (cycle * FINE_BINS + fine - lead[0] * FINE_BINS - lead[1]) % TIME_WRAP
    if width >= 512:
        return Hit(channel, lead[0], lead[1], cycle, code=CODE_WIDE)
    return Hit(channel, lead[0], lead[1], cycle, width=width)


def apply_record(pending, record):
    hits = []
    edges = record.edges()
    if pending and record.lost:
        hits.append(Hit(record.channel, pending[0], pending[1], record.cycle, code=CODE_LOST))
        pending = None
    if pending and edges[0][0] == "lead":
        hits.append(Hit(record.channel, pending[0], pending[1], record.cycle, code=CODE_UNPAIRED))
        pending = None
    if pending and edges[0][0] == "trail":
        hits.append(measure(pending, record.channel, record.cycle, edges[0][1]))
        pending = None
        edges = edges[1:]
    for kind, fine in edges:
        if kind == "lead":
            pending = (record.cycle, fine)
        elif pending:
            hits.append(measure(pending, record.channel, record.cycle, fine))
            pending = None
    return hits, pending


def timeout_verdict(lead, next_cycle, drops, depth):
    """Whether a pending lead sampled at `lead` meets the channel's next stored
    record (sampled at next_cycle) or is closed at the timeout first.

    A drop after the lead means that the lead was still queued, last of a full
    FIFO, so it cannot leave the FIFO before depth - 1 more records. Any recent
    drop means that the lead may have waited up to depth round-robin turns."""
    pair_by = lead + PAIR_TIMEOUT_CYCLES - TIMEOUT_BAND
    after = [cycle for cycle in drops if lead < cycle < next_cycle]
    if after:
        pair_by = max(pair_by, after[-1] + depth - TIMEOUT_BAND)
    timeout_from = lead + PAIR_TIMEOUT_CYCLES + TIMEOUT_BAND
    before = [cycle for cycle in drops if cycle < next_cycle]
    if before:
        timeout_from = max(timeout_from, before[-1] + ROUND_ROBIN_CYCLES * depth + TIMEOUT_BAND)
    if next_cycle <= pair_by:
        return PAIRED, timeout_from - TIMEOUT_BAND
    if next_cycle >= timeout_from:
        return TIMED_OUT, timeout_from - TIMEOUT_BAND
    return UNDECIDED, timeout_from - TIMEOUT_BAND


def pair_channel(records, drops, config):
    hits = []
    pending = None
    for record in records:
        verdict = PAIRED
        if pending:
            verdict, closing = timeout_verdict(pending[0], record.cycle, drops, config.depth)
            timed_out = Hit(record.channel, pending[0], pending[1], closing, code=CODE_UNPAIRED)
            if verdict == TIMED_OUT:
                hits.append(timed_out)
                pending = None
        new_hits, new_pending = apply_record(pending, record)
        if verdict == UNDECIDED and new_hits[0].word(config) != timed_out.word(config):
            new_hits[0].alternative = timed_out
        hits += new_hits
        pending = new_pending
    if pending:
        channel = records[-1].channel
        _, closing = timeout_verdict(pending[0], pending[0] + COARSE_WRAP, drops, config.depth)
        hits.append(Hit(channel, pending[0], pending[1], closing, code=CODE_UNPAIRED))
    return hits


# trigger

def bunch_at(cycle, case):
    config = case.config
    edge = cycle - (cycle - config.phase) % 3
    resets = [reset for reset in case.bcr if reset <= edge]
    if resets:
        return (edge - resets[-1]) // 3 % COARSE_WRAP
    return (config.bunch + (edge - config.phase) // 3) % COARSE_WRAP


def make_accepts(case):
    config = case.config
    if config.triggerless:
        cycles = [n for n in range(config.cycles + 1) if config.coarse_at(n) % SLICE_CYCLES == 0]
        windows = [(n, n - SLICE_CYCLES, n - 1) for n in cycles]
    else:
        windows = [(n, n - config.offset, n - config.offset + config.width) for n in sorted(set(case.l1a))]
    accepts = []
    for cycle, start, end in windows:
        resets = [reset for reset in case.ecr if reset <= cycle]
        since = resets[-1] if resets else None
        event = sum(1 for accept in accepts if since is None or accept.cycle >= since)
        accepts.append(Accept(cycle, start, end, event % (1 << 16), bunch_at(cycle, case)))
    return accepts


# frames

def frame_hits(accept, hits, config):
    start = config.coarse_at(accept.start)
    width = accept.end - accept.start
    chosen = [hit for hit in hits
              if abs(hit.lead - accept.cycle) < COARSE_WRAP // 2
              and in_window(config.coarse_at(hit.lead), start, width)]
    return sorted(chosen, key=lambda hit: (hit.closed, hit.channel, hit.sequence))


def attribute_errors(frames, writes, errors):
    """Set each error's bit in the first trailer written after it."""
    for cycle, bit in errors:
        possible = [k for k, write in enumerate(writes) if write + ERROR_GUARD > cycle]
        certain = [k for k, write in enumerate(writes) if write > cycle + ERROR_GUARD]
        if not possible:
            continue
        first = possible[0]
        last = certain[0] if certain else len(frames) - 1
        frames[first].errors |= bit
        if last != first:
            for k in range(first, last + 1):
                frames[k].undecided_errors |= bit


def run(case):
    config = case.config
    records, drops, edges_lost = make_records(case)
    hits = []
    for channel in range(32):
        hits += pair_channel(records[channel], drops[channel], config)
    for sequence, hit in enumerate(hits):
        hit.sequence = sequence

    accepts = make_accepts(case)
    frames = []
    writes = []
    previous = None
    for accept in accepts:
        frame = Frame(accept, frame_hits(accept, hits, config))
        words = len(frame.hits) + 2
        write = max(accept.cycle + RETIRE_MARGIN + words, accept.end + D + 1)
        if previous is not None:
            write = max(write, previous + words)
        writes.append(write)
        previous = write
        frames.append(frame)
        if len(frame.hits) >= 1 << 11:
            raise ValueError(f"frame at cycle {accept.cycle} holds {len(frame.hits)} hits")
    attribute_errors(frames, writes, [(cycle, BIT_EDGE_LOST) for cycle, _ in edges_lost])

    counters = {
        "ACCEPTS": min(len(accepts), COUNTER_MAX),
        "ACCEPTS_DROPPED": 0,
        "EDGES_LOST": min(sum(count for _, count in edges_lost), COUNTER_MAX),
        "HITS_DROPPED": 0,
        "EVENTS_TIMED_OUT": 0,
        "FRAMES_DROPPED": 0,
    }
    return frames, counters


# case files

def read_case(path):
    case = Case()
    config = case.config
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split("#")[0].split()
            if not fields:
                continue
            name, values = fields[0], fields[1:]
            try:
                if name in ("offset", "width", "mask", "depth", "coarse", "bunch", "phase", "cycles"):
                    setattr(config, name, int(values[0], 0))
                elif name == "triggerless":
                    config.triggerless = bool(int(values[0], 0))
                elif name in ("lead", "trail", "pulse"):
                    add_strobes(case, name, [int(value, 0) for value in values])
                elif name == "drop":
                    case.drops.add((int(values[0], 0), int(values[1], 0)))
                elif name in ("l1a", "bcr", "ecr"):
                    getattr(case, name).append(int(values[0], 0))
                elif name == "expect":
                    case.expected += [int(value, 16) for value in values]
                elif name == "counter":
                    case.expected_counters[values[0]] = int(values[1], 0)
                else:
                    raise ValueError(f"unknown directive {name}")
            except (IndexError, ValueError) as error:
                raise SystemExit(f"{path}:{number}: {error}: {line.strip()}")
    check_case(case, path)
    return case


def add_strobes(case, name, values):
    channel, cycle, fine = values[:3]
    kinds = [("lead", cycle, fine)]
    if name == "trail":
        kinds = [("trail", cycle, fine)]
    elif name == "pulse":
        end = cycle * FINE_BINS + fine + values[3]
        kinds.append(("trail", end // FINE_BINS, end % FINE_BINS))
    for kind, when, code in kinds:
        slot = case.strobes.setdefault((channel, when), [None, None])
        index = 0 if kind == "lead" else 1
        if slot[index] is not None:
            raise ValueError(f"two {kind} strobes on channel {channel} at cycle {when}")
        slot[index] = code


def check_case(case, path):
    config = case.config
    for cycle in case.l1a + case.bcr + case.ecr:
        if (cycle - config.phase) % 3:
            raise SystemExit(f"{path}: trigger input at cycle {cycle} is not on a clk_bx edge")
    for key in case.drops:
        if key not in case.strobes:
            raise SystemExit(f"{path}: drop of channel {key[0]} at cycle {key[1]} has no strobe")
    for channel, cycle in case.strobes:
        if not 0 <= channel < 32 or cycle < 0:
            raise SystemExit(f"{path}: strobe of channel {channel} at cycle {cycle} is out of range")


def split_frames(words):
    frames = []
    for word in words:
        if word & 0xF == HEADER_CODE:
            frames.append([word])
        elif frames:
            frames[-1].append(word)
        else:
            frames.append([word])
    return frames


def by_bank(frame):
    banks = {}
    for word in frame[1:-1]:
        banks.setdefault(word >> 30, []).append(word)
    return (frame[0], frame[-1], banks)


def same_frames(expected, actual):
    """Compare word streams frame by frame; the banks may interleave freely."""
    first, second = split_frames(expected), split_frames(actual)
    return len(first) == len(second) and all(
        by_bank(one) == by_bank(other) for one, other in zip(first, second))


def describe(frames, counters, config):
    lines = []
    for index, frame in enumerate(frames):
        accept = frame.accept
        lines.append(f"# frame {index}: event {accept.event}, bunch {accept.bunch}, "
                     f"stamp 0x{config.coarse_at(accept.cycle):03x}, window "
                     f"0x{config.coarse_at(accept.start):03x} to 0x{config.coarse_at(accept.end):03x}")
        lines.append(f"{frame.header():08x}  # header")
        for hit in frame.hits:
            note = f"# hit, channel {hit.channel}"
            if hit.alternative:
                note += f", or {hit.alternative.word(config):08x} (timeout undecided)"
            lines.append(f"{hit.word(config):08x}  {note}")
        note = "# trailer"
        for bit in range(15, 20):
            if frame.undecided_errors >> bit & 1:
                note += f", bit {bit} undecided"
        lines.append(f"{frame.trailer(config):08x}  {note}")
    lines.append("# counters: " + ", ".join(f"{name} {value}" for name, value in counters.items()))
    return "\n".join(lines)


def check(case, frames, counters):
    words = [word for frame in frames for word in frame.words(case.config)]
    failures = []
    if not same_frames(case.expected, words):
        failures.append("frames differ from the expected words")
    undecided = [hit for frame in frames for hit in frame.hits if hit.alternative]
    if undecided or any(frame.undecided_errors for frame in frames):
        failures.append("the model left a word undecided")
    for name, value in case.expected_counters.items():
        if counters.get(name) != value:
            failures.append(f"{name} is {counters.get(name)}, expected {value}")
    return failures


def main(arguments):
    if not arguments or arguments[0].startswith("-"):
        raise SystemExit("usage: quagga_tdc_model.py CASE [--check]")
    case = read_case(arguments[0])
    frames, counters = run(case)
    print(describe(frames, counters, case.config))
    if "--check" in arguments[1:]:
        if not case.expected:
            print(f"FAIL {arguments[0]}: the case has no expected words")
            return 1
        failures = check(case, frames, counters)
        for failure in failures:
            print(f"FAIL {arguments[0]}: {failure}")
        if failures:
            return 1
        print(f"PASS {arguments[0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
