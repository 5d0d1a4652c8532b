#!/usr/bin/env python3
import sys
from dataclasses import dataclass, field
from fractions import Fraction

FRACTION_BITS = 24
ONE = 1 << FRACTION_BITS
NOMINAL = 14734264
ACCUMULATOR_MAX = 2 * ONE - 1
SEQ_MOD = 1 << 16
ENTRIES = 4
SLOTS = 128
PLANES = 2
FRAME_CYCLES = 3
TURN_CYCLES = SLOTS * FRAME_CYCLES
CORE_PERIOD_NS = 1 / 1.0625
CELL_PERIOD_NS = 512 / 1.24416
RATE_GAIN = 1 << 11
ACQUIRE_TURNS = 8
STARVED_TURNS = 8
STARVED_MAX = 15
SWEEP_CYCLES = 128
CORE_RESET_CYCLES = 144

DEFAULT_TARGET = 2
DEFAULT_SLEW = 16
DEFAULT_RATE_LIMIT = 250

# turn state read in phase 0 of frame t, buffer read in phase 1 of frame t + 1,
# output register loaded at the end of that cycle
LOAD_DELAY = FRAME_CYCLES + 2


def offset(seq, base):
    value = (seq - base) % SEQ_MOD
    return value - SEQ_MOD if value >= SEQ_MOD // 2 else value


def in_window(seq, next_seq):
    return (seq - next_seq) % SEQ_MOD < ENTRIES


@dataclass
class PlaneWord:
    next_seq: int = 0
    high_seq: int = 0
    present: list = field(default_factory=lambda: [False] * ENTRIES)
    link: int = 0
    acquire: bool = True
    reported: bool = False
    outside: bool = False
    latency: int = 0
    anchored: bool = False
    late: bool = False
    starved: int = 0
    carried: bool = False


@dataclass
class SlotConfig:
    enable: bool = True
    target: int = DEFAULT_TARGET
    slew_limit: int = DEFAULT_SLEW
    rate_limit: int = DEFAULT_RATE_LIMIT
    rate_adjust: int = 0
    accumulator: int = 0


@dataclass
class Read:
    slot: int
    seq: int
    present: tuple
    plane: int
    rate_adjust: int


@dataclass
class Turn:
    action: str
    seq: int = 0
    plane: int = 0
    rate_adjust: int = 0
    position: Fraction = None
    read: Read = None


class Slot:
    def __init__(self, number=0, config=None, exact_mean=True):
        self.number = number
        self.config = config or SlotConfig()
        self.planes = [PlaneWord(), PlaneWord()]
        self.active = 0
        self.pending = False
        self.slips = 0
        self.switches = 0
        self.outside = [0] * 4
        self.exact_mean = exact_mean
        self.last_position = None

    # arrivals
    def arrive(self, plane, seq, link, latency):
        word = self.planes[plane]
        next_seq = word.next_seq
        if word.acquire:
            # a cell behind the anchor of an acquisition started by outside
            if word.anchored and offset(seq, next_seq) < 0:
                self.outside[2 * plane + link] += 1
                return False
            behind = (word.high_seq - seq) % SEQ_MOD
            if word.reported and ENTRIES <= behind <= SEQ_MOD // 2:
                self.outside[2 * plane + link] += 1
                return False

            # entries of the sequences passed over are cleared, so that each
            # entry holds the newest sequence up to high_seq that ends in it
            ahead = (seq - word.high_seq) % SEQ_MOD
            if not word.reported or ahead < SEQ_MOD // 2:
                for entry in range(ENTRIES):
                    if not word.reported or 0 < (seq - entry) % ENTRIES < ahead:
                        word.present[entry] = False
                word.high_seq = seq
            word.present[seq % ENTRIES] = True
            word.reported = True
            word.carried = True
            word.link = link
            word.latency = min(latency, SEQ_MOD - 1)
            return True
        if not in_window(seq, next_seq):
            # only a cell ahead of the window sets outside, a late copy does not
            if offset(seq, next_seq) > 0:
                word.outside = True
                word.late = False
            else:
                word.late = True
            self.outside[2 * plane + link] += 1
            return False
        word.present[seq % ENTRIES] = True
        if offset(seq, next_seq) > offset(word.high_seq, next_seq):
            word.high_seq = seq
        word.link = link
        word.latency = min(latency, SEQ_MOD - 1)
        word.carried = True
        word.outside = False
        word.late = False
        return True

    # plane health and presence
    def healthy(self, plane, plane_fault, link_fault):
        link = 2 * plane + self.planes[plane].link
        return not plane_fault[plane] and not link_fault[link]

    def present(self, plane, plane_fault, seq=None):
        word = self.planes[plane]
        entry = (word.next_seq if seq is None else seq) % ENTRIES
        return word.present[entry] and not plane_fault[plane]

    # position in the window
    def position(self, accumulator, plane_fault, link_fault):
        next_seq = self.planes[0].next_seq
        usable = []
        for plane in range(PLANES):
            # outside acquisition high_seq more than three ahead is stale
            current = in_window(self.planes[plane].high_seq, next_seq)
            usable.append(self.healthy(plane, plane_fault, link_fault) and current)
        high = [offset(self.planes[p].high_seq, next_seq) for p in range(PLANES)]
        if all(usable):
            twice = high[0] + high[1] + 1
            mean = Fraction(twice, 2) if self.exact_mean else Fraction(twice // 2)
        elif any(usable):
            good = usable.index(True)
            other = 1 - good
            # only planes that both carried the slot since its last
            # acquisition began tell a latency difference
            difference = 0
            if all(word.carried for word in self.planes):
                difference = self.planes[other].latency - self.planes[good].latency
            mean = high[good] + Fraction(1, 2) - Fraction(difference) / Fraction(CELL_PERIOD_NS) / 2
        else:
            return None
        return mean + 1 - Fraction(accumulator, ONE) - Fraction(NOMINAL // 2, ONE)

    def steer(self, position):
        config = self.config
        limit = 8 * config.rate_limit
        error = position - config.target
        goal = max(-limit, min(limit, int(error * RATE_GAIN)))
        step = max(-config.slew_limit, min(config.slew_limit, goal - config.rate_adjust))
        config.rate_adjust += step

    # acquisition
    def start_acquisition(self, anchored=False):
        for word in self.planes:
            word.acquire = True
            word.reported = False
            word.carried = False
            word.outside = False
            word.present = [False] * ENTRIES
            word.anchored = anchored
            word.late = False
            word.starved = 0
        self.config.accumulator = 0

    def acquire_turn(self):
        config = self.config
        reported = [word.reported for word in self.planes]
        count = config.accumulator + 1
        if not (all(reported) or (any(reported) and count >= ACQUIRE_TURNS)):
            config.accumulator = count
            return Turn("acquiring")
        highs = [word.high_seq for word, flag in zip(self.planes, reported) if flag]
        if len(highs) == 2:
            twice = offset(highs[1], highs[0]) + 1
        else:
            twice = 1
        # half an increment early, since a cell is played at the first turn after its crossing
        start = Fraction(twice, 2) + 1 - config.target + Fraction(NOMINAL // 2, ONE)
        whole = start.numerator // start.denominator
        next_seq = (highs[0] + whole) % SEQ_MOD
        fraction = int((start - whole) * ONE)
        anchor = self.planes[0].next_seq
        if self.planes[0].anchored and offset(next_seq, anchor) < 0:
            next_seq = anchor
            fraction = 0
        for word in self.planes:
            for entry in range(ENTRIES):
                implied = (word.high_seq - ((word.high_seq - entry) % ENTRIES)) % SEQ_MOD
                if not in_window(implied, next_seq):
                    word.present[entry] = False
            word.next_seq = next_seq
            word.acquire = False
            word.reported = False
            word.starved = 0
        config.accumulator = fraction
        return Turn("acquired", seq=next_seq)

    # one calendar turn; busy when the slot's cell waits in the output register or retire queue
    def turn(self, plane_fault, link_fault, busy=False, retry=None):
        config = self.config
        if not config.enable:
            return Turn("disabled")
        if self.planes[0].acquire:
            return self.acquire_turn()

        healthy = [self.healthy(p, plane_fault, link_fault) for p in range(PLANES)]
        found = [self.present(p, plane_fault) for p in range(PLANES)]
        watched = any(self.planes[p].outside and healthy[p] for p in range(PLANES))
        late = any(self.planes[p].late and healthy[p] for p in range(PLANES))
        starved = self.planes[0].starved >= STARVED_TURNS
        if not any(found) and not busy and retry is None:
            if watched:
                self.start_acquisition(anchored=True)
                return Turn("acquire")

            # a source that stepped back sends only cells behind the window,
            # and after eight skipped turns no late copy of a played cell is left
            if starved and late:
                self.start_acquisition(anchored=False)
                return Turn("acquire")

        rate_read = config.rate_adjust
        total = config.accumulator + NOMINAL + rate_read
        position = self.position(config.accumulator, plane_fault, link_fault)
        self.last_position = position
        if position is not None and any(healthy):
            self.steer(position)
        credit = total >= ONE
        if busy:
            config.accumulator = min(total, ACCUMULATOR_MAX)
            return Turn("busy", rate_adjust=rate_read, position=position)
        if retry is not None:
            config.accumulator = min(total, ACCUMULATOR_MAX)
            return Turn("read", retry.seq, retry.plane, retry.rate_adjust, position, retry)

        other = 1 - self.active
        only_other = found[other] and not found[self.active]
        only_active = found[self.active] and not found[other]
        if only_other or (healthy[other] and not healthy[self.active] and not only_active):
            self.active = other
            self.switches += 1

        if not (credit or self.pending):
            config.accumulator = total
            return Turn("wait", rate_adjust=rate_read, position=position)
        paid_by_pending = self.pending
        self.pending = False
        config.accumulator = min(total, ACCUMULATOR_MAX) if paid_by_pending else total - ONE
        seq = self.planes[0].next_seq
        if found[self.active]:
            read = Read(self.number, seq, tuple(found), self.active, rate_read)
            return Turn("read", seq, self.active, rate_read, position, read)

        self.retire(seq, min(self.planes[0].starved + 1, STARVED_MAX))
        self.slips += 1
        return Turn("skip", seq, self.active, rate_read, position)

    # data cycle of a read: the plane select corrected by the registered faults
    def select(self, read, plane_fault):
        plane = self.active
        if plane_fault[plane] and not plane_fault[1 - plane]:
            plane = 1 - plane
        if not read.present[plane] or plane_fault[plane]:
            self.retire(read.seq)
            self.slips += 1
            return None
        return plane

    def retire(self, seq, starved=0):
        for word in self.planes:
            if word.next_seq == seq:
                word.next_seq = (seq + 1) % SEQ_MOD
                word.present[seq % ENTRIES] = False
                word.starved = starved

    def fault_rise(self, plane_fault, plane):
        if self.active == plane and not plane_fault[1 - plane]:
            self.active = 1 - plane
            self.switches += 1


# arrivals of one slot on both planes, in ns, with plane B later by skew_ns
def arrivals(start_ns, count, skew_ns, first_seq=0, delay_ns=200.0, period_ns=CELL_PERIOD_NS):
    events = []
    for k in range(count):
        send = start_ns + k * period_ns
        seq = (first_seq + k) % SEQ_MOD
        events.append((send + delay_ns, 0, seq, int(delay_ns)))
        events.append((send + delay_ns + skew_ns, 1, seq, int(delay_ns + skew_ns)))
    events.sort()
    return events


# one slot over two planes, turn by turn, each cell taken when it is read
class SlotRun:

    def __init__(self, skew_ns=0.0, first_seq=0, turns=2000, slot_phase_cycles=0,
                 exact_mean=True, config=None, period_ns=CELL_PERIOD_NS, drop=None,
                 core_period_ns=CORE_PERIOD_NS, lost=None, faults=None, stalls=()):
        self.slot = Slot(0, config, exact_mean)
        self.skew_ns = skew_ns
        self.turns = turns
        self.core_period_ns = core_period_ns
        self.turn_ns = TURN_CYCLES * core_period_ns
        self.phase_ns = slot_phase_cycles * core_period_ns
        count = int(turns * self.turn_ns / period_ns) + 8
        self.events = arrivals(0.0, count, skew_ns, first_seq, period_ns=period_ns)
        self.lost = lost or set()
        self.faults = faults or (lambda time_ns: (False, False))
        self.stalls = stalls
        self.played = []
        self.margins = []
        self.positions = []
        self.rates = []
        self.acquired_ns = None
        self.arrived = {}

    def run(self):
        slot = self.slot
        index = 0
        link_fault = [False] * 4
        previous_fault = (False, False)
        for turn in range(self.turns):
            now = turn * self.turn_ns + self.phase_ns
            while index < len(self.events) and self.events[index][0] <= now:
                time_ns, plane, seq, latency = self.events[index]
                index += 1
                if (plane, seq) in self.lost:
                    continue
                self.arrived[(plane, seq)] = time_ns
                slot.arrive(plane, seq, 0, latency)
            fault = self.faults(now)
            for plane in range(PLANES):
                if fault[plane] and not previous_fault[plane]:
                    slot.fault_rise(fault, plane)
            previous_fault = fault
            result = slot.turn(fault, link_fault)
            if result.action == "acquired" and self.acquired_ns is None:
                self.acquired_ns = now
            if result.position is not None:
                self.positions.append(result.position)
                self.rates.append(result.rate_adjust)
            # read data that meets a full output register with out_ready low waits for the next turn
            data_ns = now + LOAD_DELAY * self.core_period_ns
            stalled = any(start <= data_ns < end for start, end in self.stalls)
            if result.action == "read" and stalled:
                slot.pending = True
            elif result.action == "read":
                plane = slot.select(result.read, fault)
                if plane is not None:
                    slot.retire(result.seq)
                    self.played.append((now, result.seq, plane))
                    self.record_margin(now, result.seq)
            elif result.action == "skip":
                self.played.append((now, result.seq, None))
        return self

    # time from the later copy's arrival, and to the earlier plane's copy of seq + 4
    def record_margin(self, now, seq):
        copies = [self.arrived.get((p, seq)) for p in range(PLANES)]
        if None in copies:
            return
        later = max(copies)
        ahead = (seq + ENTRIES - self.events[0][2]) % SEQ_MOD
        next_copy = ahead * CELL_PERIOD_NS + 200.0 + min(0.0, self.skew_ns)
        self.margins.append((now - later, next_copy - now))


def output_cycles_per_kcell(rate_adjust=0):
    cells_per_turn = (NOMINAL + rate_adjust) / ONE
    return 1000 * TURN_CYCLES / (SLOTS * cells_per_turn)


def input_cycles_per_kcell(core_period_ns=CORE_PERIOD_NS, period_ns=CELL_PERIOD_NS):
    return 1000 * period_ns / core_period_ns / SLOTS


def link_load(rx_period_ns=1.20458):
    capacity = 1 / (5 * rx_period_ns)
    return (SLOTS // 2) / CELL_PERIOD_NS / capacity


# acquisition: the reset and the sweep, the later plane's first report, and the turns
# up to the first play, with one cell period of slack for the link queues
def acquisition_bound_ns(skew_ns, core_period_ns=CORE_PERIOD_NS):
    turn_ns = TURN_CYCLES * core_period_ns
    sweep_ns = (CORE_RESET_CYCLES + SWEEP_CYCLES) * core_period_ns
    return sweep_ns + abs(skew_ns) + 2 * CELL_PERIOD_NS + 4 * turn_ns + LOAD_DELAY * core_period_ns


def window_ns(skew_ns):
    return ENTRIES * CELL_PERIOD_NS - abs(skew_ns)


def window_study(skew_ns, target, turns=400):
    runs = [SlotRun(skew_ns=skew_ns, turns=turns, first_seq=100, slot_phase_cycles=phase,
                    config=SlotConfig(target=target)).run() for phase in range(0, TURN_CYCLES, 48)]
    early = min(min(m[0] for m in run.margins) for run in runs)
    late = min(min(m[1] for m in run.margins) for run in runs)
    positions = [float(run.positions[0]) for run in runs]
    outside = sum(sum(run.slot.outside) for run in runs)
    first_slips = sum(1 for run in runs if run.played[0][2] is None)
    later_slips = sum(1 for run in runs for entry in run.played[1:] if entry[2] is None)
    played = sum(len(run.played) for run in runs)
    return early, late, min(positions), max(positions), outside, played, first_slips, later_slips


def summary():
    print(f"nominal increment           {NOMINAL / ONE:.7f} cells per turn")
    print(f"output cycles per kcell     {output_cycles_per_kcell():.1f}")
    print(f"input cycles per kcell      {input_cycles_per_kcell():.1f}")
    print(f"link load                   {100 * link_load():.1f} %")
    print(f"rate limit                  {8 * DEFAULT_RATE_LIMIT / NOMINAL * 1e6:.0f} ppm")
    print(f"loop time constant          {ONE / RATE_GAIN:.0f} turns")
    print("eight turn phases, 400 turns each: margins to the window edges, first position, drops, slips")
    for target in (DEFAULT_TARGET, 1):
        for skew in (800.0, -800.0, 0.0):
            early, late, low, high, outside, played, first, later = window_study(skew, target)
            print(f"target {target} skew {skew:+5.0f} ns  early {early:5.0f} ns  late {late:5.0f} ns  "
                  f"P {low:.2f} to {high:.2f}  outside {outside:4d} of {played}  "
                  f"first play slips {first}  later slips {later}")
    for skew in (800.0, -800.0, 0.0):
        print(f"skew {skew:+5.0f} ns  window {window_ns(skew):.0f} ns  acquisition bound {acquisition_bound_ns(skew):.0f} ns")


if __name__ == "__main__":
    if len(sys.argv) > 1 and sys.argv[1] != "summary":
        sys.exit("usage: playout.py [summary]")
    summary()
