# Nabeul-SVE reference model

import pathlib
import re
from dataclasses import dataclass, field

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1

GREEN = 0
YELLOW = 1
RED = 2
REJECTED = 3

PORTS = 8
STATION = 0x5E
FIFO_DEPTH = 8

TABLE_PROFILE = 0
TABLE_THRESHOLD = 1
TABLE_PORT = 2
TABLE_GREEN = 3
TABLE_YELLOW = 4
TABLE_DELAY_EXTREMES = 5
TABLE_DELAY_SUM = 6
TABLE_SEQUENCE = 7
SERVICE_TABLES = (0, 1, 3, 4, 5, 6, 7)
READ_ONLY_TABLES = (3, 4, 5, 6, 7)

REG_RED_FRAMES = 0
REG_REJECTED = 1
REG_AGE_PERIOD = 2
REG_WINDOW_LENGTH = 3

STATUS_DONE = 0
STATUS_BAD_REQUEST = 1
STATUS_NOT_READY = 2

AGE_PERIOD_RESET = 1 << 30
WINDOW_LENGTH_RESET = 1 << 20

FRAMES_MAX = (1 << 29) - 1
BYTES_MAX = (1 << 35) - 1
LOST_MAX = (1 << 22) - 1
REORDERED_MAX = (1 << 10) - 1
FTD_MIN_START = MASK32


def read_services(path=None):
    """Return SERVICES as set in sve_pkg."""
    if path is None:
        path = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "common" / "sve_pkg.sv"
    text = pathlib.Path(path).read_text()
    match = re.search(r"localparam\s+int\s+SERVICES\s*=\s*(\d+)\s*;", text)
    if not match:
        raise ValueError(f"SERVICES not found in {path}")
    return int(match.group(1))


def field_of(value, msb, lsb):
    return (value >> lsb) & ((1 << (msb - lsb + 1)) - 1)


def place(value, msb, lsb):
    width = msb - lsb + 1
    if value < 0 or value >= (1 << width):
        raise ValueError(f"{value} does not fit [{msb}:{lsb}]")
    return value << lsb


# Formats

@dataclass
class Profile:
    cir: int = 0
    eir: int = 0
    cbs: int = 0
    ebs: int = 0
    color_aware: int = 0
    coupling: int = 0
    enable: int = 1
    reserved: int = 0

    @property
    def word(self):
        return (place(self.cir, 15, 0) | place(self.eir, 31, 16) | place(self.cbs, 45, 32)
                | place(self.ebs, 59, 46) | place(self.color_aware, 60, 60)
                | place(self.coupling, 61, 61) | place(self.enable, 62, 62)
                | place(self.reserved, 63, 63))

    @classmethod
    def from_word(cls, word):
        return cls(field_of(word, 15, 0), field_of(word, 31, 16), field_of(word, 45, 32),
                   field_of(word, 59, 46), field_of(word, 60, 60), field_of(word, 61, 61),
                   field_of(word, 62, 62), field_of(word, 63, 63))

    @property
    def committed_size(self):
        return self.cbs << 18

    @property
    def excess_size(self):
        return self.ebs << 18


@dataclass
class Thresholds:
    flr: int = 0
    ftd: int = 0
    fdv: int = 0
    ir: int = 0

    @property
    def word(self):
        return (place(self.flr, 15, 0) | place(self.ftd, 31, 16) | place(self.fdv, 47, 32)
                | place(self.ir, 63, 48))

    @classmethod
    def from_word(cls, word):
        return cls(field_of(word, 15, 0), field_of(word, 31, 16), field_of(word, 47, 32),
                   field_of(word, 63, 48))


@dataclass
class Descriptor:
    service: int
    color: int
    length: int
    sequence: int
    tx_time: int
    rx_time: int
    reserved: int = 0

    @property
    def word(self):
        return (place(self.service, 7, 0) | place(self.color, 9, 8) | place(self.length, 23, 10)
                | place(self.reserved, 31, 24) | place(self.sequence & MASK32, 63, 32)
                | place(self.tx_time & MASK32, 95, 64) | place(self.rx_time & MASK32, 127, 96))

    @classmethod
    def from_word(cls, word):
        return cls(field_of(word, 7, 0), field_of(word, 9, 8), field_of(word, 23, 10),
                   field_of(word, 63, 32), field_of(word, 95, 64), field_of(word, 127, 96),
                   field_of(word, 31, 24))

    @property
    def ftd(self):
        return (self.rx_time - self.tx_time) & MASK32


RECORD_FIELDS = (
    ("service", 7, 0),
    ("window", 23, 8),
    ("length", 55, 24),
    ("green_frames", 84, 56),
    ("lost", 106, 85),
    ("reordered", 116, 107),
    ("flr_pass", 117, 117),
    ("ftd_pass", 118, 118),
    ("fdv_pass", 119, 119),
    ("ir_pass", 120, 120),
    ("active", 121, 121),
    ("counts_saturated", 122, 122),
    ("loss_saturated", 123, 123),
    ("fresh", 124, 124),
    ("port", 127, 125),
)


@dataclass
class Record:
    service: int = 0
    window: int = 0
    length: int = 0
    green_frames: int = 0
    lost: int = 0
    reordered: int = 0
    flr_pass: int = 0
    ftd_pass: int = 0
    fdv_pass: int = 0
    ir_pass: int = 0
    active: int = 0
    counts_saturated: int = 0
    loss_saturated: int = 0
    fresh: int = 0
    port: int = 0

    @property
    def word(self):
        value = 0
        for name, msb, lsb in RECORD_FIELDS:
            value |= place(getattr(self, name), msb, lsb)
        return value

    @property
    def partition_word(self):
        return self.word & ((1 << 125) - 1)

    @classmethod
    def from_word(cls, word):
        return cls(**{name: field_of(word, msb, lsb) for name, msb, lsb in RECORD_FIELDS})


def add_port(partition_word, port):
    """North record: the partition's 125-bit record with the port in [127:125]."""
    if partition_word >> 125:
        raise ValueError("partition record wider than 125 bits")
    return partition_word | place(port, 127, 125)


# Verdicts

def verdicts(green, yellow, lost, ftd_sum, fdv_max, green_bytes, length, thresholds, active):
    """Return (flr, ftd, fdv, ir) pass bits, all 0 for an inactive service."""
    if not active:
        return 0, 0, 0, 0
    flr = int(lost * (1 << 24) <= thresholds.flr * (green + yellow + lost))
    ftd = int(ftd_sum <= thresholds.ftd * 256 * green)
    fdv = int(fdv_max <= thresholds.fdv * 256)
    ir = int(green_bytes * 1024 >= thresholds.ir * length)
    return flr, ftd, fdv, ir


# Statistics words

@dataclass
class Statistics:
    green_frames: int = 0
    green_bytes: int = 0
    yellow_frames: int = 0
    yellow_bytes: int = 0
    ftd_min: int = FTD_MIN_START
    ftd_max: int = 0
    ftd_sum: int = 0
    lost: int = 0
    reordered: int = 0
    fdv_max: int = 0

    def copy(self):
        return Statistics(**self.__dict__)

    @property
    def counts_saturated(self):
        return int(self.green_frames == FRAMES_MAX or self.green_bytes == BYTES_MAX
                   or self.yellow_frames == FRAMES_MAX or self.yellow_bytes == BYTES_MAX)

    @property
    def loss_saturated(self):
        return int(self.lost == LOST_MAX or self.reordered == REORDERED_MAX)


@dataclass
class Outcome:
    """What one descriptor does, independent of the window it lands in."""
    color: int
    ftd: int = 0
    length: int = 0
    fdv_valid: int = 0
    fdv: int = 0
    lost_delta: int = 0
    late: int = 0
    expected_after: int = 0
    aged: int = 0
    was_fresh: int = 0
    committed: int = 0
    excess: int = 0

    @property
    def word(self):
        """Outcome word of the case files: [1:0] class, [2] FDV valid, [3] late,
        [4] full buckets by aging, [5] first frame after reset, [63:32] FDV,
        [95:64] frames lost, [127:96] expected sequence afterwards."""
        return (place(self.color, 1, 0) | place(self.fdv_valid, 2, 2) | place(self.late, 3, 3)
                | place(self.aged, 4, 4) | place(self.was_fresh, 5, 5)
                | place(self.fdv, 63, 32) | place(self.lost_delta, 95, 64)
                | place(self.expected_after, 127, 96))


def accumulate(statistics, outcome):
    """Add one metered frame to the statistics of an open window."""
    if outcome.color == REJECTED:
        return
    if outcome.color == GREEN:
        statistics.green_frames = min(statistics.green_frames + 1, FRAMES_MAX)
        statistics.green_bytes = min(statistics.green_bytes + outcome.length, BYTES_MAX)
        statistics.ftd_min = min(statistics.ftd_min, outcome.ftd)
        statistics.ftd_max = max(statistics.ftd_max, outcome.ftd)
        statistics.ftd_sum = (statistics.ftd_sum + outcome.ftd) & MASK64
        if outcome.fdv_valid:
            statistics.fdv_max = max(statistics.fdv_max, outcome.fdv)
    elif outcome.color == YELLOW:
        statistics.yellow_frames = min(statistics.yellow_frames + 1, FRAMES_MAX)
        statistics.yellow_bytes = min(statistics.yellow_bytes + outcome.length, BYTES_MAX)
    if outcome.late:
        statistics.reordered = min(statistics.reordered + 1, REORDERED_MAX)
        if statistics.lost:
            statistics.lost -= 1
    else:
        statistics.lost = min(statistics.lost + outcome.lost_delta, LOST_MAX)


def make_record(statistics, thresholds, active, fresh, service, window, length):
    flr, ftd, fdv, ir = verdicts(statistics.green_frames, statistics.yellow_frames,
                                 statistics.lost, statistics.ftd_sum, statistics.fdv_max,
                                 statistics.green_bytes, length, thresholds, active)
    return Record(service=service, window=window & 0xFFFF, length=length & MASK32,
                  green_frames=statistics.green_frames, lost=statistics.lost,
                  reordered=statistics.reordered, flr_pass=flr, ftd_pass=ftd, fdv_pass=fdv,
                  ir_pass=ir, active=int(bool(active)),
                  counts_saturated=statistics.counts_saturated,
                  loss_saturated=statistics.loss_saturated, fresh=int(bool(fresh)))


# Partition

@dataclass
class Service:
    # macro words, which survive a core reset
    committed: int = 0
    excess: int = 0
    statistics: Statistics = field(default_factory=Statistics)
    expected: int = 0
    profile: int = 0
    thresholds: int = 0
    # context
    last_refill: int = 0
    prev_ftd: int = 0
    prev_ftd_valid: int = 0
    window_start: int = 0
    fresh: int = 1
    provisioned: int = 0
    age: int = 0


class Port:
    """One sve_port partition, executing operations one at a time in issue order."""

    def __init__(self, number=0, services=None):
        self.number = number
        self.services = read_services() if services is None else services
        self.table = [Service() for _ in range(self.services)]
        self.reset()

    def reset(self):
        for service in self.table:
            service.prev_ftd_valid = 0
            service.window_start = 0
            service.fresh = 1
            service.provisioned = 0
            service.age = 0
        self.red_frames = 0
        self.rejected = 0
        self.age_period = AGE_PERIOD_RESET
        self.window = 0

    # configuration

    def write_profile(self, index, word):
        self.table[index].profile = word & MASK64
        self.table[index].provisioned = 1

    def write_thresholds(self, index, word):
        self.table[index].thresholds = word & MASK64

    def active(self, index):
        service = self.table[index]
        return int(service.provisioned and Profile.from_word(service.profile).enable)

    def open_statistics(self, index):
        service = self.table[index]
        return Statistics() if service.fresh else service.statistics

    def read(self, table, index):
        """Return (status, data) of a partition read; the top answers port register 3."""
        if table in SERVICE_TABLES and index >= self.services:
            return STATUS_BAD_REQUEST, 0
        if table == TABLE_PORT:
            value = {REG_RED_FRAMES: self.red_frames, REG_REJECTED: self.rejected,
                     REG_AGE_PERIOD: self.age_period}.get(index, 0)
            return STATUS_DONE, value & MASK32
        service = self.table[index]
        statistics = self.open_statistics(index)
        expected = 0 if service.fresh else service.expected
        if table == TABLE_PROFILE:
            return STATUS_DONE, service.profile
        if table == TABLE_THRESHOLD:
            return STATUS_DONE, service.thresholds
        if table == TABLE_GREEN:
            return STATUS_DONE, statistics.green_frames | (statistics.green_bytes << 29)
        if table == TABLE_YELLOW:
            return STATUS_DONE, statistics.yellow_frames | (statistics.yellow_bytes << 29)
        if table == TABLE_DELAY_EXTREMES:
            return STATUS_DONE, statistics.ftd_min | (statistics.ftd_max << 32)
        if table == TABLE_DELAY_SUM:
            return STATUS_DONE, statistics.ftd_sum
        return STATUS_DONE, expected | (statistics.lost << 32) | (statistics.reordered << 54)

    def write(self, table, index, data):
        if table in SERVICE_TABLES and index >= self.services:
            return STATUS_BAD_REQUEST
        if table in READ_ONLY_TABLES:
            return STATUS_BAD_REQUEST
        if table == TABLE_PROFILE:
            self.write_profile(index, data)
        elif table == TABLE_THRESHOLD:
            self.write_thresholds(index, data)
        elif index == REG_AGE_PERIOD:
            self.age_period = max(data & MASK32, 1)
        return STATUS_DONE

    # aging

    def age_tick(self, periods=1):
        for service in self.table:
            service.age = min(service.age + periods, 3)

    # live path

    def refill(self, index, rx_time):
        """Buckets (committed, excess) that a frame received at rx_time finds, before its debit."""
        service = self.table[index]
        profile = Profile.from_word(service.profile)
        if service.fresh or service.age == 3:
            return profile.committed_size, profile.excess_size
        elapsed = (rx_time - service.last_refill) & MASK32
        committed_sum = service.committed + 2 * elapsed * profile.cir
        committed = min(committed_sum, profile.committed_size)
        overflow = committed_sum - committed
        excess = min(service.excess + 2 * elapsed * profile.eir + profile.coupling * overflow,
                     profile.excess_size)
        return committed, excess

    def descriptor(self, descriptor):
        if isinstance(descriptor, int):
            descriptor = Descriptor.from_word(descriptor)
        index = descriptor.service
        if (index >= self.services or descriptor.reserved or not self.table[index].provisioned
                or not Profile.from_word(self.table[index].profile).enable):
            self.rejected = (self.rejected + 1) & MASK32
            return Outcome(color=REJECTED, length=descriptor.length, ftd=descriptor.ftd)

        service = self.table[index]
        profile = Profile.from_word(service.profile)
        outcome = Outcome(color=RED, ftd=descriptor.ftd, length=descriptor.length,
                          was_fresh=service.fresh)
        committed, excess = self.refill(index, descriptor.rx_time)
        outcome.aged = int(not service.fresh and service.age == 3)

        # color decision and debit
        cost = descriptor.length << 12
        color_aware = profile.color_aware
        if (not color_aware or descriptor.color == GREEN) and cost <= committed:
            outcome.color = GREEN
            committed -= cost
        elif (not color_aware or descriptor.color in (GREEN, YELLOW)) and cost <= excess:
            outcome.color = YELLOW
            excess -= cost
        service.committed = committed
        service.excess = excess
        outcome.committed = committed
        outcome.excess = excess
        service.last_refill = descriptor.rx_time
        service.age = 0

        # a fresh service starts its words from start values
        if service.fresh:
            service.statistics = Statistics()
            service.expected = descriptor.sequence
            service.fresh = 0

        # delay and delay variation
        if outcome.color == GREEN:
            if service.prev_ftd_valid:
                outcome.fdv_valid = 1
                outcome.fdv = abs(descriptor.ftd - service.prev_ftd)
            service.prev_ftd = descriptor.ftd
            service.prev_ftd_valid = 1
        elif outcome.color == RED:
            self.red_frames = (self.red_frames + 1) & MASK32

        # sequence and loss
        distance = (descriptor.sequence - service.expected) & MASK32
        if distance == 0:
            service.expected = (descriptor.sequence + 1) & MASK32
        elif distance < (1 << 31):
            outcome.lost_delta = distance
            service.expected = (descriptor.sequence + 1) & MASK32
        else:
            outcome.late = 1
        outcome.expected_after = service.expected

        accumulate(service.statistics, outcome)
        return outcome

    # window sweep

    def sweep_step(self, index, cycle):
        """Close the window of one service at partition cycle count `cycle`."""
        service = self.table[index]
        statistics = self.open_statistics(index)
        length = (cycle - service.window_start) & MASK32
        record = make_record(statistics, Thresholds.from_word(service.thresholds),
                             self.active(index), service.fresh, index, self.window, length)
        if not service.fresh:
            service.statistics = Statistics()
        service.window_start = cycle & MASK32
        return record

    def sweep(self, cycle, step=1):
        """Close every service's window, one step per `step` cycles from `cycle`."""
        records = [self.sweep_step(index, cycle + step * index) for index in range(self.services)]
        self.window = (self.window + 1) & 0xFFFF
        return records


# Top

class Top:
    """The eight partitions, the window length register and the ring station's checks."""

    def __init__(self, services=None):
        self.ports = [Port(number, services) for number in range(PORTS)]
        self.services = self.ports[0].services
        self.window_length = WINDOW_LENGTH_RESET
        self.core_in_reset = False

    def reset(self):
        for port in self.ports:
            port.reset()
        self.window_length = WINDOW_LENGTH_RESET

    def request(self, write, all_ports, port, table, index, data=0):
        """Serve one decoded ring request; return (status, data)."""
        if self.core_in_reset:
            return STATUS_NOT_READY, 0
        if table in SERVICE_TABLES and index >= self.services:
            return STATUS_BAD_REQUEST, 0
        if write and table in READ_ONLY_TABLES:
            return STATUS_BAD_REQUEST, 0
        if not write and all_ports:
            return STATUS_BAD_REQUEST, 0
        if table == TABLE_PORT and index == REG_WINDOW_LENGTH:
            if write:
                self.window_length = data & MASK32
                return STATUS_DONE, 0
            return STATUS_DONE, self.window_length
        if write:
            targets = self.ports if all_ports else [self.ports[port]]
            for target in targets:
                target.write(table, index, data)
            return STATUS_DONE, 0
        return self.ports[port].read(table, index)


def merge_order_ok(north_records, services):
    """True when every port's records leave in service and window order."""
    expected = {}
    for word in north_records:
        record = Record.from_word(word)
        service, window = expected.get(record.port, (0, None))
        if record.service != service:
            return False
        if window is not None and record.window != window:
            return False
        if service + 1 == services:
            expected[record.port] = (0, (record.window + 1) & 0xFFFF)
        else:
            expected[record.port] = (service + 1, record.window)
    return True


# Ring frames

def command_byte(write, all_ports, port, table):
    return (write << 7) | (all_ports << 6) | (port << 3) | table


def request_frame(source, write, all_ports, port, table, index, data=0, destination=STATION):
    frame = [destination, source, command_byte(write, all_ports, port, table), index]
    if write:
        frame += list((data & MASK64).to_bytes(8, "big"))
    return frame


def response_frame(destination, status, index, data=0):
    return [destination, STATION, status, index] + list((data & MASK64).to_bytes(8, "big"))


def decode_request(frame):
    """Return the decoded request, or None for a frame that the station ignores."""
    if len(frame) < 3 or frame[0] != STATION:
        return None
    write = frame[2] >> 7
    if len(frame) != (12 if write else 4):
        return None
    return dict(source=frame[1], write=write, all_ports=(frame[2] >> 6) & 1,
                port=(frame[2] >> 3) & 7, table=frame[2] & 7, index=frame[3],
                data=int.from_bytes(bytes(frame[4:12]), "big") if write else 0)


def decode_response(frame):
    if len(frame) != 12:
        raise ValueError("response frames are 12 bytes")
    return dict(destination=frame[0], source=frame[1], status=frame[2], index=frame[3],
                data=int.from_bytes(bytes(frame[4:12]), "big"))


def station(top, frame):
    """Response frame of the block's station to one frame, or None."""
    request = decode_request(frame)
    if request is None:
        return None
    status, data = top.request(request["write"], request["all_ports"], request["port"],
                               request["table"], request["index"], request["data"])
    return response_frame(request["source"], status, request["index"],
                          data if status == STATUS_DONE else 0)
