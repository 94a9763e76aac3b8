"""Write the stimulus and expected-output vectors of every bench run.

Each run is built on the reference model, which runs alongside the builder so
that later stimulus can be placed against the edges at which earlier accesses
were accepted and performed.  Every run has its own fixed seed.
"""

import argparse
import math
import os
import random

import fbd_model as fm
from fbd_model import (REG_ID, REG_THRESH, REG_AGGRESSOR, REG_SEED, REG_ACTIVE, REG_DRAIN,
                       REG_STATUS, REG_COUNTER, pack_record, set_index)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OUT = os.path.join(ROOT, "tests", "cases")
CLK_PS = fm.CLK_PS
GRADE = False
GRADE_CLK_PS = 1000
WAYS = fm.WAYS
GENERATOR = "model/gen_cases.py"

MAGIC = 0xFBD00002
HEADER_WORDS = 64
CLK_LINES = 32768
CFG_LINES = 8192
EXP_LINES = 65536
CXP_LINES = 16384
GAT_LINES = 65536

# cfg_clk rising edge in ps after a clk rising edge at 1,250 ps: mid-cycle, just after, just before, early, late
PHASES = (625, 10, 1240, 310, 940)


def phase(ps):
    """A cfg_clk phase given at a clk period of 1,250 ps, at the same fraction of CLK_PS."""
    return (ps * CLK_PS + fm.CLK_PS // 2) // fm.CLK_PS

VECTOR_MASK = (1 << 144) - 1
ALL_REGISTERS = ([REG_ID, REG_THRESH, REG_AGGRESSOR] + list(REG_SEED) + list(REG_ACTIVE)
                 + [REG_DRAIN, REG_STATUS] + list(REG_COUNTER))
UNUSED = [0x000C, 0x001C, 0x002C, 0x0038, 0x003C, 0x0054, 0x0058, 0x0080, 0x0100,
          0x1004, 0x8004, 0x4030, 0xFFFC, 0x0002, 0x0041, 0x0033]


def drain_word(tables, clear=0, start=1):
    return start | (clear << 1) | (tables << 2)


# fail vectors
def bits(*positions):
    value = 0
    for p in positions:
        value |= 1 << p
    return value


def random_vector(rng, density=None):
    kind = rng.random() if density is None else density
    if kind < 0.55:
        return 1 << rng.randrange(144)
    if kind < 0.8:
        return bits(*[rng.randrange(144) for _ in range(rng.randint(2, 6))])
    if kind < 0.93:
        start = rng.randrange(140)
        length = rng.randint(2, 144 - start)
        return ((1 << length) - 1) << start
    return rng.getrandbits(144) | 1


# keys that share a set
def rows_in_set(memory, target, seed=0, count=4, skip=0):
    out = []
    for row in range(4096):
        if set_index((memory << 12) | row, seed) == target:
            if skip:
                skip -= 1
                continue
            out.append(row)
            if len(out) == count:
                return out
    raise ValueError("no rows")


def columns_in_set(target, seed=0, count=4, skip=0):
    out = []
    for memory in range(256):
        for column in range(256):
            if set_index((memory << 8) | column, seed) == target:
                if skip:
                    skip -= 1
                    continue
                out.append((memory, column))
                if len(out) == count:
                    return out
    raise ValueError("no columns")


def clusters_in_set(memory, target, seed=0, count=4, skip=0):
    out = []
    for block in range(4096):
        row_block, column_block = block >> 4, block & 0xF
        if set_index((memory << 12) | (row_block << 4) | column_block, seed) == target:
            if skip:
                skip -= 1
                continue
            out.append((row_block, column_block))
            if len(out) == count:
                return out
    raise ValueError("no clusters")


class Case:
    def __init__(self, name, seed, rst_edges=8, cfg_rst_edges=6, offset=None, cfg_ps=fm.CFG_PS):
        self.name = name
        self.rng = random.Random(seed)
        self.m = fm.FbdModel(CLK_PS, GRADE, WAYS)
        self.m.cfg_ps = cfg_ps
        self.per_cfg = cfg_ps // CLK_PS
        if offset is None:
            offset = phase(625)
        if cfg_ps % self.m.clk_ps:
            self.m.cfg_offsets = [(0, offset)]
        else:
            self.m.set_phase(0, offset)
        self.m.set_rst(1, 0)
        self.m.set_rst(1 + rst_edges, 1)
        self.m.set_cfg_rst(0, 0)
        self.m.set_cfg_rst(cfg_rst_edges, 1)
        # last edge of the table clear after rst_n rises at j (j + 129 in A0)
        self.clear_end = 127 + self.m.reset_stages
        self.cursor = 1 + rst_edges + self.clear_end + 1
        self.window = (0, 0)
        self.planned = []

    # placement
    def record(self, memory, row, column, element=0, polarity=0, vector=1, tlast=0, at=None):
        n = self.cursor if at is None else at
        record = self.m.add_beat(n, pack_record(vector & VECTOR_MASK, memory, row, column,
                                                element, polarity), tlast)
        if at is None:
            self.cursor += 1
        return record

    def zero(self, memory=0, row=0, column=0, element=0, polarity=0, tlast=1, at=None):
        return self.record(memory, row, column, element, polarity, 0, tlast, at)

    def noise(self, count, gap_chance=0.0, zero_chance=0.0):
        rng = self.rng
        for _ in range(count):
            if rng.random() < gap_chance:
                self.cursor += rng.randint(1, 3)
            if rng.random() < zero_chance:
                self.zero(rng.randrange(256), rng.randrange(4096), rng.randrange(256),
                          rng.randrange(8), rng.randrange(2))
            else:
                self.record(rng.randrange(256), rng.randrange(4096), rng.randrange(256),
                            rng.randrange(8), rng.randrange(2), random_vector(rng),
                            int(rng.random() < 0.1))

    def gap(self, edges):
        self.cursor += edges

    def cfg_after(self, n):
        """First cfg_clk edge later than clk edge n."""
        t = self.m.clk_time(n)
        m = max(0, (t - self.m.cfg_offsets[-1][1]) // self.m.cfg_ps - 1)
        while self.m.cfg_time(m) <= t:
            m += 1
        return m

    def perform_edge(self, c):
        t = self.m.cfg_time(c)
        return t // self.m.clk_ps + 3

    def access(self, we, addr, data=0, hold=0, start=None, expect=None, keep=False):
        if start is None:
            start = self.cfg_after(self.cursor)
        access = self.m.add_access(start, we, addr, data, hold, keep)
        if expect is not None:
            self.planned.append((access, expect))
        return access

    def write(self, addr, data, **kw):
        return self.access(1, addr, data, **kw)

    def read(self, addr, **kw):
        return self.access(0, addr, 0, **kw)

    def exact(self, we, addr, data=0, hold=0, ahead=24, check=True, keep=False):
        """Place an access that the port accepts at a known cfg_clk edge.

        Returns the access and the clk edge at which it is performed.
        """
        self.m.run_program()
        start = self.cfg_after(max(self.cursor, self.m.clk_next) + ahead)
        if self.m.program:
            start = max(start, self.m.program[-1].done + 3)
        access = self.access(we, addr, data, hold, start, expect=start if check else None, keep=keep)
        return access, self.perform_edge(start)

    def sync(self, margin=4):
        """Finish every access and place the cursor after the last one."""
        self.m.run_program()
        if self.m.program:
            done = self.m.program[-1].done
            n = (self.m.cfg_time(done) // self.m.clk_ps) + margin
            self.cursor = max(self.cursor, n, self.m.clk_next)
        else:
            self.cursor = max(self.cursor, self.m.clk_next)

    def idle_until_drained(self):
        self.sync()
        self.m.run_clk(self.cursor)
        while self.m.drain_busy:
            self.m.run_clk(self.m.clk_next + 16)
        self.cursor = max(self.cursor, self.m.clk_next + 8)

    def settle(self):
        self.idle_until_drained()
        self.cursor += 8

    def read_all(self, registers=None, hold=0):
        for addr in (registers or ALL_REGISTERS):
            self.read(addr, hold=hold)
        self.sync()

    def drain(self, tables, clear=0, wait=True):
        access = self.write(REG_DRAIN, drain_word(tables, clear))
        if wait:
            self.idle_until_drained()
        return access

    # resets
    def rst_pulse(self, first_low, edges):
        """rst_n sampled low at first_low and the next edges-1 clk edges."""
        self.m.set_rst(first_low, 0)
        self.m.set_rst(first_low + edges, 1)
        return first_low + edges

    def cfg_rst_pulse(self, first_low, edges):
        self.m.set_cfg_rst(first_low, 0)
        self.m.set_cfg_rst(first_low + edges, 1)
        return first_low + edges

    def restart(self, offset):
        """Both resets at their minimum length, with cfg_clk moved to a new phase inside them."""
        self.settle()
        k = self.cursor
        c = self.cfg_after(k)
        self.cfg_rst_pulse(c, 4)
        self.m.set_phase(c + 2, offset)
        end = self.rst_pulse(k, 4)
        self.cursor = max(end + self.clear_end + 1, int(self.m.cfg_time(c + 6) // self.m.clk_ps) + 2)

    # output
    def finish(self, tail=40):
        self.sync()
        self.m.run_clk(self.cursor)
        while self.m.drain_busy:
            self.m.run_clk(self.m.clk_next + 64)
        end = max(self.cursor, self.m.clk_next) + tail
        self.m.run_to_time(self.m.clk_time(end) + 1)
        if self.m.m_index != len(self.m.program):
            raise RuntimeError("%s: register program incomplete" % self.name)
        for access, start in self.planned:
            if not access.accepted or access.accepted[0] != start:
                raise RuntimeError("%s: access planned at cfg %d accepted at %s"
                                   % (self.name, start, access.accepted))
        for record in self.m.records:
            if record.event_edge is None and not record.lost:
                raise RuntimeError("%s: record at %d has no event" % (self.name, record.edge))
        first, last = self.window
        for n in range(first, last + 1 if last else first):
            beat = self.m.beats.get(n)
            if beat is None or beat.event_edge is None:
                raise RuntimeError("%s: no record with an event at %d in the window" % (self.name, n))
        return end


def hexline(value, digits):
    return "%0*x" % (digits, value)


def write_case(case, end, note):
    m = case.m
    name = case.name
    cfg_end = 0
    while m.cfg_time(cfg_end) < m.clk_time(end):
        cfg_end += 1

    # phase of every cfg_clk edge, which must keep off the clk edges
    phases = [m.cfg_time(mm) % m.clk_ps for mm in range(cfg_end + 1)]
    if 0 in phases:
        raise RuntimeError("%s: cfg_clk edge %d on a clk edge" % (name, phases.index(0)))
    head = "// generated by %s from model/fbd_model.py: run %s, %s\n" % (GENERATOR, name, note)

    # clk stimulus
    clk_lines = []
    level = 1
    edges = sorted(set(m.beats) | set(m.rst_changes))
    events = 0
    for n in edges:
        if n > end:
            raise RuntimeError("%s: stimulus after the end" % name)
        level = m.rst_changes.get(n, level)
        beat = m.beats.get(n)
        flags = level << 2
        data = 0
        if beat is not None:
            flags |= 1 | (beat.tlast << 1)
            if beat.event_edge is not None:
                flags |= 8
                events += 1
            data = beat.tdata
        clk_lines.append(hexline((n << 184) | (flags << 180) | data, 52))

    # cfg stimulus, which the master reads in file order
    starts = [a.start for a in m.program]
    if starts != sorted(starts):
        raise RuntimeError("%s: access starts out of program order" % name)
    cfg_lines = []
    items = [(mm, 1, level, None) for mm, level in m.cfg_rst_changes.items()]
    items += [(a.start, 2, 0, a) for a in m.program]
    for edge, kind, level, access in sorted(items, key=lambda item: (item[0], item[1])):
        if kind == 1:
            word = (1 << 88) | (edge << 64) | (level << 52)
        else:
            word = ((2 << 88) | (edge << 64) | (access.hold << 56) | (access.keep << 53)
                    | (access.we << 52) | (access.addr << 32) | access.wdata)
        cfg_lines.append(hexline(word, 23))

    # expected outputs, as changes
    exp_lines = []
    previous = None
    for n in range(m.clk_judge_from(), end + 1):
        sample = m.clk_samples[n]
        if sample != previous:
            valid, last, data = sample
            exp_lines.append(hexline((n << 68) | (last << 65) | (valid << 64) | data, 23))
            previous = sample
    cxp_lines = []
    previous = None
    for mm in range(m.cfg_judge_from(), cfg_end):
        sample = m.cfg_samples[mm]
        if sample != previous:
            ack, rdata = sample
            cxp_lines.append(hexline((mm << 36) | (ack << 32) | rdata, 15))
            previous = sample

    # gated clocks that pulse, as changes, from the first edge in reset
    # gates in the low bits, rounded up to whole hex digits with one bit spare
    field = 4 * ((len(m.gates) + 4) // 4)
    gat_lines = []
    previous = None
    for n in range(m.gate_judge_from(), end + 1):
        mask = m.gate_loads[n]
        if mask != previous:
            gat_lines.append(hexline((n << field) | mask, field // 4 + 6))
            previous = mask

    for lines, limit, what in ((clk_lines, CLK_LINES, "clk"), (cfg_lines, CFG_LINES, "cfg"),
                               (exp_lines, EXP_LINES, "exp"), (cxp_lines, CXP_LINES, "cxp"),
                               (gat_lines, GAT_LINES, "gat")):
        if len(lines) > limit:
            raise RuntimeError("%s: %d %s lines over %d" % (name, len(lines), what, limit))

    header = [MAGIC, end, cfg_end, m.clk_judge_from(), m.cfg_judge_from(),
              len(clk_lines), len(cfg_lines), len(exp_lines), len(cxp_lines),
              case.window[0], case.window[1], len(m.program),
              m.clk_ps, m.cfg_ps, len(m.cfg_offsets), events]
    for first, offset in m.cfg_offsets:
        header += [first, offset]
    if len(header) > HEADER_WORDS:
        raise RuntimeError("%s: %d cfg_clk offsets do not fit the header" % (name, len(m.cfg_offsets)))
    files = {"hdr": [hexline(v, 8) for v in header], "clk": clk_lines, "cfg": cfg_lines,
             "exp": exp_lines, "cxp": cxp_lines, "gat": gat_lines}
    for kind, lines in files.items():
        with open(os.path.join(OUT, "%s.%s.hex" % (name, kind)), "w") as f:
            f.write(head)
            f.write("\n".join(lines))
            f.write("\n")
    return {"clk_edges": end, "phases": [offset % m.clk_ps for first, offset in m.cfg_offsets],
            "cfg_ps": m.cfg_ps, "phase_min": min(phases), "phase_max": max(phases),
            "walks": cfg_end * abs(m.cfg_ps - fm.CFG_PS) / m.clk_ps,
            "records": len(m.records), "events": events,
            "drain_events": len(m.drain_events), "accesses": len(m.program),
            "lines": sum(len(v) for v in files.values())}


# runs
def case_workload():
    case = Case("workload", 101)
    rng = case.rng
    case.write(REG_THRESH, 0x28102008)
    case.write(REG_AGGRESSOR, 0x06)
    case.sync()
    case.gap(4)

    faults = []
    for _ in range(24):
        kind = rng.choice(["cell", "cell", "row", "column", "cluster", "decoder"])
        faults.append((kind, rng.randrange(256), rng.randrange(4096), rng.randrange(256),
                       rng.randrange(144), rng.randrange(2)))
    first = case.cursor
    count = 0
    total = 4000
    accesses_placed = False
    while count < total:
        kind, memory, row, column, position, polarity = rng.choice(faults)
        element = rng.randrange(8)
        repeat = rng.choice([1, 1, 2, 3, 5, 8, 12])
        for i in range(repeat):
            if count >= total:
                break
            r, c, v = row, column, 1 << position
            if kind == "row":
                c = rng.randrange(256)
            elif kind == "column":
                r = rng.randrange(4096)
            elif kind == "cluster":
                r = (row & 0xFF0) | rng.randrange(16)
                c = (column & 0xF0) | rng.randrange(16)
                v = bits(position, (position + 9) % 144)
            elif kind == "decoder":
                v = random_vector(rng, 0.95)
            if rng.random() < 0.15:
                r, c, v = rng.randrange(4096), rng.randrange(256), random_vector(rng)
                memory_used = rng.randrange(256)
            else:
                memory_used = memory
            if rng.random() < 0.03:
                case.zero(memory_used, r, c, element, polarity)
            else:
                case.record(memory_used, r, c, element, polarity, v, int(rng.random() < 0.05))
            count += 1
        if count >= 1000 and not accesses_placed:
            case.read(REG_COUNTER[0])
            case.write(REG_THRESH, 0x28082010)
            case.read(REG_COUNTER[2])
            case.write(REG_AGGRESSOR, 0x0E)
            accesses_placed = True

    # back-to-back hits on one entry, still inside the window
    for i in range(300):
        case.record(77, 0x345, 0x9A, i % 8, 0, 1 << (i % 144))
    case.window = (first, case.cursor - 1)
    case.gap(12)
    case.read_all(list(REG_COUNTER) + [REG_STATUS])
    case.drain(7, 0)
    case.read(REG_COUNTER[1])
    case.drain(7, 1)
    case.read_all(list(REG_COUNTER))
    case.record(77, 0x345, 0x9A, 1, 1, 3)
    return case, "one record every cycle with back-to-back hits on one entry, then drains"


def case_forward():
    case = Case("forward", 202, offset=phase(10))
    rng = case.rng
    case.write(REG_THRESH, 0x00000000)
    case.sync()

    # same set at distances 1 to 6, same key and other keys, in each table
    for distance in range(1, 7):
        for table in range(3):
            target = rng.randrange(128)
            memory = rng.randrange(256)
            if table == 0:
                rows = rows_in_set(memory, target, count=3)
                keys = [(memory, r, rng.randrange(256)) for r in rows]
            elif table == 1:
                pairs = columns_in_set(target, count=3, skip=rng.randrange(40))
                keys = [(mm, rng.randrange(4096), cc) for mm, cc in pairs]
            else:
                blocks = clusters_in_set(memory, target, count=3, skip=rng.randrange(20))
                keys = [(memory, (rb << 4) | rng.randrange(16), (cb << 4) | rng.randrange(16))
                        for rb, cb in blocks]
            for same in (True, False):
                a = keys[0]
                b = keys[0] if same else keys[1 + distance % 2]
                case.record(*a, element=rng.randrange(8), polarity=0, vector=1 << rng.randrange(144))
                for _ in range(distance - 1):
                    if rng.random() < 0.5:
                        case.gap(1)
                    else:
                        case.noise(1)
                case.record(*b, element=rng.randrange(8), polarity=1, vector=1 << rng.randrange(144))
                case.gap(rng.randint(0, 2))

    # write, one-slot gap, same-set record four slots later
    for table in range(3):
        for pattern in ([0, None, 1, 2, 0], [0, None, None, None, 0], [0, None, 1, None, 0],
                        [0, None, None, None, 1], [0, 1, None, None, 0, 1]):
            target = rng.randrange(128)
            memory = rng.randrange(256)
            rows = rows_in_set(memory, target, count=3)
            for item in pattern:
                if item is None:
                    case.gap(1)
                else:
                    case.record(memory, rows[item], rng.randrange(256), rng.randrange(8),
                                rng.randrange(2), 1 << rng.randrange(144))
            case.gap(6)

    # the keys of a full set in random order, back to back and with gaps, then one key more
    ways = case.m.ways
    for table in range(3):
        for trial in range(3):
            target = rng.randrange(128)
            memory = rng.randrange(256)
            if table == 0:
                keys = [(memory, r, rng.randrange(256)) for r in rows_in_set(memory, target, count=ways + 1)]
            elif table == 1:
                keys = [(mm, rng.randrange(4096), cc)
                        for mm, cc in columns_in_set(target, count=ways + 1, skip=rng.randrange(30))]
            else:
                keys = [(memory, (rb << 4) | 3, (cb << 4) | 5)
                        for rb, cb in clusters_in_set(memory, target, count=ways + 1, skip=rng.randrange(20))]
            for i in range(60):
                key = keys[rng.randrange(ways + 1 if trial == 2 else ways)]
                if rng.random() < 0.2:
                    case.gap(rng.randint(1, 4))
                if rng.random() < 0.07:
                    case.zero(*key)
                else:
                    case.record(*key, element=rng.randrange(8), polarity=rng.randrange(2),
                                vector=random_vector(rng))
            case.gap(8)
    case.gap(10)
    case.read_all(list(REG_COUNTER))
    case.drain(7, 0)
    case.drain(7, 1)
    if GRADE:
        zero_between_keys(case)
    case.drain(7, 0)
    return case, "same-set records 1 to 6 apart and write, gap, same-set record patterns"


def twin_keys(memory, row, column, seeds=(0, 0, 0)):
    """A second record whose row, column and cluster keys differ from the first and share its three sets."""
    first = fm.table_keys(memory, row, column)
    target = [set_index(first[t], seeds[t]) for t in range(3)]
    for other in range(256):
        for other_row in range(4096):
            keys = fm.table_keys(other, other_row, 0)
            if set_index(keys[0], seeds[0]) != target[0]:
                continue
            for other_column in range(256):
                keys = fm.table_keys(other, other_row, other_column)
                if all(keys[t] != first[t] and set_index(keys[t], seeds[t]) == target[t] for t in range(3)):
                    return other, other_row, other_column
    raise ValueError("no twin keys")


def zero_between_keys(case):
    """A record of K2, a zero-vector beat of K1 in the same sets, then a record of K1.

    A row threshold of 2 gives K1's record class 4 if it merges into K2's entry.
    """
    case.write(REG_THRESH, 0x00000002)
    case.sync()
    for memory, row, column in ((0x31, 0x2C4, 0x5B), (0x32, 0x813, 0xE6)):
        second = twin_keys(memory, row, column)
        case.record(*second, element=3, polarity=1, vector=bits(7, 8))
        case.zero(memory, row, column, element=3, polarity=1)
        case.record(memory, row, column, element=3, polarity=1, vector=bits(70))
        case.gap(6)
        case.record(*second, element=3, polarity=1, vector=bits(9))
        case.zero(memory, row, column, element=4, polarity=1, tlast=0)
        case.gap(1)
        case.record(memory, row, column, element=3, polarity=1, vector=bits(71))
        case.gap(10)
    case.read_all([REG_COUNTER[0], REG_COUNTER[2]])


def fill_and_overflow(case, table, memory, target, rng):
    """A full set, then back-to-back records of a new key, and the tags that the set must still hold."""
    ways = case.m.ways
    if table == 0:
        keys = [(memory, r, 16 * i + rng.randrange(16))
                for i, r in enumerate(rows_in_set(memory, target, count=ways + 2))]
    elif table == 1:
        keys = [(mm, rng.randrange(4096), cc)
                for mm, cc in columns_in_set(target, count=ways + 2, skip=rng.randrange(50))]
    else:
        keys = [(memory, (rb << 4) | rng.randrange(16), (cb << 4) | rng.randrange(16))
                for rb, cb in clusters_in_set(memory, target, count=ways + 2)]
    new, other = keys[ways], keys[ways + 1]
    for key in keys[:ways]:
        case.record(*key, element=1, polarity=0, vector=1 << rng.randrange(144))
    overflows = [case.record(*new, element=2, polarity=1, vector=bits(i, 100)) for i in range(4)]
    case.zero(*new)
    case.record(*keys[0], element=3, polarity=0, vector=1)
    overflows.append(case.record(*other, element=3, polarity=0, vector=1))
    case.record(*keys[1], element=4, polarity=0, vector=2)
    case.gap(3)
    overflows.append(case.record(*new, element=5, polarity=0, vector=4))
    case.gap(1)
    overflows.append(case.record(*new, element=5, polarity=0, vector=4))
    case.record(*keys[2], element=5, polarity=0, vector=4)
    tags = [fm.table_keys(*key)[table] for key in keys[:ways]]
    return overflows, tags


def case_overflow():
    case = Case("overflow", 303, offset=phase(1240))
    rng = case.rng
    case.write(REG_THRESH, 0x3F000000)
    case.sync()

    # full set, then one new key back to back
    filled = []
    for table in range(3):
        filled.append(fill_and_overflow(case, table, 40 + table, 11 + 30 * table, rng))
        case.gap(10)
        case.read_all(list(REG_COUNTER[2:]))
    case.drain(7, 0)
    for table, (overflows, tags) in enumerate(filled):
        target = 11 + 30 * table
        if not all(record.overflow[table] and not record.stored[table] for record in overflows):
            raise RuntimeError("overflow: a new key was stored in the full set of table %d" % table)
        drained = [(slot.way, slot.entry.tag) for edge, slot in case.m.drain_events
                   if slot.table == table and slot.set == target]
        if drained != list(enumerate(tags)):
            raise RuntimeError("overflow: table %d set %d drained as %s" % (table, target, drained))
        if {slot.way for edge, slot in case.m.drain_events if slot.table == table} != set(range(case.m.ways)):
            raise RuntimeError("overflow: drain of table %d misses a way" % table)

    # zero-vector closing beats
    for i in range(40):
        case.zero(rng.randrange(256), rng.randrange(4096), rng.randrange(256), rng.randrange(8), rng.randrange(2),
                  tlast=i % 3 != 0)
        if i % 5 == 0:
            case.record(9, 9, 9, 1, 0, 1 << i)
    case.gap(10)
    case.read_all(list(REG_COUNTER))

    # saturated entry count, maximum bits and runs
    for i in range(300):
        vector = VECTOR_MASK if i in (5, 299) else (1 << (i % 144)) | (1 << ((i * 7) % 144))
        case.record(200, 0xABC, 0xDE, i % 8, i & 1, vector, tlast=int(i % 50 == 49))
    case.gap(10)

    # saturation through the C and W paths: two and three keys in turn
    case.drain(7, 1)
    for keys, rounds in ((2, 262), (3, 258)):
        for i in range(rounds):
            for k in range(keys):
                vector = VECTOR_MASK if i == 100 + k else 1 << ((i + 11 * k) % 144)
                case.record(210 + 4 * keys + k, 0x100 * k + 0x21, 0x10 * k + 3, (i + k) % 8, 0,
                            vector, tlast=int(i % 64 == 63))
        case.gap(8)

    # saturation in each way through the SRAM path: the keys of a full set in turn
    ways = case.m.ways
    groups = [[(230, r, 0x10 * i + 1) for i, r in enumerate(rows_in_set(230, 50, count=ways))],
              [(mm, 0x400 * i + 7, cc) for i, (mm, cc) in enumerate(columns_in_set(60, count=ways, skip=9))],
              [(231, (rb << 4) | 2, (cb << 4) | 2) for rb, cb in clusters_in_set(231, 70, count=ways)]]
    for group in groups:
        for i in range(257):
            for k, key in enumerate(group):
                case.record(*key, element=(i + k) % 8, polarity=1, vector=1 << ((5 * i + k) % 144))
        case.gap(8)
    case.read_all(list(REG_COUNTER[2:]))
    case.drain(7, 0)
    case.record(200, 0xABC, 0xDF, 0, 0, int("10" * 72, 2))
    case.record(200, 0xABD, 0xDF, 0, 0, int("1100" * 36, 2))
    case.record(200, 0xABD, 0xDF, 0, 0, 1 << 143)
    case.gap(10)

    # every table full in many sets
    for i in range(1500):
        case.record(rng.randrange(4), rng.randrange(1024), rng.randrange(256), rng.randrange(8),
                    rng.randrange(2), random_vector(rng))
    case.gap(10)
    case.read_all(list(REG_COUNTER))
    case.drain(7, 1)
    case.read_all(list(REG_COUNTER))
    return case, "full sets, overflow, zero-vector beats and saturated entries"


def case_classify():
    case = Case("classify", 404, offset=phase(310))
    rng = case.rng
    case.write(REG_THRESH, 0x18080606)
    case.write(REG_AGGRESSOR, 0x0C)
    case.sync()

    # row fault, column fault, true cluster
    for c in range(20):
        case.record(10, 0x123, 16 * (c % 16) + c // 16, 0, 0, 1 << (c % 9))
    case.gap(3)
    for r in range(20):
        case.record(11, 16 * r + 5, 0x44, 1, 1, 1 << (r % 9))
    case.gap(3)
    for i in range(20):
        case.record(12, 0x560 + (i * 5) % 16, 0x30 + (i * 3) % 16, 2, 0, 1 << (i % 9))
    case.gap(6)

    # cell classes under the aggressor mask
    for element in range(8):
        case.record(20, 0x777, 0x10, element, 0, 1)
        case.record(21, 0x777, 0x10, element >> 1, 1, 1)
    case.record(22, 0x010, 0x10, 2, 0, 1)
    case.record(22, 0x010, 0x10, 3, 0, 1)
    case.record(23, 0x020, 0x20, 5, 1, 1)
    case.record(24, 0x030, 0x30, 5, 1, 1)
    case.record(24, 0x030, 0x30, 5, 0, 1)
    case.record(25, 0x040, 0x40, 2, 0, bits(*range(30)))
    case.record(26, 0x050, 0x50, 6, 0, bits(*range(23)))
    case.record(26, 0x051, 0x50, 6, 0, bits(*range(24)))
    case.gap(8)

    # threshold and aggressor writes against records in flight
    for i, (addr, value) in enumerate((
            (REG_THRESH, 0x00000001), (REG_THRESH, 0x00000100), (REG_THRESH, 0x00010000),
            (REG_THRESH, 0x01000000), (REG_THRESH, 0x00000000), (REG_AGGRESSOR, 0xFF),
            (REG_AGGRESSOR, 0x02), (REG_AGGRESSOR, 0x01), (REG_THRESH, 0x3F000000),
            (REG_AGGRESSOR, 0x00), (REG_THRESH, 0x01010101))):
        access, edge = case.exact(1, addr, value)
        for d in range(-9, 3):
            memory = 16 * i + d + 9
            case.record(memory, 0x100, 0x10, 1, 0, 1, at=edge + d)
            if d < 0:
                case.record(memory, 0x100, 0x10, 1, 0, 1, at=edge + d + 12)
        case.cursor = edge + 20
        case.gap(4)
    case.sync()
    case.read(REG_THRESH)
    case.read(REG_AGGRESSOR)
    case.write(REG_THRESH, 0x00040404)
    case.write(REG_AGGRESSOR, 0x00)
    case.sync()
    case.drain(7, 1)

    # drain slots with clear between records of one key, in each way of each table
    case.write(REG_THRESH, 0x00040404)
    case.sync()
    patterns = {"slot behind": "KGK", "slot one apart": "KRGK", "slot two apart": "KGRK"}
    ways = case.m.ways
    for table in range(3):
        if table == 0:
            keys = [(3, r, 0x70 + i) for i, r in enumerate(rows_in_set(3, 0, count=ways))]
        elif table == 1:
            keys = [(mm, 0x321 + i, cc) for i, (mm, cc) in enumerate(columns_in_set(0, count=ways))]
        else:
            keys = [(5, (rb << 4) | 2, (cb << 4) | 9) for rb, cb in clusters_in_set(5, 0, count=ways)]
        for way in range(ways):
            for name, pattern in patterns.items():
                case.drain(1 << table, 1)
                for k, key in enumerate(keys):
                    for _ in range(3 if k == way else 1):
                        case.record(*key, element=1, polarity=0, vector=2)
                case.gap(10)
                access, edge = case.exact(1, REG_DRAIN, drain_word(1 << table, 1))
                n = edge - 3
                marks = []
                for step in "RRRR" + "GR" * way + "RRR" + pattern + "RRR":
                    if step == "R":
                        case.record(rng.randrange(100, 200), rng.randrange(4096), rng.randrange(256),
                                    0, 0, 1, at=n)
                    elif step == "K":
                        marks.append(case.record(*keys[way], element=2, polarity=0, vector=2, at=n))
                    n += 1
                case.cursor = n
                case.settle()
                slot = [d for e, d in case.m.drain_events if d.table == table and d.set == 0 and d.way == way][-1]
                if (slot.entry.count, slot.cls, marks[1].entries[table].count) != (4, 4 + table, 1):
                    raise RuntimeError("classify: %s not placed in table %d way %d" % (name, table, way))
        case.read(REG_COUNTER[1])
    return case, "row, column and cluster faults, every class, threshold writes in flight"


def case_seeds():
    case = Case("seeds", 505, offset=phase(940))
    rng = case.rng
    case.sync()
    keys = [(rng.randrange(256), rng.randrange(4096), rng.randrange(256)) for _ in range(12)]

    def traffic(count, gaps=0.0):
        for _ in range(count):
            if rng.random() < gaps:
                case.gap(1)
            case.record(*rng.choice(keys), element=rng.randrange(8), polarity=rng.randrange(2),
                        vector=1 << rng.randrange(144))

    # seed writes in mid traffic, then both copies read
    traffic(30)
    for i, addr in enumerate(REG_SEED):
        case.write(addr, 0xA5C3F1 ^ (0x111111 * (i + 1)) | (0x900000 * (i + 1)))
        traffic(40)
    case.read_all(list(REG_SEED) + list(REG_ACTIVE) + [REG_STATUS])
    traffic(50)

    # drain with clear while records arrive: the switch is blocked
    access, edge = case.exact(1, REG_DRAIN, drain_word(7, 1))
    for n in range(edge - 4, edge + 2000):
        if (n - edge) % 3 != 0:
            case.record(*rng.choice(keys), element=1, polarity=0, vector=1, at=n)
    case.cursor = edge + 2000
    case.read(REG_STATUS)
    case.settle()
    case.read_all(list(REG_SEED) + list(REG_ACTIVE) + [REG_STATUS, REG_DRAIN])

    # a seed write during the repeat drain on an idle stream, which switches them
    case.drain(7, 1, wait=False)
    case.write(REG_SEED[1], 0x3C00FF)
    case.read(REG_STATUS)
    case.settle()
    case.read_all(list(REG_SEED) + list(REG_ACTIVE) + [REG_STATUS])
    traffic(400, gaps=0.1)
    case.gap(10)
    case.drain(7, 0)

    # zero-vector records do not block, a record entering X at A does not block
    case.write(REG_SEED[0], 0x012345)
    case.sync()
    access, edge = case.exact(1, REG_DRAIN, drain_word(7, 1))
    for n in range(edge - 6, edge - 1):
        case.record(*keys[0], element=0, polarity=0, vector=1, at=n)
    for n in range(edge + 3, edge + 40, 2):
        case.zero(*keys[1], at=n)
    case.cursor = edge + 40
    case.settle()
    case.read_all([REG_SEED[0], REG_ACTIVE[0], REG_STATUS])

    # a record entering X at A + 1 blocks
    case.write(REG_SEED[2], 0x7FFFFF)
    case.sync()
    access, edge = case.exact(1, REG_DRAIN, drain_word(7, 1))
    case.record(*keys[2], element=0, polarity=0, vector=1, at=edge - 1)
    case.cursor = edge + 1
    case.settle()
    case.read_all([REG_SEED[2], REG_ACTIVE[2], REG_STATUS])

    # a record entering X just before the last slot blocks, one just after does not
    slots = 3 * fm.SETS * case.m.ways
    for offset, seed in ((slots - 2, 0x800001), (slots - 1, 0xF00002)):
        case.write(REG_SEED[0], seed)
        case.sync()
        access, edge = case.exact(1, REG_DRAIN, drain_word(7, 1))
        case.record(*keys[3], element=0, polarity=0, vector=1, at=edge + offset)
        case.cursor = edge + offset + 1
        case.settle()
        case.read_all([REG_ACTIVE[0], REG_STATUS])

    # partial clears never switch
    case.write(REG_SEED[1], 0x055555)
    case.drain(3, 1)
    case.read_all([REG_ACTIVE[1], REG_STATUS])
    case.drain(7, 0)
    case.read_all([REG_ACTIVE[1], REG_STATUS])
    traffic(300)
    case.gap(10)
    case.drain(7, 0)
    case.drain(7, 1)
    case.read_all([REG_ACTIVE[1], REG_STATUS])
    traffic(200)
    case.gap(10)
    case.drain(7, 0)

    # a clear of all tables against records with no seed pending
    case.read(REG_STATUS)
    access, edge = case.exact(1, REG_DRAIN, drain_word(7, 1))
    for n in range(edge, edge + 600, 7):
        case.record(*rng.choice(keys), element=2, polarity=1, vector=8, at=n)
    case.cursor = edge + 600
    case.settle()
    case.read_all([REG_STATUS, REG_ACTIVE[0]])
    case.drain(7, 1)
    case.read(REG_STATUS)

    # seed writes one edge before, at and one edge after the switch edge, which zero-vector beats move
    slots = 3 * fm.SETS * case.m.ways
    for shift, index, seed in ((0, 0, 0x2468AC), (-1, 1, 0x13579B), (1, 2, 0x0F1E2D)):
        case.write(REG_SEED[index], seed ^ 0xFFFFFF)
        case.sync()
        access, edge = case.exact(1, REG_DRAIN, drain_word(7, 1))
        ahead = (slots + 8) * case.m.clk_ps // case.m.cfg_ps
        delay = case.perform_edge(access.start + ahead) - shift - edge - slots
        for n in range(edge + 20, edge + 20 + delay):
            case.zero(*keys[4], at=n)
        seed_write = case.write(REG_SEED[index], seed, start=access.start + ahead, expect=access.start + ahead)
        case.cursor = edge + slots + 40
        case.settle()
        switch = [e for e in case.m.log if e[0] == "drain_end" and e[1] > edge][0][1]
        if seed_write.performed != [switch + shift]:
            raise RuntimeError("seeds: seed write at %s, switch at %d" % (seed_write.performed, switch))
        case.read_all(list(REG_SEED) + list(REG_ACTIVE) + [REG_STATUS])
    case.drain(7, 1)
    case.read_all(list(REG_SEED) + list(REG_ACTIVE) + [REG_STATUS])
    if GRADE:
        switch_window(case)
    return case, "seed writes in traffic, blocked and successful seed switches, seed writes at the switch edge"


def switch_window(case):
    """One record accepted at each edge from five before to one after the last slot's load into K.

    Each record is followed by one of its key, so under a row threshold of 2 the second record is of
    class 4 only when both found the same entry.  The next clear of every table drains both records'
    entries.  A record accepted two edges before would hold I1 at that edge and delay the last slot.
    """
    slots = 3 * fm.SETS * case.m.ways
    case.write(REG_THRESH, 0x00000002)
    case.sync()
    for index, offset in enumerate((-5, -4, -3, -1, 0, 1)):
        old = case.m.seed_active[0]
        seed = 0x9A0000 + 0x10F3 * (index + 1)
        memory = 0x60 + index
        row = 0
        while set_index((memory << 12) | row, old) == set_index((memory << 12) | row, seed):
            row += 1
        case.write(REG_SEED[0], seed)
        case.sync()
        access, edge = case.exact(1, REG_DRAIN, drain_word(7, 1))

        # a record that holds I1 at a slot edge moves the last slot one edge on
        last = edge + slots + (1 if offset <= -3 else 0)
        case.record(memory, row, 0x5C, element=1, polarity=0, vector=bits(offset + 20), at=last + offset)
        pair = case.record(memory, row, 0x5C, element=1, polarity=0, vector=bits(offset + 40),
                           at=last + offset + 12)
        case.cursor = last + offset + 13
        case.settle()
        case.m.run_clk(pair.edge + case.m.latency)
        switch = [e for e in case.m.log if e[0] == "drain_end" and e[1] > edge][0][1]
        if switch != last or pair.entries[0].count != 2:
            raise RuntimeError("seeds: last slot at %d, not %d, or record pair apart" % (switch, last))
        case.read_all([REG_SEED[0], REG_ACTIVE[0], REG_STATUS])
    case.drain(7, 1)
    case.read_all([REG_ACTIVE[0], REG_STATUS, REG_COUNTER[1]])


def populate(case, count, rng, memories=4):
    for _ in range(count):
        case.record(rng.randrange(memories), rng.randrange(256), rng.randrange(64), rng.randrange(8),
                    rng.randrange(2), random_vector(rng))


def case_drain():
    case = Case("drain", 606, offset=phase(10))
    rng = case.rng
    case.write(REG_THRESH, 0x10040302)
    case.write(REG_AGGRESSOR, 0x81)
    case.sync()
    populate(case, 700, rng)
    case.gap(10)

    # every table, alone, in pairs and together
    for tables in (7, 1, 2, 4, 3, 6, 5):
        access = case.drain(tables, 0, wait=False)
        case.read(REG_DRAIN)
        case.read(REG_STATUS)
        case.settle()
        case.read_all([REG_DRAIN, REG_STATUS, REG_COUNTER[1]])

    # writes that start nothing, and a write while a drain runs
    case.write(REG_DRAIN, 0x1C)
    case.write(REG_DRAIN, 0x01)
    case.write(REG_DRAIN, 0x03)
    case.read_all([REG_DRAIN, REG_STATUS])
    case.drain(4, 1, wait=False)
    case.write(REG_DRAIN, drain_word(3, 0))
    case.read(REG_DRAIN)
    case.settle()
    case.read_all([REG_DRAIN, REG_COUNTER[1]])

    # a drain against a full stream makes no progress
    access, edge = case.exact(1, REG_DRAIN, drain_word(1, 0))
    for n in range(edge - 2, edge + 240):
        case.record(rng.randrange(4), rng.randrange(256), rng.randrange(64), 1, 0, 1, at=n)
    case.read(REG_STATUS, start=case.cfg_after(edge + 40))
    case.read(REG_COUNTER[1], start=case.cfg_after(edge + 120))
    case.cursor = edge + 240
    case.settle()
    case.read(REG_COUNTER[1])

    # drain slots against records on the same set, with and without clear
    for clear in (1, 0, 1):
        case.sync()
        case.gap(10)
        access, edge = case.exact(1, REG_DRAIN, drain_word(1, clear))
        n = edge - 1
        slot = 0
        while slot < fm.SETS * case.m.ways:
            target = slot // case.m.ways
            memory = rng.randrange(4)
            row = rows_in_set(memory, target, count=2, skip=rng.randrange(3))[rng.randrange(2)]
            case.record(memory, row, rng.randrange(64), rng.randrange(8), rng.randrange(2), 1, at=n)
            n += 1
            run = rng.choice([0, 0, 1, 2])
            for _ in range(run):
                case.record(memory, row, rng.randrange(64), 2, 0, 2, at=n)
                n += 1
            gaps = rng.choice([1, 1, 1, 2, 4])
            n += gaps
            slot += gaps
        case.cursor = n
        case.settle()
        case.read_all([REG_COUNTER[1], REG_STATUS])
    case.drain(7, 0)
    if GRADE:
        clear_after_one_set(case)
    else:
        case.drain(7, 1)
    case.drain(7, 0)
    return case, "drains of every table set, with and without clear, against traffic"


def clear_after_one_set(case):
    """Records of one row set up to the edge before the DRAIN write is performed, so the first slots follow them."""
    case.sync()
    case.gap(10)
    access, edge = case.exact(1, REG_DRAIN, drain_word(7, 1))
    rows = rows_in_set(7, 37, count=4)
    for n in range(edge - 12, edge):
        case.record(7, rows[n % 4], 0x20 + n % 3, n % 8, 0, bits(n % 144), at=n)
    case.cursor = edge
    case.settle()
    case.read_all([REG_COUNTER[1], REG_STATUS])


def case_regs():
    case = Case("regs", 707, offset=phase(1240))
    rng = case.rng
    case.read_all()
    for pattern in (0xFFFFFFFF, 0x00000000, 0xA5A5A5A5, 0x5A5A5A5A):
        for addr in ALL_REGISTERS:
            if addr == REG_DRAIN:
                continue
            case.write(addr, pattern, hold=rng.randrange(3))
        case.read_all(hold=rng.randrange(2))
    for addr in UNUSED:
        case.write(addr, 0xFFFFFFFF)
        case.read(addr)
    case.read_all()
    for addr in (REG_ID, REG_STATUS) + REG_ACTIVE:
        case.write(addr, 0x12345678)
    case.read_all()
    case.write(REG_THRESH, 0x00000000)
    case.sync()

    # carries into the upper counter bits, then saturated counters
    for preload, target in ((0x7FFFFFFF, 77), (0x0000FFFF, 78)):
        for addr in REG_COUNTER:
            case.write(addr, preload)
        case.sync()
        for mm, cc in columns_in_set(target, count=6):
            case.record(mm, 0x800, cc, 0, 0, 1)
        for r in rows_in_set(240, target, count=6):
            case.record(240, r, 0x55, 0, 0, 1)
        for rb, cb in clusters_in_set(241, target, count=6):
            case.record(241, (rb << 4) | 7, (cb << 4) | 7, 0, 0, 1)
        case.gap(10)
        case.drain(7, 1)
        case.read_all(list(REG_COUNTER))
    for i, addr in enumerate(REG_COUNTER):
        case.write(addr, 0xFFFFFFFD - i)
    case.sync()
    populate(case, 10, rng, memories=1)
    base = rows_in_set(250, 17, count=10)
    for r in base:
        case.record(250, r, 17, 0, 0, 1)
    for clu in clusters_in_set(251, 33, count=12):
        case.record(251, (clu[0] << 4) | 1, (clu[1] << 4) | 1, 0, 0, 1)
    for mm, cc in columns_in_set(91, count=12):
        case.record(mm, 0xFFF, cc, 0, 0, 1)
    case.gap(10)
    case.read_all(list(REG_COUNTER))
    case.drain(7, 0)
    case.read_all(list(REG_COUNTER))
    for addr in REG_COUNTER:
        case.write(addr, 0)
    case.sync()

    # counter read and write against its increment
    for kind in ("read", "write"):
        for d in range(-3, 4):
            case.gap(20)
            access, edge = case.exact(1 if kind == "write" else 0, REG_COUNTER[0], 1000 + d)
            case.record(1, 1, 1, 0, 0, 1, at=edge - case.m.latency + 1 + d)
            case.record(1, 2, 1, 0, 0, 1, at=edge - case.m.latency + 2 + d)
            case.cursor = edge + 12
            case.sync()
            case.read(REG_COUNTER[0])
            case.sync()
    full_row = rows_in_set(250, 17, count=case.m.ways + 1)[case.m.ways]
    for d in range(-2, 3):
        case.gap(20)
        access, edge = case.exact(1, REG_COUNTER[2], 500 + d)
        case.record(250, full_row, 17, 0, 0, 1, at=edge - case.m.latency + 1 + d)
        case.cursor = edge + 12
        case.sync()
        case.read(REG_COUNTER[2])
        case.sync()

    # accesses with long and short holds, back to back
    for i in range(30):
        addr = rng.choice(ALL_REGISTERS + UNUSED[:4])
        if rng.random() < 0.5:
            case.write(addr, rng.getrandbits(32), hold=rng.randrange(4))
        else:
            case.read(addr, hold=rng.randrange(4))
        if rng.random() < 0.3:
            case.record(rng.randrange(256), rng.randrange(4096), rng.randrange(256), 0, 0, 1)
    case.read_all()
    return case, "every register, unused addresses, saturated counters, counter against increment"


def crossing_resets(case, we, addr, rng, values):
    """rst_n first sampled low in each clk cycle of one register transfer."""
    for i, offset in enumerate(range(-4, 2 + 4 * case.per_cfg)):
        case.sync()
        case.gap(6)
        value = values(i)
        case.write(addr, value)
        case.sync()
        populate(case, 12, rng)
        access, edge = case.exact(we, addr, value ^ 0x00FF00FF)
        c = access.start
        k = case.perform_edge(c) - 3 + offset
        length = 4 + (i % 3)
        end = case.rst_pulse(k, length)
        for n in range(max(case.cursor, k - 6), k + case.m.reset_stages):
            case.record(rng.randrange(4), rng.randrange(256), rng.randrange(64), 0, 0, 1, at=n)
        first = end + case.clear_end + 1
        case.record(2, 2, 2, 0, 0, 1, at=first - 1)
        case.record(rng.randrange(4), rng.randrange(256), rng.randrange(64), 0, 1, 3, at=first)
        case.record(rng.randrange(4), rng.randrange(256), rng.randrange(64), 1, 1, 5, at=first + 1)
        case.cursor = first + 2
        case.read(addr)
        case.sync()


def case_rst_clk():
    case = Case("rst_clk", 808, offset=phase(PHASES[0]))
    for i, offset in enumerate(PHASES):
        if i:
            case.restart(phase(offset))
        rst_clk_sequence(case)
    if GRADE:
        reset_under_valid(case)
    stream_reset_sequence(case)
    for offset in PHASES:
        case.restart(phase(offset))
        acked_reset_sequence(case)
    return case, "rst_n against register transfers, traffic, drains and a stream of events, at every cfg_clk phase"


def reset_under_valid(case):
    """rst_n at its minimum length with a beat at every edge until after the first accepted one."""
    case.settle()
    case.write(REG_COUNTER[0], 0)
    case.sync()
    k = case.cursor + 10
    end = case.rst_pulse(k, fm.RESET_MIN_EDGES)
    first = end + case.clear_end + 1
    for n in range(case.cursor, first + 16):
        case.record(n >> 12 & 0xFF, n & 0xFFF, n & 0xFF, n % 8, n & 1, bits(n % 144, (n + 5) % 144), at=n)
    case.cursor = first + 16
    case.gap(10)
    case.read_all([REG_COUNTER[0]])


def rst_clk_sequence(case):
    rng = case.rng
    case.sync()

    # reset from a state full of traffic, a record in the first accepted cycle
    populate(case, 600, rng)
    case.write(REG_SEED[0], 0x123456)
    case.write(REG_THRESH, 0x01010101)
    case.drain(7, 0, wait=False)
    case.sync()
    k = case.cursor + 20
    for n in range(case.cursor, k + 6):
        case.record(rng.randrange(4), rng.randrange(256), rng.randrange(64), 0, 0, 1, at=n)
    end = case.rst_pulse(k, 4)
    case.write(REG_THRESH, 0x00000202, start=case.cfg_after(end + 60))
    first = end + case.clear_end + 1
    case.record(0, 0, 0, 0, 0, 1, at=first - 1)
    case.record(0, 0, 0, 0, 0, 1, at=first)
    case.record(0, 0, 0, 0, 0, 1, at=first + 1)
    case.cursor = first + 2
    case.read_all()
    case.drain(7, 0)

    # rst_n in each cycle of a read crossing and of a write crossing
    crossing_resets(case, 0, REG_THRESH, rng, lambda i: 0x01000000 * (i % 32) | 0x00030303)
    crossing_resets(case, 1, REG_AGGRESSOR, rng, lambda i: i + 1)

    # rst_n after cfg_ack rose, with cfg_req still high
    per = case.per_cfg
    for offset in (1, 1 + per, 1 + 2 * per, 5 * per):
        case.sync()
        case.write(REG_COUNTER[0], 0)
        case.sync()
        access, edge = case.exact(1, REG_THRESH, 0x00050505, hold=12)
        k = case.perform_edge(access.start + 3) + offset
        end = case.rst_pulse(k, 4 + offset % 5)
        case.cursor = end + case.clear_end + 2
        case.read(REG_THRESH)
        case.read(REG_COUNTER[0])
        case.sync()

    # rst_n in mid-traffic with a drain running
    case.sync()
    populate(case, 100, rng)
    case.drain(7, 1, wait=False)
    case.sync()
    start = case.cursor
    populate(case, 100, rng)
    end = case.rst_pulse(start + 50, 9)
    case.cursor = max(case.cursor, end + case.clear_end)
    populate(case, 50, rng)
    case.read_all()
    case.drain(7, 0)


def acked_reset_positions(case, c):
    """clk edges that first sample rst_n low after cfg_clk edge c + 1 and clear the clk side before c + 2."""
    m = case.m
    sampled = m.cfg_time(c + 1)
    k = sampled // m.clk_ps
    while m.clk_time(k) - m.clk_ps // 2 <= sampled:
        k += 1
    positions = []
    while m.clk_time(k + m.reset_stages) < m.cfg_time(c + 2):
        positions.append(k)
        k += 1
    return positions


def acked_reset_sequence(case):
    """rst_n clearing the clk acknowledge after exactly one cfg_clk edge has sampled it.

    cfg_ack rises for the access, and the master still drives cfg_req high at the next edges, where
    the crossed acknowledge is already low.  The port must not take the request again.
    """
    m = case.m
    per = case.per_cfg
    case.sync()
    count = len(acked_reset_positions(case, case.cfg_after(case.cursor)))
    if count < 2:
        raise RuntimeError("%s: %d rst_n positions between two cfg_clk edges" % (case.name, count))

    # each position with a read and a write at the minimum length, then one of them longer
    trials = []
    for position in range(count):
        longer = (5, per + 1, 4 * per + 3)[position % 3]
        trials += [(position, 0, fm.RESET_MIN_EDGES), (position, 1, fm.RESET_MIN_EDGES),
                   (position, position % 2, longer)]
    for trial, (position, we, length) in enumerate(trials):
        hold = 1 + trial % 4
        value = 0x01000000 * (trial % 32) | (0x00121314 + 0x00010101 * position)
        case.sync()
        case.gap(4)
        case.write(REG_THRESH, value)
        case.sync()
        if we:
            access, edge = case.exact(1, REG_AGGRESSOR, 0x80 | trial, hold=hold)
        else:
            access, edge = case.exact(0, REG_THRESH, hold=hold)
        c = access.start
        positions = acked_reset_positions(case, c)
        if len(positions) != count:
            raise RuntimeError("%s: %d rst_n positions after cfg_clk edge %d, %d before"
                               % (case.name, len(positions), c + 1, count))
        k = positions[position]
        fall = m.clk_time(k) - m.clk_ps // 2
        if not m.cfg_time(c + 1) < fall < m.cfg_time(c + 2):
            raise RuntimeError("%s: rst_n falls at %d ps, outside cfg_clk edges %d and %d"
                               % (case.name, fall, c + 1, c + 2))
        end = case.rst_pulse(k, length)

        # acknowledge sampled at c + 1 alone, cfg_req high at c + 4
        m.run_cfg(c + 1)
        if access.accepted != [c] or access.performed != [edge] or (m.ack_s1, m.ack_s2) != (1, 0):
            raise RuntimeError("%s: access accepted at %s, performed at %s, acknowledge sampled %d%d at %d"
                               % (case.name, access.accepted, access.performed, m.ack_s1, m.ack_s2, c + 1))
        m.run_cfg(c + 2)
        if m.ack_s1:
            raise RuntimeError("%s: rst_n from %d leaves the acknowledge at cfg_clk edge %d"
                               % (case.name, k, c + 2))
        m.run_cfg(c + 4)
        if access.acked != [c + 3] or m.ack_s2 or not m.cfg_drive[c + 4][0]:
            raise RuntimeError("%s: cfg_ack at %s, crossed acknowledge %d, cfg_req %d at %d"
                               % (case.name, access.acked, m.ack_s2, m.cfg_drive[c + 4][0], c + 4))

        # next access at the first edge that the master allows, performed after the clear
        m.run_program()
        start = access.done + 1
        if we:
            following = case.write(REG_THRESH, value ^ 0x00FF00FF, start=start, expect=start)
        else:
            following = case.read(REG_ID, start=start, expect=start)
        case.cursor = max(case.cursor, m.cfg_time(start) // m.clk_ps + 1)
        if we:
            reads = [(case.read(REG_THRESH), value ^ 0x00FF00FF), (case.read(REG_AGGRESSOR), 0)]
        else:
            reads = [(following, m.id_value), (case.read(REG_THRESH), fm.THRESH_RESET)]
        m.run_program()
        if len(access.accepted) != 1 or len(access.performed) != 1:
            raise RuntimeError("%s: held access accepted at %s, performed at %s"
                               % (case.name, access.accepted, access.performed))
        if not we and access.rdata != value:
            raise RuntimeError("%s: read before rst_n returns %s" % (case.name, access.rdata))
        if len(following.performed) != 1 or following.performed[0] <= end + case.clear_end:
            raise RuntimeError("%s: next access performed at %s, clear ends at %d"
                               % (case.name, following.performed, end + case.clear_end))
        for read, expected in reads:
            if read.rdata != expected:
                raise RuntimeError("%s: read of %04x returns %s" % (case.name, read.addr, read.rdata))
        case.settle()


def case_rst_cfg():
    case = Case("rst_cfg", 909, offset=phase(PHASES[0]))
    for i, offset in enumerate(PHASES):
        if i:
            case.restart(phase(offset))
        rst_cfg_sequence(case)
    for i, offset in enumerate(PHASES):
        case.restart(phase(offset))
        held_request_sequence(case, i)
    return case, "cfg_rst_n in each cycle of register transfers, in traffic, and against held requests, at every cfg_clk phase"


def rst_cfg_sequence(case):
    rng = case.rng
    case.sync()
    for we, addr, cycle_range in ((1, REG_THRESH, range(-2, 7)), (1, REG_COUNTER[0], range(-2, 7)),
                                  (0, REG_SEED[0], range(-2, 7)), (1, REG_DRAIN, range(-1, 5))):
        for i, offset in enumerate(cycle_range):
            case.sync()
            case.gap(4)
            case.write(REG_SEED[0], 0x100000 + 16 * i + offset + 2)
            case.sync()
            data = drain_word(1 << (i % 3), i & 1) if addr == REG_DRAIN else 0x00F0F0F0 ^ (i << 24)
            access, edge = case.exact(we, addr, data, hold=i % 2, check=offset > 0)
            c = access.start
            end = case.cfg_rst_pulse(c + offset, 4 + i % 3)
            for n in range(edge - 20, edge + 80):
                if rng.random() < 0.7:
                    case.record(rng.randrange(4), rng.randrange(256), rng.randrange(64), 0, 0, 1, at=n)
            case.cursor = edge + 80
            case.sync()
            case.read(addr)
            case.read(REG_COUNTER[0])
            case.settle()

    # cfg_rst_n around the end of a clear, with a request waiting for it
    for i, offset in enumerate(list(range(-3, 3)) * 2):
        case.sync()
        case.gap(10)
        end = case.rst_pulse(case.cursor, 4 + i % 2)
        first = end + case.clear_end + 1
        if i < 6:
            access = case.write(REG_COUNTER[0], 0x1000 + i, start=case.cfg_after(end + 30))
        else:
            case.write(REG_THRESH, 0x01010101 * (i + 1), start=case.cfg_after(end + 30))
            access = case.read(REG_THRESH, start=case.cfg_after(end + 30) + 7)
        case.cfg_rst_pulse(case.cfg_after(first) - 2 + offset, 4)
        for n in range(first, first + 200):
            if rng.random() < 0.8:
                case.record(rng.randrange(4), rng.randrange(256), rng.randrange(64), 0, 0, 1, at=n)
        case.cursor = first + 200
        case.sync()
        case.read(REG_COUNTER[0])
        case.read(REG_THRESH)
        case.settle()

    # cfg_rst_n in mid-traffic, between accesses and while cfg_ack is high
    for offset in range(0, 12, 3):
        case.sync()
        access, edge = case.exact(0, REG_THRESH, hold=8)
        case.cfg_rst_pulse(access.start + 4 + offset, 4)
        populate(case, 80, rng)
        case.sync()
        case.read(REG_THRESH)
        case.sync()


def held_request_sequence(case, round_index):
    """Accesses that a master outside the port's reset holds after cfg_ack through cfg_rst_n.

    The port must not take such a request again, and a request dropped in the reset is repeated once.
    """
    rng = case.rng
    slots = fm.SETS * case.m.ways

    # first edge of cfg_rst_n after the cfg_ack edge K, and cycles held after cfg_ack
    # K - 1 and K drop the request in the reset, K + 3 with 7 cycles lets it fall inside the reset
    trials = [(-1, 9), (0, 8), (1, 7), (1, 12), (2, 8), (2, 11), (3, 7), (3, 10), (5, 12)]
    kinds = ("read", "counter", "drain")
    for trial, (shift, hold) in enumerate(trials):
        kind = kinds[(trial + round_index) % 3]
        case.sync()
        case.gap(4)
        value = 0x01000000 * (trial + 1) | (0x00101010 + 0x00010101 * round_index)
        case.write(REG_THRESH, value)
        case.sync()
        if kind == "read":
            access, edge = case.exact(0, REG_ID, hold=hold, keep=True)
        elif kind == "counter":
            access, edge = case.exact(1, REG_COUNTER[0], 0x00100000 * (trial + 1), hold=hold, keep=True)
            for n in range(edge - 12, edge + 160):
                case.record(rng.randrange(4), rng.randrange(256), rng.randrange(64), 0, 0, 1, at=n)
            case.cursor = edge + 160
        else:
            # the held DRAIN write meets a running row drain, which ends before a repeat would be performed
            populate(case, 24, rng)
            case.gap(8)
            row_drain, row_edge = case.exact(1, REG_DRAIN, drain_word(1, 1))
            start = row_drain.start + (slots - 16) // case.per_cfg
            access = case.write(REG_DRAIN, drain_word(2), hold=hold, start=start, expect=start, keep=True)
            edge = case.perform_edge(start)
            if not edge < row_edge + slots < edge + 6 * case.per_cfg:
                raise RuntimeError("%s: row drain ends at %d, held DRAIN write at %d"
                                   % (case.name, row_edge + slots, edge))
        ack = access.start + 3
        case.cfg_rst_pulse(ack + shift, fm.RESET_MIN_EDGES)
        case.m.run_program()
        if access.acked[0] != ack:
            raise RuntimeError("%s: cfg_ack at %s, planned at %d" % (case.name, access.acked, ack))
        if len(access.accepted) != (1 if shift > 0 else 2):
            raise RuntimeError("%s: held access accepted at %s" % (case.name, access.accepted))

        # cfg_req low for one edge before the next request, or for three
        # with one, a hold that ends inside the reset meets the next request at the first edge after it
        start = access.done + 1 if (trial + round_index) % 2 else access.done + 3
        case.read(REG_THRESH, start=start, expect=start)
        case.cursor = max(case.cursor, case.m.cfg_time(start) // case.m.clk_ps + 1)
        if kind == "counter":
            case.read(REG_COUNTER[0])
        elif kind == "drain":
            case.read(REG_STATUS)
            case.read(REG_DRAIN)
        case.read(REG_ID)
        case.settle()
        if kind == "drain":
            case.read_all([REG_COUNTER[1]])


def stream_reset_sequence(case):
    """rst_n falling in a stream of one record a cycle, with events leaving the block.

    m_axis_tvalid is expected low at every check made while rst_n is low.
    """
    rng = case.rng
    stages = case.m.reset_stages
    latency = case.m.latency

    # clk edges from the first record to the rst_n fall, rst_n low length, and drain events in the gaps
    points = [(40, 4, False), (latency - 1, 4, False), (latency, 5, False), (latency + 1, 4, True),
              (23, 6, False), (60, 9, False), (31, 17, True), (12, 4, False), (90, 40, False),
              (latency + 2, 4, False)]
    drain_gated = False
    for distance, length, drain in points:
        case.sync()
        if drain:
            # a row table full from the stream, so that most drain slots give an event
            populate(case, 600, rng, memories=8)
            access, edge = case.exact(1, REG_DRAIN, drain_word(1))
            case.cursor = edge + 1
        first = case.cursor
        k = first + distance
        for n in range(first, k + stages + 2):
            if drain and n % 2:
                continue
            case.record(rng.randrange(8), rng.randrange(4096), rng.randrange(256), rng.randrange(8),
                        rng.randrange(2), random_vector(rng), int(rng.random() < 0.4), at=n)
        end = case.rst_pulse(k, length)
        case.cursor = end + case.clear_end + 1
        case.m.run_clk(end)
        gated = [e for e in case.m.log if e[0] == "valid_gated" and k < e[1] <= end]
        edges = [e[1] for e in gated]
        if drain:
            held_back = bool(edges)
        else:
            held_back = edges == list(range(k + 1, k + stages + 1))
        if distance >= latency and not held_back:
            raise RuntimeError("%s: events held back at %s for rst_n low from %d" % (case.name, edges, k))
        drain_gated = drain_gated or any(not e[2] for e in gated)
        populate(case, 16, rng, memories=8)
    if not drain_gated:
        raise RuntimeError("%s: no drain event meets rst_n low" % case.name)

    # traffic and a drain after the last clear
    populate(case, 200, rng, memories=8)
    case.gap(10)
    case.read_all(list(REG_COUNTER))
    case.drain(7, 0)
    case.read_all([REG_COUNTER[1]])


def case_rst_both():
    case = Case("rst_both", 1010, rst_edges=4, cfg_rst_edges=4, offset=phase(PHASES[0]))
    for i, offset in enumerate(PHASES):
        if i:
            case.restart(phase(offset))
        rst_both_sequence(case)
    return case, "both resets at their minimum length, alone and together, at every cfg_clk phase"


def rst_both_sequence(case):
    rng = case.rng
    case.read(REG_THRESH)
    case.record(1, 1, 1, 0, 0, 1, at=case.cursor)
    case.sync()
    case.write(REG_THRESH, 0x01020304)
    case.write(REG_SEED[2], 0x00ABCD)
    case.sync()
    per = case.per_cfg
    for trial, (rst_shift, cfg_shift, rst_len, cfg_len) in enumerate(
            ((0, 0, 4, 4), (0, 0, 4, 4), (-3, 0, 4, 4), (5, 0, 4, 5), (0, 1, 12, 4),
             (5 * per, 0, 4, 4), (0, 2, 4 * per + 1, 4), (2, 0, 4, 8))):
        populate(case, 30, rng)
        case.write(REG_THRESH, 0x01020304 + trial)
        case.sync()
        populate(case, 30, rng)
        access, edge = case.exact(trial & 1, REG_THRESH, 0x0A0B0C0D, hold=trial % 3, check=False)
        c = access.start + (trial % 4)
        k = case.perform_edge(c) - 3 + rst_shift
        rst_end = case.rst_pulse(max(k, case.cursor), rst_len)
        case.cfg_rst_pulse(c + cfg_shift, cfg_len)
        case.cursor = max(case.cursor, rst_end + case.clear_end)
        case.record(3, 3, 3, 0, 0, 1)
        case.record(3, 3, 3, 1, 0, 1)
        case.read(REG_THRESH, start=case.cfg_after(rst_end + 20))
        case.read(REG_SEED[2])
        case.sync()
    case.read_all()


def case_mix():
    case = Case("mix", 1111, offset=phase(940))
    rng = case.rng
    keys = [(rng.randrange(8), rng.randrange(512), rng.randrange(128)) for _ in range(300)]
    for step in range(40):
        if step == 20:
            case.restart(phase(10))
        for _ in range(rng.randint(20, 200)):
            r = rng.random()
            if r < 0.1:
                case.gap(rng.randint(1, 6))
            elif r < 0.13:
                case.zero(*rng.choice(keys), tlast=1)
            else:
                memory, row, column = rng.choice(keys)
                for _ in range(rng.choice([1, 1, 1, 2, 4])):
                    case.record(memory, row, column, rng.randrange(8), rng.randrange(2),
                                random_vector(rng), int(rng.random() < 0.1))
        action = rng.random()
        if action < 0.25:
            case.write(REG_THRESH, rng.getrandbits(30) & 0x0F0F0F0F)
        elif action < 0.35:
            case.write(REG_AGGRESSOR, rng.getrandbits(8))
        elif action < 0.45:
            case.write(rng.choice(REG_SEED), rng.getrandbits(24))
            case.read(REG_STATUS)
        elif action < 0.6:
            case.write(REG_DRAIN, drain_word(rng.randint(1, 7), rng.randrange(2)))
            case.read(REG_DRAIN)
        elif action < 0.75:
            case.read(rng.choice(ALL_REGISTERS))
            case.read(rng.choice(ALL_REGISTERS))
        elif action < 0.8:
            case.write(rng.choice(REG_COUNTER), rng.getrandbits(32))
        elif action < 0.85:
            case.settle()
            case.read_all([REG_STATUS] + list(REG_ACTIVE))
        elif action < 0.9:
            case.sync()
            case.rst_pulse(case.cursor + rng.randint(0, 30), rng.randint(4, 12))
            if rng.random() < 0.3:
                case.cfg_rst_pulse(case.cfg_after(case.cursor + rng.randint(0, 300)), rng.randint(4, 6))
            case.cursor += rng.randint(0, 200)
        else:
            case.gap(rng.randint(10, 100))
    case.settle()
    case.read_all()
    case.drain(7, 0)
    return case, "long random mix of records, accesses, drains and resets"


def drift_clock():
    """cfg_clk period and offset of the drift run.

    The period exceeds 10 ns by an even step of about 1% of the clk period that shares only the
    factor 2 with it, and the offset is odd, so every phase is odd and no cfg_clk edge meets a clk
    edge, and the walk visits every odd phase (10,012 and 625 ps at 1,250 ps, 10,014 and 501 ps at
    1,000 ps).
    """
    step = 2 * max(1, round(CLK_PS / 200))
    while math.gcd(step, CLK_PS) != 2:
        step += 2
    return fm.CFG_PS + step, CLK_PS // 2 | 1


def switch_write(case, index, seed, shift, key):
    """Seed write performed shift clk edges after the switch edge of a clear of every table."""
    slots = 3 * fm.SETS * case.m.ways
    case.write(REG_SEED[index], seed ^ 0xFFFFFF)
    case.sync()
    access, edge = case.exact(1, REG_DRAIN, drain_word(7, 1))

    # zero-vector beats move the switch edge onto the edge at which the write is performed
    start = access.start + 1
    while case.perform_edge(start) < edge + slots + 2:
        start += 1
    delay = case.perform_edge(start) - shift - edge - slots
    for n in range(edge + 20, edge + 20 + delay):
        case.zero(*key, at=n)
    seed_write = case.write(REG_SEED[index], seed, start=start, expect=start)
    case.cursor = edge + slots + 40
    case.settle()
    switch = [e for e in case.m.log if e[0] == "drain_end" and e[1] > edge][0][1]
    if seed_write.performed != [switch + shift]:
        raise RuntimeError("%s: seed write at %s, switch at %d" % (case.name, seed_write.performed, switch))
    case.read_all([REG_SEED[index], REG_ACTIVE[index], REG_STATUS])


def case_drift():
    drift_ps, drift_offset = drift_clock()
    case = Case("drift", 1212, rst_edges=4, cfg_rst_edges=4, offset=drift_offset, cfg_ps=drift_ps)
    rng = case.rng
    keys = [(rng.randrange(8), rng.randrange(512), rng.randrange(128)) for _ in range(40)]
    readable = [REG_ID, REG_THRESH, REG_AGGRESSOR, REG_STATUS, REG_DRAIN] + list(REG_COUNTER) \
        + list(REG_SEED) + list(REG_ACTIVE)

    def traffic(count, gaps=0.2):
        for _ in range(count):
            if rng.random() < gaps:
                case.gap(rng.randint(1, 4))
            memory, row, column = rng.choice(keys)
            if rng.random() < 0.05:
                case.zero(memory, row, column)
            else:
                case.record(memory, row, column, rng.randrange(8), rng.randrange(2), random_vector(rng),
                            int(rng.random() < 0.1))

    def accesses(count):
        for _ in range(count):
            kind = rng.randrange(9)
            if kind == 0:
                case.write(REG_THRESH, rng.getrandbits(30) & 0x0F0F0F0F, hold=rng.randrange(3))
            elif kind == 1:
                case.write(REG_AGGRESSOR, rng.getrandbits(8))
            elif kind == 2:
                case.write(rng.choice(REG_COUNTER), rng.getrandbits(32))
            elif kind == 3:
                case.write(rng.choice(REG_SEED), rng.getrandbits(24))
            else:
                case.read(rng.choice(readable), hold=rng.randrange(3))
            traffic(rng.randint(2, 16))

    def rst_clk(offset):
        we = offset & 1
        access, edge = case.exact(we, REG_THRESH if we else REG_COUNTER[0], 0x00030303 + offset)
        k = case.perform_edge(access.start) - 3 + offset
        end = case.rst_pulse(k, fm.RESET_MIN_EDGES)
        for n in range(k - 6, k + case.m.reset_stages):
            case.record(*rng.choice(keys), element=0, polarity=0, vector=1, at=n)
        for n in range(end + case.clear_end, end + case.clear_end + 3):
            case.record(*rng.choice(keys), element=1, polarity=1, vector=3, at=n)
        case.cursor = end + case.clear_end + 3
        case.read(REG_THRESH)

    def rst_cfg(offset):
        we = offset & 1
        access, edge = case.exact(we, REG_SEED[offset % 3] if we else REG_AGGRESSOR, 0x5A0000 + offset,
                                  hold=offset % 2, check=offset > 0)
        case.cfg_rst_pulse(access.start + offset, fm.RESET_MIN_EDGES)
        for n in range(edge - 20, edge + 80):
            if rng.random() < 0.7:
                case.record(*rng.choice(keys), element=2, polarity=0, vector=1, at=n)
        case.cursor = edge + 80
        case.read(REG_SEED[offset % 3] if we else REG_AGGRESSOR)
        case.read(REG_COUNTER[0])

    def rst_both(trial, rst_shift, cfg_shift):
        access, edge = case.exact(trial & 1, REG_THRESH, 0x0A0B0C0D ^ trial, hold=trial % 3, check=False)
        start = access.start + trial % 4
        k = case.perform_edge(start) - 3 + rst_shift
        end = case.rst_pulse(max(k, case.cursor), fm.RESET_MIN_EDGES)
        case.cfg_rst_pulse(start + cfg_shift, fm.RESET_MIN_EDGES)
        case.cursor = max(case.cursor, end + case.clear_end)
        case.record(3, 3, 3, 0, 0, 1)
        case.record(3, 3, 3, 1, 0, 1)
        case.read(REG_THRESH, start=case.cfg_after(end + 20))
        case.read(REG_SEED[2])

    def drain(tables, clear):
        case.drain(tables, clear, wait=False)
        case.read(REG_DRAIN)
        traffic(60, gaps=0.5)
        case.read(REG_STATUS)
        case.settle()
        case.read_all([REG_DRAIN, REG_STATUS, REG_COUNTER[1]])

    # events in a fixed random order, so each meets cfg_clk at another phase
    # the later reset offsets are given at eight clk edges per cfg_clk cycle
    per = case.per_cfg
    events = ([(rst_clk, (offset if offset < 8 else offset * per // 8,)) for offset in (-3, 2, 3, 10, 22, 29)]
              + [(rst_cfg, (offset,)) for offset in (-1, 0, 1, 2, 3, 5)]
              + [(rst_both, shifts) for shifts in ((0, 0, 0), (1, -3, 0), (2, 5, 0), (3, 0, 1))]
              + [(drain, tables) for tables in ((1, 0), (2, 1), (4, 1))])
    rng.shuffle(events)
    switches = {len(events) // 4: (0, 0x2468AC, -1), len(events) // 2: (1, 0x13579B, 0),
                3 * len(events) // 4: (2, 0x0F1E2D, 1)}

    case.write(REG_THRESH, 0x08040404)
    case.write(REG_AGGRESSOR, 0x06)
    case.sync()
    for i, (event, arguments) in enumerate(events):
        traffic(rng.randint(5, 20))
        accesses(rng.randint(1, 2))
        case.sync()
        if i in switches:
            switch_write(case, *switches[i], key=keys[0])
        event(*arguments)
        case.sync()
    accesses(6)
    case.settle()
    case.read_all()
    return case, "cfg_clk period %d ps walking through the clk period, accesses, drains, seed switches and resets" % drift_ps


CASES = [case_workload, case_forward, case_overflow, case_classify, case_seeds, case_drain,
         case_regs, case_rst_clk, case_rst_cfg, case_rst_both, case_mix, case_drift]


def write_gates():
    """One clock gate a line, in bit order, with the instance names that its path contains."""
    gates = fm.GRADE_GATES if GRADE else fm.GATES
    instances = fm.GRADE_GATE_INSTANCES if GRADE else fm.GATE_INSTANCES
    with open(os.path.join(OUT, "gates.txt"), "w") as f:
        f.write("// generated by %s from model/fbd_model.py: clock gates from bit 0 of the gat lines\n"
                % GENERATOR)
        for name in gates:
            f.write(" ".join((name,) + instances[name]) + "\n")


def main():
    global OUT, CLK_PS, GRADE, WAYS, GENERATOR
    parser = argparse.ArgumentParser(description="write the bench vectors of whinchat_fbd")
    parser.add_argument("--grade", action="store_true",
                        help="the 1 GHz grade (stage K, reset copies, its gate list), clk at %d ps" % GRADE_CLK_PS)
    parser.add_argument("--clk-ps", type=int, help="clk period in ps")
    parser.add_argument("--ways", type=int, choices=sorted(fm.ID_VALUES), default=fm.WAYS,
                        help="ways of each fail table, with the ID register value of that design (%d by default)"
                        % fm.WAYS)
    parser.add_argument("--out", default=OUT, help="folder of the vector set")
    parser.add_argument("names", nargs="*", help="runs to write, all by default")
    args = parser.parse_args()
    OUT = os.path.abspath(args.out)
    GRADE = args.grade
    WAYS = args.ways
    if GRADE and WAYS != fm.WAYS:
        parser.error("the 1 GHz grade has %d ways" % fm.WAYS)
    if args.clk_ps is not None:
        CLK_PS = args.clk_ps
    elif GRADE:
        CLK_PS = GRADE_CLK_PS
    options = ["--grade"] if GRADE else []
    if args.clk_ps is not None:
        options.append("--clk-ps %d" % args.clk_ps)
    if WAYS != fm.WAYS:
        options.append("--ways %d" % WAYS)
    if options:
        GENERATOR = " ".join(["model/gen_cases.py"] + options)
    os.makedirs(OUT, exist_ok=True)
    write_gates()
    for build in CASES:
        name = build.__name__[5:]
        if args.names and name not in args.names:
            continue
        case, note = build()
        end = case.finish()
        stats = write_case(case, end, note)
        if stats["cfg_ps"] == fm.CFG_PS:
            phases = ",".join(str(p) for p in stats["phases"])
        else:
            phases = "%d to %d over %.1f walks, cfg_clk period %d ps" % (
                stats["phase_min"], stats["phase_max"], stats["walks"], stats["cfg_ps"])
        print("%-10s clk %6d records %5d events %5d drain %5d accesses %4d lines %6d phases %s" % (
            name, stats["clk_edges"], stats["records"], stats["events"], stats["drain_events"],
            stats["accesses"], stats["lines"], phases))


if __name__ == "__main__":
    main()
