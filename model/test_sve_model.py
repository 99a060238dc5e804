# Reference model arithmetic

import math

import pytest

import sve_model as m

SERVICES = 64


def port_with(profile, thresholds=None, index=0):
    port = m.Port(services=SERVICES)
    port.write_profile(index, profile.word)
    if thresholds is not None:
        port.write_thresholds(index, thresholds.word)
    return port


def frame(length, rx, ftd=1000, sequence=0, color=m.GREEN, service=0):
    return m.Descriptor(service, color, length, sequence, (rx - ftd) & m.MASK32, rx & m.MASK32)


# formats

def test_profile_word_layout():
    profile = m.Profile(cir=0x1234, eir=0x5678, cbs=100, ebs=200, color_aware=1, coupling=0,
                        enable=1)
    assert profile.word == 0x1234 | 0x5678 << 16 | 100 << 32 | 200 << 46 | 1 << 60 | 1 << 62
    assert m.Profile.from_word(profile.word) == profile
    assert profile.committed_size == 100 * 2**18


def test_threshold_word_layout():
    thresholds = m.Thresholds(flr=1, ftd=2, fdv=3, ir=4)
    assert thresholds.word == 1 | 2 << 16 | 3 << 32 | 4 << 48


def test_descriptor_layout_and_ftd_wraps():
    descriptor = m.Descriptor(5, 1, 64, 0xDEADBEEF, 0xFFFFFF00, 0x100)
    word = descriptor.word
    assert word & 0xFF == 5
    assert (word >> 8) & 3 == 1
    assert (word >> 10) & 0x3FFF == 64
    assert (word >> 32) & m.MASK32 == 0xDEADBEEF
    assert descriptor.ftd == 0x200
    assert m.Descriptor.from_word(word) == descriptor


def test_record_layout_and_port_field():
    record = m.Record(service=3, window=7, length=1024, green_frames=5, lost=2, reordered=1,
                      flr_pass=1, ir_pass=1, active=1, fresh=0)
    word = record.partition_word
    assert word >> 125 == 0
    assert (word >> 8) & 0xFFFF == 7
    assert (word >> 24) & m.MASK32 == 1024
    assert (word >> 56) & (2**29 - 1) == 5
    north = m.add_port(word, 6)
    assert north >> 125 == 6
    assert m.Record.from_word(north).service == 3


# metering

def test_refill_debit_and_yellow():
    # 1 byte/ns committed rate, 64-byte buckets
    port = port_with(m.Profile(cir=2048, eir=0, cbs=1, ebs=1))
    first = port.descriptor(frame(64, 1000))
    assert first.color == m.GREEN and first.committed == 0
    # 10 ns earn 10 bytes, short of 64: the excess bucket takes it
    second = port.descriptor(frame(64, 1010, sequence=1))
    assert second.color == m.YELLOW
    assert second.committed == 10 * 4096 and second.excess == 0
    # 54 ns more fill the committed bucket exactly
    third = port.descriptor(frame(64, 1064, sequence=2))
    assert third.color == m.GREEN and third.committed == 0
    fourth = port.descriptor(frame(64, 1064, sequence=3))
    assert fourth.color == m.RED
    assert port.red_frames == 1


def test_cap_and_coupling():
    profile = m.Profile(cir=2048, eir=0, cbs=1, ebs=2, coupling=1)
    port = port_with(profile)
    port.descriptor(frame(128, 0))
    # the excess bucket is empty; 200 ns fill the committed 64 bytes and spill 136
    port.table[0].committed = 0
    outcome = port.descriptor(frame(64, 200, sequence=1, color=m.GREEN))
    assert outcome.color == m.GREEN
    assert outcome.committed == 0
    assert outcome.excess == 128 * 4096
    # without coupling the overflow is lost
    uncoupled = port_with(m.Profile(cir=2048, eir=0, cbs=1, ebs=2, coupling=0))
    uncoupled.descriptor(frame(128, 0))
    uncoupled.table[0].committed = 0
    outcome = uncoupled.descriptor(frame(64, 200, sequence=1))
    assert outcome.excess == 0


def test_refill_reads_the_buckets_without_changing_them():
    port = port_with(m.Profile(cir=3, eir=0, cbs=1, ebs=1, coupling=1))
    port.descriptor(frame(64, 0))
    port.table[0].excess = 8
    before = (port.table[0].committed, port.table[0].excess, port.table[0].last_refill)
    assert port.refill(0, 50) == (300, 8)
    assert (port.table[0].committed, port.table[0].excess, port.table[0].last_refill) == before
    # 2 * 43691 * 3 is 2**18 + 2, two tokens over the cap, which go to the excess bucket
    assert port.refill(0, 43691) == (2**18, 10)


def test_color_aware():
    port = port_with(m.Profile(cir=2048, eir=2048, cbs=4, ebs=4, color_aware=1))
    assert port.descriptor(frame(64, 0, color=m.YELLOW)).color == m.YELLOW
    assert port.descriptor(frame(64, 0, sequence=1, color=m.GREEN)).color == m.GREEN
    assert port.descriptor(frame(64, 0, sequence=2, color=2)).color == m.RED
    assert port.descriptor(frame(64, 0, sequence=3, color=3)).color == m.RED
    blind = port_with(m.Profile(cir=2048, eir=2048, cbs=4, ebs=4, color_aware=0))
    assert blind.descriptor(frame(64, 0, color=3)).color == m.GREEN


def test_color_aware_green_frame_past_the_committed_bucket_is_yellow():
    # no refill, 64 bytes committed and 256 excess
    port = port_with(m.Profile(cir=0, eir=0, cbs=1, ebs=4, color_aware=1), index=5)
    first = port.descriptor(frame(64, 100, sequence=0, service=5))
    assert first.color == m.GREEN and first.committed == 0
    second = port.descriptor(frame(64, 100, sequence=1, service=5))
    assert second.color == m.YELLOW
    assert second.committed == 0 and second.excess == 192 * 4096
    assert port.read(m.TABLE_YELLOW, 5) == (m.STATUS_DONE, 1 | 64 << 29)
    assert port.read(m.TABLE_GREEN, 5) == (m.STATUS_DONE, 1 | 64 << 29)
    assert port.red_frames == 0
    # the excess bucket holds 192 bytes, so a 193-byte frame is red
    assert port.descriptor(frame(193, 100, sequence=2, service=5)).color == m.RED
    assert port.red_frames == 1


def test_color_aware_yellow_frame_never_takes_the_committed_bucket():
    port = port_with(m.Profile(cir=0, eir=0, cbs=4, ebs=1, color_aware=1))
    assert port.descriptor(frame(128, 100, color=m.YELLOW)).color == m.RED
    assert port.descriptor(frame(64, 100, sequence=1, color=m.YELLOW)).color == m.YELLOW
    assert port.descriptor(frame(256, 100, sequence=2, color=m.GREEN)).color == m.GREEN


def test_aging_takes_full_buckets_across_timestamp_wrap():
    port = port_with(m.Profile(cir=1, eir=0, cbs=10, ebs=0))
    assert port.descriptor(frame(640, 0)).color == m.GREEN
    # 2**32 + 100 ns later the elapsed time reads 100 ns
    rx = (2**32 + 100) & m.MASK32
    port.age_tick(2)
    assert port.descriptor(frame(640, rx, sequence=1)).color == m.RED
    port.age_tick(3)
    aged = port.descriptor(frame(640, rx, sequence=2))
    assert aged.color == m.GREEN and aged.aged == 1
    assert port.table[0].age == 0


# statistics

def test_fdv_uses_direct_predecessor():
    port = port_with(m.Profile(cir=65535, eir=0, cbs=16383, ebs=0))
    for n, ftd in enumerate((1000, 2000, 3000, 4000, 5000)):
        port.descriptor(frame(64, 10000 + n, ftd=ftd, sequence=n))
    statistics = port.open_statistics(0)
    assert statistics.fdv_max == 1000
    assert statistics.ftd_min == 1000 and statistics.ftd_max == 5000
    assert statistics.ftd_sum == 15000


def test_yellow_first_frame_leaves_previous_ftd_unset():
    port = port_with(m.Profile(cir=2048, eir=2048, cbs=1, ebs=1, color_aware=1))
    assert port.descriptor(frame(64, 0, ftd=9000, color=m.YELLOW)).color == m.YELLOW
    green = port.descriptor(frame(64, 1, ftd=100, sequence=1))
    assert green.color == m.GREEN and green.fdv_valid == 0
    assert port.open_statistics(0).fdv_max == 0


def test_delay_sum_is_64_bits():
    port = port_with(m.Profile(cir=65535, eir=0, cbs=16383, ebs=0))
    for n in range(1000):
        port.descriptor(frame(64, 10_000_000 + 100 * n, ftd=5_000_000, sequence=n))
    statistics = port.open_statistics(0)
    assert statistics.ftd_sum == 5_000_000_000
    assert statistics.ftd_sum > m.MASK32
    # mean 5 ms against a 4.999 ms objective fails
    _, ftd, _, _ = m.verdicts(1000, 0, 0, statistics.ftd_sum, 0, 64000, 1,
                              m.Thresholds(ftd=4_999_000 // 256), True)
    assert ftd == 0
    _, ftd, _, _ = m.verdicts(1000, 0, 0, statistics.ftd_sum, 0, 64000, 1,
                              m.Thresholds(ftd=5_000_192 // 256), True)
    assert ftd == 1


def test_sequence_loss_reorder_and_wrap():
    port = port_with(m.Profile(cir=65535, eir=0, cbs=16383, ebs=0))
    first = port.descriptor(frame(64, 0, sequence=1000))
    assert first.lost_delta == 0 and first.expected_after == 1001
    gap = port.descriptor(frame(64, 1, sequence=1004))
    assert gap.lost_delta == 3
    late = port.descriptor(frame(64, 2, sequence=1002))
    assert late.late == 1 and late.expected_after == 1005
    statistics = port.open_statistics(0)
    assert statistics.lost == 2 and statistics.reordered == 1
    # a jump of 2**31 or more reads as a late frame
    assert port.descriptor(frame(64, 3, sequence=m.MASK32 - 1)).late == 1
    wrap = port_with(m.Profile(cir=65535, eir=0, cbs=16383, ebs=0))
    wrap.descriptor(frame(64, 0, sequence=m.MASK32 - 1))
    wrapped = wrap.descriptor(frame(64, 1, sequence=m.MASK32))
    assert wrapped.lost_delta == 0 and wrapped.expected_after == 0
    assert wrap.descriptor(frame(64, 2, sequence=1)).lost_delta == 1


def test_loss_saturates_and_late_frames_decrement():
    port = port_with(m.Profile(cir=65535, eir=0, cbs=16383, ebs=0))
    port.descriptor(frame(64, 0, sequence=0))
    port.descriptor(frame(64, 1, sequence=1 + (1 << 23)))
    statistics = port.open_statistics(0)
    assert statistics.lost == m.LOST_MAX and statistics.loss_saturated
    port.descriptor(frame(64, 2, sequence=5))
    assert statistics.lost == m.LOST_MAX - 1 and statistics.reordered == 1
    assert not statistics.loss_saturated


# sweep

def test_sweep_keeps_expected_sequence_and_minimum_restarts():
    port = port_with(m.Profile(cir=65535, eir=0, cbs=16383, ebs=0),
                     m.Thresholds(flr=0, ftd=100, fdv=100, ir=0))
    for window in range(3):
        for n in range(10):
            sequence = 10 * window + n
            port.descriptor(frame(64, 1000 * sequence, ftd=500 + window, sequence=sequence))
        statistics = port.open_statistics(0)
        assert statistics.ftd_min == 500 + window
        record = port.sweep_step(0, 1024 * (window + 1))
        assert record.lost == 0 and record.green_frames == 10 and record.length == 1024
        assert record.flr_pass == 1 and record.fresh == 0
    assert port.table[0].expected == 30


def test_fresh_service_sweep_and_first_frame():
    port = port_with(m.Profile(cir=2048, eir=0, cbs=1, ebs=0), m.Thresholds(ir=0))
    record = port.sweep_step(0, 500)
    assert record.fresh == 1 and record.active == 1 and record.green_frames == 0
    assert (record.flr_pass, record.ftd_pass, record.fdv_pass, record.ir_pass) == (1, 1, 1, 1)
    assert port.table[0].fresh == 1
    outcome = port.descriptor(frame(64, 7, sequence=1000))
    assert outcome.color == m.GREEN and outcome.lost_delta == 0 and outcome.was_fresh
    record = port.sweep_step(0, 1500)
    assert record.length == 1000 and record.green_frames == 1 and record.fresh == 0


def test_inactive_service_reports_no_pass():
    port = m.Port(services=SERVICES)
    record = port.sweep_step(4, 100)
    assert record.active == 0 and record.fresh == 1
    assert (record.flr_pass, record.ftd_pass, record.fdv_pass, record.ir_pass) == (0, 0, 0, 0)


def test_rejected_descriptors():
    port = port_with(m.Profile(cir=2048, eir=0, cbs=1, ebs=0))
    port.write_profile(1, m.Profile(cir=2048, enable=0).word)
    assert port.descriptor(frame(64, 0, service=SERVICES)).color == m.REJECTED
    assert port.descriptor(frame(64, 0, service=2)).color == m.REJECTED
    assert port.descriptor(frame(64, 0, service=1)).color == m.REJECTED
    reserved = frame(64, 0)
    reserved.reserved = 0x80
    assert port.descriptor(reserved).color == m.REJECTED
    assert port.rejected == 4 and port.table[0].fresh == 1


def test_verdict_boundaries():
    thresholds = m.Thresholds(flr=16778, ftd=4, fdv=2, ir=1000)
    assert m.verdicts(999, 0, 1, 0, 0, 0, 0, thresholds, True)[0] == 1
    thresholds.flr = 16777
    assert m.verdicts(999, 0, 1, 0, 0, 0, 0, thresholds, True)[0] == 0
    assert m.verdicts(1, 0, 0, 1024, 0, 0, 0, thresholds, True)[1] == 1
    assert m.verdicts(1, 0, 0, 1025, 0, 0, 0, thresholds, True)[1] == 0
    assert m.verdicts(0, 0, 0, 0, 512, 0, 0, thresholds, True)[2] == 1
    assert m.verdicts(0, 0, 0, 0, 513, 0, 0, thresholds, True)[2] == 0
    assert m.verdicts(0, 0, 0, 0, 0, 1000, 1024, thresholds, True)[3] == 1
    assert m.verdicts(0, 0, 0, 0, 0, 999, 1024, thresholds, True)[3] == 0


# core reset

def test_core_reset_keeps_macros_but_restarts_services():
    port = port_with(m.Profile(cir=2048, eir=0, cbs=1, ebs=0))
    port.descriptor(frame(64, 0, sequence=77))
    port.reset()
    assert port.table[0].provisioned == 0 and port.table[0].fresh == 1
    assert port.table[0].profile == m.Profile(cir=2048, eir=0, cbs=1, ebs=0).word
    assert port.read(m.TABLE_SEQUENCE, 0) == (m.STATUS_DONE, 0)
    assert port.read(m.TABLE_DELAY_EXTREMES, 0) == (m.STATUS_DONE, m.MASK32)


# ring

def test_ring_status_rules():
    top = m.Top(services=SERVICES)
    frame_bad_index = m.request_frame(0x11, 0, 0, 0, m.TABLE_PROFILE, SERVICES)
    assert m.station(top, frame_bad_index) == m.response_frame(0x11, 1, SERVICES)
    read_only = m.request_frame(0x11, 1, 0, 2, m.TABLE_GREEN, 0, 5)
    assert m.station(top, read_only)[2] == 1
    all_read = m.request_frame(0x11, 0, 1, 0, m.TABLE_THRESHOLD, 0)
    assert m.station(top, all_read)[2] == 1
    assert m.station(top, [m.STATION, 0x11, 0x80 | 1, 0]) is None
    assert m.station(top, [0x40, 0x11, 0, 0]) is None
    # port register indices above SERVICES are not an error
    assert m.station(top, m.request_frame(0x12, 0, 0, 3, m.TABLE_PORT, 200)) == \
        m.response_frame(0x12, 0, 200, 0)


def test_ring_all_ports_write_and_window_length():
    top = m.Top(services=SERVICES)
    word = m.Profile(cir=9, eir=8, cbs=7, ebs=6).word
    assert m.station(top, m.request_frame(0x11, 1, 1, 0, m.TABLE_PROFILE, 3, word))[2] == 0
    for number in range(m.PORTS):
        response = m.station(top, m.request_frame(0x11, 0, 0, number, m.TABLE_PROFILE, 3))
        assert m.decode_response(response)["data"] == word
        assert top.ports[number].table[3].provisioned
    m.station(top, m.request_frame(0x11, 1, 0, 5, m.TABLE_PORT, 3, 0xFFFF_0000_0000_0800))
    response = m.station(top, m.request_frame(0x11, 0, 0, 2, m.TABLE_PORT, 3))
    assert m.decode_response(response)["data"] == 0x800
    m.station(top, m.request_frame(0x11, 1, 1, 0, m.TABLE_PORT, 2, 0))
    response = m.station(top, m.request_frame(0x11, 0, 0, 7, m.TABLE_PORT, 2))
    assert m.decode_response(response)["data"] == 1


def test_core_in_reset_answers_not_ready():
    top = m.Top(services=SERVICES)
    top.core_in_reset = True
    response = m.station(top, m.request_frame(0x21, 0, 0, 0, m.TABLE_PROFILE, 1))
    assert response == m.response_frame(0x21, m.STATUS_NOT_READY, 1, 0)


def test_merge_order():
    records = [m.add_port(m.Record(service=s, window=0).partition_word, p)
               for s in range(2) for p in (0, 1)]
    assert m.merge_order_ok(records, 2)
    assert not m.merge_order_ok(list(reversed(records)), 2)


def test_bad_field_values_are_refused():
    with pytest.raises(ValueError):
        m.Profile(cir=1 << 16).word
    with pytest.raises(ValueError):
        m.add_port(1 << 125, 0)


# case generator

def test_split_cuts_whole_frames():
    import random
    import gen_cases
    rng = random.Random(5)
    for total in (0, 1, 3, 16383, 16384, 100_000, 1_048_000):
        lengths = gen_cases.split(rng, total, rng.randint(1, 4))
        assert sum(lengths) == total
        assert all(1 <= length <= gen_cases.LONGEST for length in lengths)


def test_align_leaves_the_level_at_a_byte_edge():
    import gen_cases
    case = gen_cases.Case("align", 1, 1000)
    prober = gen_cases.Prober(case, 0)
    for level, step in ((0, 2), (4094, 6), (123456, 2 * 65535), (8, 2 * 1024)):
        for top in (True, False):
            elapsed = prober.align(12345, level, step, top)
            residue = (level + step * elapsed) % gen_cases.BYTE
            spacing = math.gcd(step, gen_cases.BYTE)
            if top:
                assert gen_cases.BYTE - 2 - spacing < residue <= gen_cases.BYTE - 2
            else:
                assert residue < spacing
            assert 0 <= 12345 - elapsed + gen_cases.BYTE


# case files

def stale_cases(directory):
    import gen_cases
    stale = []
    for build in gen_cases.RUNS:
        case = build()
        text, _ = case.text()
        path = directory / f"{case.name}.hex"
        if not path.exists() or path.read_text() != text:
            stale.append(case.name)
    return stale


def test_case_files_match_the_generator():
    import gen_cases
    assert stale_cases(gen_cases.CASES) == []


def test_a_changed_case_file_is_found(tmp_path):
    import shutil
    import gen_cases
    for path in gen_cases.CASES.glob("*.hex"):
        shutil.copy(path, tmp_path / path.name)
    changed = tmp_path / "aging.hex"
    lines = changed.read_text().splitlines()
    lines[5] = lines[5][:-1] + ("0" if lines[5][-1] != "0" else "1")
    changed.write_text("\n".join(lines) + "\n")
    assert stale_cases(tmp_path) == ["aging"]


def test_cases_meter_green_marked_frames_into_the_excess_bucket():
    import gen_cases
    for build in (gen_cases.metering, gen_cases.services):
        case = build()
        ports, outcomes = case.run_model()
        spilled = 0
        for segment, results in zip(case.segments, outcomes):
            for number, stream in enumerate(segment["streams"]):
                for descriptor, outcome in zip(stream, results[number]):
                    if outcome.color != m.YELLOW or descriptor.color != m.GREEN:
                        continue
                    service = ports[number].table[descriptor.service]
                    spilled += m.Profile.from_word(service.profile).color_aware
        print(f"{case.name}: {spilled} green-marked frames metered yellow in color-aware mode")
        assert spilled > 0


def test_case_header_layout():
    import case_file
    word = case_file.header(64, 1200, 300, 3, 5, 700, 2, 4, 2)
    assert word & 0xFFFF == case_file.MAGIC
    assert (word >> 16) & 0xFFFF == 64
    assert (word >> 32) & m.MASK32 == 1200
    assert (word >> 64) & m.MASK32 == 300
    assert (word >> 128) & m.MASK32 == 700


def test_metering_caps_a_coupled_overflow_of_large_buckets(monkeypatch):
    import gen_cases
    case = gen_cases.metering()
    _, capped = case.run_model()

    # leave Te above its cap where both buckets hold 2**26 tokens or more
    refill = m.Port.refill
    spilled = []

    def uncapped(port, index, rx_time):
        service = port.table[index]
        profile = m.Profile.from_word(service.profile)
        committed, excess = refill(port, index, rx_time)
        if service.fresh or service.age == 3 or not profile.coupling:
            return committed, excess
        if service.committed < 2**26 or service.excess < 2**26:
            return committed, excess
        elapsed = (rx_time - service.last_refill) & m.MASK32
        total = (service.excess + 2 * elapsed * profile.eir + service.committed
                 + 2 * elapsed * profile.cir - committed)
        if total > excess:
            spilled.append(port.number)
        return committed, max(excess, total)

    monkeypatch.setattr(m.Port, "refill", uncapped)
    _, free = case.run_model()
    changed = set()
    for segment, results in enumerate(capped):
        for number, outcomes in enumerate(results):
            colors = [outcome.color for outcome in outcomes]
            if colors != [outcome.color for outcome in free[segment][number]]:
                changed.add(number)
    print(f"coupled overflows past the excess cap on ports {sorted(set(spilled))}, "
          f"colors changed on ports {sorted(changed)}")
    assert changed == set(range(m.PORTS))
