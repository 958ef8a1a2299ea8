# =============================================================================
# vectors.py  Writer and replay of the test vector files
# =============================================================================

import collections
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import precoder_model as pm

# =============================================================================
# Writer
# =============================================================================


class VectorWriter:
    """Drives the model and records its inputs and expected outputs."""

    def __init__(self, header):
        self.engine = pm.Engine()
        self.lines = [f"# {header}"]
        self.loaded = set()
        self.reported = set()
        self.weight_lines = 0
        self.pending = True

    def comment(self, text):
        self.lines.append(f"# {text}")

    def case(self, name):
        if " " in name:
            raise ValueError(f"case name '{name}' contains a space")
        self.lines.append(f"C {name}")

    # Streams

    def load(self, beats):
        for tuser, tlast, tdata in beats:
            if tuser:
                self._touch(self.loaded, self.reported, tdata & 3)
            self.engine.load_beat(tuser, tlast, tdata)
            self.lines.append(f"L {tuser} {tlast} {tdata:016x}")
            self.pending = True

    def report(self, beats):
        released = []
        for tuser, tlast, tdata in beats:
            if tuser:
                self._touch(self.reported, self.loaded, tdata & 3)
            released += self.engine.report_beat(tuser, tlast, tdata)
            self.lines.append(f"R {tuser} {tlast} {tdata:016x}")
            self.pending = True
        for tuser, tlast, tdata in released:
            self.lines.append(f"W {tuser:02x} {tlast} {tdata:08x}")
        self.weight_lines += len(released)
        return released

    def _touch(self, mine, other, table):
        # Loads and reports run concurrently between barriers, so one table
        # can't see both without a barrier between them.
        if table in other:
            raise pm.ModelError(f"load and report on table {table} without a barrier")
        mine.add(table)

    # Barriers and registers

    def barrier(self):
        if self.pending:
            self.lines.append("B")
            self.pending = False
        self.loaded.clear()
        self.reported.clear()

    def expect(self, *names):
        self.barrier()
        for name in names:
            self.lines.append(f"E {name} {self.engine.read(name):08x}")

    def write(self, name, value):
        self.barrier()
        self.engine.write(name, value)
        self.lines.append(f"X {name} {value:08x}")

    def text(self):
        return "\n".join(self.lines) + "\n"

    def summary(self):
        kinds = collections.Counter()
        floors = 0
        for kind, detail in self.engine.log:
            if kind == "drop":
                kinds[f"dropped {detail}"] += 1
            elif kind == "report":
                kinds["completed"] += 1
                floors += detail
            else:
                kinds[kind] += 1
        return kinds, floors


# =============================================================================
# Replay
# =============================================================================


FIELDS = {
    "L": r"[01] [01] [0-9a-f]{16}",
    "R": r"[01] [01] [0-9a-f]{16}",
    "W": r"[0-9a-f]{2} [01] [0-9a-f]{8}",
    "E": r"[A-Z_]+ [0-9a-f]{1,8}",
    "X": r"[A-Z_]+ [0-9a-f]{1,8}",
    "C": r"\S+",
    "B": r"",
}


def parse(text):
    """Records of a vector file as lists of fields, with line numbers."""
    records = []
    for number, line in enumerate(text.splitlines(), 1):
        if line.startswith("#"):
            continue
        kind, _, rest = line.partition(" ")
        if kind not in FIELDS or not re.fullmatch(FIELDS[kind], rest):
            raise ValueError(f"line {number}: cannot parse '{line}'")
        if kind in "EX" and rest.split()[0] not in pm.REGISTERS:
            raise ValueError(f"line {number}: unknown register in '{line}'")
        records.append((number, line.split()))
    return records


def replay(text):
    """Runs a vector file through a fresh model. Returns mismatch messages."""
    engine = pm.Engine()
    expected = []
    actual = []
    messages = []
    checked = 0
    case = None
    loaded = set()
    reported = set()

    def settle(number):
        nonlocal checked
        found = pm.compare_weights(expected[checked:], actual[checked:])
        messages.extend(f"line {number} ({case}): {message}" for message in found)
        checked = max(len(expected), len(actual))

    def touch(mine, other, table, number):
        if table in other:
            messages.append(f"line {number}: load and report on table {table} without a barrier")
        mine.add(table)

    for number, fields in parse(text):
        kind = fields[0]
        if kind == "C":
            case = fields[1]
        elif kind in "LR":
            tuser, tlast, tdata = int(fields[1]), int(fields[2]), int(fields[3], 16)
            if kind == "L":
                if tuser:
                    touch(loaded, reported, tdata & 3, number)
                engine.load_beat(tuser, tlast, tdata)
            else:
                if tuser:
                    touch(reported, loaded, tdata & 3, number)
                actual += engine.report_beat(tuser, tlast, tdata)
        elif kind == "W":
            expected.append((int(fields[1], 16), int(fields[2]), int(fields[3], 16)))
        elif kind == "B":
            settle(number)
            loaded.clear()
            reported.clear()
        elif kind == "E":
            settle(number)
            value = engine.read(fields[1])
            if value != int(fields[2], 16):
                messages.append(f"line {number} ({case}): {fields[1]} expected {fields[2]}, model gives {value:08x}")
        elif kind == "X":
            engine.write(fields[1], int(fields[2], 16))
    settle("end")
    return messages
