# =============================================================================
# precoder_model.py  Reference model of the engine at its ports
# =============================================================================

import dataclasses
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import arith

# =============================================================================
# Sizes
# =============================================================================

TABLES       = 4
PORTS        = 32
BANKS        = 8
BANK_WORDS   = 256
ANTENNAS     = 64
ROWS         = 16
MAX_PORTS    = 8
MAX_LAYERS   = 4
MAX_BASES    = 4
MAX_N3       = 38
HEADER_BEATS = 4
LOAD_BEATS   = 1 + PORTS * ROWS
COUNTER_MAX  = 0xFFFF
ENGINE_ID    = 0x50524543

# =============================================================================
# Registers and events
# =============================================================================

REGISTERS = {
    "ID":               0x000,
    "STATUS":           0x004,
    "EVENTS":           0x008,
    "IRQ_ENABLE":       0x00C,
    "REPORT_COUNT":     0x010,
    "DROP_COUNT":       0x014,
    "FLOOR_COUNT":      0x018,
    "LOAD_COUNT":       0x01C,
    "LOAD_ERROR_COUNT": 0x020,
    "COUNT_CLEAR":      0x024,
}

COUNTERS = ["REPORT_COUNT", "DROP_COUNT", "FLOOR_COUNT", "LOAD_COUNT", "LOAD_ERROR_COUNT"]

EVENT_BITS = {
    "DONE":       0,
    "RANGE":      1,
    "LENGTH":     2,
    "TABLE":      3,
    "FRAMING":    4,
    "LOAD_DONE":  5,
    "LOAD_ERROR": 6,
    "FLOOR":      7,
}


def event_mask(*names):
    mask = 0
    for name in names:
        mask |= 1 << EVENT_BITS[name]
    return mask


class ModelError(Exception):
    """A request order that the model cannot resolve on its own."""


# =============================================================================
# Port placement
# =============================================================================

def bank_of(port):
    return port % 4 + 4 * (port // 16)


def slot_of(port):
    return (port // 4) % 4


def polarization_of(port):
    return port // 16


def bank_address(table, port, row):
    return (table << 6) | (slot_of(port) << 4) | row


def ports_of(bitmap):
    return [port for port in range(PORTS) if bitmap >> port & 1]


def bitmap_of(ports):
    bitmap = 0
    for port in ports:
        bitmap |= 1 << port
    return bitmap


def window(start, width, polarization=0):
    """Ports start to start + width - 1 modulo 16 in one polarization."""
    return [16 * polarization + (start + offset) % 16 for offset in range(width)]


# =============================================================================
# Report fields
# =============================================================================

def coef(diff_code, phase, nonzero=1):
    """Coefficient byte: differential amplitude, phase code, non-zero bit."""
    return (nonzero & 1) << 7 | (phase & 15) << 3 | (diff_code & 7)


@dataclasses.dataclass
class Layer:
    bases: list          # basis indices, one to four
    ref_codes: tuple     # reference amplitude code per polarization
    coefs: list          # coefs[k][m], byte of the k-th selected port in ascending order


@dataclasses.dataclass
class Report:
    table: int
    n3: int
    ports: list          # selected ports
    layers: list

    def weight_count(self):
        return ANTENNAS * len(self.layers) * self.n3


def beat_count(layers):
    return HEADER_BEATS + 4 * layers


# =============================================================================
# Report encoding
# =============================================================================

def _field(value, width):
    if not 0 <= value < 1 << width:
        raise ValueError(f"value {value} does not fit {width} bits")
    return value


def encode_report(report, fill=None):
    """Beats (tuser, tlast, tdata) of a report. fill, a random.Random, sets
    every reserved bit and ignored byte to random values."""
    def noise(width):
        return fill.getrandbits(width) if fill else 0

    layers = len(report.layers)
    ports = sorted(report.ports)
    beats = [0] * beat_count(layers)

    # Beat 0
    head = noise(64) & ~((1 << 56) - 1) | noise(64) & (0x3F << 10)
    head |= _field(report.table, 2)
    head |= _field(layers - 1, 2) << 2
    head |= _field(report.n3, 6) << 4
    head |= bitmap_of(ports) << 16
    bases_field = noise(8)
    for index, layer in enumerate(report.layers):
        bases_field &= ~(3 << 2 * index)
        bases_field |= _field(len(layer.bases) - 1, 2) << 2 * index
    head |= bases_field << 48
    beats[0] = head

    # Beats 1 and 2, basis indices
    for beat in (1, 2):
        beats[beat] = noise(64)
    for index, layer in enumerate(report.layers):
        beat = 1 + index // 2
        for basis, basis_index in enumerate(layer.bases):
            shift = 8 * (4 * (index % 2) + basis)
            byte = noise(2) << 6 | _field(basis_index, 6)
            beats[beat] = beats[beat] & ~(0xFF << shift) | byte << shift

    # Beat 3, reference amplitude codes
    codes = noise(64)
    for index, layer in enumerate(report.layers):
        for polarization in (0, 1):
            shift = 8 * index + 4 * polarization
            codes = codes & ~(0xF << shift) | _field(layer.ref_codes[polarization], 4) << shift
    beats[3] = codes

    # Coefficient beats
    for index, layer in enumerate(report.layers):
        for pair in range(4):
            word = noise(64)
            for half in (0, 1):
                lane = 2 * pair + half
                if lane >= min(len(ports), MAX_PORTS):
                    continue
                for basis in range(len(layer.bases)):
                    shift = 8 * (4 * half + basis)
                    word = word & ~(0xFF << shift) | _field(layer.coefs[lane][basis], 8) << shift
            beats[HEADER_BEATS + 4 * index + pair] = word

    last = len(beats) - 1
    return [(int(number == 0), int(number == last), beats[number]) for number in range(len(beats))]


# =============================================================================
# Report decoding
# =============================================================================

@dataclasses.dataclass
class Header:
    table: int
    layers: int
    n3: int
    bitmap: int
    base_counts: list
    basis_index: list = None     # [layer][basis], from beats 1 and 2
    ref_codes: list = None       # [layer][polarization], from beat 3

    @property
    def ports(self):
        return ports_of(self.bitmap)


def decode_header(words):
    """Header fields from the beats received so far (at least beat 0)."""
    head = words[0]
    header = Header(
        table=head & 3,
        layers=(head >> 2 & 3) + 1,
        n3=head >> 4 & 0x3F,
        bitmap=head >> 16 & 0xFFFFFFFF,
        base_counts=[(head >> (48 + 2 * layer) & 3) + 1 for layer in range(MAX_LAYERS)],
    )
    if len(words) > 2:
        header.basis_index = [[words[1 + layer // 2] >> 8 * (4 * (layer % 2) + basis) & 0x3F
                               for basis in range(MAX_BASES)]
                              for layer in range(MAX_LAYERS)]
    if len(words) > 3:
        header.ref_codes = [[words[3] >> (8 * layer + 4 * polarization) & 0xF
                             for polarization in (0, 1)]
                            for layer in range(MAX_LAYERS)]
    return header


def decode_report(words):
    """Report fields of a complete report's beats (tdata only)."""
    header = decode_header(words)
    ports = header.ports[:MAX_PORTS]
    layers = []
    for index in range(header.layers):
        bases = header.basis_index[index][:header.base_counts[index]]
        coefs = []
        for lane in range(len(ports)):
            word = words[HEADER_BEATS + 4 * index + lane // 2]
            coefs.append([word >> 8 * (4 * (lane % 2) + basis) & 0xFF for basis in range(len(bases))])
        layers.append(Layer(bases=bases, ref_codes=tuple(header.ref_codes[index]), coefs=coefs))
    return Report(table=header.table, n3=header.n3, ports=ports, layers=layers)


# =============================================================================
# Range rules
# =============================================================================

def range_error(header):
    """First range rule that the header breaks, or None. A rule whose beats
    have not arrived is taken as met."""
    if not 1 <= header.n3 <= MAX_N3:
        return "n3"
    ports = header.ports
    if not 1 <= len(ports) <= MAX_PORTS:
        return "port count"
    if len({bank_of(port) for port in ports}) != len(ports):
        return "bank"
    if header.basis_index is not None:
        for layer in range(header.layers):
            for basis in range(header.base_counts[layer]):
                if header.basis_index[layer][basis] >= header.n3:
                    return "basis index"
    if header.ref_codes is not None:
        for layer in range(header.layers):
            if 0 in header.ref_codes[layer]:
                return "reference code"
    return None


# =============================================================================
# Coefficients and weights
# =============================================================================

def set_coefficients(report, unit, layer_index):
    """Normalized coefficients (cI, cQ) per selected port and the floor flag."""
    layer = report.layers[layer_index]
    ports = sorted(report.ports)
    combined = []
    for lane, port in enumerate(ports):
        ref_code = layer.ref_codes[polarization_of(port)]
        terms = []
        for basis, basis_index in enumerate(layer.bases):
            byte = layer.coefs[lane][basis]
            amplitude = arith.amplitude(ref_code, byte & 7, byte >> 7 & 1)
            theta = (arith.dft_angle(unit, basis_index, report.n3) + 64 * (byte >> 3 & 15)) % 1024
            terms.append((amplitude, theta))
        combined.append(arith.combine(terms))
    return arith.normalize(combined)


def pack_weight(layer, unit, last, weight_i, weight_q):
    """Output beat (tuser, tlast, tdata) of one weight."""
    return (unit << 2 | layer, int(last), (weight_q & 0xFFFF) << 16 | (weight_i & 0xFFFF))


def unpack_weight(tdata):
    def signed(value):
        return value - 0x10000 if value & 0x8000 else value
    return signed(tdata & 0xFFFF), signed(tdata >> 16)


def report_weights(report, beam):
    """Output beats of a legal report and its number of floor sets.
    beam(port, antenna) gives the stored (I, Q) weight."""
    ports = sorted(report.ports)
    beams = [[beam(port, antenna) for port in ports] for antenna in range(ANTENNAS)]
    layers = len(report.layers)
    out = []
    floors = 0
    for unit in range(report.n3):
        for layer in range(layers):
            coefs, floor = set_coefficients(report, unit, layer)
            floors += floor
            final = unit == report.n3 - 1 and layer == layers - 1
            for antenna in range(ANTENNAS):
                weight_i, weight_q = arith.weight(beams[antenna], coefs)
                out.append(pack_weight(layer, unit, final and antenna == ANTENNAS - 1, weight_i, weight_q))
    return out, floors


# =============================================================================
# Table loads
# =============================================================================

def _signed8(value):
    return value - 256 if value & 0x80 else value


def encode_load(table, weights, fill=None):
    """Beats (tuser, tlast, tdata) of a load. weights[port][antenna] is (I, Q)."""
    header = (fill.getrandbits(62) << 2 if fill else 0) | _field(table, 2)
    beats = [(1, 0, header)]
    for index in range(PORTS * ROWS):
        port, row = divmod(index, ROWS)
        word = 0
        for offset in range(4):
            weight_i, weight_q = weights[port][4 * row + offset]
            if not (-128 <= weight_i <= 127 and -128 <= weight_q <= 127):
                raise ValueError(f"beam weight {weight_i}, {weight_q} out of range")
            word |= ((weight_q & 0xFF) << 8 | (weight_i & 0xFF)) << 16 * offset
        beats.append((0, int(index == PORTS * ROWS - 1), word))
    return beats


def random_weights(rng):
    return [[(rng.randint(-128, 127), rng.randint(-128, 127)) for _ in range(ANTENNAS)]
            for _ in range(PORTS)]


# =============================================================================
# Engine
# =============================================================================

# Parser states
RESYNC = "resync"    # after a core reset, discard quietly until tuser
IDLE   = "idle"      # outside a transfer, a beat without tuser is an error
OPEN   = "open"      # inside a transfer
SKIP   = "skip"      # after a length error, discard quietly until tlast or tuser


class Engine:

    def __init__(self):
        self.banks = [[0] * BANK_WORDS for _ in range(BANKS)]
        self.irq_enable = 0
        self.log = []
        self.core_reset()

    # Resets

    def core_reset(self):
        self.valid = [False] * TABLES
        self.events = 0
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.report_state = RESYNC
        self.report_words = []
        self.report_table_valid = False
        self.load_state = RESYNC
        self.load_table = None
        self.load_index = 0

    def control_reset(self):
        self.irq_enable = 0

    # Events and counters

    def _event(self, name):
        self.events |= 1 << EVENT_BITS[name]

    def _count(self, name, amount=1):
        self.counters[name] = min(COUNTER_MAX, self.counters[name] + amount)

    @property
    def irq(self):
        return int(self.events & self.irq_enable != 0)

    # Register file

    def read(self, name):
        if name == "ID":
            return ENGINE_ID
        if name == "STATUS":
            valid = sum(1 << table for table in range(TABLES) if self.valid[table])
            loading = 1 << self.load_table if self.load_state == OPEN else 0
            busy = int(self.report_state == OPEN)
            return valid | loading << 4 | busy << 8
        if name == "EVENTS":
            return self.events
        if name == "IRQ_ENABLE":
            return self.irq_enable
        if name in self.counters:
            return self.counters[name]
        if name == "COUNT_CLEAR":
            return 0
        raise KeyError(name)

    def write(self, name, value):
        if name == "EVENTS":
            self.events &= ~value & 0xFF
        elif name == "IRQ_ENABLE":
            self.irq_enable = value & 0xFF
        elif name == "COUNT_CLEAR":
            for bit, counter in enumerate(COUNTERS):
                if value >> bit & 1:
                    self.counters[counter] = 0
        elif name not in REGISTERS:
            raise KeyError(name)

    # Beam storage

    def beam(self, table, port, antenna):
        row, offset = divmod(antenna, 4)
        word = self.banks[bank_of(port)][bank_address(table, port, row)]
        field = word >> 16 * offset & 0xFFFF
        return _signed8(field & 0xFF), _signed8(field >> 8)

    def table_weights(self, table):
        return [[self.beam(table, port, antenna) for antenna in range(ANTENNAS)] for port in range(PORTS)]

    # Report stream

    def report_beat(self, tuser, tlast, tdata):
        """Takes one report beat. Returns the weights that it releases."""
        if tuser:
            if self.report_state == OPEN:
                self._drop_report(self._report_verdict() or "LENGTH")
            self.report_state = OPEN
            self.report_words = []
        elif self.report_state == IDLE:
            self._event("FRAMING")
            self.log.append(("framing", None))
            return []
        elif self.report_state in (RESYNC, SKIP):
            if tlast and self.report_state == SKIP:
                self.report_state = IDLE
            return []

        self.report_words.append(tdata)
        received = len(self.report_words)
        header = decode_header(self.report_words)
        expected = beat_count(header.layers)

        # The table is sampled when the header is accepted
        if received == 1:
            if self.load_state == OPEN and self.load_table == header.table:
                raise ModelError(f"report header meets a running load on table {header.table}")
            self.report_table_valid = self.valid[header.table]

        if tlast and received < expected:
            self._drop_report(self._report_verdict() or "LENGTH")
            self.report_state = IDLE
            return []
        if received < expected:
            return []
        if not tlast:
            self._drop_report(self._report_verdict() or "LENGTH")
            self.report_state = SKIP
            return []

        self.report_state = IDLE
        verdict = self._report_verdict()
        if verdict:
            self._drop_report(verdict)
            return []
        return self._run_report(decode_report(self.report_words))

    def _report_verdict(self):
        """Event of the first header rule that the open report breaks."""
        if range_error(decode_header(self.report_words)):
            return "RANGE"
        if not self.report_table_valid:
            return "TABLE"
        return None

    def _drop_report(self, event):
        self._event(event)
        self._count("DROP_COUNT")
        self.log.append(("drop", event))

    def _run_report(self, report):
        table = report.table
        out, floors = report_weights(report, lambda port, antenna: self.beam(table, port, antenna))
        if floors:
            self._event("FLOOR")
            self._count("FLOOR_COUNT", floors)
        self._event("DONE")
        self._count("REPORT_COUNT")
        self.log.append(("report", floors))
        return out

    # Table-load stream

    def load_beat(self, tuser, tlast, tdata):
        if tuser:
            if self.report_state == OPEN and self.report_words[0] & 3 == tdata & 3:
                raise ModelError(f"load header meets a report that holds table {tdata & 3}")
            if self.load_state == OPEN:
                self._fail_load()
            self.load_table = tdata & 3
            self.valid[self.load_table] = False
            self.load_index = 0
            self.load_state = OPEN
            if tlast:
                self._fail_load()
                self.load_state = IDLE
            return
        if self.load_state == IDLE:
            self._event("LOAD_ERROR")
            self.log.append(("stray load beat", None))
            return
        if self.load_state in (RESYNC, SKIP):
            if tlast and self.load_state == SKIP:
                self.load_state = IDLE
            return

        port, row = divmod(self.load_index, ROWS)
        self.banks[bank_of(port)][bank_address(self.load_table, port, row)] = tdata
        self.load_index += 1
        final = self.load_index == LOAD_BEATS - 1
        if tlast and final:
            self.valid[self.load_table] = True
            self._event("LOAD_DONE")
            self._count("LOAD_COUNT")
            self.log.append(("load", self.load_table))
            self.load_state = IDLE
        elif tlast:
            self._fail_load()
            self.load_state = IDLE
        elif final:
            self._fail_load()
            self.load_state = SKIP

    def _fail_load(self):
        self.valid[self.load_table] = False
        self._event("LOAD_ERROR")
        self._count("LOAD_ERROR_COUNT")
        self.log.append(("load error", self.load_table))


# =============================================================================
# Stream comparison
# =============================================================================

def compare_weights(expected, actual, limit=10):
    """Mismatch messages between two lists of output beats (tuser, tlast, tdata)."""
    messages = []
    for index, (want, got) in enumerate(zip(expected, actual)):
        if want != got:
            messages.append(f"weight {index}: expected tuser {want[0]:02x} tlast {want[1]} "
                            f"tdata {want[2]:08x}, got tuser {got[0]:02x} tlast {got[1]} tdata {got[2]:08x}")
            if len(messages) >= limit:
                break
    if len(expected) != len(actual):
        messages.append(f"expected {len(expected)} weights, got {len(actual)}")
    return messages
