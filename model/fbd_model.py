"""Cycle-exact reference model of whinchat_fbd at its ports.

Both clocks are simulated by their edge times in ps.  The clk domain and the
cfg_clk domain each see the other's flip-flops as they stand at the edge, so
the phase of cfg_clk against clk decides which edge of one clock first sees
an event of the other.  cfg_clk edge m rises at m cfg_clk periods (CFG_PS
unless the run sets another) plus the offset in force at m, and an offset
change only lengthens one cfg_clk cycle.
The clk period and the number of ways are set per model.  The 1 GHz grade
adds stage K between I1 and X, which hashes the record with the active seeds
and takes the drain slots, and a reset copy in each unit that moves every
rst_n time one edge on.
Table effects are applied when a record or drain slot enters stage X, which is
the order in which the forwarding network makes them visible.
"""

CLK_PS = 1250
LATENCY = 7
CFG_PS = 10000
CFG_PHASE_PS = 625

MASK32 = 0xFFFFFFFF
WAYS = 4
SETS = 128

# ID register by number of ways: A0, B0 and the 1 GHz grade have four, the derivative three
ID_VALUES = {4: 0x46424401, 3: 0x46424403}
THRESH_RESET = 0x20081010

REG_ID = 0x0000
REG_THRESH = 0x0004
REG_AGGRESSOR = 0x0008
REG_SEED = (0x0010, 0x0014, 0x0018)
REG_ACTIVE = (0x0020, 0x0024, 0x0028)
REG_DRAIN = 0x0030
REG_STATUS = 0x0034
REG_COUNTER = (0x0040, 0x0044, 0x0048, 0x004C, 0x0050)
COUNTER_RECORDS = 0
COUNTER_DRAINS = 1
COUNTER_OVERFLOW = (2, 3, 4)

RESET_MIN_EDGES = 4

# gated register groups, bit numbers of the per-edge load mask
GATES = ("i0", "i1", "x_record", "x_slot", "x_ahead2", "x_ahead3",
         "row_m", "row_c", "row_w", "col_m", "col_c", "col_w", "clu_m", "clu_c", "clu_w",
         "format_m", "format_c", "format_f", "o")

# instance names that a clock gate's path contains, for the gating testbench
GATE_INSTANCES = {
    "i0": ("u_i0_gate",), "i1": ("u_i1_gate",), "x_record": ("u_record_gate",),
    "x_slot": ("u_slot_gate",), "x_ahead2": ("u_ahead2_gate",), "x_ahead3": ("u_ahead3_gate",),
    "row_m": ("u_row_table", "u_m_gate"), "row_c": ("u_row_table", "u_c_gate"),
    "row_w": ("u_row_table", "u_w_gate"), "col_m": ("u_col_table", "u_m_gate"),
    "col_c": ("u_col_table", "u_c_gate"), "col_w": ("u_col_table", "u_w_gate"),
    "clu_m": ("u_clu_table", "u_m_gate"), "clu_c": ("u_clu_table", "u_c_gate"),
    "clu_w": ("u_clu_table", "u_w_gate"), "format_m": ("u_format", "u_m_gate"),
    "format_c": ("u_format", "u_c_gate"), "format_f": ("u_format", "u_f_gate"), "o": ("u_o_gate",),
}

# gated register groups of the 1 GHz grade
GRADE_GATES = ("i1", "k", "x", "x_ahead2", "x_ahead3",
               "row_m", "row_c", "row_w", "col_m", "col_c", "col_w", "clu_m", "clu_c", "clu_w",
               "format_m", "format_c", "format_f", "o")
GRADE_GATE_INSTANCES = dict(GATE_INSTANCES, k=("u_key_gate",), x=("u_slot_gate",))
TABLE_NAMES = ("row", "col", "clu")


class Ambiguity(Exception):
    """A case that the specification leaves open, which stimulus must avoid."""


def popcount(value):
    return bin(value).count("1")


def ingress(vector):
    count = popcount(vector)
    if vector:
        first = (vector & -vector).bit_length() - 1
        last = vector.bit_length() - 1
    else:
        first = last = 0
    runs = min(popcount(vector & ~(vector << 1)), 15)
    fold = 0
    for i in range(16):
        if (vector >> (9 * i)) & 0x1FF:
            fold |= 1 << i
    return count, first, last, runs, fold


def table_keys(memory, row, column):
    return ((memory << 12) | row,
            (memory << 8) | column,
            (memory << 12) | ((row >> 4) << 4) | (column >> 4))


def set_index(key, seed):
    x = (key ^ seed) & 0xFFFFF
    turn = (seed >> 20) & 0xF
    y = ((x << turn) | (x >> (20 - turn))) & 0xFFFFF
    return (y & 0x7F) ^ ((y >> 7) & 0x7F) ^ ((y >> 14) & 0x3F)


def pack_record(vector, memory, row, column, element, polarity):
    return (vector | (memory << 144) | (row << 152) | (column << 164)
            | (element << 172) | (polarity << 175))


class Entry:
    __slots__ = ("tag", "count", "position", "polarity", "element", "maxbits")

    def __init__(self, tag, count, position, polarity, element, maxbits):
        self.tag = tag
        self.count = count
        self.position = position
        self.polarity = polarity
        self.element = element
        self.maxbits = maxbits

    def merged(self, record):
        return Entry(self.tag, min(self.count + 1, 255),
                     self.position | record.fold,
                     self.polarity | (1 << record.polarity),
                     self.element | (1 << record.element),
                     max(self.maxbits, min(record.bits, 63)))


def classify(entry, table, thresh, aggressor):
    decoder = (thresh >> 24) & 0x3F
    own = (thresh >> (8 * table)) & 0xFF
    one_polarity = entry.polarity in (1, 2)
    elements = popcount(entry.element)
    if decoder and entry.maxbits >= decoder:
        return 7
    if own and entry.count >= own:
        return 4 + table
    if aggressor and (entry.element & ~aggressor & 0xFF) == 0:
        return 3
    if one_polarity and elements >= 2:
        return 1
    if one_polarity and elements == 1:
        return 2
    return 0


def record_class(stored, classes):
    if any(stored[t] and classes[t] == 7 for t in range(3)):
        return 7
    for t in range(3):
        if stored[t] and classes[t] == 4 + t:
            return 4 + t
    for t in range(3):
        if stored[t] and classes[t] in (1, 2, 3):
            return classes[t]
    return 0


class Record:
    __slots__ = ("edge", "tdata", "tlast", "memory", "row", "column", "element",
                 "polarity", "bits", "first", "last", "runs", "fold",
                 "nonzero", "keys", "sets", "stored", "overflow", "entries",
                 "classes", "event", "event_edge", "lost")

    def __init__(self, edge, tdata, tlast):
        vector = tdata & ((1 << 144) - 1)
        self.edge = edge
        self.tdata = tdata
        self.tlast = tlast
        self.memory = (tdata >> 144) & 0xFF
        self.row = (tdata >> 152) & 0xFFF
        self.column = (tdata >> 164) & 0xFF
        self.element = (tdata >> 172) & 0x7
        self.polarity = (tdata >> 175) & 0x1
        self.bits, self.first, self.last, self.runs, self.fold = ingress(vector)
        self.nonzero = vector != 0
        self.keys = table_keys(self.memory, self.row, self.column)
        self.sets = None
        self.stored = [False, False, False]
        self.overflow = [False, False, False]
        self.entries = [None, None, None]
        self.classes = [0, 0, 0]
        self.event = None
        self.event_edge = None
        self.lost = False

    def event_word(self):
        cls = record_class(self.stored, self.classes)
        return ((cls << 59) | (int(self.stored[0]) << 58)
                | (int(self.stored[1]) << 57) | (int(self.stored[2]) << 56)
                | (self.memory << 48) | (self.row << 36) | (self.column << 28)
                | (self.bits << 20) | (self.first << 12) | (self.last << 4)
                | self.runs)


class DrainSlot:
    __slots__ = ("table", "set", "way", "entry", "clear", "cls", "event")

    def __init__(self, table, index, way, entry, clear):
        self.table = table
        self.set = index
        self.way = way
        self.entry = entry
        self.clear = clear
        self.cls = 0
        self.event = None

    def event_word(self):
        e = self.entry
        return ((1 << 62) | (self.table << 60) | (self.cls << 57)
                | (e.tag << 37) | (e.count << 29) | (e.position << 13)
                | (e.polarity << 11) | (e.element << 3) | self.way)


class Access:
    __slots__ = ("start", "we", "addr", "wdata", "hold", "keep", "accepted",
                 "performed", "acked", "done", "rdata")

    def __init__(self, start, we, addr, wdata=0, hold=0, keep=False):
        self.start = start
        self.we = 1 if we else 0
        self.addr = addr & 0xFFFF
        self.wdata = wdata & MASK32
        self.hold = hold
        self.keep = 1 if keep else 0
        self.accepted = []
        self.performed = []
        self.acked = []
        self.done = None
        self.rdata = None


class FbdModel:
    def __init__(self, clk_ps=CLK_PS, grade=False, ways=WAYS):
        if ways not in ID_VALUES:
            raise ValueError("no design with %d ways" % ways)
        self.clk_ps = clk_ps
        self.grade = grade
        self.ways = ways
        self.id_value = ID_VALUES[ways]
        self.latency = LATENCY + 1 if grade else LATENCY
        self.reset_stages = 3 if grade else 2
        self.gates = GRADE_GATES if grade else GATES
        self.gate_bit = {name: i for i, name in enumerate(self.gates)}
        self.all_gates = (1 << len(self.gates)) - 1
        self.cfg_ps = CFG_PS
        self.cfg_offsets = [(0, CFG_PHASE_PS)]

        # stimulus, extended while the model runs
        self.beats = {}
        self.rst_changes = {}
        self.cfg_rst_changes = {}
        self.program = []

        # edge counters and samples
        self.clk_next = 1
        self.cfg_next = 0
        self.clk_samples = {}
        self.gate_loads = {}
        self.clear_wrote = False
        self.cfg_samples = {}
        self.cfg_drive = {}
        self.first_rst_low = None
        self.first_cfg_rst_low = None
        self.rst_level = 1
        self.cfg_rst_level = 1
        self.rst_low_since = None
        self.cfg_rst_low_since = None
        self.records = []
        self.drain_events = []
        self.log = []

        # clk domain
        self.rst_sync = [1] * self.reset_stages
        self.xs1 = 0
        self.xs2 = 0
        self.ackc = 0
        self.rhold = 0
        self.reset_clk_state()
        self.busy = 0

        # cfg_clk domain
        self.crs1 = 1
        self.crs2 = 1
        self.ack_s1 = 0
        self.ack_s2 = 0
        self.port = "idle"
        self.cfg_ack = 0
        self.cfg_rdata = 0
        self.req_acked = 0
        self.xreq = 0
        self.h_we = 0
        self.h_addr = 0
        self.h_wdata = 0
        self.current_access = None

        # register master
        self.m_index = 0
        self.m_state = "idle"
        self.m_count = 0
        self.m_req = 0
        self.m_we = 0
        self.m_addr = 0
        self.m_wdata = 0

    # clk domain reset
    def reset_clk_state(self):
        self.pipe = [None] * (self.latency - 1)
        self.out_valid = 0
        self.out_item = None
        self.out_last = 0
        self.out_data = 0
        self.thresh = THRESH_RESET
        self.aggressor = 0
        self.seed_pending = [0, 0, 0]
        self.seed_active = [0, 0, 0]
        self.drain_busy = 0
        self.drain_clear = 0
        self.drain_tables = 0
        self.drain_slots = []
        self.drain_next = 0
        self.drain_record_seen = False
        self.status_pending = 0
        self.status_blocked = 0
        self.counters = [0] * 5
        self.tables = [[[None] * self.ways for _ in range(SETS)] for _ in range(3)]
        self.busy = 1
        self.clear_count = 0

    # register file
    def read_register(self, addr):
        if addr == REG_ID:
            return self.id_value
        if addr == REG_THRESH:
            return self.thresh
        if addr == REG_AGGRESSOR:
            return self.aggressor
        if addr in REG_SEED:
            return self.seed_pending[REG_SEED.index(addr)]
        if addr in REG_ACTIVE:
            return self.seed_active[REG_ACTIVE.index(addr)]
        if addr == REG_DRAIN:
            return self.drain_busy | (self.drain_clear << 1) | (self.drain_tables << 2)
        if addr == REG_STATUS:
            return self.drain_busy | (self.status_pending << 1) | (self.status_blocked << 2)
        if addr in REG_COUNTER:
            return self.counters[REG_COUNTER.index(addr)]
        return 0

    def write_register(self, addr, data, edge, drain_busy_before):
        if addr == REG_THRESH:
            self.thresh = data & 0x3FFFFFFF
        elif addr == REG_AGGRESSOR:
            self.aggressor = data & 0xFF
        elif addr in REG_SEED:
            # a write at the switch edge stays pending, the switch took the value before it
            self.seed_pending[REG_SEED.index(addr)] = data & 0xFFFFFF
            self.status_pending = 1
        elif addr == REG_DRAIN:
            tables = (data >> 2) & 0x7
            if (data & 1) and tables and not drain_busy_before:
                self.start_drain(edge, (data >> 1) & 1, tables)
        elif addr in REG_COUNTER:
            self.counters[REG_COUNTER.index(addr)] = data

    def start_drain(self, edge, clear, tables):
        self.drain_busy = 1
        self.drain_clear = clear
        self.drain_tables = tables
        self.status_blocked = 0
        self.drain_slots = [(t, s, w) for t in range(3) if (tables >> t) & 1
                            for s in range(SETS) for w in range(self.ways)]
        self.drain_next = 0
        self.drain_record_seen = False
        self.log.append(("drain_start", edge, clear, tables))

    # tables
    def hash_record(self, record):
        record.sets = [set_index(record.keys[t], self.seed_active[t]) for t in range(3)]

    def enter_record(self, record):
        for t in range(3):
            if not record.nonzero:
                continue
            key = record.keys[t]
            ways = self.tables[t][record.sets[t]]
            hits = [w for w in range(self.ways) if ways[w] is not None and ways[w].tag == key]
            if len(hits) > 1:
                raise Ambiguity("key %05x in %d ways of table %d" % (key, len(hits), t))
            if hits:
                entry = ways[hits[0]].merged(record)
                ways[hits[0]] = entry
            else:
                free = [w for w in range(self.ways) if ways[w] is None]
                if not free:
                    record.overflow[t] = True
                    continue
                entry = Entry(key, 1, record.fold, 1 << record.polarity,
                              1 << record.element, min(record.bits, 63))
                ways[free[0]] = entry
            record.stored[t] = True
            record.entries[t] = entry

    def next_drain_slot(self, edge):
        table, index, way = self.drain_slots[self.drain_next]
        self.drain_next += 1
        if self.drain_next == len(self.drain_slots):
            self.end_drain(edge)
        return DrainSlot(table, index, way, None, self.drain_clear)

    def read_drain_slot(self, slot):
        slot.entry = self.tables[slot.table][slot.set][slot.way]
        if slot.clear:
            self.tables[slot.table][slot.set][slot.way] = None

    def end_drain(self, edge):
        self.drain_busy = 0
        self.log.append(("drain_end", edge, self.drain_record_seen, self.status_pending))
        if self.drain_clear and self.drain_tables == 7:
            if self.drain_record_seen:
                self.status_blocked = 1
            else:
                self.seed_active = list(self.seed_pending)
                self.status_pending = 0

    # gated clocks that pulse at an edge outside reset
    def gate_mask(self, beat, busy_before):
        if self.grade:
            i0, i1, k, x, m, c = self.pipe[:6]
        else:
            i0, i1, x, m, c = self.pipe[:5]
        last = self.pipe[-1]

        def busy(slot, table=None):
            if isinstance(slot, Record):
                return slot.nonzero
            return slot is not None and (table is None or slot.table == table)

        loads = set()
        if self.grade:
            if i0 is not None:
                loads.add("i1")
            if i1 is not None or self.drain_busy:
                loads.add("k")
            if k is not None:
                loads.add("x")
        else:
            if beat is not None and not busy_before:
                loads.add("i0")
            if i0 is not None:
                loads.add("i1")
            if i1 is not None:
                loads.add("x_record")
            if i1 is not None or self.drain_busy:
                loads.add("x_slot")
        if busy(x):
            loads.add("x_ahead2")
        if busy(m):
            loads.add("x_ahead3")
        for t, name in enumerate(TABLE_NAMES):
            if busy(x, t):
                loads.add(name + "_m")
            if busy(m, t) or busy_before:
                loads.add(name + "_c")
            stored = c.stored[t] if isinstance(c, Record) else (busy(c, t) and c.clear)
            if stored or self.clear_wrote:
                loads.add(name + "_w")
        if isinstance(x, Record):
            loads.add("format_m")
        if isinstance(m, Record):
            loads.add("format_c")
        if isinstance(c, Record) or (c is not None and c.entry is not None):
            loads.add("format_f")
        if last is not None and last.event is not None:
            loads.add("o")
        return sum(1 << self.gate_bit[name] for name in loads)

    # one clk edge
    def clk_edge(self, n):
        # rst_n gates m_axis_tvalid at the pin, so an event that meets rst_n low at the check is never sent
        valid = self.out_valid & self.rst_level
        if self.out_valid and not valid:
            self.drop_event(self.out_item)
            self.log.append(("valid_gated", n, isinstance(self.out_item, Record)))
        self.clk_samples[n] = (valid, self.out_last, self.out_data)
        if n in self.rst_changes:
            level = self.rst_changes[n]
            if level == 0 and self.rst_level == 1:
                self.rst_low_since = n
                if self.first_rst_low is None:
                    self.first_rst_low = n
            if level == 1 and self.rst_level == 0 and self.rst_low_since is not None:
                if n - self.rst_low_since < RESET_MIN_EDGES:
                    raise Ambiguity("rst_n low for %d clk edges" % (n - self.rst_low_since))
            self.rst_level = level
        reset = self.rst_sync[-1] == 0
        self.rst_sync = [self.rst_level] + self.rst_sync[:-1]
        xs2_before = self.xs2
        self.xs2, self.xs1 = self.xs1, self.xreq
        beat = self.beats.get(n)

        if reset:
            self.gate_loads[n] = self.all_gates
            self.clear_wrote = False
            for slot in self.pipe:
                if isinstance(slot, Record):
                    slot.lost = True
            if beat is not None:
                beat.lost = True
            self.reset_clk_state()
            self.xs1 = self.xs2 = 0
            self.ackc = 0
            return

        busy_before = self.busy
        self.gate_loads[n] = self.gate_mask(beat, busy_before)
        self.clear_wrote = bool(busy_before)
        if busy_before:
            self.clear_count += 1
            if self.clear_count == SETS:
                self.busy = 0
                self.log.append(("clear_end", n))

        # register access, seen before the edge
        perform = (not busy_before) and xs2_before and not self.ackc
        if perform:
            if self.current_access is not None:
                self.current_access.performed.append(n)
            self.log.append(("perform", n, self.h_we, self.h_addr, self.h_wdata))
            if not self.h_we:
                self.rhold = self.read_register(self.h_addr)
        ackc_next = (self.ackc or perform) if xs2_before else 0

        drain_busy_before = self.drain_busy
        thresh_before = self.thresh
        aggressor_before = self.aggressor
        if self.grade:
            i0, i1, k, x, m, c = self.pipe[:6]
        else:
            i0, i1, x, m, c = self.pipe[:5]
        f = self.pipe[-1]

        # stage O
        increments = [0] * 5
        if f is not None and f.event is not None:
            self.out_valid = 1
            self.out_item = f
            self.out_data = f.event
            if isinstance(f, Record):
                self.out_last = f.tlast
                f.event_edge = n + 1
                increments[COUNTER_RECORDS] = 1
                for t in range(3):
                    if f.overflow[t]:
                        increments[COUNTER_OVERFLOW[t]] = 1
            else:
                self.out_last = 0
                increments[COUNTER_DRAINS] = 1
                self.drain_events.append((n + 1, f))
        else:
            self.out_valid = 0
            self.out_item = None

        # stage F
        if c is not None:
            if isinstance(c, Record):
                c.event = c.event_word()
            elif c.entry is not None:
                c.event = c.event_word()

        # stage C
        if m is not None:
            if isinstance(m, Record):
                for t in range(3):
                    if m.stored[t]:
                        m.classes[t] = classify(m.entries[t], t, thresh_before, aggressor_before)
            elif m.entry is not None:
                m.cls = classify(m.entry, m.table, thresh_before, aggressor_before)

        if self.grade:
            # stage X, in the order in which forwarding makes the table changes visible
            if isinstance(k, Record):
                self.enter_record(k)
            elif k is not None:
                self.read_drain_slot(k)

            # stage K
            new_k = self.enter_stage(i1, drain_busy_before, n)
        else:
            new_x = self.enter_stage(i1, drain_busy_before, n)
            if isinstance(new_x, Record):
                self.enter_record(new_x)
            elif new_x is not None:
                self.read_drain_slot(new_x)

        # stage I0
        new_i0 = None
        if beat is not None:
            if busy_before:
                beat.lost = True
            else:
                new_i0 = beat
        if self.grade:
            self.pipe = [new_i0, i0, new_k, k, x, m, c]
        else:
            self.pipe = [new_i0, i0, new_x, x, m, c]

        # counters, then the write that wins over them
        for i in range(5):
            if increments[i]:
                self.counters[i] = min(self.counters[i] + 1, MASK32)
        if perform and self.h_we:
            self.write_register(self.h_addr, self.h_wdata, n, drain_busy_before)
        self.ackc = ackc_next

    def drop_event(self, item):
        if isinstance(item, Record):
            item.event_edge = None
            item.lost = True
        elif self.drain_events and self.drain_events[-1][1] is item:
            self.drain_events.pop()
        else:
            raise RuntimeError("event in stage O not found")

    def enter_stage(self, i1, drain_busy_before, edge):
        """The record in I1 or, when I1 is empty during a drain, the next drain slot."""
        if i1 is not None:
            self.hash_record(i1)
            if drain_busy_before and i1.nonzero:
                self.drain_record_seen = True
            return i1
        if drain_busy_before:
            return self.next_drain_slot(edge)
        return None

    # register master, driving for cfg edge m
    def master_step(self, m, in_reset):
        ack = self.cfg_ack
        access = self.program[self.m_index] if self.m_index < len(self.program) else None
        if self.m_state == "req" and ack:
            if access.hold == 0:
                self.m_req = 0
                self.m_state = "low"
            else:
                self.m_count = access.hold
                self.m_state = "hold"
        elif self.m_state == "hold":
            self.m_count -= 1
            if self.m_count == 0:
                self.m_req = 0
                self.m_state = "low"

        # a master in reset abandons the access it has not seen acknowledged
        # a keep access stands for a master outside the port's reset, which holds cfg_req for its full count
        if in_reset:
            if self.m_state == "req":
                self.m_req = 0
                self.m_state = "idle"
            elif self.m_state == "hold" and not access.keep:
                self.m_req = 0
                self.m_state = "low"

        if self.m_state == "low" and not ack:
            access.done = m
            self.m_index += 1
            self.m_state = "idle"
            access = self.program[self.m_index] if self.m_index < len(self.program) else None
        if self.m_state == "idle" and access is not None and not in_reset:
            if m >= access.start and not ack:
                self.m_req = 1
                self.m_we = access.we
                self.m_addr = access.addr
                self.m_wdata = access.wdata
                self.m_state = "req"
        self.cfg_drive[m] = (self.m_req, self.m_we, self.m_addr, self.m_wdata)

    # one cfg_clk edge
    def cfg_edge(self, m):
        self.cfg_samples[m] = (self.cfg_ack, self.cfg_rdata)
        if m in self.cfg_rst_changes:
            level = self.cfg_rst_changes[m]
            if level == 0 and self.cfg_rst_level == 1:
                self.cfg_rst_low_since = m
                if self.first_cfg_rst_low is None:
                    self.first_cfg_rst_low = m
            if level == 1 and self.cfg_rst_level == 0 and self.cfg_rst_low_since is not None:
                if m - self.cfg_rst_low_since < RESET_MIN_EDGES:
                    raise Ambiguity("cfg_rst_n low for %d cfg_clk edges" % (m - self.cfg_rst_low_since))
            self.cfg_rst_level = level
        self.master_step(m, self.cfg_rst_level == 0)

        # acknowledged request held, loaded at every edge in reset or not
        req_acked_next = self.m_req & (self.req_acked | self.cfg_ack)
        req_acked_before = self.req_acked
        self.req_acked = req_acked_next

        reset = self.crs2 == 0
        self.crs2, self.crs1 = self.crs1, self.cfg_rst_level
        ack_s2_before = self.ack_s2
        self.ack_s2, self.ack_s1 = self.ack_s1, self.ackc

        if reset:
            self.port = "idle"
            self.cfg_ack = 0
            self.cfg_rdata = 0
            self.xreq = 0
            return

        # only an idle port accepts, so the edge after cfg_ack rises takes nothing even when a rst_n reset
        # has already cleared the crossed acknowledge. req_acked does the same for a request held through
        # cfg_rst, which clears cfg_ack
        if self.port == "idle":
            if self.m_req and not req_acked_before and not ack_s2_before:
                self.h_we = self.m_we
                self.h_addr = self.m_addr
                self.h_wdata = self.m_wdata
                self.xreq = 1
                self.port = "wait"
                self.current_access = self.program[self.m_index]
                self.current_access.accepted.append(m)
                self.log.append(("accept", m))
        elif self.port == "wait":
            if ack_s2_before:
                self.cfg_ack = 1
                if not self.h_we:
                    self.cfg_rdata = self.rhold
                    self.current_access.rdata = self.rhold
                self.current_access.acked.append(m)
                self.xreq = 0
                self.port = "acked"
                self.log.append(("ack", m))
        elif self.port == "acked":
            if not self.m_req:
                self.cfg_ack = 0
                self.port = "idle"

    # time
    def clk_time(self, n):
        return n * self.clk_ps

    def cfg_offset(self, m):
        offset = self.cfg_offsets[0][1]
        for first, value in self.cfg_offsets:
            if first > m:
                break
            offset = value
        return offset

    def cfg_time(self, m):
        return m * self.cfg_ps + self.cfg_offset(m)

    def set_phase(self, m, phase_ps):
        """From cfg_clk edge m on, cfg_clk rises phase_ps after a clk edge."""
        if self.cfg_ps % self.clk_ps:
            raise ValueError("cfg_clk period %d ps drifts against clk and has no fixed phase" % self.cfg_ps)
        if phase_ps % self.clk_ps == 0 or not 0 < phase_ps < self.clk_ps:
            raise Ambiguity("cfg_clk phase %d ps puts its edges on clk edges" % phase_ps)
        if m == 0 and self.cfg_next == 0:
            self.cfg_offsets = [(0, phase_ps)]
            return
        if m <= self.cfg_next or m <= self.cfg_offsets[-1][0]:
            raise ValueError("phase change at cfg edge %d is in the past" % m)
        offset = self.cfg_offsets[-1][1]
        offset += (phase_ps - offset) % self.clk_ps
        if offset != self.cfg_offsets[-1][1]:
            self.cfg_offsets.append((m, offset))

    def step(self):
        tc = self.clk_time(self.clk_next)
        tg = self.cfg_time(self.cfg_next)
        if tc == tg:
            raise Ambiguity("clk and cfg_clk edges coincide at %d ps" % tc)
        if tc < tg:
            self.clk_edge(self.clk_next)
            self.clk_next += 1
        else:
            self.cfg_edge(self.cfg_next)
            self.cfg_next += 1

    def run_to_time(self, t_ps):
        """Process every edge earlier than t_ps."""
        while min(self.clk_time(self.clk_next), self.cfg_time(self.cfg_next)) < t_ps:
            self.step()

    def run_clk(self, n):
        """Process every edge up to and including clk edge n."""
        self.run_to_time(self.clk_time(n) + 1)

    def run_cfg(self, m):
        self.run_to_time(self.cfg_time(m) + 1)

    def run_program(self, limit_ps=10 ** 9):
        """Run until the master has finished every access in its program."""
        while self.m_index < len(self.program):
            if self.clk_time(self.clk_next) > limit_ps:
                raise RuntimeError("register program did not complete")
            self.step()

    # stimulus
    def add_beat(self, n, tdata, tlast=0):
        if n < self.clk_next:
            raise ValueError("beat at clk edge %d is in the past" % n)
        if n in self.beats:
            raise ValueError("two beats at clk edge %d" % n)
        record = Record(n, tdata, tlast)
        self.beats[n] = record
        self.records.append(record)
        return record

    def set_rst(self, n, level):
        if n < self.clk_next:
            raise ValueError("rst_n change at clk edge %d is in the past" % n)
        self.rst_changes[n] = level

    def set_cfg_rst(self, m, level):
        if m < self.cfg_next:
            raise ValueError("cfg_rst_n change at cfg edge %d is in the past" % m)
        self.cfg_rst_changes[m] = level

    def add_access(self, start, we, addr, wdata=0, hold=0, keep=False):
        # the bench reads every access up front, so an idle master would already have started this one
        if self.m_index == len(self.program) and start < self.cfg_next:
            raise ValueError("access start at cfg edge %d is in the past" % start)
        access = Access(start, we, addr, wdata, hold, keep)
        self.program.append(access)
        return access

    # judging
    def clk_judge_from(self):
        return self.first_rst_low + self.reset_stages + 1

    def gate_judge_from(self):
        return self.first_rst_low + self.reset_stages

    def cfg_judge_from(self):
        return self.first_cfg_rst_low + 3
