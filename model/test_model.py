#!/usr/bin/env python3
# =============================================================================
# test_model.py  Directed checks of the reference model
# =============================================================================

import fractions
import math
import pathlib
import random
import sys
import traceback

import mpmath

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import arith
import gen_cases
import precoder_model as pm
from precoder_model import Layer, Report, coef, window
from vectors import VectorWriter, replay

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
mpmath.mp.dps = 60


# =============================================================================
# Helpers
# =============================================================================

def header_of(ports, n3=4, layers=1, bases=1, table=0, ref_code=9, basis_index=0):
    layer = Layer(bases=[basis_index] * bases, ref_codes=(ref_code, ref_code),
                  coefs=[[coef(7, 0)] * bases for _ in ports[:pm.MAX_PORTS]])
    report = Report(table=table, n3=n3, ports=ports, layers=[layer] * layers)
    return pm.decode_header([tdata for _, _, tdata in pm.encode_report(report)])


def power_of(comb):
    return sum(y_i * y_i + y_q * y_q for y_i, y_q in comb)


def loaded_engine(rng, tables=range(pm.TABLES)):
    engine = pm.Engine()
    weights = {}
    for table in tables:
        weights[table] = pm.random_weights(rng)
        for beat in pm.encode_load(table, weights[table]):
            engine.load_beat(*beat)
    return engine, weights


def feed(engine, beats):
    out = []
    for beat in beats:
        out += engine.report_beat(*beat)
    return out


def exact_recip(power_norm):
    """2^30 / sqrt(Pn) rounded to nearest, checked to be clear of a tie."""
    value = mpmath.mpf(2) ** 30 / mpmath.sqrt(power_norm)
    nearest = int(mpmath.floor(value + mpmath.mpf(1) / 2))
    assert abs(value - int(mpmath.floor(value)) - mpmath.mpf(1) / 2) > mpmath.mpf(10) ** -30
    return nearest


def exact_coefs(comb):
    """Normalized coefficients from exact math."""
    power = power_of(comb)
    half_shift = max(h for h in range(16) if power * 4 ** h < 1 << 32)
    recip = exact_recip(power * 4 ** half_shift)
    return [(arith.rhe_shift(y_i * recip, 20 - half_shift), arith.rhe_shift(y_q * recip, 20 - half_shift))
            for y_i, y_q in comb]


def squares_for(power):
    """Eight lanes of components of at most 16376 whose squares sum to power,
    found by a greedy search with a little backtracking, or None."""
    limit = 16376
    budget = [5000]

    def search(left, slots):
        if left == 0:
            return []
        budget[0] -= 1
        if slots == 0 or budget[0] < 0 or left > slots * limit * limit:
            return None
        top = min(limit, math.isqrt(left))
        for part in range(top, max(0, top - 3), -1):
            rest = search(left - part * part, slots - 1)
            if rest is not None:
                return [part] + rest
        return None

    parts = search(power, 16)
    if parts is None:
        return None
    parts += [0] * (16 - len(parts))
    return [(parts[2 * lane], parts[2 * lane + 1]) for lane in range(8)]


# =============================================================================
# Checks
# =============================================================================

def check_cancelling_set():
    # Bases 0 and 1 at N3 = 2 are in antiphase at unit 1 for every amplitude and phase
    for ref_code in (1, 8, 15):
        for diff_code in range(8):
            for phase in range(16):
                byte = coef(diff_code, phase)
                layer = Layer(bases=[0, 1], ref_codes=(ref_code, ref_code), coefs=[[byte, byte]])
                report = Report(table=0, n3=2, ports=[5], layers=[layer])
                coefs, floor = pm.set_coefficients(report, 1, 0)
                assert floor and coefs == [(0, 0)]
                _, floor = pm.set_coefficients(report, 0, 0)
                assert not floor

    # Zero weights and one floor set in the engine
    rng = random.Random(1)
    engine, _ = loaded_engine(rng, [0])
    engine.write("EVENTS", 0xFF)
    layer = Layer(bases=[0, 1], ref_codes=(15, 15), coefs=[[coef(7, 3), coef(7, 3)]])
    out = feed(engine, pm.encode_report(Report(table=0, n3=2, ports=[5], layers=[layer])))
    assert len(out) == 128
    assert all(tdata == 0 for _, _, tdata in out[64:])
    assert any(tdata != 0 for _, _, tdata in out[:64])
    assert engine.read("FLOOR_COUNT") == 1
    assert engine.read("EVENTS") == pm.event_mask("DONE", "FLOOR")


def check_full_power():
    comb = [arith.combine([(2048, 0)])]
    assert comb == [(4094, 0)]
    coefs, floor = arith.normalize(comb)
    assert not floor and coefs == [(1024, 0)]

    # Quarter turns are exact in the sine table
    for quarter, expected in enumerate([(1024, 0), (0, 1024), (-1024, 0), (0, -1024)]):
        coefs, _ = arith.normalize([arith.combine([(2048, 256 * quarter)])])
        assert coefs == [expected], (quarter, coefs)

    # Weights are the beams scaled by 64
    rng = random.Random(2)
    engine, weights = loaded_engine(rng, [1])
    layer = Layer(bases=[0], ref_codes=(15, 15), coefs=[[coef(7, 0)]])
    out = feed(engine, pm.encode_report(Report(table=1, n3=1, ports=[9], layers=[layer])))
    for antenna, (_, _, tdata) in enumerate(out):
        beam_i, beam_q = weights[1][9][antenna]
        assert pm.unpack_weight(tdata) == (64 * beam_i, 64 * beam_q)


def check_power_floor_edges():
    # Directly at the comparison
    for comb, below in (([(16, 0)], False), ([(15, 5)], True), ([(15, 5), (2, 1)], True),
                        ([(15, 5), (2, 1), (1, 0)], False), ([(0, 0)], True)):
        coefs, floor = arith.normalize(comb)
        assert floor == below, (comb, power_of(comb))
        if below:
            assert all(c == (0, 0) for c in coefs)
    assert arith.normalize([(16, 0)])[0] == [(1024, 0)]

    # Reachable from report fields
    above, below = gen_cases.floor_edges()
    assert above[0] == arith.POWER_FLOOR
    assert 0 < below[0] < arith.POWER_FLOOR
    for fields, floor in ((above, False), (below, True)):
        report = gen_cases.floor_report(0, 3, fields)
        coefs, flag = pm.set_coefficients(report, 0, 0)
        assert flag == floor
        assert (coefs == [(0, 0)]) == floor
        assert not pm.set_coefficients(report, 1, 0)[1]


def check_port_windows():
    # Wrapped windows of both polarizations use distinct banks
    for ports in ([14, 15, 0, 1], [30, 31, 16, 17], [14, 15, 0, 1, 30, 31, 16, 17]):
        assert len({pm.bank_of(port) for port in ports}) == len(ports)
        assert pm.range_error(header_of(ports)) is None

    # Every window of up to four ports modulo 16 is legal, alone or in both polarizations
    for start in range(16):
        for width in range(1, 5):
            for ports in (window(start, width, 0), window(start, width, 1),
                          window(start, width, 0) + window(start, width, 1)):
                assert pm.range_error(header_of(ports)) is None, ports

    # Wrapped windows of a 12-port resource collide
    for start in (3, 4, 5):
        ports = [(start + offset) % 6 for offset in range(4)]
        assert pm.range_error(header_of(ports)) == "bank", ports
    assert pm.range_error(header_of([4, 5, 0, 1])) == "bank"


def check_illegal_bitmaps():
    assert pm.range_error(header_of([])) == "port count"
    assert pm.range_error(header_of(list(range(9)))) == "port count"
    assert pm.range_error(header_of(list(range(32)))) == "port count"
    for first in range(pm.PORTS):
        for second in range(first + 1, pm.PORTS):
            same = pm.bank_of(first) == pm.bank_of(second)
            assert (pm.range_error(header_of([first, second])) == "bank") == same

    # Bank and slot place every port of a table at its own addresses
    places = {(pm.bank_of(port), pm.bank_address(0, port, 0)) for port in range(pm.PORTS)}
    assert len(places) == pm.PORTS


def check_n3_limits():
    assert pm.range_error(header_of([0], n3=0)) == "n3"
    assert pm.range_error(header_of([0], n3=39)) == "n3"
    assert pm.range_error(header_of([0], n3=1)) is None
    assert pm.range_error(header_of([0], n3=38, basis_index=37)) is None
    assert pm.range_error(header_of([0], n3=38, basis_index=38)) == "basis index"
    assert pm.range_error(header_of([0], n3=1, basis_index=1)) == "basis index"
    assert pm.range_error(header_of([0], ref_code=0)) == "reference code"

    rng = random.Random(3)
    engine, _ = loaded_engine(rng, [2])
    for n3, layers in ((1, 4), (38, 2)):
        report = gen_cases.random_report(rng, 2, n3, window(12, 4, 0) + window(12, 4, 1), layers)
        out = feed(engine, pm.encode_report(report))
        assert len(out) == pm.ANTENNAS * layers * n3
        order = [(unit << 2 | layer) for unit in range(n3) for layer in range(layers) for _ in range(pm.ANTENNAS)]
        assert [tuser for tuser, _, _ in out] == order
        assert [tlast for _, tlast, _ in out] == [0] * (len(out) - 1) + [1]


def check_dft_angle():
    for n3 in range(1, pm.MAX_N3 + 1):
        for unit in range(n3):
            for basis_index in range(n3):
                share = fractions.Fraction(1024 * ((unit * basis_index) % n3), n3)
                assert share - math.floor(share) != fractions.Fraction(1, 2)
                expected = math.floor(share + fractions.Fraction(1, 2))
                assert arith.dft_angle(unit, basis_index, n3) == expected
                assert 0 <= expected < 1024


def check_tables():
    half = mpmath.mpf(1) / 2
    for exponent in range(29):
        value = 2048 * mpmath.power(2, -mpmath.mpf(exponent) / 4)
        assert exponent % 4 == 0 or abs(value - mpmath.floor(value) - half) > mpmath.mpf(10) ** -3
        assert arith.AMP_TABLE[exponent] == int(mpmath.floor(value + half))
    for index in range(257):
        value = 2047 * mpmath.sin(mpmath.pi * index / 512)
        assert index in (0, 256) or abs(value - mpmath.floor(value) - half) > mpmath.mpf(10) ** -4
        assert arith.SINE_TABLE[index] == int(mpmath.floor(value + half))


def check_rhe():
    for shift in range(1, 12):
        for value in range(-5000, 5000):
            share = fractions.Fraction(value, 1 << shift)
            low = math.floor(share)
            expected = low + (share - low > fractions.Fraction(1, 2) or
                              (share - low == fractions.Fraction(1, 2) and low % 2 == 1))
            assert arith.rhe_shift(value, shift) == expected, (value, shift)
    assert arith.sat(40000, 16) == 32767 and arith.sat(-40000, 16) == -32768


def check_reciprocal_root():
    rng = random.Random(4)

    # R against exact math over normalized powers
    norms = [1 << 30, (1 << 30) + 1, (1 << 31) - 1, 1 << 31, (1 << 32) - 1]
    norms += [rng.randrange(1 << 30, 1 << 32) for _ in range(20000)]
    for power_norm in norms:
        root = math.isqrt((1 << 62) // power_norm)
        recip = (root + 1) >> 1
        assert recip == exact_recip(power_norm)
        assert 1 << 14 <= recip <= 1 << 15

    # Normalization against exact math over set powers
    powers = [256, 257, 16 * 16376 ** 2]
    for bits in range(8, 32):
        powers += [(1 << bits) - 1, 1 << bits, (1 << bits) + 1]
    powers += [rng.randrange(256, 12 * 16376 ** 2) for _ in range(5000)]
    tested = 0
    for power in filter(lambda power: power >= arith.POWER_FLOOR, powers):
        comb = squares_for(power)
        assert comb is not None and power_of(comb) == power, power
        coefs, floor = arith.normalize(comb)
        assert not floor and coefs == exact_coefs(comb), power
        tested += 1
    for _ in range(5000):
        lanes = rng.randint(1, 8)
        scale = rng.choice([20, 200, 2000, 16376])
        comb = [(rng.randint(-scale, scale), rng.randint(-scale, scale)) for _ in range(lanes)]
        if power_of(comb) >= 256:
            assert arith.normalize(comb)[0] == exact_coefs(comb)
            tested += 1
    assert tested > 9000


def check_bounds():
    rng = random.Random(5)
    limit_y = 16376
    worst_c = 0

    # Largest table vector, so the largest |y| of four bases
    norm = max(math.hypot(arith.cosine(theta), arith.sine(theta)) for theta in range(1024))
    bound_y = 4 * 2048 * norm / 1024 + math.sqrt(0.5)
    assert pm.MAX_PORTS * bound_y ** 2 < 1 << 32

    # Four aligned bases of full amplitude at every angle, eight such ports
    for theta in range(1024):
        y_i, y_q = arith.combine([(2048, theta)] * 4)
        assert abs(y_i) <= limit_y and abs(y_q) <= limit_y
        comb = [(y_i, y_q)] * 8
        assert power_of(comb) < 1 << 32
        coefs, _ = arith.normalize(comb)
        worst_c = max(worst_c, *(abs(part) for pair in coefs for part in pair))

    # Random sets
    for _ in range(20000):
        lanes = rng.randint(1, 8)
        comb = []
        for _ in range(lanes):
            terms = [(rng.choice(arith.AMP_TABLE + [0]), rng.randrange(1024)) for _ in range(rng.randint(1, 4))]
            y_i, y_q = arith.combine(terms)
            assert abs(y_i) <= limit_y and abs(y_q) <= limit_y
            comb.append((y_i, y_q))
        assert power_of(comb) < 1 << 32
        coefs, floor = arith.normalize(comb)
        if not floor:
            worst_c = max(worst_c, *(abs(part) for pair in coefs for part in pair))

    # One port with every amplitude and angle
    for amplitude in arith.AMP_TABLE:
        for theta in range(1024):
            coefs, floor = arith.normalize([arith.combine([(amplitude, theta)])])
            if not floor:
                worst_c = max(worst_c, abs(coefs[0][0]), abs(coefs[0][1]))
    assert 1024 <= worst_c <= 1025, worst_c

    # Lane product and lane sum widths
    product = 2 * 128 * 1025
    assert product < 1 << 20 and pm.MAX_PORTS * product < 1 << 23


def check_encoding():
    rng = random.Random(6)
    for _ in range(300):
        ports = gen_cases.legal_ports(rng)
        report = gen_cases.random_report(rng, rng.randrange(4), rng.randint(1, 38), ports,
                                         rng.randint(1, 4), density=0.5)
        for fill in (None, rng):
            beats = pm.encode_report(report, fill=fill)
            assert len(beats) == 4 + 4 * len(report.layers)
            assert [tuser for tuser, _, _ in beats] == [1] + [0] * (len(beats) - 1)
            assert [tlast for _, tlast, _ in beats] == [0] * (len(beats) - 1) + [1]
            decoded = pm.decode_report([tdata for _, _, tdata in beats])
            assert decoded == report

    # Every beam lands where a report reads it
    engine, weights = loaded_engine(rng)
    for table in range(pm.TABLES):
        assert engine.table_weights(table) == weights[table]


def check_report_rules():
    rng = random.Random(7)
    engine, _ = loaded_engine(rng, [0])
    good = pm.encode_report(gen_cases.good_report(rng, 0))

    def outcome(beats):
        engine.write("EVENTS", 0xFF)
        engine.write("COUNT_CLEAR", 0x1F)
        out = feed(engine, beats)
        return out, engine.read("EVENTS"), engine.read("DROP_COUNT")

    # Range
    for ports in ([], list(range(9)), [4, 5, 0, 1]):
        _, events, drops = outcome(pm.encode_report(Report(0, 2, ports, [
            Layer([0], (9, 9), [[coef(1, 1)]] * min(len(ports), 8))])))
        assert events == pm.event_mask("RANGE") and drops == 1

    # Table, and range before it
    report = gen_cases.random_report(rng, 1, 2, [0, 1], 1)
    assert outcome(pm.encode_report(report))[1:] == (pm.event_mask("TABLE"), 1)
    report.n3 = 39
    assert outcome(pm.encode_report(report))[1:] == (pm.event_mask("RANGE"), 1)

    # Length: short, long, cut by tuser, one beat
    beats = pm.encode_report(gen_cases.random_report(rng, 0, 2, [0, 1], 2))
    assert outcome(gen_cases.cut(beats, 8))[1:] == (pm.event_mask("LENGTH"), 1)
    assert outcome(gen_cases.cut(beats, 1))[1:] == (pm.event_mask("LENGTH"), 1)
    long_beats = beats[:-1] + [(0, 0, beats[-1][2]), (0, 0, 5), (0, 1, 6)]
    assert outcome(long_beats)[1:] == (pm.event_mask("LENGTH"), 1)
    out, events, drops = outcome(beats[:5] + good)
    assert events == pm.event_mask("LENGTH", "DONE") and drops == 1 and len(out) == 128

    # Beats outside a report
    out, events, drops = outcome([(0, 0, 1), (0, 1, 2)] + good)
    assert events == pm.event_mask("FRAMING", "DONE") and drops == 0 and len(out) == 128

    # After a core reset, beats without tuser are discarded quietly
    engine.core_reset()
    assert engine.read("STATUS") == 0
    assert outcome([(0, 0, 1), (0, 1, 2)])[1:] == (0, 0)

    # Counters saturate
    engine.counters["DROP_COUNT"] = 0xFFFE
    for _ in range(3):
        feed(engine, gen_cases.cut(good, 2))
    assert engine.read("DROP_COUNT") == 0xFFFF


def check_load_rules():
    rng = random.Random(8)
    engine, weights = loaded_engine(rng)
    assert engine.read("STATUS") == 0xF and engine.read("LOAD_COUNT") == 4
    report = pm.encode_report(gen_cases.good_report(rng, 2))

    def load(beats):
        engine.write("EVENTS", 0xFF)
        engine.write("COUNT_CLEAR", 0x1F)
        for beat in beats:
            engine.load_beat(*beat)
        return engine.read("EVENTS"), engine.read("LOAD_ERROR_COUNT"), engine.read("STATUS") & 0xF

    full = pm.encode_load(2, weights[2])
    assert load(gen_cases.cut(full, 100)) == (pm.event_mask("LOAD_ERROR"), 1, 0xB)
    assert feed(engine, report) == [] and engine.read("EVENTS") & pm.event_mask("TABLE")
    assert load(full) == (pm.event_mask("LOAD_DONE"), 0, 0xF)
    assert len(feed(engine, report)) == 128
    assert load(full[:-1] + [(0, 0, full[-1][2]), (0, 1, 0)]) == (pm.event_mask("LOAD_ERROR"), 1, 0xB)
    assert load(full[:40] + pm.encode_load(3, weights[3])) == (pm.event_mask("LOAD_ERROR", "LOAD_DONE"), 1, 0xB)
    assert load([(0, 0, 1), (0, 1, 2)]) == (pm.event_mask("LOAD_ERROR"), 0, 0xB)
    assert load([(1, 1, 2)]) == (pm.event_mask("LOAD_ERROR"), 1, 0xB)

    # A report header during a load of its table has no defined order here
    engine.load_beat(1, 0, 2)
    try:
        feed(engine, report)
    except pm.ModelError:
        pass
    else:
        raise AssertionError("report during a load of its table was accepted")


def check_mismatch_is_reported():
    # The comparison must flag a wrong expected weight
    rng = random.Random(9)
    engine, _ = loaded_engine(rng, [0])
    out = feed(engine, pm.encode_report(gen_cases.good_report(rng, 0)))
    assert pm.compare_weights(out, list(out)) == []
    wrong = list(out)
    tuser, tlast, tdata = wrong[17]
    wrong[17] = (tuser, tlast, tdata ^ 1)
    assert len(pm.compare_weights(wrong, out)) == 1
    assert pm.compare_weights(out[:-1], out) != []

    # Replay must flag a wrong W line and a wrong register value
    writer = VectorWriter("check")
    writer.load(pm.encode_load(0, pm.random_weights(rng)))
    writer.barrier()
    writer.report(pm.encode_report(gen_cases.good_report(rng, 0)))
    writer.expect("REPORT_COUNT", "EVENTS")
    text = writer.text()
    assert replay(text) == []
    lines = text.splitlines()
    first_w = next(index for index, line in enumerate(lines) if line.startswith("W "))
    bad_weight = lines[:first_w] + [lines[first_w][:-1] + ("0" if lines[first_w][-1] != "0" else "1")] + lines[first_w + 1:]
    assert len(replay("\n".join(bad_weight))) == 1
    bad_count = [line.replace("E REPORT_COUNT 00000001", "E REPORT_COUNT 00000002") for line in lines]
    assert len(replay("\n".join(bad_count))) == 1
    try:
        replay(text + "Q 1 2\n")
    except ValueError:
        pass
    else:
        raise AssertionError("an unknown record was parsed")


def check_vector_files():
    # The files must exist, replay clean, and match a fresh generation
    for name, generate in gen_cases.GENERATORS.items():
        path = CASES / f"{name}.vec"
        assert path.is_file(), f"{path} is missing, run {gen_cases.COMMAND}"
        text = path.read_text()
        assert text.splitlines()[0] == f"# {gen_cases.HEADER}"
        assert replay(text) == [], name
        assert generate().text() == text, f"{path} is stale, run {gen_cases.COMMAND}"


# =============================================================================
# Runner
# =============================================================================

def main():
    checks = [(name, function) for name, function in globals().items() if name.startswith("check_")]
    failed = 0
    for name, function in checks:
        try:
            function()
            print(f"ok    {name}")
        except Exception:
            failed += 1
            print(f"FAIL  {name}")
            traceback.print_exc()
    verdict = "FAIL" if failed else "PASS"
    print(f"{verdict}: {len(checks) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
