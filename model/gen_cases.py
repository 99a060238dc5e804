#!/usr/bin/env python3
# Case generator for the sve_top testbench

import argparse
import heapq
import math
import pathlib
import random
import sys

import case_file as cf
import sve_model as m

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
SERVICES = m.read_services()
PORTS = m.PORTS


class Traffic:
    """Timestamps and sequence numbers of one port's sender."""

    def __init__(self, rng, time=1000):
        self.rng = rng
        self.time = time
        self.sequence = {}
        self.skipped = {}

    def frame(self, service, length, gap=0, ftd=1000, color=m.GREEN, sequence=None, reserved=0):
        self.time += gap
        if sequence is None:
            sequence = self.sequence.get(service, 0)
            self.sequence[service] = (sequence + 1) & m.MASK32
        rx = self.time & m.MASK32
        return m.Descriptor(service, color, length, sequence & m.MASK32, (rx - ftd) & m.MASK32,
                            rx, reserved)

    def lose(self, service, frames):
        """Skip sequence numbers, remembering them for late delivery."""
        first = self.sequence.get(service, 0)
        self.skipped.setdefault(service, []).extend((first + k) & m.MASK32 for k in range(frames))
        self.sequence[service] = (first + frames) & m.MASK32

    def late(self, service, length, gap=0, ftd=1000):
        """A frame with a number skipped earlier, or an old one when none is left."""
        pending = self.skipped.get(service)
        if pending:
            sequence = pending.pop(0)
        else:
            sequence = (self.sequence.get(service, 0) - 1 - self.rng.randrange(4)) & m.MASK32
        return self.frame(service, length, gap, ftd, sequence=sequence)


def mixed(traffic, services, count, rate, ftd=(800, 3000), loss=0.0, late=0.0,
          lengths=(64, 512), colors=(0.7, 0.2, 0.1), burst=1):
    """Random traffic over services at `rate` bytes per ns of timestamp time."""
    rng = traffic.rng
    frames = []
    service = rng.choice(services)
    run = 0
    while len(frames) < count:
        if run >= burst:
            service = rng.choice(services)
            run = 0
        run += 1
        length = rng.randint(*lengths)
        gap = int(length / rate)
        delay = rng.randint(*ftd)
        draw = rng.random()
        if draw < late:
            frames.append(traffic.late(service, length, gap, delay))
            continue
        if draw < late + loss:
            traffic.lose(service, rng.randint(1, 3))
        color = rng.choices((m.GREEN, m.YELLOW, m.RED), weights=colors)[0]
        frames.append(traffic.frame(service, length, gap, delay, color))
    return frames


def profile_for(rng, rate, color_aware=None, coupling=None, enable=1):
    """A profile whose committed rate is near `rate` bytes per ns."""
    cir = max(1, min(0xFFFF, int(rate * 2048 * rng.uniform(0.5, 1.1))))
    eir = max(0, min(0xFFFF, int(rate * 2048 * rng.uniform(0.05, 0.4))))
    return m.Profile(cir=cir, eir=eir, cbs=rng.randint(8, 120), ebs=rng.randint(4, 60),
                     color_aware=rng.randint(0, 1) if color_aware is None else color_aware,
                     coupling=rng.randint(0, 1) if coupling is None else coupling,
                     enable=enable)


def thresholds_for(rng, bytes_per_cycle):
    """Objectives near what random traffic reaches, so that verdicts vary."""
    ir = int(bytes_per_cycle * 1024 * rng.uniform(0.4, 1.3))
    return m.Thresholds(flr=rng.choice((0, rng.randint(2000, 65535))),
                        ftd=rng.randint(6, 11), fdv=rng.randint(5, 10), ir=min(ir, 0xFFFF))


LONGEST = 16383
BYTE = 1 << 12


def log_uniform(rng, low, high):
    """An integer from low to high, uniform in its logarithm."""
    if high <= low:
        return low
    return min(high, max(low, int(math.exp(rng.uniform(math.log(low), math.log(high + 1))))))


def split(rng, total, parts):
    """Cut total bytes into frame lengths of 1 to LONGEST bytes."""
    parts = min(max(parts, -(-total // LONGEST)), total)
    if parts == 0:
        return []
    lengths = [total // parts + (1 if n < total % parts else 0) for n in range(parts)]
    for _ in range(parts):
        a, b = rng.randrange(parts), rng.randrange(parts)
        move = rng.randint(0, min(lengths[a] - 1, LONGEST - lengths[b]))
        lengths[a] -= move
        lengths[b] += move
    return lengths


def color_of(profile, committed, excess, length, color):
    """Color of a frame against refilled buckets, as the plan decides it."""
    cost = length * BYTE
    if (not profile.color_aware or color == m.GREEN) and cost <= committed:
        return m.GREEN
    if (not profile.color_aware or color in (m.GREEN, m.YELLOW)) and cost <= excess:
        return m.YELLOW
    return m.RED


class Prober:
    """Bursts of frames on one port whose colors pin down each service's buckets.

    A model of the port follows every frame, and each burst is cut from the
    exact levels: frames that take a bucket below one byte's worth of tokens,
    then one byte more, which must be red, or yellow where a green-marked frame
    still fits the excess bucket. Elapsed times are chosen to leave
    a level just short of a byte or on one, or a sum just short of or past
    its cap, so that an error of a few tokens changes a color.
    """

    def __init__(self, case, port):
        self.rng = case.rng
        self.traffic = case.traffic[port]
        self.model = m.Port(port, SERVICES)
        self.frames = []
        self.colors = []
        self.delay = {}
        self.limit = {}
        self.due = {}
        self.focus = set()
        self.partial = set()
        self.calm = True

    def provision(self, service, profile, thresholds, delay, focus=False):
        """A focused service keeps both buckets part full and aims at the coupled cap."""
        if focus:
            self.focus.add(service)
        self.model.write_profile(service, profile.word)
        self.model.write_thresholds(service, thresholds.word)
        self.delay[service] = delay
        self.limit[service] = thresholds.fdv * 256
        self.due[service] = self.traffic.time + self.rng.randint(0, 4000)

    def take(self):
        frames, self.frames = self.frames, []
        return frames

    def profile(self, service):
        return m.Profile.from_word(self.model.table[service].profile)

    # frames

    def ftd(self, service, green):
        """FTD of the next frame; green frames move by chosen amounts around the FDV objective."""
        rng = self.rng
        base = self.delay[service]
        limit = self.limit[service]
        state = self.model.table[service]
        calm = base + rng.randint(0, limit // 2)
        if not green or self.calm or not state.prev_ftd_valid:
            return calm
        draw = rng.random()
        if draw < 0.4:
            return calm
        if draw < 0.6:
            step = limit + rng.randint(-2, 2)
        elif draw < 0.8:
            step = limit + rng.choice((-1, 1)) * log_uniform(rng, 1, limit)
        elif draw < 0.95:
            step = log_uniform(rng, 1, 1 << 31)
        else:
            step = 0
        step = max(step, 0)
        previous = state.prev_ftd
        if rng.random() < 0.5 and previous >= step or previous + step > m.MASK32:
            return previous - step
        return previous + step

    def send(self, service, length, color, expected, sequence=None, gap=0):
        green = expected == m.GREEN
        descriptor = self.traffic.frame(service, length, gap, self.ftd(service, green), color,
                                        sequence)
        outcome = self.model.descriptor(descriptor)
        if expected is not None and outcome.color != expected:
            raise ValueError(f"service {service}: planned color {expected}, model gives "
                             f"{outcome.color}")
        self.frames.append(descriptor)
        self.colors.append(outcome.color)
        return outcome

    def filler(self):
        """A descriptor of a service out of range, which only takes an issue slot."""
        service = self.rng.randrange(SERVICES, 256)
        descriptor = self.traffic.frame(service, 64, 0, 1000)
        if self.model.descriptor(descriptor).color != m.REJECTED:
            raise ValueError(f"service {service} is not rejected")
        self.frames.append(descriptor)
        self.colors.append(m.REJECTED)

    # bursts

    def empty(self, level, color, planned, keep, check):
        """Frames that take a bucket down to keep bytes, then one byte too many."""
        rng = self.rng
        frames = [(length, color, planned)
                  for length in split(rng, level // BYTE - keep, rng.randint(1, 4))]
        if check:
            # the last frame one byte too long first, and one byte more than the bucket holds
            if frames and not keep and rng.random() < 0.3 and frames[-1][0] < LONGEST:
                frames.insert(len(frames) - 1, (frames[-1][0] + 1, color, m.RED))
            if keep < LONGEST and (keep or rng.random() < 0.8):
                frames.append((keep + 1, color, m.RED))
        return frames

    def settle(self, profile, levels, frames):
        """Color frames against the levels [committed, excess] and debit them. Only a frame
        planned red may come out otherwise, when the excess bucket takes a green-marked one."""
        settled = []
        for length, color, planned in frames:
            result = color_of(profile, levels[0], levels[1], length, color)
            if planned != m.RED and result != planned:
                raise ValueError(f"planned color {planned} for {length} bytes of input color "
                                 f"{color}, the levels give {result}")
            if result == m.GREEN:
                levels[0] -= length * BYTE
            elif result == m.YELLOW:
                levels[1] -= length * BYTE
            settled.append((length, color, result))
        return settled

    def plan_burst(self, service, time):
        """Frames (length, input color, planned color) that empty both refilled buckets,
        or leave a chosen number of bytes in them."""
        rng = self.rng
        profile = self.profile(service)
        committed, excess = self.model.refill(service, time)
        # a part-full bucket is only checked by the next burst, which empties it
        partial = (service not in self.partial
                   and (service in self.focus or rng.random() < 0.4))
        if partial:
            self.partial.add(service)
        else:
            self.partial.discard(service)

        def keep(level):
            if not partial or level < 2 * BYTE:
                return 0
            if service in self.focus or rng.random() < 0.5:
                return rng.randint(1, level // BYTE)
            return log_uniform(rng, 1, level // BYTE)

        if profile.color_aware:
            # Green-marked frames past the committed bucket fall to the excess one, so the
            # yellow-marked burst that follows them is cut from what they leave.
            levels = [committed, excess]
            if rng.random() < 0.3:
                yellow = self.settle(profile, levels,
                                     self.empty(excess, m.YELLOW, m.YELLOW, keep(excess), True))
                green = self.settle(profile, levels,
                                    self.empty(committed, m.GREEN, m.GREEN, keep(committed), True))
                frames = yellow + green
            else:
                green = self.settle(profile, levels,
                                    self.empty(committed, m.GREEN, m.GREEN, keep(committed), True))
                yellow = self.settle(profile, levels,
                                     self.empty(levels[1], m.YELLOW, m.YELLOW, keep(levels[1]),
                                                True))
                frames = green + yellow
            if rng.random() < 0.1:
                frames.append((rng.randint(1, LONGEST), rng.choice((2, 3)), m.RED))
            return frames
        # a color-blind frame goes to the excess bucket only once the committed one is empty
        green = self.empty(committed, rng.choice((m.GREEN, m.YELLOW)), m.GREEN, 0, False)
        left = keep(excess)
        yellow = self.empty(excess, rng.choice((m.GREEN, m.YELLOW)), m.YELLOW, left, False)
        if not left:
            yellow.append((1, rng.choice((m.GREEN, m.YELLOW)), m.RED))
        return green + yellow

    def near(self, gap, step):
        """Elapsed time that takes a bucket to a chosen distance from its cap."""
        rng = self.rng
        offset = 0 if rng.random() < 0.1 else rng.choice((-1, 1)) * log_uniform(rng, 1, 1 << 34)
        return (gap + offset) // step

    def align(self, elapsed, level, step, top):
        """Move elapsed by less than a byte's worth so that the level ends just short of a
        byte (top) or on one."""
        a = step % BYTE
        g = math.gcd(a, BYTE)
        sub = BYTE // g
        if top:
            residue = (BYTE - 2) - ((BYTE - 2 - level) % g)
        else:
            residue = level % g
        need = (residue - level) % BYTE
        first = (need // g) * pow(a // g, -1, sub) % sub if sub > 1 else 0
        aligned = elapsed - elapsed % sub + first
        return aligned if aligned >= 0 else aligned + sub

    def plan_elapsed(self, service):
        rng = self.rng
        state = self.model.table[service]
        profile = self.profile(service)
        cc, ce = profile.committed_size, profile.excess_size
        tc, te = state.committed, state.excess
        cir, eir = profile.cir, profile.eir
        draw = rng.random()
        if service in self.focus:
            draw = rng.uniform(0, 0.4)
        if draw < 0.35 and profile.coupling and cir:
            elapsed = self.near(ce + cc - te - tc, 2 * (cir + eir))
        elif draw < 0.5 and cir:
            elapsed = self.near(cc - tc, 2 * cir)
        elif draw < 0.65 and eir:
            elapsed = self.near(ce - te, 2 * eir)
        elif draw < 0.7:
            elapsed = rng.randrange(1 << 31)
        else:
            use_excess = eir and (not cir or rng.random() < 0.4)
            rate, level, cap = (eir, te, ce) if use_excess else (cir, tc, cc)
            if not rate:
                return rng.randint(0, 5000)
            amount = log_uniform(rng, 1, max(2, cap - level))
            elapsed = self.align(amount // (2 * rate), level, 2 * rate, rng.random() < 0.6)
        return min(max(elapsed, 0), (1 << 31) - 1)

    def burst(self, services, time):
        """Bursts of one or two services at one receive time, their frames interleaved."""
        self.traffic.time = max(self.traffic.time, time)
        plans = []
        for service in services:
            if self.rng.random() < 0.05:
                self.traffic.lose(service, self.rng.randint(1, 3))
            plans.append([(service, frame) for frame in self.plan_burst(service, self.traffic.time)])
        order = []
        while any(plans):
            plan = self.rng.choice([plan for plan in plans if plan])
            order.append(plan.pop(0))
        for service, (length, color, expected) in order:
            sequence = None
            if expected == m.RED and length == 1 and self.traffic.skipped.get(service):
                sequence = self.traffic.skipped[service].pop(0)
            self.send(service, length, color, expected, sequence)

    def probe(self, services, bursts, pair=0.25):
        """Bursts of every service in time order, each at its own planned elapsed time."""
        heap = [(self.due[service], service) for service in services]
        heapq.heapify(heap)
        left = {service: bursts * (6 if service in self.focus else 1) for service in services}
        while heap:
            time, service = heapq.heappop(heap)
            group = [service]
            if heap and self.rng.random() < pair:
                time, other = heapq.heappop(heap)
                group.append(other)
            self.burst(group, time)
            for member in group:
                left[member] -= 1
                if left[member]:
                    due = self.traffic.time + self.plan_elapsed(member)
                    self.due[member] = due
                    heapq.heappush(heap, (due, member))

    def drain(self, services):
        """One burst of every service at one time, so that every bucket is nearly empty."""
        self.rng.shuffle(services)
        for service in services:
            self.burst([service], self.traffic.time)

    # aging

    def discriminate(self, profile, levels, color, indices):
        """A frame length whose color differs between the two bucket levels, if any."""
        sizes = []
        for index in indices:
            for level in levels:
                sizes += [level[index] // BYTE + 1, level[index] // BYTE]
        for size in sizes:
            if 1 <= size <= LONGEST and (color_of(profile, *levels[0], size, color)
                                         != color_of(profile, *levels[1], size, color)):
                return size
        return None

    def check(self, service, aged=False, drain=True):
        """Frames whose colors differ between an exact refill and full buckets."""
        rng = self.rng
        state = self.model.table[service]
        profile = self.profile(service)
        time = self.traffic.time
        saved = state.age
        if aged:
            state.age = 3
        expected = self.model.refill(service, time)
        state.age = 0 if state.age == 3 else 3
        other = self.model.refill(service, time)
        state.age = 3 if aged else saved
        levels = [list(expected), list(other)]
        plan = []
        inputs = (m.GREEN, m.YELLOW) if profile.color_aware else (rng.choice((m.GREEN, m.YELLOW)),)
        for color in inputs:
            index = 1 if profile.color_aware and color == m.YELLOW else 0
            if drain and levels[0][index] // BYTE > LONGEST:
                # take most of a bucket too large for one frame, so that the next check can
                # tell the two levels apart
                for part in split(rng, levels[0][index] // BYTE - rng.randint(0, 2000), 1):
                    plan.append((part, color))
                    levels[0][index] -= part * BYTE
                    levels[1][index] -= part * BYTE
            # a frame that may use the committed bucket may also fall to the excess one
            indices = (index,) if index else (0, 1)
            length = self.discriminate(profile, levels, color, indices) or rng.randint(1, 64)
            plan.append((length, color))
            for level in levels:
                result = color_of(profile, *level, length, color)
                if result != m.RED:
                    level[result] -= length * BYTE
        for length, color in plan:
            descriptor = self.traffic.frame(service, length, 0, self.ftd(service, False), color)
            if aged:
                descriptor.aged = True
                aged = False
            planned = color_of(profile, *self.model.refill(service, time), length, color)
            outcome = self.model.descriptor(descriptor)
            if outcome.color != planned:
                raise ValueError(f"service {service}: aging check planned {planned}, "
                                 f"model gives {outcome.color}")
            self.frames.append(descriptor)
            self.colors.append(outcome.color)


class Case:
    def __init__(self, name, seed, window_length, age_period=0, final_sweeps=1):
        self.name = name
        self.seed = seed
        self.rng = random.Random(seed)
        self.window_length = window_length
        self.age_period = age_period
        self.final_sweeps = final_sweeps
        self.configs = []
        self.segments = []
        self.readbacks = []
        self.rings = []
        self.traffic = [Traffic(self.rng, 1000 + 7919 * port) for port in range(PORTS)]

    # building

    def configure(self, service, profile, thresholds, port=None, segment=0, write_profile=True,
                  write_thresholds=True):
        self.configs.append(dict(segment=segment, port=port, service=service, profile=profile,
                                 thresholds=thresholds, write_profile=write_profile,
                                 write_thresholds=write_thresholds))

    def reprovision(self, segment):
        """Write the configuration of segment 0 again, after a core reset."""
        for entry in [c for c in self.configs if c["segment"] == 0]:
            self.configs.append(dict(entry, segment=segment))

    def segment(self, streams, idle=0, barrier=False, core_reset=0, readback=False,
                random_ready=False, aged=False, alternate_ready=False, pace=0, stall=0,
                stall_offset=0, age_period=0, readback_delay=0):
        streams = [list(streams[port]) if port < len(streams) else [] for port in range(PORTS)]
        self.segments.append(dict(streams=streams, idle=idle, barrier=barrier,
                                  core_reset=core_reset, readback=readback,
                                  random_ready=random_ready, aged=aged,
                                  alternate_ready=alternate_ready, pace=pace, stall=stall,
                                  stall_offset=stall_offset, age_period=age_period,
                                  readback_delay=readback_delay))
        return len(self.segments) - 1

    def readback(self, segment, port, service, tables=(3, 4, 5, 6, 7), counters=False,
                 configuration=False, red=None, rejected=None):
        """Queue reads after a segment; counters reads both port counters."""
        red = counters if red is None else red
        rejected = counters if rejected is None else rejected
        self.readbacks.append((segment, port, service, tables, red, rejected, configuration))

    def ring(self, write, all_ports, port, table, index, data=0, check=None, length=0, gap=1):
        self.rings.append(dict(write=write, all_ports=all_ports, port=port, table=table,
                               index=index, data=data, check=check, length=length, gap=gap))

    # model

    def run_model(self):
        ports = [m.Port(number, SERVICES) for number in range(PORTS)]
        outcomes = []
        for number, segment in enumerate(self.segments):
            if segment["core_reset"]:
                for port in ports:
                    port.reset()
            for entry in self.configs:
                if entry["segment"] != number:
                    continue
                targets = ports if entry["port"] is None else [ports[entry["port"]]]
                for port in targets:
                    if entry["write_profile"]:
                        port.write_profile(entry["service"], entry["profile"].word)
                    if entry["write_thresholds"]:
                        port.write_thresholds(entry["service"], entry["thresholds"].word)
            if segment["aged"]:
                for port in ports:
                    port.age_tick(3)
            segment_outcomes = []
            for port, stream in zip(ports, segment["streams"]):
                results = []
                for descriptor in stream:
                    # a frame marked aged follows an idle time of its service beyond three periods
                    if getattr(descriptor, "aged", False) and descriptor.service < SERVICES:
                        port.table[descriptor.service].age = 3
                    results.append(port.descriptor(descriptor))
                segment_outcomes.append(results)
            outcomes.append(segment_outcomes)
        return ports, outcomes

    def check_aging(self):
        """With a short aging period, every gap must be clearly short or clearly long.

        A port issues one descriptor every two cycles, which the testbench
        checks, so a gap of n descriptors lasts from 2n - 2 to 2n + 24 cycles
        with credit ramps and pipeline latency. An idle time of the whole port
        counts as at least its length less the drain of the last segment.
        """
        period_reset = self.age_period or m.AGE_PERIOD_RESET
        for port in range(PORTS):
            period = period_reset
            last = {}
            slots = 0
            for segment in self.segments:
                if segment["core_reset"]:
                    period = period_reset
                    last = {}
                if segment["age_period"]:
                    period = segment["age_period"]
                    if not segment["aged"]:
                        raise ValueError(f"{self.name}: aging period written without aging idle")
                if period >= 1 << 24:
                    last = {}
                    continue
                if segment["barrier"] and not segment["aged"]:
                    raise ValueError(f"{self.name}: barrier without aging idle")
                if segment["aged"]:
                    if segment["idle"] < 4 * period:
                        raise ValueError(f"{self.name}: aging idle too short")
                    last = {}
                for descriptor in segment["streams"][port]:
                    slots += 1
                    if descriptor.service >= SERVICES:
                        continue
                    previous = last.get(descriptor.service)
                    if previous is not None:
                        gap = slots - previous
                        if getattr(descriptor, "aged", False):
                            if 2 * gap - 2 < 3 * period + 8:
                                raise ValueError(f"{self.name}: port {port} service "
                                                 f"{descriptor.service} marked aged too soon")
                        elif 2 * gap + 24 >= 2 * period:
                            raise ValueError(f"{self.name}: port {port} service "
                                             f"{descriptor.service} idle near two aging periods")
                    elif getattr(descriptor, "aged", False) and not segment["aged"]:
                        raise ValueError(f"{self.name}: port {port} aged mark without history")
                    last[descriptor.service] = slots

    def ring_expectations(self):
        top = m.Top(SERVICES)
        top.window_length = self.window_length or m.WINDOW_LENGTH_RESET
        for entry in self.configs:
            if entry["segment"] != 0:
                continue
            targets = top.ports if entry["port"] is None else [top.ports[entry["port"]]]
            for port in targets:
                if entry["write_profile"]:
                    port.write_profile(entry["service"], entry["profile"].word)
                if entry["write_thresholds"]:
                    port.write_thresholds(entry["service"], entry["thresholds"].word)
        if self.age_period:
            for port in top.ports:
                port.age_period = self.age_period
        words = []
        for entry in self.rings:
            if entry["check"] == cf.CHECK_IGNORED:
                words.append(cf.ring_entry(entry["write"], entry["all_ports"], entry["port"],
                                           entry["table"], entry["index"], entry["data"], 0, 0,
                                           entry["check"], entry["length"], entry["gap"]))
                continue
            status, data = top.request(entry["write"], entry["all_ports"], entry["port"],
                                       entry["table"], entry["index"], entry["data"])
            check = entry["check"]
            if check is None:
                check = cf.CHECK_EXACT
                if status == m.STATUS_DONE and not entry["write"]:
                    if entry["table"] in m.READ_ONLY_TABLES:
                        check = cf.CHECK_STATISTICS
                    elif entry["table"] == m.TABLE_PORT and entry["index"] in (0, 1):
                        check = cf.CHECK_COUNTER
            words.append(cf.ring_entry(entry["write"], entry["all_ports"], entry["port"],
                                       entry["table"], entry["index"], entry["data"], status,
                                       data if status == m.STATUS_DONE else 0, check,
                                       entry["length"], entry["gap"]))
        return words

    def words(self):
        self.check_aging()
        _, outcomes = self.run_model()
        words = []
        configs = sorted(self.configs, key=lambda c: c["segment"])
        for entry in configs:
            words.append(cf.config_entry(entry["segment"], entry["port"] or 0,
                                         int(entry["port"] is None), entry["service"],
                                         entry["profile"].word, entry["thresholds"].word,
                                         int(entry["write_profile"]),
                                         int(entry["write_thresholds"])))
        start = 0
        descriptor_words = []
        for number, segment in enumerate(self.segments):
            starts, counts = [], []
            for port in range(PORTS):
                stream = segment["streams"][port]
                starts.append(start)
                counts.append(len(stream))
                for descriptor, outcome in zip(stream, outcomes[number][port]):
                    descriptor_words.append(cf.descriptor_entry(descriptor.word, outcome.word))
                start += len(stream)
            words += cf.segment_entry(segment["idle"], int(segment["barrier"]),
                                      int(bool(segment["core_reset"])),
                                      int(segment["readback"]), int(segment["random_ready"]),
                                      int(segment["aged"]), int(segment["alternate_ready"]),
                                      segment["pace"], segment["stall"], segment["core_reset"],
                                      segment["stall_offset"], starts, counts,
                                      segment["age_period"], segment["readback_delay"])
        words += descriptor_words
        words += self.ring_expectations()
        for segment, port, service, tables, red, rejected, configuration in self.readbacks:
            words.append(cf.readback_entry(segment, port, service, int(bool(tables)), int(red),
                                           int(configuration), tables, int(rejected)))
        head = cf.header(SERVICES, self.window_length, self.age_period, len(self.segments),
                         len(self.configs), len(descriptor_words), len(self.rings),
                         len(self.readbacks), self.final_sweeps)
        return [head] + words, outcomes

    def text(self):
        words, outcomes = self.words()
        lines = [f"// generated by model/gen_cases.py from seed {self.seed}: case {self.name}"]
        lines += [f"{word:064x}" for word in words]
        return "\n".join(lines) + "\n", outcomes

    def summary(self, outcomes):
        totals = [0, 0, 0, 0]
        for segment in outcomes:
            for port in segment:
                for outcome in port:
                    totals[outcome.color] += 1
        return (f"{self.name}: {len(self.segments)} segments, {sum(totals)} descriptors "
                f"(green {totals[0]}, yellow {totals[1]}, red {totals[2]}, rejected "
                f"{totals[3]}), {len(self.rings)} ring requests, {len(self.readbacks)} read-backs")


# Runs

def workload():
    case = Case("workload", 101, window_length=1200)
    rng = case.rng
    # delays far above a microsecond, so that the upper bits of the delay words move
    delays = [rng.randrange(1 << 20, (1 << 24) - (1 << 12)) for _ in range(PORTS)]
    for port in range(PORTS):
        service = (3 + 9 * port) % SERVICES
        case.configure(service,
                       m.Profile(cir=int(0.62 * 1.2 * 2048), eir=int(0.25 * 1.2 * 2048), cbs=60,
                                 ebs=30, coupling=port % 2),
                       m.Thresholds(flr=rng.randint(20000, 60000),
                                    ftd=(delays[port] + 1800) // 256, fdv=8,
                                    ir=rng.randint(38000, 46000)), port=port)
    streams = [mixed(case.traffic[port], [(3 + 9 * port) % SERVICES], 2600, 1.2,
                     ftd=(delays[port] + 1000, delays[port] + 2600), loss=0.002, late=0.001,
                     lengths=(64, 256))
               for port in range(PORTS)]
    case.segment(streams)
    # read while every port runs, so that each open window starts with a frame that rode
    # with its sweep step
    streams = [mixed(case.traffic[port], [(3 + 9 * port) % SERVICES], 2000, 1.2,
                     ftd=(delays[port] + 1000, delays[port] + 2600), lengths=(64, 256))
               for port in range(PORTS)]
    segment = case.segment(streams, readback=True, readback_delay=1400)
    for port in range(PORTS):
        case.readback(segment, port, (3 + 9 * port) % SERVICES,
                      tables=(5,) if port % 2 else (5, 6))
    return case


def services():
    case = Case("services", 202, window_length=1100)
    rng = case.rng
    probers = [Prober(case, port) for port in range(PORTS)]
    active = list(range(SERVICES))
    # a few services with buckets beyond 2**31 tokens, and a few coupled ones whose
    # buckets stay part full
    large = rng.sample(active, 2)
    focus = rng.sample([service for service in active if service not in large], 10)

    def size(service):
        if service in large:
            return rng.randint(8192, 16383)
        if service in focus:
            return log_uniform(rng, 512, 2048)
        return log_uniform(rng, 1, 2048)

    for service in range(SERVICES):
        cir = log_uniform(rng, 1, 0xFFFF)
        # a focused service's committed bucket overflows before the sum meets the excess cap
        eir = log_uniform(rng, 1, 0xFFFF)
        if service in focus:
            eir = log_uniform(rng, 1, max(1, cir // 4))
        elif rng.random() < 0.15:
            eir = 0
        cbs = size(service)
        ebs = size(service) if service in focus or rng.random() < 0.9 else 0
        profile = m.Profile(cir=cir, eir=eir, cbs=cbs, ebs=ebs,
                            color_aware=int(service in focus or rng.random() < 0.7),
                            coupling=int(service in focus or rng.random() < 0.5))
        delay = log_uniform(rng, 1 << 18, (1 << 24) - (1 << 22))
        fdv = log_uniform(rng, 1, 2000)
        # a first green frame compared with a previous FTD of 0 must fail the FDV check
        delay += 4 * 256 * fdv
        thresholds = m.Thresholds(flr=rng.choice((0, log_uniform(rng, 1, 0xFFFF))),
                                  ftd=(delay + fdv * 64) // 256 + rng.randint(-1, 1), fdv=fdv,
                                  ir=log_uniform(rng, 1, 0xFFFF))
        case.configure(service, profile, thresholds)
        for prober in probers:
            prober.provision(service, profile, thresholds, delay, service in focus)

    # measure the buckets, first with calm delays, so that the first green frame of every
    # service must show no FDV
    for prober in probers:
        prober.probe(active, 3)
    case.segment([prober.take() for prober in probers], random_ready=True)
    for prober in probers:
        prober.calm = False
        prober.probe(active, 3)
        prober.drain(list(active))
    probed = case.segment([prober.take() for prober in probers], readback=True)
    for port in range(PORTS):
        case.readback(probed, port, rng.choice(active), tables=(4,))

    # aging of every service: all aged at once, refreshed at gaps of up to 1.6 periods,
    # then half of them idle for more than three periods while the other half runs
    period = 700
    round_slots = 560
    for prober in probers:
        prober.model.age_tick(3)
        cycle = list(active)
        rng.shuffle(cycle)
        resting = set(cycle[:2] + rng.sample(cycle[2:], len(active) // 2 - 2))
        for service in cycle:
            prober.check(service)
        # resting services leave their slots to fillers, so every gap stays one round long
        rounds = [(False, False)] * 3 + [(True, False), (False, True)]
        for rest, after_rest in rounds:
            slots = len(prober.frames)
            for index, service in enumerate(cycle):
                if not (rest and service in resting):
                    prober.check(service, aged=after_rest and service in resting,
                                 drain=not after_rest)
                while len(prober.frames) - slots < round_slots * (index + 1) // len(cycle):
                    prober.filler()
    aging = case.segment([prober.take() for prober in probers], idle=4 * period + 200, aged=True,
                         age_period=period, readback=True)
    for port in range(PORTS):
        case.readback(aging, port, 0, tables=(), red=True)

    # checks one to two aging periods apart, whose refill stays exact. Use an odd period,
    # so that the ticks fall on both phases of the issue slots, which come every other cycle.
    period = 601
    for prober in probers:
        prober.model.age_tick(3)
        cycle = list(active)
        rng.shuffle(cycle)
        for _ in range(16):
            round_slots = rng.randint(period * 45 // 100, period * 3 // 4)
            slots = len(prober.frames)
            for index, service in enumerate(cycle):
                prober.check(service)
                while len(prober.frames) - slots < round_slots * (index + 1) // len(cycle):
                    prober.filler()
    ticks = case.segment([prober.take() for prober in probers], idle=4 * period + 200, aged=True,
                         age_period=period, readback=True)
    for port in range(PORTS):
        case.readback(ticks, port, 0, tables=(), red=True)

    # A core reset leaves the profiles in the macro but no service provisioned. Provision
    # each half of the services in turn after a reset: every descriptor of the other half
    # must be rejected, and so must those of two services provisioned but disabled.
    half = rng.sample(range(SERVICES), SERVICES // 2)
    for members in (half, [service for service in range(SERVICES) if service not in half]):
        segment = len(case.segments)
        for prober in probers:
            prober.model.reset()
        disabled = rng.sample(members, 2)
        for service in members:
            profile = m.Profile.from_word(probers[0].model.table[service].profile)
            profile.enable = int(service not in disabled)
            case.configure(service, profile, m.Thresholds(), segment=segment,
                           write_thresholds=False)
            for prober in probers:
                prober.model.write_profile(service, profile.word)
        for prober in probers:
            for service in rng.sample(range(SERVICES), SERVICES):
                planned = None if service in members and service not in disabled else m.REJECTED
                prober.send(service, rng.randint(64, 1500), m.GREEN, planned, gap=5)
        case.segment([prober.take() for prober in probers], core_reset=40, readback=True)
        for port in range(PORTS):
            case.readback(segment, port, 0, tables=(), rejected=True)

    # check that the plan followed the same model run as the case file
    _, outcomes = case.run_model()
    for port, prober in enumerate(probers):
        if [outcome.color for segment in outcomes for outcome in segment[port]] != prober.colors:
            raise ValueError(f"services: port {port} plan and model run differ")
    return case


def metering():
    case = Case("metering", 303, window_length=3000)
    rng = case.rng
    streams = [[] for _ in range(PORTS)]
    later = [[] for _ in range(PORTS)]
    third = [[] for _ in range(PORTS)]

    # port 0: forwarding of refill time, fresh bit and buckets between X and Y
    x, y = 1, 2
    tight = m.Profile(cir=2048, eir=1024, cbs=2, ebs=2)
    case.configure(x, tight, m.Thresholds(flr=0, ftd=8, fdv=3, ir=100), port=0)
    case.configure(y, m.Profile(cir=4096, eir=0, cbs=3, ebs=0),
                   m.Thresholds(ftd=8, fdv=3, ir=100), port=0)
    traffic = case.traffic[0]
    for block in range(60):
        pattern = rng.choice(("xyx", "xx", "xyxx", "xxyx"))
        for letter in pattern:
            service = x if letter == "x" else y
            streams[0].append(traffic.frame(service, rng.randint(20, 140), rng.randint(0, 60),
                                            ftd=rng.randint(700, 1600)))
    for block in range(60):
        service = rng.choice((x, x, y))
        later[0].append(traffic.frame(service, rng.randint(30, 130), rng.randint(0, 90),
                                      ftd=rng.randint(900, 1500)))

    # port 1: back-to-back green frames of rising delay
    rising = 4
    case.configure(rising, m.Profile(cir=0xFFFF, eir=0, cbs=16383, ebs=0),
                   m.Thresholds(flr=0, ftd=40, fdv=4, ir=0), port=1)
    traffic = case.traffic[1]
    def triangle(n):
        return min(n % 14, 14 - n % 14)

    for n in range(400):
        streams[1].append(traffic.frame(rising, 64, 2, ftd=1000 + 1000 * triangle(n)))
    for n in range(400):
        later[1].append(traffic.frame(rising, 64, 2, ftd=1000 + 900 * triangle(n)))

    # port 2: a delay sum beyond 32 bits in one window, objective just under and over the mean
    for service, ftd_limit in ((6, 35_150), (7, 35_170)):
        case.configure(service, m.Profile(cir=0xFFFF, eir=0, cbs=16383, ebs=0),
                       m.Thresholds(flr=0, ftd=ftd_limit, fdv=0xFFFF, ir=0), port=2)
    traffic = case.traffic[2]
    for target, service in ((later[2], 6), (third[2], 7)):
        for n in range(800):
            target.append(traffic.frame(service, 64, 3, ftd=9_000_000 + rng.randint(-600, 600)))
    case.readback(1, 2, 6, tables=(5, 6))
    case.readback(2, 2, 7, tables=(6,))

    # port 3: two green-marked frames at one time on a service that never refills, the second
    # past the committed bucket and within the excess one
    spill = 5
    case.configure(spill, m.Profile(cir=0, eir=0, cbs=1, ebs=4, color_aware=1),
                   m.Thresholds(flr=65535, ftd=40, fdv=40, ir=0), port=3)
    traffic = case.traffic[3]
    for _ in range(2):
        streams[3].append(traffic.frame(spill, 64, 0, ftd=900, color=m.GREEN))
    case.readback(0, 3, spill, tables=(3, 4), counters=True)

    # port 3: fresh services across a boundary
    fresh, first_yellow = 9, 10
    case.configure(fresh, m.Profile(cir=16, eir=0, cbs=20, ebs=0),
                   m.Thresholds(flr=0, ftd=20, fdv=0, ir=0), port=3)
    case.configure(first_yellow, m.Profile(cir=2048, eir=2048, cbs=40, ebs=40, color_aware=1),
                   m.Thresholds(flr=0, ftd=400, fdv=0, ir=0), port=3)
    later[3].append(traffic.frame(fresh, 1280, 5, ftd=700, sequence=1000))
    later[3].append(traffic.frame(fresh, 64, 5, ftd=700, sequence=1001))
    later[3].append(traffic.frame(first_yellow, 100, 5, ftd=90_000, color=m.YELLOW))
    later[3].append(traffic.frame(first_yellow, 100, 5, ftd=300, color=m.GREEN))
    third[3].append(traffic.frame(first_yellow, 100, 5, ftd=300, color=m.GREEN))
    third[3].append(traffic.frame(fresh, 64, 5, ftd=700, sequence=1002))
    case.readback(1, 3, fresh, tables=(3, 7))
    case.readback(1, 3, first_yellow, tables=(3, 4, 5))

    # port 4: loss, late frames, sequence wrap and saturation
    wrap, saturate = 12, 13
    open_profile = m.Profile(cir=0xFFFF, eir=0, cbs=16383, ebs=0)
    case.configure(wrap, open_profile, m.Thresholds(flr=30000, ftd=40, fdv=40, ir=0), port=4)
    case.configure(saturate, open_profile, m.Thresholds(flr=65535, ftd=40, fdv=40, ir=0),
                   port=4)
    traffic = case.traffic[4]
    traffic.sequence[wrap] = m.MASK32 - 200
    for n in range(500):
        draw = rng.random()
        if draw < 0.02:
            traffic.lose(wrap, rng.randint(1, 4))
        if draw > 0.985:
            streams[4].append(traffic.late(wrap, 64, 2))
        else:
            streams[4].append(traffic.frame(wrap, 64, 2))
    streams[4].append(traffic.frame(saturate, 64, 2, sequence=5))
    streams[4].append(traffic.frame(saturate, 64, 2, sequence=5 + (1 << 23) + 1000))
    for n in range(1050):
        later[4].append(traffic.frame(saturate, 64, 1, sequence=100 + n))
    later[4].append(traffic.frame(saturate, 64, 1, sequence=6 + (1 << 23) + 1000))
    for n in range(200):
        third[4].append(traffic.frame(saturate, 64, 1, sequence=50 + n))
    case.readback(0, 4, wrap, tables=(7,))
    case.readback(1, 4, saturate, tables=(7,))

    # port 5: a loss-free stream with delay over three windows
    steady = 15
    case.configure(steady, open_profile, m.Thresholds(flr=0, ftd=5, fdv=2, ir=0), port=5)
    traffic = case.traffic[5]
    # start just below 2**32 ns, so that receive times wrap past transmit times
    traffic.time = (1 << 32) - 1500
    for target, base in ((streams[5], 1200), (later[5], 1300), (third[5], 1250)):
        for n in range(300):
            target.append(traffic.frame(steady, 64, 4, ftd=base + rng.randint(0, 300)))
    for segment in (0, 1, 2):
        case.readback(segment, 5, steady, tables=(5,))

    # port 6: rejected descriptors among metered ones
    good, disabled, unprovisioned = 17, 18, 19
    case.configure(good, open_profile, m.Thresholds(flr=0, ftd=40, fdv=40, ir=0), port=6)
    case.configure(disabled, m.Profile(cir=0xFFFF, cbs=100, enable=0), m.Thresholds(), port=6)
    traffic = case.traffic[6]
    for n in range(300):
        kind = rng.random()
        if kind < 0.1:
            streams[6].append(traffic.frame(rng.choice((SERVICES, 200, 255)), 64, 2))
        elif kind < 0.2:
            streams[6].append(traffic.frame(good, 64, 2, reserved=1 << rng.randrange(8)))
        elif kind < 0.3:
            streams[6].append(traffic.frame(disabled, 64, 2))
        elif kind < 0.4:
            streams[6].append(traffic.frame(unprovisioned, 64, 2))
        else:
            streams[6].append(traffic.frame(good, 64, 2))
    case.readback(0, 6, good, tables=(3,), counters=True)

    # port 7: color-aware and coupled metering
    kinds = [(20, 0, 0), (21, 1, 0), (22, 0, 1), (23, 1, 1)]
    for service, color_aware, coupling in kinds:
        case.configure(service, m.Profile(cir=900, eir=500, cbs=6, ebs=4,
                                          color_aware=color_aware, coupling=coupling),
                       m.Thresholds(flr=65535, ftd=8, fdv=6, ir=2000), port=7)
    traffic = case.traffic[7]
    for target in (streams[7], later[7], third[7]):
        for n in range(500):
            service = rng.choice(kinds)[0]
            color = rng.choices((0, 1, 2, 3), weights=(6, 3, 1, 1))[0]
            target.append(traffic.frame(service, rng.randint(64, 400), rng.randint(20, 160),
                                        ftd=rng.randint(800, 2000), color=color))
    case.readback(2, 7, 21, tables=(3, 4))
    case.readback(2, 7, 23, tables=(4,), counters=True)

    # every port: a coupled overflow past the excess cap with both buckets above 2**26 tokens
    large = 40
    case.configure(large, m.Profile(cir=32768, eir=8192, cbs=512, ebs=512, color_aware=1,
                                    coupling=1),
                   m.Thresholds(flr=65535, ftd=40, fdv=40, ir=0))
    for port in range(PORTS):
        traffic = case.traffic[port]
        third[port].append(traffic.frame(large, 8192, 5, color=m.GREEN))
        third[port].append(traffic.frame(large, 8192, 0, color=m.YELLOW))
        # The first two frames leave both buckets at 3 * 2**25 tokens. After 2048 ns the
        # coupled sum passes the excess cap by 24576 bytes, so the last frame here is yellow
        # only if Te was left above its cap.
        for length, gap in ((16000, 2048), (16383, 0), (385, 0), (1000, 0)):
            third[port].append(traffic.frame(large, length, gap, color=m.YELLOW))
        case.readback(2, port, large, tables=(), red=True)

    # one service per port at full rate, read back again and again while it flows
    fourth = []
    for port in range(PORTS):
        service = 24 + port
        case.configure(service, profile_for(rng, 0.6), thresholds_for(rng, 0.6), port=port)
        fourth.append(mixed(case.traffic[port], [service], 2000, 1.0, loss=0.002))
    for read in range(14):
        port = 7 if read % 3 == 2 else 0
        case.readback(3, port, 24 + port, tables=(3 + read % 5,))

    case.segment(streams, readback=True)
    case.segment(later, barrier=True, readback=True)
    case.segment(third, barrier=True, readback=True)
    case.segment(fourth, readback=True, readback_delay=100)
    return case


def aging():
    period = 300
    case = Case("aging", 404, window_length=1000, age_period=period)
    rng = case.rng
    drain = m.Profile(cir=64, eir=32, cbs=10, ebs=5)
    services_used = (2, 5, 8)
    for service in services_used:
        case.configure(service, drain, m.Thresholds(flr=0, ftd=40, fdv=40, ir=0))
    open_profile = m.Profile(cir=0xFFFF, eir=0, cbs=16383, ebs=0)
    case.configure(30, open_profile, m.Thresholds(ftd=40, fdv=40))
    jump = (1 << 32) + 5000

    first, second, third, fourth = ([[] for _ in range(PORTS)] for _ in range(4))
    for port in range(PORTS):
        traffic = case.traffic[port]
        # drain the buckets, then keep them low with frames every few tens of cycles
        for n in range(120):
            service = services_used[n % 3] if n % 4 else 30
            first[port].append(traffic.frame(service, rng.randint(200, 700), rng.randint(1, 40)))
        # long idle with a timestamp jump beyond 2**32: full buckets
        traffic.time += jump
        for n in range(90):
            service = services_used[n % 3] if n % 4 else 30
            second[port].append(traffic.frame(service, rng.randint(200, 700), rng.randint(1, 40)))
        # a host stall longer than a window while the buckets stay low
        for n in range(700):
            service = services_used[n % 3] if n % 2 else 30
            third[port].append(traffic.frame(service, rng.randint(100, 700), rng.randint(1, 30)))
        # a short idle with the same jump: the wrapped elapsed time is exact
        traffic.time += jump
        for n in range(60):
            service = services_used[n % 3] if n % 4 else 30
            fourth[port].append(traffic.frame(service, rng.randint(200, 700), rng.randint(1, 40)))
    case.segment(first)
    case.segment(second, idle=4 * period + 200, aged=True)
    case.segment(third, stall=1700, stall_offset=50)
    case.segment(fourth, idle=period // 2, readback=True)
    for port in (0, 5):
        case.readback(3, port, 5, tables=(3, 4))
    return case


def backpressure():
    case = Case("backpressure", 505, window_length=900)
    rng = case.rng
    used = list(range(0, 32, 2))
    pools = []
    for port in range(PORTS):
        pools.append(sorted(rng.sample(used, 8)))
    for service in used:
        case.configure(service, profile_for(rng, 1 / 6), thresholds_for(rng, 0.6))
    first = [mixed(case.traffic[port], pools[port], 1000, 1.0, loss=0.002)
             for port in range(PORTS)]
    second = [mixed(case.traffic[port], pools[port], 800, 1.0, loss=0.002)
              for port in range(PORTS)]
    third = [mixed(case.traffic[port], pools[port], 1400, 1.0, loss=0.002)
             for port in range(PORTS)]
    case.segment(first, random_ready=True)
    case.segment(second, alternate_ready=True)
    case.segment(third, stall=1600, stall_offset=200)
    return case


def ring():
    case = Case("ring", 606, window_length=1500)
    rng = case.rng
    used = list(range(0, 4))
    for service in used:
        case.configure(service, profile_for(rng, 1 / 4), thresholds_for(rng, 0.5))
    streams = [mixed(case.traffic[port], used, 1400, 1.0, loss=0.002) for port in range(PORTS)]
    case.segment(streams)
    later = [mixed(case.traffic[port], used, 1000, 1.0, loss=0.002) for port in range(PORTS)]
    case.segment(later)

    # configuration tables and statistics of services in traffic
    case.ring(0, 0, rng.randrange(PORTS), m.TABLE_PROFILE, used[1])
    case.ring(0, 0, rng.randrange(PORTS), m.TABLE_THRESHOLD, used[2])
    for table in range(3, 8):
        case.ring(0, 0, rng.randrange(PORTS), table, rng.choice(used))
    case.ring(0, 0, 2, m.TABLE_PORT, m.REG_RED_FRAMES)
    case.ring(0, 0, 5, m.TABLE_PORT, m.REG_REJECTED)
    # port registers
    case.ring(1, 0, 4, m.TABLE_PORT, m.REG_AGE_PERIOD, 0xFFFF_FFFF_7000_0001)
    case.ring(0, 0, 4, m.TABLE_PORT, m.REG_AGE_PERIOD)
    case.ring(0, 0, 5, m.TABLE_PORT, m.REG_AGE_PERIOD)
    case.ring(1, 1, 0, m.TABLE_PORT, m.REG_AGE_PERIOD, 0)
    case.ring(0, 0, 7, m.TABLE_PORT, m.REG_AGE_PERIOD)
    case.ring(1, 1, 0, m.TABLE_PORT, m.REG_AGE_PERIOD, 1 << 30)
    case.ring(0, 0, 6, m.TABLE_PORT, m.REG_WINDOW_LENGTH)
    case.ring(1, 0, 1, m.TABLE_PORT, 9, 0x1234)
    case.ring(0, 0, 1, m.TABLE_PORT, 9)
    # writes to the counters are ignored with status 0
    case.ring(1, 0, 2, m.TABLE_PORT, m.REG_RED_FRAMES, 0)
    case.ring(1, 1, 0, m.TABLE_PORT, m.REG_REJECTED, 0x77)
    case.ring(0, 0, 2, m.TABLE_PORT, m.REG_RED_FRAMES)
    # bad requests
    case.ring(0, 0, 0, m.TABLE_PROFILE, SERVICES)
    case.ring(0, 0, 0, m.TABLE_GREEN, 255)
    case.ring(1, 0, 2, m.TABLE_THRESHOLD, SERVICES + 3, 0x55)
    case.ring(1, 1, 0, m.TABLE_SEQUENCE, 3, 0x55)
    case.ring(0, 1, 0, m.TABLE_PROFILE, 3)
    case.ring(0, 1, 0, m.TABLE_PORT, m.REG_WINDOW_LENGTH)
    # frames of the wrong length are ignored
    case.ring(0, 0, 0, m.TABLE_PROFILE, 1, check=cf.CHECK_IGNORED, length=5)
    case.ring(1, 0, 0, m.TABLE_THRESHOLD, 1, 0x77, check=cf.CHECK_IGNORED, length=11)
    case.ring(0, 0, 0, m.TABLE_THRESHOLD, 1)
    # provision an unused service in traffic, on one port and on all ports
    profile = profile_for(rng, 1 / 8)
    case.ring(1, 0, 3, m.TABLE_THRESHOLD, 40, thresholds_for(rng, 0.5).word)
    case.ring(1, 0, 3, m.TABLE_PROFILE, 40, profile.word)
    case.ring(0, 0, 3, m.TABLE_PROFILE, 40)
    case.ring(1, 1, 0, m.TABLE_PROFILE, 42, profile_for(rng, 1 / 8).word)
    case.ring(0, 0, 5, m.TABLE_PROFILE, 42)
    case.ring(0, 0, 5, 3, rng.choice(used))
    # a service that never met a frame reads its start values
    for table in (5, 7):
        case.ring(0, 0, 6, table, 50)
    return case


def probe(case, reset_length):
    """One descriptor per port, sent with the first credit after a core reset."""
    streams = [[case.traffic[port].frame(port, 64, 5)] for port in range(PORTS)]
    return case.segment(streams, core_reset=reset_length)


def core_reset():
    case = Case("core_reset", 707, window_length=1000)
    rng = case.rng
    used = list(range(0, 6))
    for service in used:
        case.configure(service, profile_for(rng, 1 / 6), thresholds_for(rng, 0.6))
    first = [mixed(case.traffic[port], used, 1200, 1.0, loss=0.002) for port in range(PORTS)]
    case.segment(first, random_ready=True)
    probe(case, 160)
    second = [mixed(case.traffic[port], used, 900, 1.0, loss=0.002) for port in range(PORTS)]
    case.reprovision(case.segment(second))
    third = [mixed(case.traffic[port], used, 800, 1.0, loss=0.002) for port in range(PORTS)]
    case.segment(third)
    probe(case, 16)
    fourth = [mixed(case.traffic[port], used, 700, 1.0, loss=0.002) for port in range(PORTS)]
    case.reprovision(case.segment(fourth))
    return case


def ring_reset():
    case = Case("ring_reset", 808, window_length=1200)
    rng = case.rng
    used = list(range(0, 8))
    for service in used:
        case.configure(service, profile_for(rng, 1 / 8), thresholds_for(rng, 0.5))
    streams = [mixed(case.traffic[port], used, 2200, 1.0, loss=0.002) for port in range(PORTS)]
    case.segment(streams)
    return case


def reset_min():
    case = Case("reset_min", 909, window_length=800)
    rng = case.rng
    used = list(range(0, 4))
    for service in used:
        case.configure(service, profile_for(rng, 1 / 4), thresholds_for(rng, 0.6))
    for number in range(4):
        streams = [mixed(case.traffic[port], used, 700, 1.0, loss=0.002)
                   for port in range(PORTS)]
        segment = case.segment(streams)
        if number >= 2:
            case.reprovision(segment)
        if number in (1, 2):
            probe(case, 16)
    return case


def reset_sweep(name, seed):
    case = Case(name, seed, window_length=0)
    rng = case.rng
    for service in range(4):
        case.configure(service, m.Profile(cir=100, cbs=10),
                       m.Thresholds(flr=rng.randrange(1 << 16), ftd=rng.randrange(1 << 16),
                                    fdv=rng.randrange(1 << 16), ir=rng.randrange(1 << 16)),
                       port=service)
    return case


def windows():
    case = Case("windows", 1010, window_length=700, final_sweeps=2)
    rng = case.rng
    used = list(range(0, 8))
    for service in used:
        case.configure(service, profile_for(rng, 1 / 4), thresholds_for(rng, 0.6))
    streams = [mixed(case.traffic[port], used, 900, 1.0, burst=30) for port in range(PORTS)]
    case.segment(streams)
    return case


RUNS = [workload, services, metering, aging, backpressure, ring, core_reset, ring_reset,
        reset_min, lambda: reset_sweep("reset_read", 1111), lambda: reset_sweep("reset_write", 1212),
        windows]


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases.")
    parser.add_argument("--check", action="store_true",
                        help="compare with the files in tests/cases instead of writing")
    arguments = parser.parse_args()
    CASES.mkdir(parents=True, exist_ok=True)
    stale = []
    for build in RUNS:
        case = build()
        text, outcomes = case.text()
        path = CASES / f"{case.name}.hex"
        print(case.summary(outcomes), flush=True)
        if arguments.check:
            if not path.exists() or path.read_text() != text:
                stale.append(path.name)
        else:
            path.write_text(text)
    if stale:
        print("stale cases: " + ", ".join(stale))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
