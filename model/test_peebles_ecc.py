import random
from pathlib import Path

import pytest

import make_vectors
import peebles_ecc as ecc

REPO = Path(__file__).resolve().parent.parent
VECTOR_FILE = REPO / "tests" / "cases" / "rs_vectors.memh"
VECTOR_README = REPO / "tests" / "cases" / "README.rst"


def codeword(rng):
    data = rng.getrandbits(ecc.DATA_BITS)
    return data, ecc.encode(data)


def host_corrected(rng):
    data, check = codeword(rng)
    return data, ecc.inject(data, check, rng.randrange(ecc.SYMBOLS), rng.randrange(1, 256))


def ready_model():
    model = ecc.PeeblesEcc()
    model.settle()
    return model


def send(model, cycle, pc, slot, half, addr=0, severity=0, data=0, check=None):
    if check is None:
        check = ecc.encode(data)
    return model.read_return(cycle, pc, data, check, severity, slot, half, addr)


def ring_read(model, address):
    answer = ecc.Frame.unpack(model.ring_clock(ecc.Frame(address=address).pack()))
    assert answer.done
    return answer.data


def ring_write(model, address, data):
    return ecc.Frame.unpack(model.ring_clock(ecc.Frame(write=1, address=address, data=data).pack()))


# gf(2^8)
def slow_mul(a, b):
    product = 0
    for bit in range(8):
        if (b >> bit) & 1:
            product ^= a << bit
    for bit in range(14, 7, -1):
        if (product >> bit) & 1:
            product ^= ecc.POLY << (bit - 8)
    return product


def test_field_matches_shift_and_add():
    for a in range(256):
        for b in range(256):
            assert ecc.gf_mul(a, b) == slow_mul(a, b)


def test_alpha_is_primitive():
    assert ecc.alpha_pow(8) == 0x1D
    assert len({ecc.alpha_pow(k) for k in range(255)}) == 255
    for a in range(1, 256):
        assert ecc.gf_mul(a, ecc.gf_div(1, a)) == 1


def test_package_encoder_constants():
    alpha = ecc.alpha_pow(1)
    assert ecc.gf_mul(ecc.alpha_pow(230), 1 ^ alpha) == 1
    assert ecc.alpha_pow(198) == ecc.gf_mul(ecc.alpha_pow(230), ecc.alpha_pow(-32))

    rng = random.Random(7)
    for _ in range(50):
        data = rng.getrandbits(ecc.DATA_BITS)
        d0, d1 = ecc.syndromes(ecc.symbols(data, 0)[:ecc.DATA_PINS])
        c1 = ecc.gf_mul(ecc.alpha_pow(230), d0) ^ ecc.gf_mul(ecc.alpha_pow(198), d1)
        c0 = d0 ^ c1
        assert ecc.encode(data) == ecc.from_symbols([0] * ecc.DATA_PINS + [c0, c1])[1]


# symbol mapping
def test_beat_and_pin_mapping():
    assert ecc.symbols(1 << (32 * 3 + 5), 0) == [8 if i == 5 else 0 for i in range(ecc.SYMBOLS)]
    assert ecc.symbols(0, 1 << (2 * 6 + 1)) == [64 if i == 33 else 0 for i in range(ecc.SYMBOLS)]
    assert ecc.symbols(0, 1 << (2 * 7)) == [128 if i == 32 else 0 for i in range(ecc.SYMBOLS)]
    assert ecc.place(0x81, 31) == (1 << 31 | 1 << (32 * 7 + 31), 0)


def test_symbol_round_trip():
    rng = random.Random(1)
    for _ in range(100):
        data = rng.getrandbits(ecc.DATA_BITS)
        check = rng.getrandbits(16)
        assert ecc.from_symbols(ecc.symbols(data, check)) == (data, check)


# encode and decode
def test_round_trip_is_clean():
    rng = random.Random(2)
    for data in [0, ecc.DATA_MASK] + [rng.getrandbits(ecc.DATA_BITS) for _ in range(200)]:
        decoded = ecc.decode(data, ecc.encode(data))
        assert (decoded.s0, decoded.s1, decoded.decoder_class, decoded.data) == (0, 0, ecc.CLEAN, data)


def test_encoder_is_linear():
    rng = random.Random(3)
    for _ in range(50):
        a = rng.getrandbits(ecc.DATA_BITS)
        b = rng.getrandbits(ecc.DATA_BITS)
        assert ecc.encode(a ^ b) == ecc.encode(a) ^ ecc.encode(b)


def test_every_single_symbol_error_is_corrected():
    rng = random.Random(4)
    for position in range(ecc.SYMBOLS):
        data, check = codeword(rng)
        for error in range(1, 256):
            decoded = ecc.decode(*ecc.inject(data, check, position, error))
            assert (decoded.decoder_class, decoded.position, decoded.s0, decoded.data) == (ecc.CORRECTED, position, error, data)


def test_every_single_bit_error_is_corrected():
    rng = random.Random(5)
    data, check = codeword(rng)
    for bit in range(ecc.DATA_BITS + 16):
        if bit < ecc.DATA_BITS:
            received = (data ^ (1 << bit), check)
            position = bit % ecc.DATA_PINS
        else:
            received = (data, check ^ (1 << (bit - ecc.DATA_BITS)))
            position = ecc.DATA_PINS + (bit - ecc.DATA_BITS) % 2
        decoded = ecc.decode(*received)
        assert (decoded.decoder_class, decoded.position, decoded.data) == (ecc.CORRECTED, position, data)


def test_double_symbol_errors_exhaustive():
    # scaling both errors by one constant scales S0 and S1 alike, so the first error is fixed at 1
    pairs = 0
    miscorrected = 0
    for first in range(ecc.SYMBOLS):
        for second in range(first + 1, ecc.SYMBOLS):
            pairs += 1
            found = 0
            for error in range(1, 256):
                values = [0] * ecc.SYMBOLS
                values[first] = 1
                values[second] = error
                decoder_class, position = ecc.classify(*ecc.syndromes(values))
                assert decoder_class != ecc.CLEAN
                if decoder_class == ecc.CORRECTED:
                    assert position not in (first, second)
                    found += 1
            assert found == 32
            miscorrected += found
    rate = miscorrected / (pairs * 255)
    print(f"two-symbol errors miscorrected: {miscorrected * 255} of {pairs * 255 * 255} ({rate:.4%})")
    assert miscorrected * 255 == 32 * pairs * 255


def test_double_symbol_errors_on_bursts():
    rng = random.Random(6)
    trials = 3000
    miscorrected = 0
    for _ in range(trials):
        data, check = codeword(rng)
        first, second = rng.sample(range(ecc.SYMBOLS), 2)
        scale = rng.randrange(1, 256)
        ratio = rng.randrange(1, 256)
        received = ecc.inject(*ecc.inject(data, check, first, scale), second, ecc.gf_mul(scale, ratio))
        decoded = ecc.decode(*received)
        assert decoded.decoder_class != ecc.CLEAN

        # same class as with the first error scaled to 1
        values = [0] * ecc.SYMBOLS
        values[first] = 1
        values[second] = ratio
        assert ecc.classify(*ecc.syndromes(values))[0] == decoded.decoder_class
        if decoded.decoder_class == ecc.CORRECTED:
            miscorrected += 1
            assert decoded.data != data or decoded.position >= ecc.DATA_PINS
    print(f"random two-symbol bursts miscorrected: {miscorrected} of {trials}")
    assert 0.09 < miscorrected / trials < 0.16


def test_syndrome_classes():
    assert ecc.classify(0, 0) == (ecc.CLEAN, None)
    assert ecc.classify(0, 5) == (ecc.UNCORRECTABLE, None)
    assert ecc.classify(5, 0) == (ecc.UNCORRECTABLE, None)
    assert ecc.classify(1, ecc.alpha_pow(33)) == (ecc.CORRECTED, 33)
    assert ecc.classify(1, ecc.alpha_pow(34)) == (ecc.UNCORRECTABLE, None)
    assert ecc.classify(7, ecc.gf_mul(7, ecc.alpha_pow(254))) == (ecc.UNCORRECTABLE, None)


# tags
@pytest.mark.parametrize("decoder_class, severity, tag", [
    (ecc.CLEAN, 0, ecc.TAG_CLEAN),
    (ecc.CLEAN, 1, ecc.TAG_DEVICE),
    (ecc.CLEAN, 2, ecc.TAG_DEVICE),
    (ecc.CLEAN, 3, ecc.TAG_POISON),
    (ecc.CORRECTED, 0, ecc.TAG_HOST),
    (ecc.CORRECTED, 1, ecc.TAG_HOST),
    (ecc.CORRECTED, 2, ecc.TAG_HOST),
    (ecc.CORRECTED, 3, ecc.TAG_POISON),
    (ecc.UNCORRECTABLE, 0, ecc.TAG_POISON),
    (ecc.UNCORRECTABLE, 1, ecc.TAG_POISON),
    (ecc.UNCORRECTABLE, 2, ecc.TAG_POISON),
    (ecc.UNCORRECTABLE, 3, ecc.TAG_POISON),
])
def test_tag_rules(decoder_class, severity, tag):
    assert ecc.burst_tag(decoder_class, severity) == tag


def test_poisoned_half_is_returned_as_received():
    rng = random.Random(8)
    data, check = codeword(rng)
    received = ecc.inject(data, check, 3, 0x40)
    result = ecc.process_burst(*received, 3)
    assert (result.decoder_class, result.tag, result.data) == (ecc.CORRECTED, ecc.TAG_POISON, received[0])

    received = ecc.inject(*received, 9, 0x11)
    result = ecc.process_burst(*received, 0)
    assert (result.decoder_class, result.tag, result.data) == (ecc.UNCORRECTABLE, ecc.TAG_POISON, received[0])


def test_check_symbol_error_leaves_data():
    rng = random.Random(9)
    data, check = codeword(rng)
    result = ecc.process_burst(*ecc.inject(data, check, 33, 0xA5), 0)
    assert (result.decoder_class, result.position, result.tag, result.data) == (ecc.CORRECTED, 33, ecc.TAG_HOST, data)


# reorder
def test_release_in_slot_order():
    rng = random.Random(10)
    model = ready_model()
    writes = [(slot, half) for slot in range(ecc.SLOTS) for half in (0, 1)]
    rng.shuffle(writes)
    payload = {key: rng.getrandbits(ecc.DATA_BITS) for key in writes}
    for cycle, (slot, half) in enumerate(writes):
        send(model, cycle, 2, slot, half, data=payload[slot, half])
    for slot in range(ecc.SLOTS):
        model.expect_line(2, slot, ecc.TAG_CLEAN, payload[slot, 0] | payload[slot, 1] << ecc.DATA_BITS)
    assert model.pending_lines(2) == []
    assert all(model.pending_lines(pc) == [] for pc in (0, 1, 3))


def test_line_waits_for_head_and_both_halves():
    model = ready_model()
    send(model, 0, 0, 1, 0)
    send(model, 1, 0, 1, 1)
    send(model, 2, 0, 0, 1)
    assert model.pending_lines(0) == []
    send(model, 3, 0, 0, 0)
    assert [line.slot for line in model.pending_lines(0)] == [0, 1]


def test_line_tag_is_worse_half():
    rng = random.Random(11)
    model = ready_model()
    data, check = host_corrected(rng)
    send(model, 0, 1, 0, 0, severity=1)
    send(model, 1, 1, 0, 1, data=data, check=check[1])
    assert model.pop_line(1).tag == ecc.TAG_HOST
    send(model, 2, 1, 1, 1, severity=2)
    send(model, 3, 1, 1, 0, severity=3)
    assert model.pop_line(1).tag == ecc.TAG_POISON
    send(model, 4, 1, 2, 0, severity=2)
    send(model, 5, 1, 2, 1)
    assert model.pop_line(1).tag == ecc.TAG_DEVICE


def test_slots_wrap_around():
    model = ready_model()
    cycle = 0
    for lap in range(3):
        for slot in range(ecc.SLOTS):
            for half in (1, 0):
                send(model, cycle, 3, slot, half, data=lap << 8 | slot)
                cycle += 1
            line = model.pop_line(3)
            assert (line.slot, line.data) == (slot, (lap << 8 | slot) * (1 | 1 << ecc.DATA_BITS))


def test_duplicate_half_is_dropped_and_counted():
    model = ready_model()
    send(model, 0, 0, 0, 0, data=1)
    send(model, 1, 0, 0, 0, data=2)
    send(model, 2, 0, 0, 1, data=3)
    model.expect_line(0, 0, ecc.TAG_CLEAN, 1 | 3 << ecc.DATA_BITS)
    assert model.counter(ecc.PROTOCOL) == 1


def test_slot_above_95_is_dropped_and_counted():
    model = ready_model()
    assert send(model, 0, 1, 96, 0, severity=3) is None
    send(model, 1, 1, 127, 1)
    assert model.counter(ecc.PROTOCOL) == 2
    assert model.counter(ecc.POISONED) == 0
    assert model.pending_lines(1) == []


def test_lines_restart_at_slot_zero_after_core_reset():
    model = ready_model()
    send(model, 0, 0, 0, 0)
    send(model, 1, 0, 0, 1)
    send(model, 2, 0, 1, 0)
    model.core_reset()
    assert send(model, 3, 0, 1, 1) is None
    model.deliver_ctrl()
    send(model, 4, 0, 1, 1)
    assert model.pending_lines(0) == []
    send(model, 5, 0, 0, 0)
    send(model, 6, 0, 0, 1)
    assert [line.slot for line in model.pending_lines(0)] == [0]


# scrub
def test_only_host_corrected_bursts_are_scrubbed():
    rng = random.Random(12)
    model = ready_model()
    corrected = host_corrected(rng)
    send(model, 0, 0, 0, 0, addr=0x10, severity=1)
    send(model, 1, 0, 0, 1, addr=0x11, data=corrected[1][0], check=corrected[1][1], severity=3)
    send(model, 2, 0, 1, 0, addr=0x12, data=corrected[1][0], check=corrected[1][1], severity=2)
    send(model, 3, 0, 1, 1, addr=0x13, data=rng.getrandbits(256), check=0)
    model.flush()
    assert [(c.addr, c.data) for c in model.scrub.outstanding()] == [(0x12, corrected[0])]
    model.scrub_done(20, 0, 0x12, 0, corrected[0], ecc.encode(corrected[0]))
    assert model.counter(ecc.SCRUBS_DONE) == 1
    assert model.counter(ecc.HOST_CORRECTED) == 2
    assert model.counter(ecc.DEV_CORRECTED) == 2
    assert model.counter(ecc.POISONED) == 2


def test_no_scrub_while_disabled():
    rng = random.Random(13)
    model = ecc.PeeblesEcc()
    ring_write(model, ecc.CTRL, ecc.CTRL_COUNT_EN | ecc.CTRL_FAIL_EN)
    model.settle()
    data, check = host_corrected(rng)
    send(model, 0, 0, 0, 0, data=check[0], check=check[1])
    model.flush()
    assert model.scrub.outstanding() == []
    assert model.counter(ecc.HOST_CORRECTED) == 1


def test_scrub_needs_fresh_check_bits():
    rng = random.Random(14)
    model = ready_model()
    data, (raw_data, raw_check) = host_corrected(rng)
    send(model, 0, 0, 0, 0, addr=5, data=raw_data, check=raw_check)
    with pytest.raises(ecc.Mismatch, match="check bits"):
        model.scrub_done(10, 0, 5, 0, data, ecc.encode(data) ^ 1)
        model.flush()


@pytest.mark.parametrize("offset", range(-15, 16))
def test_snoop_sweep(offset):
    rng = random.Random(15)
    model = ready_model()
    burst_cycle = 100
    handshake_cycle = burst_cycle + 9
    snoop_cycle = burst_cycle + offset
    data, (raw_data, raw_check) = host_corrected(rng)

    events = [
        (burst_cycle, 0, lambda: send(model, burst_cycle, 1, 0, 0, addr=0x1A2B3C, data=raw_data, check=raw_check)),
        (handshake_cycle, 1, lambda: model.scrub_done(handshake_cycle, 1, 0x1A2B3C, 0, data, ecc.encode(data))),
        (snoop_cycle, 2, lambda: model.snoop(snoop_cycle, 0, 1, 0x1A2B3C)),
    ]
    covered = burst_cycle <= snoop_cycle < handshake_cycle
    for _, _, action in sorted(events, key=lambda event: event[:2]):
        if covered and action is events[1][2]:
            with pytest.raises(ecc.Mismatch, match="cancelled by a snoop"):
                action()
                model.flush()
            break
        action()
    model.flush()

    hit = covered and snoop_cycle >= burst_cycle + ecc.CAPTURE_LATENCY
    assert model.counters[ecc.SNOOP_HITS] == int(hit)
    assert model.scrub.outstanding() == []


def test_snoop_names_the_pc():
    rng = random.Random(16)
    model = ready_model()
    data, (raw_data, raw_check) = host_corrected(rng)
    send(model, 0, 3, 0, 1, addr=0x1A2B3C, data=raw_data, check=raw_check)
    model.snoop(6, 0, 0, 0x1A2B3C)
    model.snoop(6, 1, 0, 0x1A2B3C)
    model.scrub_done(12, 3, 0x1A2B3C, 1, data, ecc.encode(data))
    assert model.counter(ecc.SCRUBS_DONE) == 1
    assert model.counter(ecc.SNOOP_HITS) == 0


def test_snoops_on_both_ports_in_one_cycle():
    rng = random.Random(17)
    model = ready_model()
    first = host_corrected(rng)
    second = host_corrected(rng)
    send(model, 0, 0, 0, 0, addr=7, data=first[1][0], check=first[1][1])
    send(model, 0, 2, 0, 0, addr=9, data=second[1][0], check=second[1][1])
    model.snoop(8, 0, 0, 7)
    model.snoop(8, 1, 0, 9)
    assert model.counter(ecc.SNOOP_HITS) == 2
    assert model.scrub.outstanding() == []


def test_snoop_cancels_both_halves_once():
    rng = random.Random(18)
    model = ready_model()
    for half in (0, 1):
        data, (raw_data, raw_check) = host_corrected(rng)
        send(model, half, 0, 4, half, addr=0x77, data=raw_data, check=raw_check)
    model.snoop(10, 0, 0, 0x77)
    model.snoop(11, 0, 0, 0x77)
    assert model.counter(ecc.SNOOP_HITS) == 1
    assert model.scrub.outstanding() == []


def test_burst_after_snoop_is_scrubbed():
    rng = random.Random(19)
    model = ready_model()
    data, (raw_data, raw_check) = host_corrected(rng)
    model.snoop(4, 1, 1, 0x55)
    send(model, 5, 3, 0, 0, addr=0x55, data=raw_data, check=raw_check)
    model.scrub_done(20, 3, 0x55, 0, data, ecc.encode(data))
    assert model.counter(ecc.SCRUBS_DONE) == 1


def test_scrubs_of_one_pc_leave_in_capture_order():
    rng = random.Random(20)
    model = ready_model()
    bursts = [host_corrected(rng) for _ in range(3)]
    for index, (data, raw) in enumerate(bursts):
        send(model, index, 0, index, 0, addr=index, data=raw[0], check=raw[1])

    # the first capture is passed over, so the hardware must have dropped it
    model.scrub_done(20, 0, 1, 0, bursts[1][0], ecc.encode(bursts[1][0]))
    assert model.counter(ecc.SCRUB_DROPPED) == 1
    with pytest.raises(ecc.Mismatch, match="no pending capture"):
        model.scrub_done(24, 0, 0, 0, bursts[0][0], ecc.encode(bursts[0][0]))
        model.flush()


def test_drain_and_counter_ranges():
    rng = random.Random(21)
    model = ready_model()
    bursts = [host_corrected(rng) for _ in range(3)]
    for index, (data, raw) in enumerate(bursts):
        send(model, index, 1, index, 1, addr=0x100 + index, data=raw[0], check=raw[1])
    model.snoop(10, 0, 1, 0x100)
    model.scrub_done(14, 1, 0x101, 1, bursts[1][0], ecc.encode(bursts[1][0]))
    model.drain_scrubs()
    ranges = model.scrub_counter_ranges()
    assert ranges[ecc.SCRUB_DROPPED] == (1, 2)
    assert ranges[ecc.SNOOP_HITS] == (0, 1)


def test_scrub_from_other_pc_may_interleave():
    rng = random.Random(22)
    model = ready_model()
    first = host_corrected(rng)
    second = host_corrected(rng)
    send(model, 0, 0, 0, 0, addr=1, data=first[1][0], check=first[1][1])
    send(model, 1, 1, 0, 0, addr=2, data=second[1][0], check=second[1][1])
    model.scrub_done(12, 1, 2, 0, second[0], ecc.encode(second[0]))
    model.scrub_done(16, 0, 1, 0, first[0], ecc.encode(first[0]))
    assert model.counter(ecc.SCRUB_DROPPED) == 0
    assert model.counter(ecc.SCRUBS_DONE) == 2


# ring
def test_frame_fields():
    frame = ecc.Frame(valid=1, write=1, done=0, hop=0x2A, address=0x55, data=0xDEADBEEF)
    value = frame.pack()
    assert value == 1 << 47 | 1 << 46 | 0x2A << 39 | 0x55 << 32 | 0xDEADBEEF
    assert ecc.Frame.unpack(value) == frame


def test_frame_hop_count():
    model = ready_model()
    frame = ecc.Frame(hop=3, address=ecc.CTRL)
    for hop in (2, 1, 0):
        frame = ecc.Frame.unpack(model.ring_clock(frame.pack()))
        assert (frame.hop, frame.done, frame.data) == (hop, 0, 0)
    frame = ecc.Frame.unpack(model.ring_clock(frame.pack()))
    assert (frame.done, frame.data) == (1, ecc.CTRL_RESET)


def test_frames_passed_unchanged():
    model = ready_model()
    for value in (0, 0x7FFF_FFFF_FFFF, ecc.Frame(done=1, address=ecc.CTRL, data=0x1234).pack(),
                  ecc.Frame(write=1, done=1, address=ecc.CTRL, data=0).pack()):
        assert model.ring_clock(value) == value
    assert model.ring_ctrl == ecc.CTRL_RESET


def test_ctrl_write_and_read():
    model = ready_model()
    answer = ring_write(model, ecc.CTRL, 0xFFFF_FFFA)
    assert (answer.done, answer.write, answer.data) == (1, 1, 0xFFFF_FFFA)
    assert ring_read(model, ecc.CTRL) == 0x2


def test_read_only_and_unknown_registers():
    model = ready_model()
    answer = ring_write(model, ecc.POISONED, 0x55)
    assert answer.done == 1
    assert ring_read(model, ecc.POISONED) == 0
    for address in (0x09, 0x3F, 0x7F):
        assert ring_write(model, address, 0xFFFF).done == 1
        assert ring_read(model, address) == 0
    assert ring_read(model, ecc.CTRL) == ecc.CTRL_RESET


def test_counters_saturate():
    model = ready_model()
    for cycle in range(0x10005):
        send(model, cycle, cycle % 4, 100, 0, check=0)
    model.deliver_status()
    assert ring_read(model, ecc.PROTOCOL) == 0xFFFF


def test_count_enable_clears_and_holds():
    model = ready_model()
    send(model, 0, 0, 0, 0, severity=1)
    send(model, 1, 0, 0, 1, severity=2)
    model.deliver_status()
    assert ring_read(model, ecc.DEV_CORRECTED) == 2

    ring_write(model, ecc.CTRL, ecc.CTRL_SCRUB_EN | ecc.CTRL_FAIL_EN)
    model.settle()
    send(model, 2, 0, 1, 0, severity=1)
    model.deliver_status()
    assert ring_read(model, ecc.DEV_CORRECTED) == 0

    ring_write(model, ecc.CTRL, ecc.CTRL_RESET)
    model.settle()
    send(model, 3, 0, 1, 1, severity=1)
    model.deliver_status()
    assert ring_read(model, ecc.DEV_CORRECTED) == 1


def test_first_failure_record():
    model = ready_model()
    send(model, 0, 1, 0, 0, addr=0x7FFFFF, severity=0)
    send(model, 5, 3, 0, 0, addr=0x000123, severity=3)
    send(model, 5, 2, 0, 0, addr=0x000456, severity=3)
    send(model, 6, 0, 0, 0, addr=0x000789, severity=3)
    model.deliver_status()
    assert ring_read(model, ecc.FIRST_FAIL) == 1 << 31 | 2 << 23 | 0x000456

    ring_write(model, ecc.CTRL, ecc.CTRL_SCRUB_EN | ecc.CTRL_COUNT_EN)
    model.settle()
    assert ring_read(model, ecc.FIRST_FAIL) == 0
    send(model, 7, 0, 1, 0, severity=3)
    model.deliver_status()
    assert ring_read(model, ecc.FIRST_FAIL) == 0

    ring_write(model, ecc.CTRL, ecc.CTRL_RESET)
    model.settle()
    send(model, 8, 3, 1, 0, addr=0x7FFFFF, severity=3)
    model.deliver_status()
    assert ring_read(model, ecc.FIRST_FAIL) == 1 << 31 | 3 << 23 | 0x7FFFFF
    assert ring_read(model, ecc.POISONED) == 5


def test_ring_reset_alone():
    model = ready_model()
    ring_write(model, ecc.CTRL, 0)
    model.settle()
    send(model, 0, 0, 0, 0, severity=3)
    model.ring_reset()
    assert model.ring_out == 0
    assert ring_read(model, ecc.CTRL) == ecc.CTRL_RESET
    assert model.core_ctrl == 0
    model.settle()
    assert model.core_ctrl == ecc.CTRL_RESET
    assert ring_read(model, ecc.POISONED) == 0


def test_core_reset_alone():
    model = ready_model()
    ring_write(model, ecc.CTRL, ecc.CTRL_COUNT_EN)
    model.settle()
    send(model, 0, 0, 0, 0, severity=3)
    model.deliver_status()
    assert ring_read(model, ecc.POISONED) == 1

    model.core_reset()
    assert not model.core_ready
    assert send(model, 1, 0, 0, 1, severity=3) is None
    model.settle()
    assert model.core_ctrl == ecc.CTRL_COUNT_EN
    assert ring_read(model, ecc.POISONED) == 0
    assert ring_read(model, ecc.CTRL) == ecc.CTRL_COUNT_EN


# vectors
def test_vector_file_is_current():
    assert VECTOR_FILE.read_text() == make_vectors.render(make_vectors.generate())


def test_vector_file_agrees_with_model():
    assert make_vectors.check_file(VECTOR_FILE) == make_vectors.VECTOR_COUNT


def test_vector_readme_lists_categories():
    text = VECTOR_README.read_text()
    assert "model/make_vectors.py" in text
    for name, first, last in make_vectors.category_ranges():
        assert f"{first} to {last}" in text, name


def test_vectors_cover_classes_tags_and_severities():
    fields = [make_vectors.unpack(word) for word in make_vectors.read(VECTOR_FILE)]
    assert {field["decoder_class"] for field in fields} == {0, 1, 2}
    assert {field["tag"] for field in fields} == {0, 1, 2, 3}
    assert {(field["decoder_class"], field["severity"]) for field in fields} == {(c, s) for c in range(3) for s in range(4)}
    positions = {ecc.decode(field["raw_data"], field["raw_check"]).position for field in fields[8:76]}
    assert positions == set(range(ecc.SYMBOLS))


@pytest.mark.xfail(strict=True, raises=ecc.Mismatch, reason="a corrupted vector must be rejected")
@pytest.mark.parametrize("field_shift", [4, 2, 0, 300])
def test_corrupted_vector_is_rejected(tmp_path, field_shift):
    lines = VECTOR_FILE.read_text().splitlines()
    word = int(lines[10], 16) ^ (1 << field_shift)
    lines[10] = f"{word:0{make_vectors.DIGITS}x}"
    corrupted = tmp_path / "rs_vectors.memh"
    corrupted.write_text("\n".join(lines) + "\n")
    make_vectors.check_file(corrupted)
